# Hold margin at the partitions' edges
# Flat timing of the seventh run read hold on scan_in into the partitions' first scan
# registers 14 ps worse than the top did with the partitions' views (-2.3 ps against
# +12), and on partition outputs into the spine's registers a few ps worse. While the top
# repairs hold, those checks carry more hold uncertainty than the clock's 8 ps: the
# partitions' clock pins, and the clock pins of the spine's registers that partition
# outputs reach. With 20 ps on both (the eighth run) flat timing passed hold into the
# partitions and still read it 7.4 ps short at FF on partition status outputs into the spine's
# rtt_q registers; the spine's registers so reached carry EDGE_HOLD_UNCERTAINTY_SPINE,
# the partitions' clock pins EDGE_HOLD_UNCERTAINTY_PARTITION. With 30 ps on the spine (ninth
# run) flat timing read hold 41.4 ps short at FF on partition lane status outputs into the
# spine's lane_good_q registers, whose clock leaves were among the late ones in the edge
# strips, and with 60 ps (first attempt of the tenth run) those paths passed. The same attempt
# read hold 8.1 ps short at FF from scan_in[15] into u_link3's first scan register. The
# partitions' clock pins stay at 20 ps, since 30 ps on both kinds of edge pin cost 17.6 ps of
# setup at global route in the ninth run's trial, and the scan inputs instead take
# EDGE_HOLD_SCAN_IN ps off their earliest arrival. With 10 ps (tenth run) flat timing still
# read hold 9.8 ps short at FF from scan_in[15] into u_link3's first scan register, so they
# take 25 ps. The same run's sign-off read hold 3.3 ps short at FF from fab_flit[190] into
# skid_flit[190], whose clock came 44 ps after the mean that the input delay is counted from;
# the flow's own extraction read that path 6.9 ps short after placement-based repair had
# passed it. The fabric inputs take EDGE_HOLD_FABRIC ps off their earliest arrival. The
# constraints written after the tree keep these margins, so the repair at global route works
# to them too.
proc partition_edge_margin {} {
  set block [ord::get_db_block]
  set partition_pins [get_pins u_link*/clk_core]
  set pins {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  # through buffers and logic, a few cells deep, to the first registers
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[$master findMTerm CLK] ne "NULL"} {
          lappend pins [sta::find_pin "[$inst getName]/CLK"]
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set_clock_uncertainty -hold $::env(EDGE_HOLD_UNCERTAINTY_PARTITION) $partition_pins
  set_clock_uncertainty -hold $::env(EDGE_HOLD_UNCERTAINTY_SPINE) $pins
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(EDGE_HOLD_SCAN_IN)}] [get_ports {scan_in[19:0]}]
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(EDGE_HOLD_FABRIC)}] [get_ports {fab_valid* fab_flit*}]
  puts "partition edges: [llength $partition_pins] partition clock pins with $::env(EDGE_HOLD_UNCERTAINTY_PARTITION) ps\
    and [llength $pins] spine clock pins with $::env(EDGE_HOLD_UNCERTAINTY_SPINE) ps of hold uncertainty,\
    scan inputs $::env(EDGE_HOLD_SCAN_IN) ps and fabric inputs $::env(EDGE_HOLD_FABRIC) ps early"
}
