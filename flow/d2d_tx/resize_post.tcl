set_case_analysis 0 [get_ports scan_en]

# fabric input buffers sized for their wires
# The port buffers are BUFx2, and a third of the fabric inputs reach loads 20 to 85 um below
# the top edge. In the crowded band under the fabric pins the router detoured such nets, and
# on the twelfth run three port buffers drove slews up to 0.37 ns at SS against 0.32 once
# routed, though the placement estimate was far under the limit.
set block [ord::get_db_block]
set port_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set port_buffer_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match fab_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUFx2_* [[$inst getMaster] getName]]} continue
    set boxes [lmap load [[[$inst findITerm Y] getNet] getITerms] {[$load getInst] getBBox}]
    set span [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
                  + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    if {$span > $port_reach} {
      $inst swapMaster $port_buffer_cell
      incr resized
    }
  }
}
puts "fabric input buffers over 20 um of wire: $resized given BUFx4f"

# setup repair once placed, against the partitions' views
estimate_parasitics -placement
repair_timing_helper -setup
