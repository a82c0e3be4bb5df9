Flat timing across the partition boundary
=========================================

Flat timing links the top's and the partition's netlists of commit ``f8362f9`` into one design and reads one SPEF over both levels, in which each partition port's net is joined to the top net on its pin. Each mode and corner is timed in a session of its own (``make check-flat-timing``). Setup is checked at SS, and hold at SS and FF.

Boundary paths
--------------

The table gives the worst path of each direction across a partition's edge. Every register outside ``u_link0`` to ``u_link3`` is counted as the spine's, and clock gates count as endpoints on both sides. These paths also count in the register-to-register figures behind each session's verdict.

===== ====== ===== ====================== ========== ================================================== =================================================
mode  corner check direction              slack (ps) startpoint                                         endpoint
===== ====== ===== ====================== ========== ================================================== =================================================
func  SS     setup spine-to-partition     256.8      ``u_spine.u_sched.flit_data[752]$_DFF_P_/QN``      ``u_link2/u_fifo/g_entry[1].held[184]$_DFF_P_/D``
func  SS     setup partition-to-spine     415.9      ``u_link2/u_retry/restarted$_SDFF_PN0_/QN``        ``u_spine.restarted_q[2]$_SDFF_PN0_/D``
func  SS     setup partition-to-partition none
func  SS     hold  spine-to-partition     114.3      ``u_spine.u_sched.flit_data[971]$_DFF_P_/QN``      ``u_link3/u_fifo/g_entry[1].held[119]$_DFF_P_/D``
func  SS     hold  partition-to-spine     105.0      ``u_link1/sts_lane_good[2]$_DFF_P_/QN``            ``u_spine.lane_good_q[18]$_SDFF_PN0_/D``
func  SS     hold  partition-to-partition none
func  FF     hold  spine-to-partition     38.6       ``u_spine.u_sched.flit_data[971]$_DFF_P_/QN``      ``u_link3/u_fifo/g_entry[1].held[119]$_DFF_P_/D``
func  FF     hold  partition-to-spine     57.1       ``u_link1/u_retry/sts_oldest_valid$_SDFF_PN0_/QN`` ``u_spine.oldest_valid_q[1]$_SDFF_PN0_/D``
func  FF     hold  partition-to-partition none
shift SS     setup spine-to-partition     9367.8     ``u_spine.u_sched.flit_data[752]$_DFF_P_/QN``      ``u_link2/u_fifo/g_entry[1].held[184]$_DFF_P_/D``
shift SS     setup partition-to-spine     9526.9     ``u_link2/u_retry/restarted$_SDFF_PN0_/QN``        ``u_spine.restarted_q[2]$_SDFF_PN0_/D``
shift SS     setup partition-to-partition none
shift SS     hold  spine-to-partition     114.3      ``u_spine.u_sched.flit_data[971]$_DFF_P_/QN``      ``u_link3/u_fifo/g_entry[1].held[119]$_DFF_P_/D``
shift SS     hold  partition-to-spine     105.0      ``u_link1/sts_lane_good[2]$_DFF_P_/QN``            ``u_spine.lane_good_q[18]$_SDFF_PN0_/D``
shift SS     hold  partition-to-partition none
shift FF     hold  spine-to-partition     38.6       ``u_spine.u_sched.flit_data[971]$_DFF_P_/QN``      ``u_link3/u_fifo/g_entry[1].held[119]$_DFF_P_/D``
shift FF     hold  partition-to-spine     57.1       ``u_link1/u_retry/sts_oldest_valid$_SDFF_PN0_/QN`` ``u_spine.oldest_valid_q[1]$_SDFF_PN0_/D``
shift FF     hold  partition-to-partition none
===== ====== ===== ====================== ========== ================================================== =================================================

A direction with no constrained path is marked none.

Clock figures
-------------

The clock figures come from the functional sessions, since the tree is the same in shift mode.

====== ========== ========== ===== ============================================================================================================================
corner figure     value (ps) check where
====== ========== ========== ===== ============================================================================================================================
SS     tap spread 7.4        pass  from ``u_link3/clkbuf_0_clk_core/A`` to ``clkbuf_0_clk_core_spine/A``
SS     insertion  446.7      pass  late arrival at ``u_spine.u_ingress.bank_entry[399]$_DFFE_PN_/CLK``
SS     flat skew  64.0       pass  ``u_link3/u_framer/build_part[49]$_DFF_P_/CLK`` (353.6 ps) to ``u_spine.u_ingress.bank_entry[399]$_DFFE_PN_/CLK`` (417.6 ps)
FF     tap spread 4.5        pass  from ``u_link3/clkbuf_0_clk_core/A`` to ``clkbuf_0_clk_core_spine/A``
FF     insertion  284.9      pass  late arrival at ``u_link0/u_retry/sts_rtt[7]$_SDFFE_PN0P_/CLK``
FF     flat skew  47.6       pass  ``u_spine.u_sched.flit_data[770]$_DFF_P_/CLK`` (217.7 ps) to ``u_link0/u_retry/sts_rtt[7]$_SDFFE_PN0P_/CLK`` (265.3 ps)
====== ========== ========== ===== ============================================================================================================================

Sessions
--------

========== ============================ =======
session    worst slack                  verdict
========== ============================ =======
func/slow  setup 11.0 ps, hold 13.6 ps  PASS
func/fast  hold 2.1 ps                  PASS
shift/slow setup 678.1 ps, hold 13.6 ps PASS
shift/fast hold 2.1 ps                  PASS
========== ============================ =======

``make check-flat-timing`` runs the four sessions one after another. Each session of this report was run as follows, from the repository's top folder.

func/slow::

   FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=/var/cache/utiel-d2d/rel3top/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel3top_build/checks/flat/func_slow.log 2>&1

func/fast::

   FLAT_MODE=func FLAT_CORNER=fast FLAT_WORK=/var/cache/utiel-d2d/rel3top/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel3top_build/checks/flat/func_fast.log 2>&1

shift/slow::

   FLAT_MODE=shift FLAT_CORNER=slow FLAT_WORK=/var/cache/utiel-d2d/rel3top/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel3top_build/checks/flat/shift_slow.log 2>&1

shift/fast::

   FLAT_MODE=shift FLAT_CORNER=fast FLAT_WORK=/var/cache/utiel-d2d/rel3top/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel3top/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel3top_build/checks/flat/shift_fast.log 2>&1

This report was written by ``scripts/flat_report.py --commit f8362f9 --logs /var/cache/utiel-d2d/rel3top_build/checks/flat``.
