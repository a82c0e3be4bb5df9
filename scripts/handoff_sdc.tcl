set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

foreach library $::env(HANDOFF_LIBRARIES) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The constraints are read as sign-off reads them, on the routed tree, so that each port
# budget is written against its resolved reference register.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$level.$mode.sdc

# reference registers of the port budgets
sta::worst_slack_cmd max
set stream [open $out/$level.$mode.reference w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]] 0]
    puts $stream [format "%s %s %.1f" $clock [get_full_name $pin] [expr {$arrival * 1e12}]]
}
close $stream
