source $::env(SCRIPTS_DIR)/load.tcl

# load_design reads from the results folder, so it is pointed at the input's folder for the read
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname $::env(HTREE_ODB)]
load_design [file tail $::env(HTREE_ODB)] [file tail $::env(HTREE_SDC)]
set ::env(RESULTS_DIR) $results

source $::env(TX_HOOKS)/htree.tcl

set out $::env(HTREE_OUT)
write_db $out/htree.odb

set design [ord::get_db_block]
set stream [open $out/htree.rpt w]
puts $stream "H-tree of $::env(HTREE_ODB)"

# taps
puts $stream "\ntaps"
foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk_core] getNet]
    set driver [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] getName } else continue
    }]
    puts $stream [format "  %-8s clk_core on %-24s from %s" [$inst getName] [$net getName] $driver]
}

# buffers
set buffers [lmap inst [$design getInsts] {
    if {![string match htree_* [$inst getName]]} continue
    set inst
}]
puts $stream "\nbuffers placed: [llength $buffers]"
foreach inst $buffers {
    lassign [$inst getLocation] x y
    puts $stream [format "  %-24s %-22s at %8.3f %8.3f um, %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getPlacementStatus]]
}

# nets
set nets [lmap net [$design getNets] {
    if {![string match htree_* [$net getName]] && [$net getName] ne "clk_core_spine"} continue
    set net
}]
puts $stream "\nnets: [llength $nets]"
foreach net $nets {
    set rule [$net getNonDefaultRule]
    puts $stream [format "  %-28s %3d pins, rule %s" [$net getName] [llength [$net getITerms]] \
        [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
}

# the clock tree stage builds below these nets
set index [lsearch $::env(CTS_ARGS) -clk_nets]
puts $stream "\nnets left to the clock tree stage: [lindex $::env(CTS_ARGS) [expr {$index + 1}]]"
close $stream
puts [read [open $out/htree.rpt]]
