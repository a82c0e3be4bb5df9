Nineteenth run
==============

The nineteenth run lays out both levels again on the RTL frozen at ``11775ac``, to clear the
partition's last router marker. Both levels were built with the flow of ``e87b649`` in a
checkout of that commit with an empty build folder, the top on the partition's final views.
Two earlier attempts at the partition's floorplan were stopped after their routes, and their
figures are given below.

Partition routing
-----------------

The port registers are pulled into their regions after global placement, and those that the
placer left outside a region were moved onto its inner edge. In the run of ``849a443`` that
edge took 104 of the 210 registers of ``flit_4``, and 22 to 39 of the 41 or 42 in each spine
region. The legalizer packs such a column to nearly every site. Read in windows of 1 x 4 um
on the routed database, cells covered 90% or more of the sites from x 92 to 99 um in most
windows of the flit band, in that run and in the eighteenth alike. The M5 strap pairs stand
every 5.4 um, and each has an M2 to M5 via stack at every rail crossing. Where a pair runs
through such a column its stacks leave too few M3 and M4 tracks for the pins beside them.
Every marker of both runs that did not lie at an SRAM pin lay at a strap pair within 1 um of
an edge onto which registers had been moved.

.. table:: Attempts on the partition's floorplan

   ========================================= ================================================
   change                                    result
   ========================================= ================================================
   via stacks of the strap pair in the       sign-off's drop check on the eighteenth run's
   spine port band removed (probe on the     database: 1.1296% on VDD and 1.3693% on VSS,
   eighteenth run's database)                against the block's 1%, since the band's rails
                                             were then fed from one side
   placement blockage under that pair, the   no marker in the spine band; full route 7
   spine regions 6 um deep instead of 5      markers, 5 at the pair at x 93.1 to 93.4 um on
   (``849a443``)                             the flit regions' inner edge (y 46 to 52 um)
                                             and 2 at a pin of SRAM bank 1; the route
                                             repair's first round left 12, and the run was
                                             stopped in its second round at 24
   registers outside a region spread over    the column was gone, but the pin side of the
   its depth in their own order              regions was packed instead, and the global
                                             route ran over 100 extra congestion iterations
                                             (5 before) without ending; stopped
   blockage also under the pair on the       global route without overflow; full route 0
   flit regions' inner edge, over their      markers after six passes (15 min at 12
   height (``e87b649``)                      threads); the route repair had nothing to do
   ========================================= ================================================

Each blockage covers its strap pair and 0.108 um on either side, on the site grid
(``flow/d2d_link/pdn_post.tcl``):

.. code-block:: text

   pdn_post: placement blockage under the strap pair at 93.120 to 93.432 um: 92.988 18.932 93.582 70.280 um
   pdn_post: placement blockage under the strap pair at 109.320 to 109.632 um: 109.188 1.080 109.782 19.828 um

Partition timing and slews
--------------------------

The finish step's setup swaps took the clock gates of FIFO entries 0, 1, 2, 3 and 5 to SLVT
(setup at SS from -3.15 ps to +9.39 ps on the flow's parasitics), and one driver for the slow
corner's slews. The gate of entry 4 hangs on another leaf of the tree
(``clknet_1_0__leaf_clk_core``, the other five on ``clknet_1_1__leaf_clk_core``), so it kept
its RVT flavour, and its registers are clocked about 20 ps after the mean arrival that the
``flit_data`` hold budget counts from. Sign-off reads:

.. code-block:: text

   OPEN  slack        32 of 36 items passed
           fail hold/func/FF: -0.006628 ns (at least 0), flit_data[85] to u_fifo/g_entry[4].held[85]$_DFF_P_/D; 60 of 9096 endpoints miss
           fail hold/func/TT: -0.002817 ns (at least 0), flit_data[117] to u_fifo/g_entry[4].held[117]$_DFF_P_/D; 8 of 9096 endpoints miss
   OPEN  electrical   9 of 13 items passed
           fail slew/func/FF: 42 pins over; worst u_gearbox/place3902/A 0.3579 ns (at most 0.32)
           fail slew/func/TT: 16 pins over; worst u_gearbox/place3902/A 0.326 ns (at most 0.32)

Every slew miss is a load of ``u_gearbox/net3902``, one ``BUFx10`` with 105 loads. On the
routed database, with the flow's parasitics, the gate of entry 4 in SLVT took hold at FF from
-6.63 ps to -1.72 ps and setup at SS from +11.59 ps to +18.44 ps. No flavour of the buffer
meets both corners: LVT gives 16 pins over at SS and 43 at FF, SLVT none at SS and 42 at FF.
Both misses need a repair on the routed database that the finish step does not have yet at
this level: the gates of one bank taken to SLVT together wherever their leaves lie, hold
buffers on the remaining inputs, and the net's loads split as the top's slew repair does.

On the routed partition database, the top's slew repair (``flow/d2d_tx/slew_eco.tcl``, run by
hand as a probe) split ``u_gearbox/net3902`` into 8 groups and three nets within 10% of the
limit into 2 to 4 groups each, 16 buffers on 4 nets, and routed the 20 touched nets again with
0 markers in 17 minutes at 4 threads. Its slews after extraction were not read.

