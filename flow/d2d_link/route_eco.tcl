read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt

# markers of a router report: their count, the signal nets that they name, and for each
# marker that names an SRAM, its layer and box
proc read_markers {block report} {
  if {![file exists $report]} {
    error "route eco: no router report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type:} $text]
  set names {}
  set boxes 0
  set macro_markers {}
  set supply_markers {}
  set macros {}
  set supplies {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set macros {}
      set supplies {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "route eco: no net $name in the database"
          }
          if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies $net
          } elseif {$name ni $names} {
            lappend names $name
          }
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            error "route eco: no instance $name in the database"
          }
          if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
          }
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      incr boxes
      foreach inst $macros {
        lappend macro_markers [list $inst $layer [$block micronsToDbu $y0] [$block micronsToDbu $y1]]
      }
      foreach net $supplies {
        lappend supply_markers [list $net $layer [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
          [$block micronsToDbu $x1] [$block micronsToDbu $y1]]
      }
      set macros {}
      set supplies {}
    }
  }
  if {$boxes != $count} {
    error "route eco: $boxes marker boxes read for $count markers in $report"
  }
  return [list $count $names [list $macro_markers $supply_markers]]
}

lassign [read_markers $block $report] markers_before names guarded_markers
puts "route eco: $markers_before markers in $report"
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

# the names, with every net that stops on a tile edge inside a pin added
proc with_tile_edge_nets {block names m2 half cell} {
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
  return $names
}

# the SRAM's pins lie on its left edge, and MY puts them on the right
proc pin_edge {inst} {
  set bounds [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getBBox] xMax] == [$bounds xMax]} {
      return [list right [$bounds xMax]]
    }
  }
  return [list left [$bounds xMin]]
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
  lassign [pin_edge $inst] side edge
  if {$side eq "right"} {
    set x0 $edge
  } else {
    set x0 [expr {$edge - $m3_pitch}]
  }
  lappend guards [odb::dbObstruction_create $block $m3 $x0 [$bounds yMin] \
    [expr {$x0 + $m3_pitch}] [$bounds yMax]]
}
puts "route eco: [llength $guards] SRAM pin edges guarded"

# The SRAM's view obstructs all of M4 over the macro and leaves M5 open, and M5 tracks do not
# line up with its M4 pins. A net that comes down from M5 over the macro onto a pin puts the
# via's M4 partly over the obstruction beside the pin: on the seventeenth run net3434 did so at
# the wd_in[27] pin of g_bank[1] (a short of 8 nm), in the full route and again in the repair.
# Around each marker that names an SRAM on M4, M5 is obstructed from 0.25 um inside the pin
# edge to 0.1 um outside it, 1 um above and below the marker, so that the net reaches the pin
# on M4 from outside. These strips are removed after routing as well.
proc macro_marker_guards {block macro_markers} {
  set micron [$block getDbUnitsPerMicron]
  set m5 [[ord::get_db_tech] findLayer M5]
  set inside [expr {round(0.25 * $micron)}]
  set outside [expr {round(0.1 * $micron)}]
  set reach [expr {round(1.0 * $micron)}]
  set guards {}
  foreach marker $macro_markers {
    lassign $marker inst layer y0 y1
    if {$layer ne "M4"} continue
    lassign [pin_edge $inst] side edge
    if {$side eq "right"} {
      set x0 [expr {$edge - $inside}]
      set x1 [expr {$edge + $outside}]
    } else {
      set x0 [expr {$edge - $outside}]
      set x1 [expr {$edge + $inside}]
    }
    set bounds [$inst getBBox]
    set bottom [expr {max([$bounds yMin], $y0 - $reach)}]
    set top [expr {min([$bounds yMax], $y1 + $reach)}]
    lappend guards [odb::dbObstruction_create $block $m5 $x0 $bottom $x1 $top]
    puts [format "route eco: M5 guarded at %s from y %.3f to %.3f um" [$inst getName] \
      [expr {$bottom / double($micron)}] [expr {$top / double($micron)}]]
  }
  return $guards
}

# A signal wire can be left a few nm short of the spacing to a supply via's landing in the pin
# register bands, where the core straps cross the rails: on the eighteenth run the full route
# and both rounds of the repair left replay_limit_q[9] 15 nm from a VDD via on M3, against
# 18 nm. Each supply shape on the marker's layer within 0.1 um of such a marker gets an
# obstruction one spacing wider than itself, cut to 0.5 um around the marker, so that the
# signal keeps a track's distance. These are removed after routing as well.
proc supply_marker_guards {block supply_markers} {
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $micron)}]
  set clip [expr {round(0.5 * $micron)}]
  set guards {}
  foreach marker $supply_markers {
    lassign $marker net layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set space [$layer getSpacing]
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] ne $layer} continue
          lappend shapes [list [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] \
            [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
        }
      }
    }
    # each shape one spacing wider, cut to 0.5 um around the marker so that rails stay open
    foreach shape $shapes {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx1 < $x0 - $reach || $sx0 > $x1 + $reach || $sy1 < $y0 - $reach || $sy0 > $y1 + $reach} continue
      set gx0 [expr {max($sx0 - $space, $x0 - $clip)}]
      set gy0 [expr {max($sy0 - $space, $y0 - $clip)}]
      set gx1 [expr {min($sx1 + $space, $x1 + $clip)}]
      set gy1 [expr {min($sy1 + $space, $y1 + $clip)}]
      lappend guards [odb::dbObstruction_create $block $layer $gx0 $gy0 $gx1 $gy1]
      puts [format "route eco: %s guarded on %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$net getName] \
        $layer_name [expr {$gx0 / double($micron)}] [expr {$gy0 / double($micron)}] \
        [expr {$gx1 / double($micron)}] [expr {$gy1 / double($micron)}]]
    }
  }
  return $guards
}

# one round: the named nets' wires go, and the router routes them again
proc route_again {block names drc_report} {
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "route eco: net $name has no route guides"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "route eco: [llength $names] nets to route again"
  detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
  if {![file exists $drc_report]} {
    error "route eco: no router report $drc_report"
  }
}

# The first round routes again the marked nets and the tile-edge nets. The second, run only
# where markers are left, takes up the nets that those markers name, with the same guards and
# the tile-edge nets of the new wires.
set rounds 2
set round_report $report
set markers_after $markers_before
for {set round 1} {$round <= $rounds && $markers_after > 0} {incr round} {
  set round_report [file rootname $eco_report]_$round.rpt
  set names [with_tile_edge_nets $block $names $m2 $half $cell]
  lassign $guarded_markers macro_markers supply_markers
  set marker_guards [concat [macro_marker_guards $block $macro_markers] \
    [supply_marker_guards $block $supply_markers]]
  route_again $block $names $round_report
  foreach guard $marker_guards {
    odb::dbObstruction_destroy $guard
  }
  lassign [read_markers $block $round_report] markers_after names guarded_markers
  puts "route eco: round $round left $markers_after markers"
}
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}
file copy -force $round_report $eco_report

# result check
puts "route eco: $markers_after markers, $markers_before before"
if {$markers_after > $markers_before} {
  error "route eco: $markers_after markers against $markers_before before"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_ODB)
