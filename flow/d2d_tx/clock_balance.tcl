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

# early registers
# On the tenth run's tree one level-5 buffer, clkbuf_5_29__f, drove registers straight and
# brought them 45 ps before the spine's mean at the tree step (328 against 373 ps, SS,
# placement wires); routed, one of them, the fabric port register skid_flit[679], stood
# 49.2 ps before the mean, past the port-skew limit of 5% of the period. Registers more than
# SPINE_EARLY_MARGIN ps before the mean get a delay buffer beside them, one for the early
# registers of each clock net, a round at a time until none is left or four rounds are done.
set early_margin $::env(SPINE_EARLY_MARGIN)
estimate_parasitics -placement
set spine_mean [mean_arrival [clock_sinks [get_nets clk_core_spine]]]
for {set round 0} {$round < 4} {incr round} {
  sta::worst_slack_cmd max
  set early {}
  foreach pin [clock_sinks [get_nets clk_core_spine]] {
    if {[catch {arrival $pin slow} time] || $time >= $spine_mean - $early_margin} continue
    lassign [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] sx sy
    dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $pin $sx $sy]
  }
  if {![dict size $early]} break
  set index 0
  dict for {net entries} $early {
    set pins [lmap entry $entries {lindex $entry 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    puts [format "clock balance: round %d, %d registers on %s more than %.0f ps before the mean of %.1f ps,\
      delayed at (%.1f, %.1f)" $round [llength $pins] $net $early_margin $spine_mean $x $y]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
      -buffer_name clock_late_${round}_$index -net_name clock_late_wire_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}
