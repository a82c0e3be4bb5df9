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
