read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt

# markers of the full route
if {![file exists $report]} {
  error "route eco: no router report $report"
}
set stream [open $report]
set text [read $stream]
close $stream
set markers_before [regexp -all {violation type:} $text]
puts "route eco: $markers_before markers in $report"

set names {}
set boxes {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route eco: no net $name in the database"
        }
        if {[$net getSigType] ni {POWER GROUND} && $name ni $names} {
          lappend names $name
        }
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
      [$block micronsToDbu $x1] [$block micronsToDbu $y1]]
  }
}
if {[llength $boxes] != $markers_before} {
  error "route eco: [llength $boxes] marker boxes read for $markers_before markers"
}
puts "route eco: marked nets $names"

remove_fillers

# The router, started on a routed database, builds every tile of a pass from the wires
# already there. A planar M2 connection that stops on a tile edge inside a pin puts that
# pin into a tile that holds none of its access points, and the router stops with
# DRT-1231. Its passes shift their tiles by whole global routing cells, so every cell
# line inside a pin is a tile edge in some pass, and every net that stops on one is
# routed again as well.
set m2 [[ord::get_db_tech] findLayer M2]
set half [expr {[$m2 getWidth] / 2}]
set gcells [lsort -integer -unique [[$block getGCellGrid] getGridX]]
set cell [expr {[lindex $gcells 1] - [lindex $gcells 0]}]

proc stops_on_edge {net pin line half} {
  lassign $pin x0 y0 x1 y1
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
      if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
      if {abs([$shape xMin] + $half - $line) <= $half || abs([$shape xMax] - $half - $line) <= $half} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m2} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set pin [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
          [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
        set line [expr {([lindex $pin 0] / $cell + 1) * $cell}]
        while {$line < [lindex $pin 2] && [$net getName] ni $names} {
          if {[stops_on_edge $net $pin $line $half]} {
            puts "route eco: [$net getName] stops on a tile edge in [$inst getName]/[[$iterm getMTerm] getName]"
            lappend names [$net getName]
          }
          incr line $cell
        }
      }
    }
  }
}

# The first M3 track beside an SRAM's pin edge lies 16 nm from the SRAM's M3 obstruction,
# against a spacing of 18 nm, yet the router takes it for pin access. A temporary M3 strip
# over that track along every pin edge keeps wires off it. The strips are removed after
# routing.
set m3 [[ord::get_db_tech] findLayer M3]
set m3_pitch [$m3 getPitch]
set guards {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bounds [$inst getBBox]
  set facing_right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getBBox] xMax] == [$bounds xMax]} {
      set facing_right 1
    }
  }
  if {$facing_right} {
    set x0 [$bounds xMax]
  } else {
    set x0 [expr {[$bounds xMin] - $m3_pitch}]
  }
  lappend guards [odb::dbObstruction_create $block $m3 $x0 [$bounds yMin] \
    [expr {$x0 + $m3_pitch}] [$bounds yMax]]
}
puts "route eco: [llength $guards] SRAM pin edges guarded"

# wires to route again
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "route eco: net $name has no route guides"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "route eco: [llength $names] nets to route again"

detailed_route -output_drc $eco_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5

foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

# result check
if {![file exists $eco_report]} {
  error "route eco: no router report $eco_report"
}
set stream [open $eco_report]
set markers_after [regexp -all {violation type:} [read $stream]]
close $stream
puts "route eco: $markers_after markers, $markers_before before"
if {$markers_after > $markers_before} {
  error "route eco: $markers_after markers against $markers_before before"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_ODB)
