read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set name [file rootname [file tail $::env(HANDOFF_LEF)]]
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no macro $name"
}

set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        incr signals
    }
}
set obstructions [llength [$master getObstructions]]
set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set verdict [expr {$signals && [llength $supplies] >= 2 && $obstructions ? "PASS" : "FAIL"}]
puts "CHECK lef $name.lef $verdict: $size, $signals signal pins, supply pins [join $supplies { }], $obstructions obstruction shapes"
if {$verdict eq "FAIL"} {
    exit 1
}
