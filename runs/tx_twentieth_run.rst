Twentieth run
=============

The twentieth run repairs the nineteenth run's misses at the faster corners: the partition's
hold miss on the flit inputs of FIFO entry 4 and its slew miss on one gearbox net, the flat
hold miss inside each partition copy, and the top's slew repair that stopped on DRT-1231. The
RTL is the one frozen at ``11775ac``; only the finish steps changed (``98f95d1``).

How it was built
----------------

* **Partition.** The finish step of ``98f95d1`` ran on the nineteenth run's repaired route
  (``5_4_vt_recover.odb`` of the flow of ``e87b649``), in the same checkout and build folder,
  by ``make link-run-finish`` and ``make link-run-abstract``. The stages before it were not
  run again. The commits between ``e87b649`` and ``98f95d1`` change the finish step's scripts,
  its recipe and its variables in ``flow/link.mk``, and nothing that the earlier stages read,
  and those stages gave the same databases at 12 threads on the eighteenth and nineteenth
  runs. A build from the RTL with this flow (``make signoff`` in a fresh clone) was not run.
* **Top.** ``make tx-finish`` in the same checkout, on the partition's new views. The change of
  ``flow/tx.mk`` ran the top again from its netlist.

Partition finish
----------------

The step now repairs by flavour first, then by buffers, each followed by extraction
(``flow/link.mk``, ``link-run-finish``). Figures are the flow's own timing on its parasitics,
each corner in a session of its own. On the nineteenth run that timing read FF hold as
-6.63 ps where sign-off read -6.628 ps.

.. table:: The partition's finish step, twentieth run

   ==================================== ====================================================
   part                                 result
   ==================================== ====================================================
   setup swaps at SS                    -3.15 ps before; the six FIFO clock gates to SLVT
                                        (the bank rule now takes entry 4, on another clock
                                        net than the other five); +16.33 ps
   slew driver swap at SS               ``u_gearbox/place3903`` BUFx10 to SLVT: 16 pins over
                                        the limit at SS to 0
   hold at FF after the setup swaps     -2.08 ps (-6.63 ps on the nineteenth run, with the
                                        gate of entry 4 left RVT)
   hold swaps to slower flavours        170 cells to RVT: 146 BUFx2, 3 BUFx3, 1 BUFx12f, 7
                                        logic cells, and 13 launching registers (``SDFHx1``)
                                        on paths with no cell left to slow, among them
                                        ``u_retry/token_seq[0]``, which feeds the scan input
                                        of ``u_retry/active``; FF hold +0.64 ps, SS setup
                                        +11.72 ps, none taken back
   hold pins for buffers                10 flit inputs of entries 2 and 4 under 3 ps at FF
                                        (0.64 to 2.58 ps), each with more than 40 ps of setup
                                        slack at SS
   slew nets for buffers                42 pins over the limit at FF, all on
                                        ``u_gearbox/net3902`` (105 loads, 0.358 ns); four
                                        more nets between 302 and 304 ps
   buffer repair                        16 BUFx4f on 4 nets (``net3902`` in 8 groups) and 10
                                        BUFx2 (RVT) at the hold pins; 40 nets routed again;
                                        router violations 396, 104, 121, 7, 4, 4, 0 in its
                                        passes, 0 markers, 7 min 41 s at 12 threads
   after extraction                     SS setup +11.84 ps, FF hold +2.66 ps (flit inputs of
                                        entry 2), no pin over the slew limit at SS or FF
   ==================================== ====================================================

The same repair was tried first on copies of the nineteenth run's databases at 6 threads: the
slew part alone routed 16 buffers on 20 nets with 0 markers and left no pin over the limit at
SS or FF after extraction; with the hold buffers the router's passes were the same as above.

Partition sign-off
------------------

``signoff run signoff/d2d_link.toml -j 3 --record`` on this database: **SIGNOFF PASS**, 27
checks passed, in 17 minutes.

.. table:: Partition sign-off, twentieth run

   ================================= ===================================================
   figure                            value
   ================================= ===================================================
   setup slack                       +11.8 ps at SS (``flit_valid`` to the clock gate
                                     enable of FIFO entry 0), +84.6 ps at TT
   hold slack                        +2.7 ps at FF (``flit_data[20]`` to FIFO entry 2),
                                     +8.7 ps at TT, +13.9 ps at SS
   slews                             none over 0.32 ns at any corner; worst 0.3181 ns at
                                     SS, 0.2739 ns at FF
   routing                           0 opens, 0 shorts, 0 rule violations
   static IR drop                    0.393% VDD, 0.421% VSS (limit 1%)
   port skew, clock pin slew         32.9 ps at SS (limit 44.45 ps), 25.1 ps
   mutants                           26 of 30, 19 of 20 control
   line and branch coverage          99.40%, 99.17%
   cell area, wire length            3,947.5 um2, 202,142 um
   ================================= ===================================================

