# Long sink wires and late leaves of the spine's tree, after the tree builder.
#
# On the seventh run one register hung straight on a branch buffer about 60 um away, with a
# clock slew of 89 ps at TT against 60. Registers far from their driver get a buffer beside
# them. Stronger leaf buffers were tried for the late leaves and made them later still, from
# their larger input load. Uses clock_sinks of the clock tree hook.

set balance_reach 30.0

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sink_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# registers far from their driver: one buffer beside each group of them
set far {}
foreach pin [clock_sinks [get_nets clk_core_spine]] {
  set driver [sink_driver $pin]
  if {$driver eq ""} continue
  lassign [inst_centre [sta::sta_to_db_inst $driver]] dx dy
  lassign [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] sx sy
  if {abs($dx - $sx) + abs($dy - $sy) > $balance_reach} {
    dict lappend far [get_full_name $driver] [list $pin $sx $sy]
  }
}
set index 0
dict for {driver entries} $far {
  set pins [lmap entry $entries {lindex $entry 0}]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  puts [format "clock balance: %d registers over %.0f um from %s, buffered at (%.1f, %.1f)" \
    [llength $pins] $balance_reach $driver $x $y]
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clock_near_$index -net_name clock_near_wire_$index
  incr index
}
estimate_parasitics -placement