Finish step
-----------

The finish step of both levels now starts from a copy of the routed database
(``5_4_vt_recover.odb``). On the top it ran twice on the same database, since the first run
stopped in the slew repair (below), and both runs wrote the same ``6_final.odb``, byte for byte.

Top
---

Sign-off counts 43,211 cells at synthesis. The global route ended without overflow, the
detailed route with 0 markers (27 minutes at 12 threads), and the finish step's swaps took
setup at SS from -3.00 ps to +21.85 ps, with hold at +3.39 ps at FF and no slew over the limit
at either corner, on the flow's parasitics. The slew repair then split ``net7023`` (a
``BUFx10`` with 43 loads, 311.8 ps at its worst pin, within its 10% margin) into two groups,
and the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_ingress.skid_flit\[1216\]$_DFFE_PN_/SE does not have access point

The pin's net was not among those routed again. Routing the signal nets of every cell within
1 um of the new buffers again as well (131 nets) stopped on the same pin, so that change was
taken out again, and the flow's top finish step does not complete on this run. The repair
leaves nets with one or two loads under the limit as they are, so ``net7023`` was its only
change. The database after the swaps was written to GDS by hand (``do-gds``) and signed off as
it stands, with the slew repair left out:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  levels       0 of 1 items passed
           fail d2d_link: build/signoff/d2d_link/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN d2d_tx (not signed off): 28 passed; open: levels

Setup is +21.9 ps at SS and hold +3.4 ps at FF, the worst slew 0.3128 ns at SS, the static drop
1.928% on VDD and 1.949% on VSS, port skew 16.2 ps and the clock pin slew 46.9 ps. Its first
sign-off run failed only on the recorded wire length (441,821 um against 430,530 um of the
eighteenth run), and the run with ``--record`` above wrote the new figures.

The project's checks on that database: flat timing passes at SS (setup +21.9 ps, hold +16.1
ps) and fails at FF, where four partition copies' ``u_retry/active`` scan inputs miss hold by
0.7 ps (``u_retry/token_seq[0]`` to ``u_retry/active``, inside each partition copy). Tap
spread 6.3 ps at SS and 3.9 ps at FF, insertion 431.9 ps, flat skew 61.2 ps at SS and 52.0 ps
at FF. Cell shares: hold buffers 5.75% of cell area, SLVT 15.69% of
cells. Partition utilization 52.74%, channels 9.720 um, summed drop 2.321% on VDD and 2.370% on
VSS, and the top's drop with the partitions' power map 1.292% on VDD and 1.202% on VSS. The scan
shift simulation passes through all 25 chains, and the four-state reset check in all three
orders.

Open
----

The partition's hold miss at FF and TT and its slews at FF and TT, with the repairs named
above; the flat hold miss of 0.7 ps at FF inside the partition; and the top's slew repair,
which stops on DRT-1231. ``make signoff`` from a fresh clone was started on ``849a443`` and
stopped when that commit's partition left markers. The hand-off views and ``signoff run
--release`` were not run on this design.
