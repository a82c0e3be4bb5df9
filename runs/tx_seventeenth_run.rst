Seventeenth run
===============

The seventeenth run lays out both levels again after the RTL repairs of design review
findings P1 to P5 (commit ``11775ac``). It is ``make signoff`` from a fresh clone of that
commit with an empty build folder, at the flow's thread counts. The clone was brought forward
to later commits while it ran, as the partition's route repair and the top's constraints were
mended (below). Neither level is signed off on this run. Its open items stand in
``signoff/pending``.

Partition
---------

Synthesis gave 23,561 cells (23,445 on the sixteenth run). The full route left 12 markers,
against 4 on the release run's netlist:

.. code-block:: text

   Short              u_retry/g_bank[1].u_ram/u_sram and net3434   (39.88, 84.96) M4
   Metal Spacing      net4307 and VSS                              (109.40, 4.88) M3
   Metal Spacing      _188_ and net7476                            (108.74, 13.72) M2
   Lef58EolKeepOut    replay_limit_q[8] and replay_limit_q[11]     (108.64, 15.26) M2
   ... 8 more end-of-line markers at the last two places

The release 1.0 route repair named the nets of that netlist's markers and stopped at once
(``route eco: no net net3603``). The repair now reads its nets from the router's report. Three
selections were run, each at the stage's 3 threads:

.. table:: Route repair on the partition's full route

   ============================================== ===== ============================================
   nets routed again                              nets  result
   ============================================== ===== ============================================
   marked, and every net within 1 um of a marker  292   2,004 markers after the first pass, the second
                                                        pass at 20% after 20 min; stopped
   marked, and those ending on a first-pass tile  14    stopped in the second pass with DRT-1231 on
   edge inside a pin                                    ``u_fifo/g_entry[1].held[95]/SE`` (net4389)
   marked, and those ending on any global routing 96    885, 215, 176, 69, 47, 27, 12, then 1 marker
   cell line inside a pin                               through 19 stubborn-tile passes (55 min)
   ============================================== ===== ============================================

The router shifts its tiles by whole cells from pass to pass, so a planar M2 wire that stops on
any cell line inside a pin can strand that pin in some pass. The third selection is the stage
now (``flow/d2d_link/route_eco.tcl``). Its last marker is an M4 short where net3434 reaches the
SRAM's ``wd_in[27]`` pin (x 39.896 to 39.920 um) from inside the macro's M4 obstruction, which
covers the pin column. A second round on that result, taking up the 102 nets within 1 um of the
marker, stood at 757 markers after its first pass and was stopped to free the cores for the
top.

The partition's sign-off on this database says SIGNOFF FAIL with 25 checks passed:

.. table:: Partition sign-off, release run against this run

   ==================== ======================== ==========================================
   item                 sixteenth run            seventeenth run
   ==================== ======================== ==========================================
   routing              0 markers                1 marker (the M4 short above)
   setup at SS          +5.7 ps                  -8.28 ps, ``flit_valid`` to
                                                 ``u_fifo/g_entry[1].u_gate.u_icg/ENA``,
                                                 3 endpoints, 21.9 ps in all
   hold at FF           +1.0 ps                  +1.5 ps
   static IR drop       0.43%                    0.45%
   port skew            24.5 ps                  31.1 ps
   clock pin slew       31.3 ps                  44.7 ps
   wire length          196,759 um               200,702 um
   lvs, drc, equiv,     pass                     pass
   rtl, gatesim
   bench, coverage,     pass                     pass, lines 99.40%, branches 99.17%,
   mutants                                       26 of 30 and 19 of 20 mutants
   ==================== ======================== ==========================================

The ``record`` check could not read ``runs/signoff.csv``, which held a ``verdict`` row written
by the project's own script. The file is now written by ``signoff run --record``, and the script
is gone.

Top constraints
---------------

The repaired register unit takes the ``cfg_rst_n`` pin into a two-stage synchronizer in
``clk_core``, so that no access is taken while ``clk_cfg`` is in reset, even with ``clk_cfg``
stopped. Three constraint sets were tried for that path:

