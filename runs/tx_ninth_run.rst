Top ninth run
=============

The ninth run of the top ran from the RTL on this machine at 12 threads (``make tx-finish``),
on the views of the partition's sixth pass as they stand after its SLVT swap
(runs/d2d_link_sixth_pass.rst; the partition's seventh pass was stopped at detailed routing,
runs/d2d_link_seventh_pass.rst). Sign-off was ``signoff run signoff/d2d_tx.toml -j 12
--record``, twice: the first run said FAIL on the port skew, which had no row in
``signoff/pending`` yet; with the row written, the second said SIGNOFF OPEN (open: ir, slack,
clocks, electrical, levels) with the same figures. Changes against the eighth run (runs/tx_eighth_run.rst), each aimed at a miss of
that run:

- slew: the eighth run's 47 slew misses were the loads of ``net8792``, a BUFx5 with 68 loads
  over a 99 um span, routed mostly on M2 and M3 (0.51 ns at SS against 0.32 ns). The stock
  global-route step repairs slew before it repairs timing, and the timing repair left that
  driver; slew is now repaired once more after it, on global-route wires
  (``flow/d2d_tx/global_route_post.tcl``);
- shift hold: the stock repair at global route works under the functional constraints, which
  hold ``scan_en`` low, so scan paths were last repaired after the tree, on placement
  estimates; the eighth run missed hold by 2.9 ps at FF on one of them. The same hook repairs
  hold once more under the shift constraints;
- hold at the partitions' edges: flat timing of the eighth run read hold 7.4 ps short at FF
  from partition status outputs into the spine's ``rtt_q`` registers. The 216 spine registers
  that partition outputs reach now carry 30 ps of hold uncertainty while the top repairs
  hold, the partitions' clock pins 20 ps as before (``flow/d2d_tx/edge_margin.tcl``).

Trial
-----

A trial from the eighth run's placement, with 30 ps on both kinds of edge pin, reached global
route: the hook's repair split ``net8792`` (18 loads over 24 x 17 um afterwards) and left 16
pins over the slew limit in the flow's estimate (the four worst, the ones looked at, drive
partition input pins, which sign-off of the eighth run had not flagged); setup read -19.6 ps (the eighth run -2.0 ps) after
3,647 hold buffers at the tree and 445 at global route (3,498 and 268 in the eighth run). The
uncertainty at the partitions' clock pins went back to 20 ps for the run below.

Flow
----

.. table:: Stages of the ninth run

   ====================== ================================================================
   stage                  result
   ====================== ================================================================
   synthesis              43,207 cells of the top's own
   clock tree             spine registers' mean arrival 408.1 ps against a target of
                          352.4 ps; 3,670 hold buffers, 8 more under the shift constraints;
                          216 spine clock pins at 30 ps and 4 partition clock pins at 20 ps
                          of hold uncertainty
   global route           no overflow; stock repairs: 6 buffers on 3 nets for slew, 12
                          buffers for setup, 1 hold buffer; the new hook: 1 pin over the
                          slew limit before (2 buffers), none after, 9 hold buffers under the
                          shift constraints; flow's estimate setup +0.96 ps, hold +12.0 ps
   detailed route         11,287 markers after the first pass, none from the 8th; 30 min
   finish                 setup -5.17 ps at SS on the flow's extraction, +10.78 ps after 34
                          SLVT swaps; 28 pins over the slew limit at SS, 24 after one driver
                          swap; hold -1.77 ps at FF
   ====================== ================================================================

Sign-off
--------

