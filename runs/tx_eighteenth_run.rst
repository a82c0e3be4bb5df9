Eighteenth run
==============

The eighteenth run lays out both levels again on the RTL frozen at ``11775ac``, to close the
seventeenth run's open items: the partition's setup miss behind ``flit_valid`` and its last
router marker, the top's slews at FF, and the bound of the top's ``cfg_rst_n`` crossing. It ran
in the main checkout with an empty build folder, stage by stage. The partition was built with
the flow of ``5442eed``, and the top with that of ``a9bcdcd`` on the partition's final views.
The two commits differ in the top's constraints and slew repair and in the flow's placement
check, which reads only.

Partition
---------

The repair after the tree now works to a setup margin of 15 ps. It took the ``flit_valid``
paths into the FIFO's clock gates to +3.4 ps on placement estimates, against +2.0 ps at a
margin of 0, and no further. On the routed database they read -3.27 ps after the finish step's
swaps to SLVT:

.. code-block:: text

   flit_valid (in)                                   802.70
   input505/Y (BUFx12f_ASAP7_75t_SL)       19.66     822.36
   u_fifo/_4193_/A                         19.90     842.26   wire, 7 loads
   u_fifo/_4193_/Y (NAND2x2_ASAP7_75t_SL)  28.63     870.89
   u_fifo/_4206_/Y (NOR2x2_ASAP7_75t_SL)   19.87     891.16
   u_fifo/g_entry[0].u_gate.u_icg/ENA                894.10
   gate CLK at 973.77 (84.8 ps of latency; the port budget counts from 262.2 ps)

Every data cell of the path was SLVT already. The gates sit at the top of the tree, and the
gate's enable setup is 68 ps in its RVT flavour. The finish step's setup swaps now take a gate
whose enable misses setup to SLVT, with every gate on its clock net (``flow/common/vt_speedup.tcl``).
Swapping only the three failing gates clocked their entries 36 ps before the other three, and a
scan path from ``g_entry[2].held[272]`` to ``g_entry[4].held[272]`` then missed hold at FF by
0.64 ps. With all six gates swapped the step ended at +17.24 ps of setup at SS and +4.99 ps of
hold at FF.

The full route ended with 4 markers, all in the pin register band at the spine corner, beside
the via stacks of the core strap at x 109.5 um (``replay_limit_q[9]``, ``_054_``, ``_079_``
against the supplies, and a cut spacing on ``net4398``). The route repair now guards M5 along
the pin edge around a marker at an SRAM pin, which cleared the seventeenth run's short at bank
1's ``wd_in[27]`` on that run's database (one round, 73 nets, 0 markers, 33 minutes at 3
threads), and runs a second round on the nets of any marker left.

.. table:: Route repair on the partition's full route (12 threads)

   ========================================= ============= ============= ==================
   repair                                    full route    first round   second round
   ========================================= ============= ============= ==================
   marked and tile-edge nets                 4 markers     1 (102 nets)  1 (85 nets)
   the same, with supply shapes beside each  4 markers     2 (102 nets)  3 (87 nets)
   marker obstructed one spacing wider
   ========================================= ============= ============= ==================

In the first version ``replay_limit_q[9]`` stayed 15 nm from a VDD via landing on M3, against
18 nm, in both rounds. The supply guards moved the markers to two other nets in the same strap
column (two shorts to VDD and an M3 spacing to VSS on ``net4398`` and ``net7516``). The second
version is the stage now. Sign-off reads one of the three markers:

.. code-block:: text

   OPEN  routing   rules/Metal_Spacing/M3: 1 in violations.txt: VSS and net7516 at 109.433 14.580 um

The markers come from the strap column's via stacks inside the densest band of port registers,
and a repair on the routed database only moves them. The fix belongs in the floorplan (no
strap via stack within the band, or a placement keep-out beside the strap there), which needs
the partition laid out again from its floorplan.

Sign-off of the partition says SIGNOFF FAIL with 26 checks passed. Its one failure is the stale
pending row of the seventeenth run's setup miss, which sign-off asks to remove, and routing is
open. With the row removed:

.. code-block:: text

   SIGNOFF OPEN d2d_link (not signed off): 27 passed; open: routing

