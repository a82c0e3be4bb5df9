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
set above. It was started again on the partition's final views at ``f8362f9``.