The rows ``d2d_link:slack`` and ``d2d_link:electrical`` left ``signoff/pending`` with this
run.

A build of the partition from the RTL with the flow of ``e7187af``, in a fresh clone with an
empty build folder (``make link-finish`` at 12 threads, 45 minutes while the top's route ran
beside it), gave databases byte for byte equal to the ones above at every stage: ``1_synth``,
``3_place``, ``5_2_route``, ``5_4_vt_recover`` and ``6_final.odb``, and ``6_final.v``. Only the
GDS differs, in its header. The flow of ``d8242b5`` changes the buffer repair only on a
DRT-1231 stop, which the partition's repair does not meet.

Top
---

``make tx-finish`` ran the top again from its netlist on the partition's new views (43,211
cells at synthesis). Global route left no overflow and the full route 0 markers (35 min 50 s,
beside the partition's build). The finish step's swaps: setup +30.0 ps at SS, hold +3.5 ps at
FF, one inverter to SLVT for the one slew miss at SS, no hold swap.

The slew repair, now acting within 1% of the limit, split ``net5799`` (BUFx10, 79 loads,
318.2 ps) into 4 groups and gave ``scan_out[19]`` two repeaters: the last register of its
chain drives the pin 250 um away, 494.5 ps on the flow's parasitics (307.3 ps on the
nineteenth run). Its route stopped on DRT-1231, as on the nineteenth run's database:

.. table:: The top's slew repair on DRT-1231

   ====================================== =================================================
   repair of the stop                     result
   ====================================== =================================================
   nineteenth run's database, the pin's   two stops (scan enable nets ``net8050`` and
   net routed again (probe, 2 buffers,    ``net8127``), then the route ran through 57 passes
   before ``98f95d1``; 8 threads)         and ended with 90 markers (40 metal spacing, 28
                                          shorts, 18 end-of-line keep-outs) across the
                                          spine, on clock and supply wires beside the
                                          destroyed nets; 17 min. Keeping two sites clear
                                          beside each new buffer did not move the stop.
   twentieth run, the same (flow of       two stops (``net8056``, ``net7941``), then 60
   ``98f95d1``)                           markers; the step failed
   twentieth run, every signal net        one stop, the wires of 53,302 signal nets
   routed again from its guides, clock    destroyed; violations 17,328, 2,308, 1,730, 136,
   nets keeping their wires (flow of      5, 2, 2, 0 in the router's passes, 0 markers,
   ``d8242b5``)                           28 min 24 s at 12 threads
   ====================================== =================================================

The stopping pins are the scan enable pins of ``SDFHx1`` flops in the ingress, whose pin holds
an M2 bar along the cell's lower edge. Neither the pins' nets nor their neighbours were
touched by the repair; why the router found no access point for them on the finished database
when the full route had found one was not found out.

Top sign-off
------------

``signoff run signoff/d2d_tx.toml -j 10 --record`` on the database of the flow of
``d8242b5``: **SIGNOFF FAIL**, 27 checks passed, routing and electrical failed, in 20 minutes.

* **Routing:** 15 metal spacing violations, 8 on M6 and 7 on M7, each between a wire of the
  H-tree (``htree_bar``, ``htree_trunk_high``, ``htree_bar_left_out``,
  ``htree_bar_right_out``) and a signal net. The tree's nets carry a non-default rule of
  0.096 um width and 0.064 um spacing; their wires were kept while every signal net was
  routed again beside them, and the router reported no marker.
* **Slews:** 11 pins over the limit at SS, 2 at TT and 12 at FF, worst ``_69043_/B`` at
  0.3267, 0.3204 and 0.3301 ns. The slew repair checks slews before its route, and the full
  route changed the wires of nets it had not checked.

