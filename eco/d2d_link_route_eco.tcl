read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt

# markers of the full route
if {![file exists $report]} {
  error "route eco: no router report $report"
}
set stream [open $report]
set markers_before [regexp -all {violation type:} [read $stream]]
close $stream
puts "route eco: $markers_before markers in $report"

remove_fillers

# marked nets
set names {net3603 u_fifo/_1656_}

# The router, started on a routed database, builds every tile of its first pass from the
# wires already there. A planar M2 connection that stops on a tile edge inside a flip-flop or
# XNOR pin puts that pin into a tile that holds none of its access points, and the router
# stops with DRT-1231. Those nets are routed again as well. The first pass uses tiles of 7
# global routing cells.
set m2 [[ord::get_db_tech] findLayer M2]
set half [expr {[$m2 getWidth] / 2}]
set gcells [lsort -integer -unique [[$block getGCellGrid] getGridX]]
set tile [expr {7 * ([lindex $gcells 1] - [lindex $gcells 0])}]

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
        set line [expr {round(([lindex $pin 0] + [lindex $pin 2]) / 2.0 / $tile) * $tile}]
        if {$line <= [lindex $pin 0] || $line >= [lindex $pin 2]} continue
        if {[$net getName] ni $names && [stops_on_edge $net $pin $line $half]} {
          puts "route eco: [$net getName] stops on a tile edge in [$inst getName]/[[$iterm getMTerm] getName]"
          lappend names [$net getName]
        }
      }
    }
  }
}

# The repair that took up only the marked nets moved the short to the lower corner of the
# retry bank's pin edge, where ram_rdata[192] took the M3 track of net3600. Every signal net
# with an M3 wire or a via within 1 um of that corner is routed again with them.
set sram [$block findInst {u_retry/g_bank\[3\].u_ram/u_sram}]
set edge 0
foreach iterm [$sram getITerms] {
  if {[$iterm getSigType] eq "SIGNAL"} {
    set edge [expr {max($edge, [[$iterm getBBox] xMax])}]
  }
}
set reach [$block micronsToDbu 1.0]
set corner_y [[$sram getBBox] yMin]
set x0 $edge
set x1 [expr {$edge + $reach}]
set y0 [expr {$corner_y - $reach}]
set y1 [expr {$corner_y + $reach}]
set m3 [[ord::get_db_tech] findLayer M3]
foreach name {net3600 {u_retry/ram_rdata\[192\]}} {
  if {$name ni $names} {
    lappend names $name
  }
}

# The first M3 track beside the pin edge lies closer to the bank than the M3 spacing, yet the
# router took it for rd_out[0] and left a spacing marker at the corner. A temporary M3 strip over
# that track along the whole edge keeps pin access off it. It is removed after routing.
set m3_pitch [$m3 getPitch]
set strip [list $edge [[$sram getBBox] yMin] [expr {$edge + $m3_pitch}] [[$sram getBBox] yMax]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getName] in $names} continue
  set guided 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= [lindex $strip 3]} {
      set guided 1
      break
    }
  }
  if {!$guided} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {![$shape isVia] && [$shape getTechLayer] ne $m3} continue
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        set near 1
        break
      }
      lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
      if {[$shape xMax] > $strip_x0 && [$shape xMin] < $strip_x1 && [$shape yMax] > $strip_y0 && [$shape yMin] < $strip_y1} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    puts "route eco: [$net getName] near the pin edge corner of [$sram getName]"
    lappend names [$net getName]
  }
}

# wires to route again
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route eco: no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    error "route eco: net $name has no route guides"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "route eco: [llength $names] nets to route again"

# pin edge strip
set guard [odb::dbObstruction_create $block $m3 {*}$strip]

detailed_route -output_drc $eco_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5

odb::dbObstruction_destroy $guard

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
