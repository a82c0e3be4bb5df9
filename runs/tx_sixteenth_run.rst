Top sixteenth run
=================

The sixteenth run moves the spine's late register buffers one level up the clock tree. It is
``make signoff`` from a fresh clone of commit ``6ea7f2b`` with an empty build folder, at the
flow's thread counts (12 for the partition and the top, 8 for sign-off). Both levels were
rebuilt from the RTL, signed off, and put through the project's checks. Both levels say
SIGNOFF PASS, and every project check passes. This run is the release run of release 1.0
(runs/release_1_0.rst).

Cause
-----

On the fifteenth run one fabric port register, ``u_spine.u_ingress.skid_flit[1082]``, took its
clock 46.9 ps after the port registers' mean at SS, against the port skew limit of 44.45 ps.
Its clock path, read on that run's final database at SS:

.. code-block:: text

   htree_tap_spine/Y                        162.9
   clock_arm_right_0 ... clock_arm_right_2  296.4   (the arm along the channel, with two delay stages)
   clock_arm_right_leaves_0/Y               331.9
   clkbuf_leaf_188_clk_core_spine_regs/Y    386.5   (29 loads)
   clock_near_18179/Y                       440.6   (2 loads)
   skid_flit[1082]/CLK                      441.1

``clock_near_18179`` is one of the buffers that the clock balance step
(``flow/d2d_tx/clock_balance.tcl``) puts beside registers more than 30 um from their leaf
driver, so that their clock slew stays under the limit. Each such buffer adds a stage below a
leaf, and the step ran after the spine's branches had been balanced, so nothing brought those
registers back. At the tree step (placement wires) the fifteenth run's tree had three of them,
and their registers stood 34.5 to 55.1 ps after the spine's mean, while every other register
lay within -12.1 and +12.6 ps of it:

.. code-block:: text

   late 34.5 u_spine.u_sched.flit_data[743]$_DFF_P_/CLK                     driver clock_near_28180
   late 41.1 u_spine.g_link[0].u_restripe.ctl_lane_sel[24]$_SDFFE_PN0P_/CLK driver clock_near_08178
   late 55.0 u_spine.u_ingress.skid_flit[1082]$_DFFE_PN_/CLK                driver clock_near_18179
   late 55.1 u_spine.g_link[2].u_restripe.ctl_lane_sel[0]$_SDFFE_PN0P_/CLK  driver clock_near_18179

The fanout limit of the fifteenth run had moved cells in the spine, which is how a port
register came to be among them. On the fourteenth run the same step had buffered other
registers, none of them at a port.

Fix
---

After the far registers are buffered, the clock balance step now looks for buffers whose
registers all lie more than ``SPINE_EARLY_MARGIN`` (25 ps) after the spine's mean. Each is
moved one level up the tree, onto the input net of the buffer that drove it, and kept there
only if its registers then lie nearer the mean; registers that the move makes too early are
then delayed by the early-register step that follows. Tried on the fifteenth run's tree
database, and then in this run's tree step:

.. code-block:: text

   clock balance: round 0, clock_near_08178 moved from clknet_leaf_38_clk_core_spine_regs to clock_arm_left_leaves_0_out, its registers from +40.6 to -2.1 ps of the mean of 371.8 ps
   clock balance: round 0, clock_near_18179 moved from clknet_leaf_188_clk_core_spine_regs to clock_arm_right_leaves_0_out, its registers from +57.8 to -1.6 ps of the mean of 371.8 ps
   clock balance: round 0, clock_near_28180 moved from clknet_leaf_181_clk_core_spine_regs to clknet_5_21_0_clk_core_spine_regs, its registers from +34.3 to -12.1 ps of the mean of 371.8 ps

The spine's registers then lay within -12.1 and +8.9 ps of the mean at the tree step.

The same flow was also built in the development build from the tree step on, at 3 threads;
its final DEF is byte for byte the same as this run's, built at 12 threads.

Figures
-------

