# Buffer repair on the routed database: slews, and hold where flavours could not mend it
#
# A data net with many loads in the spine's dense rows can be routed mostly on M2 and M3, whose
# resistance the estimates before routing do not show. On the seventeenth run net6673 (a BUFx10
# with 82 loads over 25 x 13 um) read under 0.16 ns at its farthest load on placement estimates
# and under the limit on global-route wires, and came out of routing with 100 um of M2 and M3
# and 277 vias: 0.317 ns at SS and 0.335 ns at FF against the limit of 0.32 ns (22 pins over
# at FF). Each net with a pin over the limit less ECO_SLEW_MARGIN percent, at either corner,
# and more than ECO_GROUP_LOADS loads has its loads split by location into groups of at most
# that many, and each group is driven by a buffer of its own at the group's centre. Only the
# new buffers are legalised; the nets whose pins changed are routed again, and every other
# wire stays. On the seventeenth run's database this put 30 buffers on 8 nets, and the router
# ended with 0 markers. Nets with a port or few loads over the limit get repeaters instead.
#
# With ECO_HOLD_PINS, each endpoint listed there (by the hold repair, flow/common/vt_hold.tcl,
# which found no cell of its path left to slow) gets an ECO_HOLD_BUFFER in front of it, placed
# at the pin. On the nineteenth run's partition the flit inputs of one FIFO entry, whose paths
# from the port hold only buffers that were already RVT, stayed 0.6 ps over hold at FF.
set input $::env(ECO_INPUT_ODB)
set output $::env(ECO_OUTPUT_ODB)
set margin $::env(ECO_SLEW_MARGIN)
set group_loads $::env(ECO_GROUP_LOADS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "slew eco: no master $::env(ECO_BUFFER)"
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# the limit is the libraries' 0.32 ns; a tighter one in this session lists the pins within the margin
set limit $::env(ECO_SLEW_LIMIT)
puts "slew eco: [sta::max_slew_violation_count] pins over the limit"
set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set nets {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    error "slew eco: no pin or port $name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "slew eco: [$net getName] at $name is a [$net getSigType] net"
  }
  dict lappend nets [$net getName] $slew
}
puts "slew eco: [dict size $nets] nets with pins within $margin% of the limit"

# loads split in halves across the longer side of their box until each half is small enough
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

remove_fillers
global_route -start_incremental

set new_buffers {}
set touched {}
set count 0
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set worst [tcl::mathfunc::max {*}[dict get $nets $name]]
  if {$driver eq ""} {
    puts "slew eco: $name left as it is ($worst ps): no driving cell"
    continue
  }

  # A net with a port or few loads is slow for its long wire, which a buffer beside the loads
  # does not shorten. One over the limit gets repeaters along the line from its driver to its
  # port or its loads' centre, one for every ECO_REPEATER_SPACING um, and the last drives the
  # net. On the eighteenth run scan_out[19] was driven from its chain's end at the top edge to
  # its pin on the bottom edge, 250 um away, and read 0.478 ns.
  if {[llength [$net getBTerms]] || [llength $loads] <= $group_loads} {
    if {$worst <= $limit} {
      puts "slew eco: $name left as it is ($worst ps): [llength $loads] loads, under the limit"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    if {[llength [$net getBTerms]]} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set x1 [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
      set y1 [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
    }
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    set repeaters [expr {max(1, int($distance / $::env(ECO_REPEATER_SPACING)))}]
    puts [format "slew eco: %s (%s, %d loads, worst %s ps, %.0f um) gets %d repeaters" $name \
      [[[$driver getInst] getMaster] getName] [llength $loads] $worst $distance $repeaters]
    set feed [odb::dbNet_create $block "slew_eco_net_$count"]
    $feed setSigType SIGNAL
    $driver disconnect
    $driver connect $feed
    lappend touched $feed $net
    for {set index 1} {$index <= $repeaters} {incr index} {
      set x [expr {round($x0 + ($x1 - $x0) * $index / double($repeaters + 1))}]
      set y [expr {round($y0 + ($y1 - $y0) * $index / double($repeaters + 1))}]
      # off a partition, to its nearer side
      foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set bounds [$macro getBBox]
        if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
          set x [expr {$x - [$bounds xMin] < [$bounds xMax] - $x ? [$bounds xMin] - $micron : [$bounds xMax] + $micron}]
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "slew_eco_buffer_$count"]
      incr count
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      if {$index == $repeaters} {
        [$buffer findITerm Y] connect $net
      } else {
        set feed [odb::dbNet_create $block "slew_eco_net_$count"]
        $feed setSigType SIGNAL
        [$buffer findITerm Y] connect $feed
        lappend touched $feed
      }
      lappend new_buffers $buffer
    }
    continue
  }
  set groups [split_loads $loads $group_loads]
  puts [format "slew eco: %s (%s, %d loads, worst %s ps) split into %d groups" $name \
    [[[$driver getInst] getMaster] getName] [llength $loads] \
    $worst [llength $groups]]
  lappend touched $net
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master "slew_eco_buffer_$count"]
    set branch [odb::dbNet_create $block "slew_eco_net_$count"]
    $branch setSigType SIGNAL
    incr count
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    lappend new_buffers $buffer
    lappend touched $branch
  }
}