.. table:: The cfg_rst_n path into clk_core

   ============================================= ===============================================
   constraint                                    result
   ============================================= ===============================================
   false path into ``clk_core``                  early sign-off fails ``constrained``:
                                                 "clk_cfg to clk_core: no bound on the paths to
                                                 u_cfg_rst_sync.sync_stage1/D"
   bound of 889 ps from the pin                  the 5 ns clk_cfg input delay counts: -4141 ps
                                                 at SS on the floorplan
   no input delay, bound of 889 ps from the pin  early sign-off passes, but check_setup reports
                                                 the port without an input delay and two
                                                 unconstrained endpoints, and the top's placement
                                                 check stops
   ============================================= ===============================================

The locked port budget puts the pin on ``clk_cfg`` with 5 ns, and the locked limit on
``set_max_delay`` is 0.889 ns, so a bound with the input delay in place cannot be met. The
third set is the form that sign-off asks of an asynchronous input, and the early run accepts
it, but the flow's placement check holds check_setup clean and stops on it. The first set is
kept for this run, and sign-off's ``constrained`` item for the top stands in
``signoff/pending``, in the early run too. Whether the whole sign-off times a bound from a pin
without input delay was not run.

Top
---

The top's first attempt on this run stopped at its placement check on the third constraint
set above. It was built again at ``f8362f9`` in a clone of its own, on the partition's final
views (the LEF is byte-identical to that of the partition before its route repair), with
``make tx-finish``, and signed off there with ``signoff run signoff/d2d_tx.toml -j 8
--record``. The global route estimated -3.2 ps of setup, and the finish step's swaps brought it
to +11.0 ps. The detailed route ended with 0 markers.

Sign-off says SIGNOFF FAIL with 26 checks passed. It fails on two items and has one open:

.. code-block:: text

   FAIL  electrical   slew/func/FF: 22 pins over; worst _68031_/B 0.3345 ns (at most 0.32)
   FAIL  levels       d2d_link: build/signoff/d2d_link/report.json says FAIL
   OPEN  constrained  crossings/func: clk_cfg to clk_core: no bound on the paths to
                      u_spine.u_regs.u_cfg_rst_sync.sync_stage1$_DFF_P_/D

The 22 pins are loads of ``net6673``, 82 loads on a ``BUFx10`` (``place6677``) fed from the
ingress's ``skid_valid[7]`` decode, the class of the fourteenth run's FF slews: the input
capacitance of the loads is higher at FF than at SS, where the resizer times. No pin is over at
SS or TT.

.. table:: Top, release run against this run

   ============================= ========================= =========================
   item                          sixteenth run             seventeenth run
   ============================= ========================= =========================
   setup at SS, hold at FF       +15.0 ps, +2.5 ps         +11.0 ps, +7.2 ps
   slews                         none over                 22 pins at FF
   router markers                0                         0
   static IR drop                1.946%                    1.945%
   port skew, clock pin slew     16.6 ps, 43.7 ps          29.6 ps, 43.4 ps
   wire length                   434,829 um                434,272 um
   cells at synthesis            43,207                    43,211
   mutants, coverage             27 of 30, 20 of 20;       28 of 30, 20 of 20;
                                 99.76%, 99.64%            99.76%, 99.65%
   ============================= ========================= =========================

The project's checks on both levels: flat timing passes in both modes (setup +11.0 ps at SS,
hold +13.6 ps at SS and +2.1 ps at FF, tap spread 7.4 ps at SS and 4.5 ps at FF, insertion
446.7 ps, flat skew 64.0 ps and 47.6 ps; runs/flat_timing_seventeenth.rst), cell shares pass
(hold buffers 6.33% of cell area, SLVT 15.65% of cells), the physical figures pass (partition
utilization 52.74%, channels 9.720 um, summed drop 2.317% VDD and 2.395% VSS), scan shift
passes through all 25 chains, and the four-state reset check passes in both reset orders.
The top's drop with the partitions' power map is 1.291% VDD and 1.201% VSS (`make check-top-drop`).

Open
----

The partition needs its setup miss behind ``flit_valid`` and the M4 short at bank 1's
``wd_in[27]`` closed in a new pass, the top needs its FF slews repaired, and the
``cfg_rst_n`` crossing needs a bound that both sign-off and the flow's placement check accept.
The hand-off views and ``signoff run --release`` were not run on this design.