.. table:: Partition sign-off, seventeenth against eighteenth run

   ==================== ========================== ==========================================
   item                 seventeenth run            eighteenth run
   ==================== ========================== ==========================================
   routing              1 marker                   1 marker read (3 in the router's report)
   setup at SS          -8.28 ps                   +11.8 ps (output ``sts_lane_good[15]``),
                                                   +17.2 ps between registers
   hold at FF           +1.5 ps                    +5.0 ps
   static IR drop       0.45%                      0.39% VDD, 0.45% VSS
   port skew            31.1 ps                    41.9 ps at SS (limit 44.45 ps)
   clock pin slew       44.7 ps                    40.0 ps at TT
   wire length          200,702 um                 200,882 um
   cell area            3,971.2 um2                3,971.5 um2
   lvs, drc, equiv,     pass                       pass
   rtl, gatesim
   bench, coverage,     pass                       pass, lines 99.40%, branches 99.17%,
   mutants                                         26 of 30 and 19 of 20 mutants
   ==================== ========================== ==========================================

Top
---

The pin ``cfg_rst_n`` now has no port delay, and its paths into both clocks are bounded to
889 ps with the hold check cut (``constraints/d2d_tx.func.sdc``). On the seventeenth run's
routed top, sign-off's ``crossings``, ``constrained`` and ``slack`` checks passed with it:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n

The flow's placement check held check_setup clean and stopped on this form, since OpenSTA lists
the pin among the inputs without a delay and both first registers as unconstrained endpoints.
It now accepts an input or an endpoint that a ``set_max_delay`` bounds. On an SDC that bounded
the pin into ``clk_core`` alone it failed as it should:

.. code-block:: text

   CHECK FAILED unconstrained endpoint u_spine.u_regs.cfg_rst_port_n$_DFF_P_/D: 0 paths bounded by set_max_delay, 1 not

The seventeenth run's 22 slew misses at FF were not a matter of input capacitance alone.
``net6673`` read 0.155 ns at its farthest load on placement estimates and was under the limit on
global-route wires, yet was routed with 100 um of M2 and M3 and 277 vias, and read 0.317 ns at
SS and 0.335 ns at FF once extracted. A repair after the finish step now splits the loads of
every net with a pin within 10% of the limit and more than 24 loads into groups of at most 24,
each driven by a ``BUFx4f_ASAP7_75t_L`` at the group's centre, legalises only the new buffers
and routes the touched nets again (``flow/d2d_tx/slew_eco.tcl``). On the seventeenth run's
database it put 30 buffers on 8 nets, and the router ended with 0 markers.

Synthesis gave 43,215 cells. The global route read +7.41 ps of setup and +5.61 ps of hold,
and the detailed route ended with 0 markers. After the finish step's swaps setup read +17.96 ps
at SS and hold +7.77 ps at FF, with 6 pins over the slew limit at FF. The slew repair's first
attempt stopped on ``scan_out[19]``, which the slew report names as a port. That net ran from
its chain's end at the top edge to its pin on the bottom edge, 249 um away, and read 0.478 ns.
The repair now gives such a net repeaters every 100 um along the line to its port, and the rest
of the finish step was run again from its recipe on the finish step's database (flow of
``8d7d3ce``). It put 8 buffers on 3 nets (``net6674`` with 95 loads and ``net7580`` with 46
split, ``scan_out[19]`` with 2 repeaters) and routed 11 nets again with 0 markers.

The first sign-off run failed only on the pending rows of the FF slews and of the level below,
which sign-off asked to remove, since the slews passed and the partition's open item leaves the
top's check of it open by itself. With both rows removed:

.. code-block:: text

   OPEN  levels   d2d_link: build/signoff/d2d_link/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN d2d_tx (not signed off): 29 passed; open: levels

.. table:: Top, seventeenth against eighteenth run

   ============================= ========================= =========================
   item                          seventeenth run           eighteenth run
   ============================= ========================= =========================
   setup at SS, hold at FF       +11.0 ps, +7.2 ps         +17.9 ps, +7.8 ps
   slews                         22 pins over at FF        none; worst 0.3092 ns at SS
   router markers                0                         0
   static IR drop                1.945%                    1.925% VDD, 1.946% VSS
   port skew, clock pin slew     29.6 ps, 43.4 ps          17.6 ps, 43.4 ps
   wire length                   434,272 um                430,530 um
   cells at synthesis            43,211                    43,211
   mutants, coverage             28 of 30, 20 of 20;       28 of 30, 20 of 20;
                                 99.76%, 99.65%            99.76%, 99.65%
   ============================= ========================= =========================

The project's checks on both levels pass: flat timing in both modes (setup +17.9 ps at SS, hold
+27.6 ps at SS and +5.0 ps at FF, tap spread 4.1 ps at SS and 3.3 ps at FF, insertion 437.1 ps,
flat skew 64.4 ps and 57.0 ps), cell shares (hold buffers 6.23% of cell area, SLVT 15.71% of
cells), the physical figures (partition utilization 52.74%, channels 9.720 um, summed drop
2.318% VDD and 2.392% VSS), the top's drop with the partitions' power map (1.291% VDD, 1.201%
VSS), and the four-state reset check in all three orders. The scan shift simulation first
stopped on the SLVT clock gates, for which its clock gate models had no entry
(``TraceError: no model for cell ICGx1_ASAP7_75t_SL``). With the other flavours added to the
models it passes through all 25 chains.

Open
----

The partition's routing stays open, with the cause and fix above. The finish stage of both
levels replaces its own input database (``5_route.odb``) with the swapped one, so a finish step
run again starts from swapped cells. On this run the partition's eco output was written again
from its recipe before the finish step was rerun, and the top's finish was completed from its
recipe's remaining lines. ``make signoff`` from a fresh clone, the hand-off views and
``signoff run --release`` were not run on this design.