# delay buffers in front of the listed hold endpoints
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
  set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  if {$hold_master eq "NULL"} {
    error "hold eco: no master $::env(ECO_HOLD_BUFFER)"
  }
  set stream [open $::env(ECO_HOLD_PINS)]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  foreach line $lines {
    if {$line eq ""} continue
    if {[llength $line] != 2} {
      error "hold eco: unparsed line '$line' in $::env(ECO_HOLD_PINS)"
    }
    lassign $line name hold
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "hold eco: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      error "hold eco: $name is not on a signal net"
    }
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $hold_master "hold_eco_buffer_$count"]
    set branch [odb::dbNet_create $block "hold_eco_net_$count"]
    $branch setSigType SIGNAL
    incr count
    $buffer setLocation [expr {$x - [$hold_master getWidth] / 2}] [expr {$y - [$hold_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    puts "hold eco: [$hold_master getName] in front of $name ($hold ps)"
    lappend new_buffers $buffer
    lappend touched $net $branch
  }
}

if {![llength $new_buffers]} {
  puts "slew eco: nothing to repair, no database written"
  exit
}
global_connect

# Only the new buffers move, and each keeps two sites clear on either side, so that none sits
# against a neighbour's pins.
set_placement_padding -instances [get_cells [lmap buffer $new_buffers {$buffer getName}]] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_eco.rpt
# A router stop on a pin without an access point (DRT-1231) names a pin of a net that was not
# touched. On the nineteenth and twentieth runs' tops it named the scan enable pins of spine
# flops away from the new buffers; destroying only the named nets' wires let the route run, but
# it ended with 90 and 60 markers across the spine. On such a stop the wires of every net but
# the supplies are destroyed instead, and the route runs again from the global route's guides,
# which the database keeps for every net. The clock nets are routed again too: with their
# wires kept, signal wires came out too close to the H-tree's wide wires (15 spacing
# violations on M6 and M7 on the twentieth run), although the router reported no marker.
# The error carries only its number; the pin is read from the router's log, which is copied
# into a string while the router runs.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_slew_eco_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/maze_slew_eco.log \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 1 || $message ne "DRT-1231" ||
      ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> name]} {
    error "slew eco: the router stopped: $message"
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "slew eco: the router found no access point at $name; the wires of $destroyed signal nets are destroyed and the route runs again"
}
set stream [open $::env(REPORTS_DIR)/5_slew_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
puts "slew eco: [llength $new_buffers] buffers, [llength [lsort -unique $touched]] nets routed again, $markers router markers"
if {$markers} {
  error "slew eco: $markers router markers after the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $output
