# Repairs on global-route wires after the stock ones
#
# Slew. The stock step repairs slew first and timing after, and timing repair may leave a
# net over the limit. In the eighth run, net8792 (a BUFx5 with 68 loads over a 99 um span,
# a driver that the repair of setup had left there) was routed mostly on M2 and M3 and
# reached 0.51 ns at SS against the limit of 0.32 ns (47 pins over). Slew is repaired once
# more here, after the timing repair. With no margin (ninth run), net7276 read under the limit
# here and 9% over it once routed and extracted (0.348 ns, 24 pins), so the repair keeps the
# margins GRT_SLEW_MARGIN and GRT_CAP_MARGIN. A fanout limit of 40 in this repair was tried on
# the tenth run: it drove the new loads from chains of BUFx2 and left setup at -155 ps.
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

# Nets that run over a partition for more than 40 um are kept out of the repair with margins.
# Its repeaters land on the line between the pins, and inside a partition the legaliser of
# the repair finds no site within 500 sites and 100 rows (DPL-0036 on wire14730 in the first
# attempt of the tenth run). The stock repair, without margins, has already served them.
set block [ord::get_db_block]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {[llength $boxes] < 2} continue
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach box $partitions {
    set width [expr {min($x_max, [$box xMax]) - max($x_min, [$box xMin])}]
    set height [expr {min($y_max, [$box yMax]) - max($y_min, [$box yMin])}]
    if {$width >= 0 && $height >= 0 && ($width > $reach || $height > $reach)} {
      $net setDoNotTouch 1
      lappend held $net
      break
    }
  }
}
puts "global route repairs: [llength $held] nets over partitions held out of the repair with margins"

repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}

source $::env(TX_SHIFT_SDC)
partition_edge_margin
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(TX_SDC)
partition_edge_margin
set_propagated_clock [all_clocks]

# The repairs' cells are legalised and every net is then routed globally afresh. In the first
# attempt of the twelfth run the legaliser moved cells up to 39.6 um here, and the incremental
# global route that followed left detours on nets at the spine's port edge: on its wires setup
# read -369 ps, and routed and extracted -300 ps with 50 pins over the slew limit. A fresh
# global route of the same placement read -18.9 ps and 4 pins over the limit.
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_shift.rpt
estimate_parasitics -global_routing
report_slew_misses "after"
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