.. table:: Top sign-off, twentieth run

   ================================= ===================================================
   figure                            value
   ================================= ===================================================
   setup slack                       +26.7 ps at SS (``scan_in[17]`` to a spine port
                                     register's scan input)
   hold slack                        +3.5 ps at FF, +14.6 ps at TT
   static IR drop                    1.928% VDD, 1.949% VSS (limit 2%)
   port skew, clock pin slew         26.2 ps at SS (limit 44.45 ps), 48.3 ps
   mutants                           28 of 30, 20 of 20 control
   line and branch coverage          99.76%, 99.65%
   cell area, wire length            7,163.5 um2, 435,493 um
   ================================= ===================================================

The two failing checks are listed in ``signoff/pending``.

Project checks
--------------

On the databases of both levels above, in the same checkout:

.. table:: Project checks, twentieth run

   =============================== ==============================================================
   check                           result
   =============================== ==============================================================
   ``make check-flat-timing``      PASS in all four sessions: setup +26.7 ps at SS; hold +16.5 ps
                                   at SS and +3.5 ps at FF (``bank_entry[753]`` scan input in the
                                   spine); the scan input of ``u_retry/active`` in each partition
                                   copy, -0.7 ps on the nineteenth run, is no longer among the
                                   worst; tap spread 5.7 ps at SS and 3.6 ps at FF; insertion
                                   432.8 ps; flat skew 60.8 ps and 59.8 ps
   ``make check-cell-shares``      PASS: hold buffers 5.73% of cell area, SLVT 15.68% of cells
   ``make check-physical-figures`` PASS: utilization 52.74%, channels 9.720 um, summed drop
                                   2.321% VDD and 2.370% VSS
   ``make check-top-drop``         PASS: 1.292% VDD, 1.202% VSS
   ``make scan-shift``             PASS: the partition's 4 chains and the top's 21
   ``make reset-x``                PASS in all three reset orders
   =============================== ==============================================================

The flat timing row ``flat_timing`` left ``signoff/pending`` with this run.

``make test-depth`` on the same checkout (RTL of ``11775ac``): 3,200 data frames per 1,000
cycles at ``FIFO_DEPTH`` 4, as expected; PASS.

Top, second finish
------------------

Two changes of the top's finish step (``7d14f48``) answer the two failing checks. On a
DRT-1231 stop the slew repair now destroys the wires of the clock nets as well, so that the
router lays the H-tree's wide wires and the signal wires together, as in the full route. The
repair also runs before the Vt swaps, so that the swaps see its wires. ``make tx-run-finish``
ran the finish step alone on the same route (``5_4_vt_recover.odb`` above). The scripts that ran
differ from those of ``7d14f48`` in comments alone.

* **Slew repair:** one repeater on ``link_ack_type[2]``, 400.7 ps at 89 um, a slew miss that the
  swaps had mended on the first finish. ``net5799`` split into 4 groups. Two repeaters on
  ``scan_out[19]``.
* **Route:** one DRT-1231 stop, at the same pin as before. Then the wires of 53,727 nets were
  destroyed. The router's violations fell 18,256, 3,204, 2,751, 135, 12, 0, and it ended with
  0 markers, in 24 min 2 s at 12 threads.
* **Swaps:** setup +30.2 ps at SS. One driver went to SLVT for the one slew miss at SS. Hold
  +4.0 ps at FF, with no hold swap.

``signoff run signoff/d2d_tx.toml -j 14 --record``: **SIGNOFF PASS**, 29 checks passed, the
level below included, in 16 minutes.

.. table:: Top sign-off, twentieth run, second finish

   ================================= ===================================================
   figure                            value
   ================================= ===================================================
   setup slack                       +30.2 ps at SS (``scan_in[17]`` to a spine port
                                     register's scan input)
   hold slack                        +4.0 ps at FF, +13.8 ps at TT
   slews                             none over 0.32 ns; worst 0.3117 ns at SS
   routing                           0 opens, 0 rule violations
   static IR drop                    1.928% VDD, 1.949% VSS (limit 2%)
   port skew, clock pin slew         26.5 ps at SS (limit 44.45 ps), 47.4 ps
   mutants                           28 of 30, 20 of 20 control
   line and branch coverage          99.76%, 99.65%
   cell area, wire length            7,163.6 um2, 436,773 um
   ================================= ===================================================

The rows ``d2d_tx:routing`` and ``d2d_tx:electrical`` left ``signoff/pending`` with this run,
which is now empty.

Project checks on the second finish, with the partition above:

* ``make check-flat-timing``: PASS in all four sessions. Setup +30.2 ps at SS. Hold +16.5 ps at
  SS and +4.0 ps at FF. Tap spread 5.9 ps at SS and 3.7 ps at FF. Insertion 432.8 ps. Flat
  skew 61.4 ps and 60.1 ps.
* ``make check-cell-shares``: PASS. Hold buffers are 5.73% of cell area, and SLVT cells 15.68%.
* ``make check-physical-figures``: PASS. Utilization 52.74%, channels 9.720 um, summed drop
  2.321% VDD and 2.370% VSS.
* ``make check-top-drop``: PASS, 1.292% VDD and 1.202% VSS.
* ``make scan-shift``: PASS for the partition's 4 chains and the top's 21.

``make reset-x`` and ``make test-depth`` read the RTL alone, and their results above stand.
