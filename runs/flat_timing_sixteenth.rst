Flat timing across the partition boundary
=========================================

Flat timing links the top's and the partition's netlists of commit ``505e1e5`` into one design and reads one SPEF over both levels, in which each partition port's net is joined to the top net on its pin. Each mode and corner is timed in a session of its own (``make check-flat-timing``). Setup is checked at SS, and hold at SS and FF.

Boundary paths
--------------

The table gives the worst path of each direction across a partition's edge. Every register outside ``u_link0`` to ``u_link3`` is counted as the spine's, and clock gates count as endpoints on both sides. These paths also count in the register-to-register figures behind each session's verdict.

===== ====== ===== ====================== ========== ================================================== ================================================
mode  corner check direction              slack (ps) startpoint                                         endpoint
===== ====== ===== ====================== ========== ================================================== ================================================
func  SS     setup spine-to-partition     295.5      ``u_spine.u_regs.replay_limit[3]$_SDFFE_PN0P_/QN`` ``u_link0/replay_limit_q[3]$_DFF_P_/D``
func  SS     setup partition-to-spine     472.5      ``u_link2/u_retry/restarted$_SDFF_PN0_/QN``        ``u_spine.restarted_q[2]$_SDFF_PN0_/D``
func  SS     setup partition-to-partition none
func  SS     hold  spine-to-partition     106.4      ``u_spine.u_sched.flit_data[667]$_DFF_P_/QN``      ``u_link2/u_fifo/g_entry[3].held[99]$_DFF_P_/D``
func  SS     hold  partition-to-spine     92.9       ``u_link1/u_retry/sts_lost[3]$_SDFFE_PN0P_/QN``    ``u_spine.lost_q[11]$_SDFF_PN0_/D``
func  SS     hold  partition-to-partition none
func  FF     hold  spine-to-partition     32.5       ``u_spine.u_sched.flit_data[667]$_DFF_P_/QN``      ``u_link2/u_fifo/g_entry[3].held[99]$_DFF_P_/D``
func  FF     hold  partition-to-spine     47.5       ``u_link3/u_retry/sts_rtt[9]$_SDFFE_PN0P_/QN``     ``u_spine.rtt_q[45]$_SDFF_PN0_/D``
func  FF     hold  partition-to-partition none
shift SS     setup spine-to-partition     9406.5     ``u_spine.u_regs.replay_limit[3]$_SDFFE_PN0P_/QN`` ``u_link0/replay_limit_q[3]$_DFF_P_/D``
shift SS     setup partition-to-spine     9583.5     ``u_link2/u_retry/restarted$_SDFF_PN0_/QN``        ``u_spine.restarted_q[2]$_SDFF_PN0_/D``
shift SS     setup partition-to-partition none
shift SS     hold  spine-to-partition     106.4      ``u_spine.u_sched.flit_data[667]$_DFF_P_/QN``      ``u_link2/u_fifo/g_entry[3].held[99]$_DFF_P_/D``
shift SS     hold  partition-to-spine     92.9       ``u_link1/u_retry/sts_lost[3]$_SDFFE_PN0P_/QN``    ``u_spine.lost_q[11]$_SDFF_PN0_/D``
shift SS     hold  partition-to-partition none
shift FF     hold  spine-to-partition     32.5       ``u_spine.u_sched.flit_data[667]$_DFF_P_/QN``      ``u_link2/u_fifo/g_entry[3].held[99]$_DFF_P_/D``
shift FF     hold  partition-to-spine     47.5       ``u_link3/u_retry/sts_rtt[9]$_SDFFE_PN0P_/QN``     ``u_spine.rtt_q[45]$_SDFF_PN0_/D``
shift FF     hold  partition-to-partition none
===== ====== ===== ====================== ========== ================================================== ================================================

A direction with no constrained path is marked none.

Clock figures
-------------

The clock figures come from the functional sessions, since the tree is the same in shift mode.

====== ========== ========== ===== ===========================================================================================================================
corner figure     value (ps) check where
====== ========== ========== ===== ===========================================================================================================================
SS     tap spread 4.3        pass  from ``u_link1/clkbuf_0_clk_core/A`` to ``clkbuf_0_clk_core_spine/A``
SS     insertion  428.4      pass  late arrival at ``u_link2/u_framer/frame[176]$_DFF_P_/CLK``
SS     flat skew  55.8       pass  ``u_link1/u_retry/request_first[11]$_SDFFE_PN0P_/CLK`` (341.1 ps) to ``u_link2/u_framer/frame[176]$_DFF_P_/CLK`` (396.9 ps)
FF     tap spread 2.5        pass  from ``u_link1/clkbuf_0_clk_core/A`` to ``u_link2/clkbuf_0_clk_core/A``
FF     insertion  272.9      pass  late arrival at ``u_link2/u_framer/frame[176]$_DFF_P_/CLK``
FF     flat skew  47.5       pass  ``u_spine.u_ingress.skid_flit[1082]$_DFFE_PN_/CLK`` (206.0 ps) to ``u_link2/u_framer/frame[176]$_DFF_P_/CLK`` (253.5 ps)
====== ========== ========== ===== ===========================================================================================================================

Sessions
--------

========== ============================ =======
session    worst slack                  verdict
========== ============================ =======
func/slow  setup 15.0 ps, hold 18.7 ps  PASS
func/fast  hold 1.7 ps                  PASS
shift/slow setup 686.9 ps, hold 18.7 ps PASS
shift/fast hold 1.7 ps                  PASS
========== ============================ =======

``make check-flat-timing`` runs the four sessions one after another. Each session of this report was run as follows, from the repository's top folder.

func/slow::

   FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=/var/cache/utiel-d2d/rel2/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel2_build/checks/flat/func_slow.log 2>&1

func/fast::

   FLAT_MODE=func FLAT_CORNER=fast FLAT_WORK=/var/cache/utiel-d2d/rel2/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel2_build/checks/flat/func_fast.log 2>&1

shift/slow::

   FLAT_MODE=shift FLAT_CORNER=slow FLAT_WORK=/var/cache/utiel-d2d/rel2/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel2_build/checks/flat/shift_slow.log 2>&1

shift/fast::

   FLAT_MODE=shift FLAT_CORNER=fast FLAT_WORK=/var/cache/utiel-d2d/rel2/build/checks/flat \
   FLAT_TOP_V=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.v FLAT_LINK_V=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.v \
   FLAT_TOP_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_tx/results/asap7/d2d_tx/base/6_final.spef FLAT_LINK_SPEF=/var/cache/utiel-d2d/rel2/build/d2d_link/results/asap7/d2d_link/base/6_final.spef \
   openroad -no_splash -threads 2 -exit scripts/check_flat_timing.tcl > /var/cache/utiel-d2d/rel2_build/checks/flat/shift_fast.log 2>&1

This report was written by ``scripts/flat_report.py --commit 505e1e5 --logs /var/cache/utiel-d2d/rel2_build/checks/flat``.
