set cell $::env(HANDOFF_CELL)

# each view must load on its own and name the cell with the same ports as the others
set counts {}
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
    set name [file rootname [file tail $library]]
    if {[get_libs -quiet $name] eq ""} {
        error "$library does not define the library $name"
    }
    if {[get_lib_cells -quiet $name/$cell] eq ""} {
        error "$library holds no cell $cell"
    }
    set pins [llength [get_lib_pins -quiet $name/$cell/*]]
    lappend counts $pins
    puts "CHECK liberty [file tail $library] PASS: library $name, cell $cell, $pins ports"
}
if {[llength [lsort -unique $counts]] != 1} {
    error "the views of $cell differ in their ports: $counts"
}
