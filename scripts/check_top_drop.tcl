# Static drop of the top with each partition's current where its cells draw it.
#
# The grid analysis gives a hardened instance's power to one node, tied to the middle of
# each of its supply pin shapes; the partition's pins are M5 straps the height of the
# partition, so its whole current enters the top's grid along one row. This check takes the
# partition's power map instead: each partition is cut into regions, each region becomes an
# instance whose supply pins are the pieces of the partition's straps inside it, and draws
# the power of the partition's cells and SRAMs that lie in it. The top's own cells draw their
# power of the sign-off workload. The grid is fed at the bumps.
#
# Environment: DROP_TOP_ODB, DROP_LINK_ODB, DROP_TOP_POWER, DROP_LINK_POWER (instances.tsv of
# the sign-off power check of each level), DROP_WORK (VDD.loc and VSS.loc are there),
# DROP_REGION_UM, DROP_POWER_SCALE (1 except in the self-test), DROP_NETS, DROP_MACRO_MW (pairs
# of an SRAM master and its extra power in mW).

proc read_power {path} {
  set power {}
  set file [open $path]
  gets $file header
  if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
    error "$path: unexpected header '$header'"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      error "$path: unparsed line '$line'"
    }
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $file
  if {[dict size $power] == 0} {
    error "$path: no instance"
  }
  return $power
}

set scale $::env(DROP_POWER_SCALE)
set region [expr {round($::env(DROP_REGION_UM) * 1000)}]
set top_power [read_power $::env(DROP_TOP_POWER)]
set link_power [read_power $::env(DROP_LINK_POWER)]

# the partition's power map, in regions of its own outline
set link_db [odb::dbDatabase_create]
odb::read_db $link_db $::env(DROP_LINK_ODB)
set link_block [[$link_db getChip] getBlock]
set link_die [$link_block getDieArea]
set columns [expr {int(ceil([$link_die dx] / double($region)))}]
set rows [expr {int(ceil([$link_die dy] / double($region)))}]
set map {}
set link_total 0.0
set missing 0
set macros 0
set macro_mw {}
foreach {name mw} $::env(DROP_MACRO_MW) {
  dict set macro_mw $name $mw
}
dict for {name watts} $link_power {
  set inst [$link_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$link_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    # names that the tree builder made from a net's name keep its slashes escaped
    set inst [$link_block findInst [string map {[ \\[ ] \\] / \\/} $name]]
  }
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  # the extra power that the partition's limits give each SRAM
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master_name]} {
    set watts [expr {$watts + [dict get $macro_mw $master_name] / 1000.0}]
    incr macros
  }
  set box [$inst getBBox]
  set link_total [expr {$link_total + $watts}]
  if {[[$inst getMaster] isBlock]} {
    # an SRAM draws over its whole area, through its supply bars, so its power is shared
    # among the regions it covers
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    for {set column [expr {([$box xMin] - [$link_die xMin]) / $region}]} \
        {$column <= min($columns - 1, ([$box xMax] - 1 - [$link_die xMin]) / $region)} {incr column} {
      for {set row [expr {([$box yMin] - [$link_die yMin]) / $region}]} \
          {$row <= min($rows - 1, ([$box yMax] - 1 - [$link_die yMin]) / $region)} {incr row} {
        set x0 [expr {max([$box xMin], [$link_die xMin] + $column * $region)}]
        set x1 [expr {min([$box xMax], [$link_die xMin] + ($column + 1) * $region)}]
        set y0 [expr {max([$box yMin], [$link_die yMin] + $row * $region)}]
        set y1 [expr {min([$box yMax], [$link_die yMin] + ($row + 1) * $region)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set share [expr {$watts * ($x1 - $x0) * ($y1 - $y0) / $area}]
        dict set map $column,$row [expr {([dict exists $map $column,$row] ? [dict get $map $column,$row] : 0.0) + $share}]
      }
    }
    continue
  }
  set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - [$link_die xMin]) / $region)}]
  set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - [$link_die yMin]) / $region)}]
  dict set map $column,$row [expr {([dict exists $map $column,$row] ? [dict get $map $column,$row] : 0.0) + $watts}]
}
if {$missing > 0} {
  error "$missing instances of the partition's power file are not in $::env(DROP_LINK_ODB)"
}
set mapped 0.0
dict for {key watts} $map {
  set mapped [expr {$mapped + $watts}]
}
if {abs($mapped - $link_total) > 1e-6 * $link_total} {
  error [format "the power map holds %.4f mW of the partition's %.4f mW" [expr {$mapped * 1000}] [expr {$link_total * 1000}]]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $map]
