set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out $::env(HANDOFF_OUT)

# libraries of this corner alone, so that each view has its own corner's delays
foreach library $::env(HANDOFF_LIBRARIES) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# parasitics of the corner
# The kit's rules hold one model (index 0), so both corners take the same capacitances.
define_process_corner -ext_model_index 0 $tag
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/$level.$tag.spef
read_spef $out/$level.$tag.spef
report_parasitic_annotation

# Liberty
# The views are written without driving cells, because write_timing_model counts a driver's
# delay into every arc and the top's hold reads better than its real drivers give. The
# partition's model leaves scan_en free, as the flow does, so that it serves both modes.
set ::clock_tree_built 1
if {$level eq "d2d_link"} {
    set ::env(SCAN_EN_FREE) 1
}
rename ::sta::set_drive_cell_cmd ::sta::handoff_drive_cell
proc ::sta::set_drive_cell_cmd {args} {}
read_sdc $::env(HANDOFF_SDC)
rename ::sta::set_drive_cell_cmd {}
rename ::sta::handoff_drive_cell ::sta::set_drive_cell_cmd
set_propagated_clock [all_clocks]

# the integrating level adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

if {$corner ne "slow"} {
    exit
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# netlists, without the cells that have supply pins only
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v

# pin order by edge
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [dict create \
                left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
                bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            lappend pins [list $edge $x $y [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName]]
        }
    }
}

# left and right edges from the top down, top and bottom edges from the left
set stream [open $out/$level.pins.csv w]
puts $stream "edge,position,pin,direction,layer,x_um,y_um"
foreach edge {left right top bottom} {
    set found [lsearch -all -inline -index 0 $pins $edge]
    if {$edge in {left right}} {
        set found [lsort -integer -decreasing -index 2 $found]
    } else {
        set found [lsort -integer -index 1 $found]
    }
    set position 0
    foreach pin $found {
        lassign $pin edge x y name direction layer
        puts $stream [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr position] $name $direction $layer \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
close $stream
puts "pins by edge: [join [lmap edge {left right top bottom} {
    string cat $edge " " [llength [lsearch -all -index 0 $pins $edge]]
}] {, }]"
