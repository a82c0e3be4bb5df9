# Repairs on global-route wires after the stock ones
#
# Slew. The stock step repairs slew first and timing after, and timing repair may leave a
# net over the limit. In the eighth run, net8792 (a BUFx5 with 68 loads over a 99 um span,
# a driver that the repair of setup had left there) was routed mostly on M2 and M3 and
# reached 0.51 ns at SS against the limit of 0.32 ns (47 pins over). Slew is repaired once
# more here, after the timing repair, without margins.
#
# Shift hold. The stock repair at global route works under the functional constraints, which
# hold scan_en low and so take the hold checks off the scan inputs; shift paths were last
# repaired after the tree on placement estimates. In the eighth run one missed hold by 2.9 ps
# at FF (u_spine.u_regs.link_ack_seq[16] to [37]/SI). Hold is repaired here once more under
# the shift constraints, with the partitions' edge margin, and the functional constraints are
# then restored.
set ::clock_tree_built 1
source $::env(TX_HOOKS)/partition_clock.tcl
source $::env(TX_HOOKS)/edge_margin.tcl

proc report_slew_misses {label} {
  puts "global route repairs, $label: [sta::max_slew_violation_count] pins over the slew limit"
}

estimate_parasitics -global_routing
report_slew_misses "before"
repair_design_helper

source $::env(TX_SHIFT_SDC)
partition_edge_margin
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(TX_SDC)
partition_edge_margin
set_propagated_clock [all_clocks]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_shift.rpt
estimate_parasitics -global_routing
report_slew_misses "after"
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