puts "partition regions drawing most: [lmap {key watts} [lrange $ranked 0 9] {format %s=%.3fmW $key [expr {$watts * 1000}]}]"
puts "partition SRAMs: $macros given their extra power of [dict values $macro_mw] mW"
puts [format "partition power map: %.2f mW in %d x %d regions of %.1f um" [expr {$link_total * 1000}] $columns $rows $::env(DROP_REGION_UM)]

read_db $::env(DROP_TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The kit's layer resistances, from the platform's RC file in kOhm per um of a minimum-width
# wire and kOhm per cut; M8 and M9 from the extraction rules, since the platform gives them
# none. The grid solver reads sheet resistances in ohms from the technology.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc] "\n"]
close $rc
lappend rc_lines "set_layer_rc -layer M8 -resistance 8.4e-3" "set_layer_rc -layer M9 -resistance 8.9e-3"
set resistances 0
foreach line $rc_lines {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    incr resistances
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    incr resistances
  }
}
if {$resistances < 17} {
  error "only $resistances layer resistances found in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts -nonewline [format "%s %.3f  " $name [[$tech findLayer $name] getResistance]]
}
puts ""
set db [ord::get_db]
set lib [odb::dbLib_create $db drop_regions $tech]

# supply pin shapes of the partition's master, in its own coordinates
set partitions [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "d2d_link" ? $inst : ""}}] {.+}]
if {[llength $partitions] != 4} {
  error "expected four d2d_link instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set pins {}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} continue
      dict lappend pins $net [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $pins $net]} {
    error "d2d_link has no $net pin shape"
  }
}