.. table:: Sign-off of the ninth run

   ============ ===========================================================================
   check        result
   ============ ===========================================================================
   slack        setup passes at every corner and mode (+10.8 ps at SS); hold -1.8 ps at FF in
                both modes on two fabric input paths (``fab_flit[1025]`` into
                ``u_ingress.skid_flit[1025]`` and ``[2113]``); the eighth run's scan path miss
                is gone
   clocks       open: port skew 67.6 ps at SS against 44.4 ps (8 of 2,263 port registers over,
                the latest ``u_ingress.skid_flit[2173]`` at 466.1 ps against a mean of
                398.5 ps), 58.1 ps at TT, 52.9 ps at FF; clock pin slew 20.0 ps at TT passes.
                The eighth run had 35.9 ps
   electrical   open: 24 pins over 0.32 ns at SS (worst 0.348 ns), 23 at TT, 40 at FF, all
                loads of ``net7276``, a placement buffer (``place7280``, BUFx6f, SLVT after
                the finish) with 59 loads over 39 x 11 um; ``net8792`` of the eighth run is
                gone. The repair on global-route wires saw no pin over on this net
   ir           VDD 1.81% passes; VSS 2.42% against 2% (row ``tool:``, as in the eighth run);
                the own ``make check-top-drop`` reads 1.42% VDD and 1.53% VSS
   power        195.8 mW at TT on the workload
   levels       open: the partition's sign-off (sixth pass) is open
   drc          pass in 131 sampled windows of 651 (markers of the 18 rules that stock blocks
                break too are not judged)
   others       lock, placement, grid, size, design, structure, equiv, macros, parasitics,
                corners, bench, crossings, coverage (99.76% lines, 99.64% branches), mutants
                (27 of 30, 20 of 20 control), gatesim, routing (0 markers), rtl, lvs,
                exceptions, constrained, sdc, goals, faults: pass
   ============ ===========================================================================

The top's placement differs from the eighth run's from global placement on (the flow logs'
database digests differ at ``3_3_place_gp`` and agree before it): the eighth run was placed
against the partition's views from before its SLVT swap, the ninth against those after it,
and placement is timing-driven. The tree that followed put some spine leaves far from their
registers: the leaf buffer of ``u_spine.lane_good_q[34]`` takes 56 ps at FF in the top's timing, and a repeater
(``wire9473``, from the tree step) sits on the path to the restripe registers. Neither change
of this run acts before the tree.

Own checks
----------

.. table:: Project checks on the ninth run and the sixth pass

   ======================== =====================================================================
   check                    result
   ======================== =====================================================================
   flat timing              setup +10.8 ps at SS passes; hold fails: -35.8 ps at SS, -41.4 ps
                            at FF, on partition status outputs into the spine
                            (``u_link2`` ``sts_lane_good[2]`` into ``u_spine.lane_good_q[34]``
                            the worst; ``lane_good_q`` of ``u_link0`` and ``u_link2`` the
                            five worst); the ``rtt_q`` paths of the eighth run pass
   clock figures            tap spread 10.7 ps at SS and 5.6 ps at FF, insertion 512.1 ps at
                            SS pass; flat skew fails, 158.8 ps at SS and 105.3 ps at FF
                            (``u_link1`` ``request_first[11]`` at 320.6 ps against
                            ``u_spine.g_link[2].u_restripe.ctl_lane_sel[23]`` at 479.4 ps)
   cell shares              hold buffers 5.19% of cell area, SLVT 16.01% of cells: pass
   physical figures         partition utilization 52.60%, channels 9.72 um, summed drop
                            2.23% VDD and 2.85% VSS: pass
   top drop                 1.42% VDD, 1.53% VSS: pass
   scan shift               the partition's 4 chains and the top's 21 chains, in Verilator and
                            Icarus: pass
   reset four-state         no control output unknown after reset (``make reset-x``): pass
   ======================== =====================================================================

Why flat hold fails where the top's own timing passes. On the worst path the top, with the
partition's fast view, reads 211.3 ps from ``u_link2/clk_core`` to ``sts_lane_good[2]`` and
73.0 ps through the AND2 behind it; flat timing reads 176.6 ps and 11.8 ps. The view's arc and
its output slew make the path 96 ps later than the partition's cells do, which hides hold at
the top. The fast view gives each output pin one arc from ``clk_core`` (for this pin 211.4 ps
at 1.44 fF in ``d2d_link_fast.lib``), which the top reads for hold as for setup; the 30 ps of uncertainty on the spine's registers cannot cover that. The capture
clock of ``lane_good_q[34]`` is late too: its leaf buffer takes 58.4 ps in flat timing at FF,
where the buffers above it take 14 to 28 ps each. The next step is the partition's fast view at its output pins, and hold repair of
these paths in flat timing.