.. table:: Sixteenth run against the fourteenth and fifteenth

   ========================================= ===================== ===================== =====================
   figure                                    fourteenth run        fifteenth run         sixteenth run
   ========================================= ===================== ===================== =====================
   fanout limit at the placement repair      none                  100                   100
   late register buffers moved up            no                    no                    3
   setup, hold on global-route wires         +14.0 ps, +4.03 ps    +21.47 ps, +1.32 ps   +25.23 ps, +3.07 ps
   detailed route                            0 violations          0 violations          0 violations,
                                                                                         434,829 um, 28 min
   setup at SS (sign-off)                    +22.2 ps              +15.7 ps              +15.0 ps
   hold at FF (sign-off)                     +0.6 ps               +2.9 ps               +2.5 ps
   slew pins over 0.32 ns at SS, TT, FF      0, 0, 19              0, 0, 0               0, 0, 0
   port skew at SS                           29.8 ps               46.9 ps               16.6 ps
   clock skew (sign-off)                     60.4 ps               69.5 ps               34.5 ps
   clock pin slew                            45.4 ps               49.3 ps               43.7 ps
   ========================================= ===================== ===================== =====================

The run of record
-----------------

``make signoff`` took the partition through its flow; its route repair again took the 4
markers of the full route to 0, and its final DEF is byte for byte the fourteenth run's. The
top went through ``make tx-finish``, every stage stamped. The whole command took
222 min 45 s (rc 0), including the project's checks.

The clone was brought to commit ``505e1e5`` while the top's finish step ran, before the top's
sign-off started. That commit changes no file of the flow: it empties ``signoff/pending``,
whose two rows described the fourteenth and fifteenth runs' misses and which sign-off would
otherwise have failed as rows with nothing under them, and adds ``scripts/signoff_figures.py``.
The partition's sign-off had already run with the earlier list, which held no row of the
partition.

.. code-block:: text

   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_tx: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   port_skew/func/SS/clk_core  0.016557 ns (at most 0.04445), u_spine.u_ingress.skid_flit[1082]$_DFFE_PN_/CLK
                               at 0.3466, mean 0.3632; 0 of 2263 port registers over
   slew/func/FF                0 pins over; worst _72084_/B 0.2926 ns (at most 0.32)

The lock item is not applicable in a clone that has no locked limits beside it.

.. table:: Sixteenth run, sign-off and project checks

   ====================================== ==================== ==================================
   figure                                 partition            top
   ====================================== ==================== ==================================
   verdict                                SIGNOFF PASS         SIGNOFF PASS
   setup at SS                            +5.7 ps              +15.0 ps
   hold at FF                             +1.0 ps              +2.5 ps
   slew pins over 0.32 ns (SS, TT, FF)    0, 0, 0              0, 0, 0 (worst 0.3159 ns at SS)
   router markers, DRC, LVS               0, clean, passes     0, clean in 131 of 651 windows,
                                                               passes
   static IR drop                         0.43%                1.925% VDD, 1.946% VSS
   port skew, clock pin slew              24.5 ps, 31.3 ps     16.6 ps, 43.7 ps
   flat setup, hold (both modes, SS, FF)  \-                   +15.0 ps at SS, +1.7 ps at FF, pass
   tap arrival spread, SS and FF          \-                   4.3 ps, 2.5 ps
   insertion, flat skew at SS             \-                   428.4 ps, 55.8 ps (47.5 ps at FF)
   hold buffers, SLVT share               \-                   5.85% of area, 15.95% of cells
   partition utilization, channels        52.60%               9.720 um
   summed drop per rail                   \-                   2.350% VDD, 2.375% VSS
   top drop with the partitions' map      \-                   1.291% VDD, 1.201% VSS
   scan shift, four-state reset           \-                   all 25 chains pass; passes
   ====================================== ==================== ==================================

Flat timing's worst paths across the partitions' edges and its clock figures are in the flat
timing report of this run (runs/flat_timing_sixteenth.rst). The top's picture in the README
(runs/d2d_tx_layout.png) was drawn from this run's final database.

Before and after, per class
---------------------------

.. table:: The classes of the closure work

   ==================== ============================ ========================== ==========================
   class                twelfth run                  fourteenth run             sixteenth run
   ==================== ============================ ========================== ==========================
   tap arrival spread   20.0 ps SS, 14.2 ps FF       3.2 ps SS, 1.8 ps FF       4.3 ps SS, 2.5 ps FF
   slews                40 pins SS, 36 FF            0 SS, 19 FF on one net     0 at SS, TT and FF
   router markers       1                            0                          0
   VSS drop             2.42% (VDD 1.53%)            1.946% (VDD 1.925%)        1.946% (VDD 1.925%)
   port skew            passed (not recorded)        29.8 ps                    16.6 ps (46.9 ps on the
                                                                                fifteenth run)
   ==================== ============================ ========================== ==========================