# Regions without a piece of both supply straps hand their power to the nearest region that
# has them, as the partition's own rails carry it there.
proc region_has {pins net x0 y0 x1 y1} {
  foreach shape [dict get $pins $net] {
    lassign $shape layer bx0 by0 bx1 by1
    if {min($bx1, $x1) > max($bx0, $x0) && min($by1, $y1) > max($by0, $y0)} {
      return 1
    }
  }
  return 0
}
set fed {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$link_die xMin] + $column * $region}]
    set y0 [expr {[$link_die yMin] + $row * $region}]
    set x1 [expr {min($x0 + $region, [$link_die xMax])}]
    set y1 [expr {min($y0 + $region, [$link_die yMax])}]
    if {[region_has $pins VDD $x0 $y0 $x1 $y1] && [region_has $pins VSS $x0 $y0 $x1 $y1]} {
      lappend fed [list $column $row]
    }
  }
}
set moved 0
dict for {key watts} $map {
  lassign [split $key ,] column row
  if {[lsearch -exact $fed [list $column $row]] >= 0} continue
  set best ""
  set best_distance Inf
  foreach candidate $fed {
    lassign $candidate c r
    set distance [expr {hypot($c - $column, $r - $row)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $c,$r
    }
  }
  dict set map $best [expr {([dict exists $map $best] ? [dict get $map $best] : 0.0) + $watts}]
  dict unset map $key
  set moved [expr {$moved + $watts}]
}
puts [format "partition regions without both straps: %.3f mW handed to their nearest fed region" [expr {$moved * 1000}]]

# A point of the partition's outline in the top, for its orientation. The master's
# outline starts at the origin, as the partition's die does.
proc place_point {partition x y} {
  set box [$partition getBBox]
  set master [$partition getMaster]
  switch [$partition getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMin] + [$master getWidth] - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + [$master getHeight] - $y}]] }
    R180 { return [list [expr {[$box xMin] + [$master getWidth] - $x}] [expr {[$box yMin] + [$master getHeight] - $y}]] }
    default { error "[$partition getName]: orientation [$partition getOrient] not handled" }
  }
}
proc place_rect {partition x0 y0 x1 y1} {
  lassign [place_point $partition $x0 $y0] ax ay
  lassign [place_point $partition $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}
if {[$link_die xMin] != 0 || [$link_die yMin] != 0 || [$link_die xMax] != [$master getWidth] || [$link_die yMax] != [$master getHeight]} {
  error "the partition's die and its master's outline differ"
}

# one instance for each region of each partition
set draw {}
set made 0
set region_total 0.0
foreach partition $partitions {
  foreach net {VDD VSS} {
    set iterm [$partition findITerm $net]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {[$link_die xMin] + $column * $region}]
      set y0 [expr {[$link_die yMin] + $row * $region}]
      set x1 [expr {min($x0 + $region, [$link_die xMax])}]
      set y1 [expr {min($y0 + $region, [$link_die yMax])}]
      lassign [place_rect $partition $x0 $y0 $x1 $y1] ax0 ay0 ax1 ay1
      set name "drop_[$partition getName]_${column}_$row"
      set region_master [odb::dbMaster_create $lib $name]
      $region_master setType BLOCK
      $region_master setWidth [expr {$ax1 - $ax0}]
      $region_master setHeight [expr {$ay1 - $ay0}]
      set shapes 0
      foreach net {VDD VSS} {
        set mterm [odb::dbMTerm_create $region_master $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
        set mpin [odb::dbMPin_create $mterm]
        foreach shape [dict get $pins $net] {
          lassign $shape layer bx0 by0 bx1 by1
          set cx0 [expr {max($bx0, $x0)}]
          set cy0 [expr {max($by0, $y0)}]
          set cx1 [expr {min($bx1, $x1)}]
          set cy1 [expr {min($by1, $y1)}]
          if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
          lassign [place_rect $partition $cx0 $cy0 $cx1 $cy1] px0 py0 px1 py1
          odb::dbBox_create $mpin $layer [expr {$px0 - $ax0}] [expr {$py0 - $ay0}] [expr {$px1 - $ax0}] [expr {$py1 - $ay0}]
          incr shapes
        }
      }
      $region_master setFrozen
      set watts [expr {[dict exists $map $column,$row] ? [dict get $map $column,$row] : 0.0}]
      if {[lsearch -exact $fed [list $column $row]] < 0} {
        if {$watts > 0} {
          error "region $name draws power and holds no supply pin"
        }
        continue
      }
      set inst [odb::dbInst_create $block $region_master $name]
      $inst setLocation $ax0 $ay0
      $inst setPlacementStatus FIRM
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      dict set draw [$inst getName] [expr {$watts * $scale}]
      set region_total [expr {$region_total + $watts}]
      incr made
    }
  }
}
puts [format "partition regions: %d instances, %.2f mW over the four partitions" $made [expr {$region_total * 1000}]]

# the top's own cells
set top_total 0.0
set unmatched 0
foreach inst [$block getInsts] {
  if {[string match drop_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_power $name]} {
    set watts [dict get $top_power $name]
    dict set draw [$inst getName] [expr {$watts * $scale}]
    set top_total [expr {$top_total + $watts}]
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr unmatched
  }
}
puts [format "top cells: %.2f mW, %d cells without a power figure" [expr {$top_total * 1000}] $unmatched]
if {$unmatched > 0} {
  error "$unmatched top cells have no power figure in $::env(DROP_TOP_POWER)"
}

# The grid is solved in a session of its own on the written database, since instances of a
# library made after the database was read are unknown to the timer, and the solver stopped
# on them (signal 11).
write_db $::env(DROP_WORK)/regions.odb
set file [open $::env(DROP_WORK)/draw.tcl w]
puts $file "set ::draw [list $draw]"
close $file
set file [open $::env(DROP_WORK)/resistances.tcl w]
foreach layer [$tech getLayers] {
  if {[$layer getResistance] > 0} {
    puts $file [list [$layer getName] [$layer getResistance]]
  }
}
close $file
puts "DROP DATABASE WRITTEN"
