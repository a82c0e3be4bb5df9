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

# late registers
# The buffers above add a stage below the leaf. On the fifteenth run's tree three of them
# brought their registers 34 to 55 ps after the spine's mean at the tree step (placement
# wires), and routed, one of them, the fabric port register skid_flit[1082], stood 46.9 ps
# after the mean, past the port-skew limit of 5% of the period. A buffer whose registers are
# all more than SPINE_EARLY_MARGIN ps after the mean is moved one level up the tree, onto the
# input net of the buffer that drove it, and kept there only if its registers then lie nearer
# the mean. Registers that the move brings too early are delayed below.
proc sink_deviation {pins mean} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin $pins {
    if {![catch {arrival $pin slow} time] && abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
    }
  }
  return $worst
}
set late_margin $::env(SPINE_EARLY_MARGIN)
set spine_mean [mean_arrival [clock_sinks [get_nets clk_core_spine]]]
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set late {}
  foreach pin [clock_sinks [get_nets clk_core_spine]] {
    if {[catch {arrival $pin slow} time] || $time <= $spine_mean + $late_margin} continue
    set driver [sink_driver $pin]
    if {$driver ne ""} {
      dict set late [get_full_name $driver] 1
    }
  }
  set moved 0
  foreach name [dict keys $late] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match htree_* $name]} continue
    set sinks [clock_sinks [get_nets -of_objects [get_pins $name/Y]]]
    set before [sink_deviation $sinks $spine_mean]
    if {[llength [lmap pin $sinks {expr {[catch {arrival $pin slow} t] || $t > $spine_mean + $late_margin ? [continue] : $pin}}]]} {
      puts [format "clock balance: %s has registers within %.0f ps of the mean, left in place" $name $late_margin]
      continue
    }
    set input [$inst findITerm A]
    set here [$input getNet]
    set parent ""
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]] || [string match htree_* [$parent getName]]} continue
    set above [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    set after [sink_deviation $sinks $spine_mean]
    if {abs($after) < abs($before)} {
      puts [format "clock balance: round %d, %s moved from %s to %s, its registers from %+.1f to %+.1f ps of the mean of %.1f ps" \
        $round $name [$here getName] [$above getName] $before $after $spine_mean]
      incr moved
    } else {
      $input disconnect
      $input connect $here
      estimate_parasitics -placement
      puts [format "clock balance: round %d, %s left on %s, since one level up its registers stood %+.1f ps from the mean, against %+.1f ps" \
        $round $name [$here getName] $after $before]
    }
  }
  if {!$moved} break
}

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
