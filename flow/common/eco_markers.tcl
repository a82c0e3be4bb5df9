# Repair of the router's last markers on the routed database.
#
# Not part of the flow: on both passes it was tried on, the router, started on the routed
# database, did not converge (the partition's sixth pass record). It is run by hand with
# ECO_ROUTE_PASSES and ECO_OUTPUT_ODB set.
#
# The detailed router leaves a few markers that it cannot remove by rerouting, where cells
# crowd a supply via stack or an SRAM's pin edge. Each cell on a marked signal net whose pin
# lies near a marker is moved to a free place nearby, while every other cell stays locked,
# and only the nets of the moved cells and the marked nets are routed again. The result is
# kept only when it leaves fewer markers than the routed database had.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(2.0 * $micron)}]

# markers of the router's last pass: their signal nets and boxes
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "ECO: no router report $report"
}
set file [open $report]
set text [read $file]
close $file
set markers_before [regexp -all {violation type:} $text]
set marked {}
set boxes {}
foreach entry [lrange [split $text "\n"] 0 end] {
  if {[regexp {srcs:(.*)} $entry -> sources]} {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
    set box [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $micron)}}]
    foreach net $nets {
      dict lappend marked [$net getName] $box
    }
    lappend boxes $box
  }
}
puts "ECO: $markers_before router markers, [dict size $marked] signal nets named"
if {$markers_before == 0} {
  puts "ECO: no marker, nothing written"
  exit 0
}
if {[dict size $marked] == 0} {
  error "ECO: the markers name no signal net"
}

# the cells to move: on a marked net, with a pin within 2 um of one of its markers
proc near {rect box reach} {
  lassign $box x0 y0 x1 y1
  return [expr {[$rect xMax] >= $x0 - $reach && [$rect xMin] <= $x1 + $reach
                && [$rect yMax] >= $y0 - $reach && [$rect yMin] <= $y1 + $reach}]
}
set movers {}
dict for {name net_boxes} $marked {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
    foreach box $net_boxes {
      if {[near [$iterm getBBox] $box $reach]} {
        dict set movers [$inst getName] $inst
      }
    }
  }
}
puts "ECO: [dict size $movers] cells beside the markers to move: [dict keys $movers]"

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Each mover leaves its place: it is padded by four sites on both sides and legalized with
# every other cell locked, so that it lands where its pins have room.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $movers [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded [lmap inst [dict values $movers] {sta::find_instance [$inst getName]}]
set_placement_padding -instances $padded -left 4 -right 4
dict for {name inst} $movers {
  lassign [$inst getLocation] x y
  # off its row, so that the legalizer must find it a new place
  $inst setLocation $x [expr {$y + 4 * [[$inst getMaster] getHeight]}]
}
detailed_placement
# the padding ends with the legalization, so that filler closes the gaps
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every marked net and of every net on a moved cell
set touched {}
dict for {name -} $marked {
  dict set touched $name [$block findNet $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  set from [dict get $before $name]
  set to [$inst getLocation]
  puts [format "ECO: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name \
    [expr {[lindex $from 0] / double($micron)}] [expr {[lindex $from 1] / double($micron)}] \
    [expr {[lindex $to 0] / double($micron)}] [expr {[lindex $to 1] / double($micron)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# The router can stop on a pin without an access point (DRT-1231) next to routed wires of
# other nets. That net's wires are taken up too and the route runs again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1} message]} {
    break
  }
  after 2000
  set stream [open $log_file]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![string match *DRT-1231* $message] || $attempt > 8 || ![llength $pins]} {
    error $message
  }
  foreach {- name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $name that DRT-1231 names"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ECO: [$net getName] routed again, its pin $name had no access point"
    }
  }
}

set file [open $drc_report]
set markers_after [regexp -all {violation type:} [read $file]]
close $file
puts "ECO: $markers_after router markers after the repair, $markers_before before"
if {$markers_after >= $markers_before} {
  puts "ECO: the repair is discarded and the routed database stands"
  exit 0
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_ODB)
file copy -force $drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
