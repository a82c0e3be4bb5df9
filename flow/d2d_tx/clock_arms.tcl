# Far arms of the spine's tree
#
# The spine's registers reach along the channel between stacked partitions to the PHY strips
# at both die edges, up to 150 um from the spine's tap. The tree builder served those ends
# through the middle levels of its tree and long last wires, so on the ninth run their leaves
# came out 50 to 90 ps after the spine's median (routed, SS), which set the port skew, the
# flat skew and the flat hold misses into lane_good_q. Each late leaf is moved to an arm of its
# own side: a repeater chain from the tap along the channel, a hub at the leaves' centre and
# one driver for every few leaves. The arm is then delayed at its root to the rest of the spine.
# Uses clock_sinks, mean_arrival and match_branch of the clock tree hook.

set arm_margin $::env(SPINE_ARM_MARGIN)
set arm_step 40.0
set arm_group 6
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc new_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# leaves of the spine's tree and their latest register
estimate_parasitics -placement
sta::worst_slack_cmd max
set root [get_nets clk_core_spine]
set leaves {}
set times {}
foreach pin [clock_sinks $root] {
  if {[catch {arrival $pin slow} time]} continue
  lappend times $time
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set name [get_full_name $driver]
  if {![dict exists $leaves $name] || [dict get $leaves $name] < $time} {
    dict set leaves $name $time
  }
}
set times [lsort -real $times]
set median [lindex $times [expr {[llength $times] / 2}]]

# late leaves, by side of the tap
set tap [$block findInst htree_tap_spine]
lassign [location $tap] tap_x tap_y
set sides {}
dict for {name time} $leaves {
  if {$time - $median <= $arm_margin} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match htree_* $name]} continue
  lassign [location $inst] x y
  dict lappend sides [expr {$x < $tap_x ? "left" : "right"}] [list $x $y $inst]
}
puts [format "clock arms: median register arrival %.1f ps, %d leaves later than %.1f ps" \
  $median [tcl::mathop::+ 0 {*}[lmap {side items} $sides {llength $items}]] [expr {$median + $arm_margin}]]

set arm_nets {}
dict for {side items} $sides {
  lassign [centre $items] hub_x hub_y

  # repeaters along the channel, then across to the hub
  set length [expr {abs($hub_x - $tap_x) + abs($hub_y - $tap_y)}]
  set stages [expr {max(1, int(ceil($length / $arm_step)))}]
  set net [[$tap findITerm Y] getNet]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set walk [expr {$length * $stage / $stages}]
    set run [expr {abs($hub_x - $tap_x)}]
    if {$walk <= $run} {
      set x [expr {$tap_x + ($hub_x > $tap_x ? $walk : -$walk)}]
      set y $tap_y
    } else {
      set x $hub_x
      set y [expr {$tap_y + ($hub_y > $tap_y ? 1 : -1) * ($walk - $run)}]
    }
    set net [new_buffer clock_arm_${side}_$stage BUFx12f_ASAP7_75t_L $x $y $net]
    if {$stage == 0} {
      lappend arm_nets [$net getName]
    }
  }

  # one driver for every few leaves, taken from the far end
  set pending {}
  foreach item $items {
    dict set pending [[lindex $item 2] getName] $item
  }
  set group 0
  set parents {}
  while {[dict size $pending]} {
    set far [lsort -real -decreasing -index 1 [lmap {name item} $pending {
      list $name [expr {abs([lindex $item 0] - $tap_x) + abs([lindex $item 1] - $tap_y)}]}]]
    lassign [dict get $pending [lindex $far 0 0]] seed_x seed_y
    set near [lsort -real -index 1 [lmap {name item} $pending {
      list $name [expr {abs([lindex $item 0] - $seed_x) + abs([lindex $item 1] - $seed_y)}]}]]
    set members [lmap entry [lrange $near 0 [expr {$arm_group - 1}]] {lindex $entry 0}]
    lassign [centre [lmap name $members {lrange [dict get $pending $name] 0 1}]] x y
    set branch [new_buffer clock_arm_${side}_leaves_$group BUFx8_ASAP7_75t_L $x $y $net]
    foreach name $members {
      set input [[lindex [dict get $pending $name] 2] findITerm A]
      dict set parents [[$input getNet] getName] 1
      $input disconnect
      $input connect $branch
      dict unset pending $name
    }
    incr group
  }
  puts [format "clock arms: %s arm of %d leaves, hub at (%.1f, %.1f), %d repeaters, %d leaf drivers" \
    $side [llength $items] $hub_x $hub_y [expr {$stages + 1}] $group]

  # branch buffers left without loads
  set nets [dict keys $parents]
  while {[llength $nets]} {
    set next {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match htree_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
      set upstream [[$driver findITerm A] getNet]
      puts "clock arms: [$driver getName] left without loads, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$upstream ne "NULL"} {
        lappend next [$upstream getName]
      }
    }
    set nets $next
  }
}

# arms delayed to the rest of the spine
estimate_parasitics -placement
set arm_sinks {}
foreach name $arm_nets {
  foreach pin [clock_sinks [get_nets $name]] {
    dict set arm_sinks [get_full_name $pin] 1
  }
}
set others [lmap pin [clock_sinks $root] {
  expr {[dict exists $arm_sinks [get_full_name $pin]] ? [continue] : $pin}}]
set target [mean_arrival $others]
foreach name $arm_nets {
  match_branch [get_nets $name] $target
}
