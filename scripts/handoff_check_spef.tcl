set top $::env(HANDOFF_TOP)

foreach library $::env(HANDOFF_LIBRARIES) {
    read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design $top
read_spef $::env(HANDOFF_SPEF)

# Every driver with loads must be annotated in full. Drivers without loads (unused outputs,
# tie cells on open pins) have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood"
}
set section [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*)Found \d+ partially} $annotation] 1]
set loaded {}
foreach line [split $section "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
set verdict [expr {[llength $loaded] || $partial ? "FAIL" : "PASS"}]
puts "CHECK spef [file tail $::env(HANDOFF_SPEF)] $verdict: [llength [get_cells -hierarchical *]] instances,\
    $unannotated drivers unannotated, [llength $loaded] of them with loads, $partial partially annotated"
if {$verdict eq "FAIL"} {
    puts "unannotated drivers with loads: [lrange $loaded 0 9]"
    exit 1
}

# the written constraints must read back alone, without the sign-off's own procedures
if {[info exists ::env(HANDOFF_SDC)]} {
    read_sdc $::env(HANDOFF_SDC)
    set figures [lmap side {max min} {format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
    puts "CHECK sdc [file tail $::env(HANDOFF_SDC)] PASS: read back on the netlist and\
        [file tail $::env(HANDOFF_SPEF)], worst setup slack [lindex $figures 0] ps, worst hold slack [lindex $figures 1] ps"
}
