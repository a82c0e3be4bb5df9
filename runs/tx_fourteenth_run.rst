Top fourteenth run
==================

The fourteenth run gives the band under the fabric pins a placement density of its own. The
setting was chosen on two trials that started from the thirteenth run's floorplan, and one of
them was then routed and finished. The run itself is ``make signoff`` from a fresh clone of
commit ``62c972d`` with an empty build folder, at the flow's thread counts (12 for the
partition and the top, 8 for sign-off): both levels were rebuilt from the RTL, signed off, and
put through the project's checks. The partition says SIGNOFF PASS. The top says SIGNOFF FAIL
on one item, 19 pins over the slew limit at FF by at most 4.1 ps, all on one net. Every other
sign-off item and every project check passes.

Cause
-----

On the thirteenth run the spine's top 20 um held 65% of cell area after placement, at the
placement density of 0.68. The clock tree step then added the fabric inputs' hold buffers
there (233 um2 in the top 20 um), and the two top 10 um rows rose to 80% and 87%, against 42%
or less between 30 and 90 um:

.. code-block:: text

   thirteenth run, spine column, cell area per 10 um row after the clock tree
   y 170-180: 69.9%
   y 180-190: 80.0%
   y 190-200: 87.5%
   in the top 20 um: SDFH 412.6 um2, hold BUF 233.5 um2, AO21 133.5 um2, NOR2 99.5 um2,
   input BUF 79.0 um2

The global route needed 26 extra rounds to remove overflow there and took about 400 s, and the
nets of the band were detoured. Those were the slew misses of the twelfth and thirteenth runs.

Fix
---

A soft partial blockage over the spine's top 24 um (``flow/d2d_tx/channel_blockage.tcl``) leaves
global placement 75% of the band's sites. Detailed placement ignores soft blockages, so the
resizer and the clock tree's hold buffers may still use the rest.

Trials
------

Both trials ran from the thirteenth run's floorplan at 7 threads, with the stages of the flow
called one by one (not stamped), on the twelfth run's partition.

.. table:: Band trials, at global route

   ===================================== ================= ================= =================
   figure                                thirteenth run    trial A           trial B
   ===================================== ================= ================= =================
   band depth, sites left to placement   none              24 um, 75%        32 um, 65%
   top two 10 um rows after placement    66.0%, 64.5%      51.9%, 50.0%      47.5%, 44.6%
   top two 10 um rows after the tree     87.5%, 80.0%      77.6%, 55.9%      not read
   spine registers' mean clock arrival   376.6 ps          372.6 ps          392.4 ps
   (target 357.3 ps)
   first global route                    398 s, 549,369 um 43 s, 521,731 um  44 s, 537,221 um
   slew pins before, after the repairs   23, 73            0, 0              0, stopped
   setup, hold on global-route wires     not reached       +14.0, +4.03 ps   stopped
   ===================================== ================= ================= =================

Trial B spread the spine's registers further and made their clock 20 ps later, so trial A's
settings went into the flow and trial B was stopped during its global-route repairs. Trial A
was then routed and finished at 7 threads:

.. table:: Trial A, routed and finished

   ======================================== =========================================
   figure                                   trial A
   ======================================== =========================================
   detailed route                           58.5 min, 0 violations, 432,123 um
   setup at SS (finish step)                +22.16 ps, no SLVT swap needed
   hold at FF                               +0.63 ps
   slew pins at SS                          0
   slew pins at FF                          21, then 19 after one SLVT swap, up to
                                            0.3241 ns, all on ``net6982``
   ======================================== =========================================

``net6982`` is a BUFx10 that the placement repair built for ``u_spine.stripe_rst_n[1]``, with 143
OA211x2 loads in a 12 by 5 um cluster at the spine's foot and 79 to 91 fF. The flow's resizer
times the slow corner only, and the fast corner's input capacitances are about 20% higher, so
it met the limit at SS and missed it by 1.3% at FF.

The run of record
-----------------

``make signoff`` took the partition through its flow (its route repair again took the 4
markers of the full route to 0) and the top through ``make tx-finish``, every stage stamped.
The partition's route reproduced the twelfth run's exactly (196,765 um, 305,556 vias), and
the top's stages reproduced trial A's figures at 12 threads as at 7, down to the finish step's
slacks and slew count.

.. code-block:: text

   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL d2d_tx (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt
   slew/func/FF  fail  19 pins over; worst _65298_/C 0.3241 ns (at most 0.32)
   slew/func/SS  pass  0 pins over; worst _43670_/Y 0.3164 ns (at most 0.32)

The lock item is not applicable in a clone that has no locked limits beside it. The pending
list of ``62c972d`` is empty, so the electrical miss reads as a failure, not as an open item.

.. table:: Fourteenth run, sign-off and project checks

   ====================================== ==================== ==================================
   figure                                 partition            top
   ====================================== ==================== ==================================
   setup at SS                            +5.7 ps              +22.2 ps
   hold at FF                             +1.0 ps              +0.6 ps
   slew pins over 0.32 ns (SS, TT, FF)    0, 0, 0              0, 0, 19 (0.3241 ns)
   router markers, DRC, LVS               0, clean, passes     0, clean, passes
   static IR drop                         0.43%                1.925% VDD, 1.946% VSS
   port skew, clock pin slew              24.5 ps, 31.3 ps     29.8 ps, 45.4 ps
   flat setup, hold (both modes, SS, FF)  \-                   +22.2 ps, +0.6 ps at FF, pass
   tap arrival spread, SS and FF          \-                   3.2 ps, 1.8 ps
   insertion, flat skew at SS             \-                   432.5 ps, 60.4 ps (49.2 ps at FF)
   hold buffers, SLVT share               \-                   5.84% of area, 15.97% of cells
   partition utilization, channels        52.60%               9.720 um
   summed drop per rail                   \-                   2.350% VDD, 2.375% VSS
   top drop with the partitions' map      \-                   1.291% VDD, 1.201% VSS
   ====================================== ==================== ==================================

Flat timing's worst paths across the partitions' edges and its clock figures are in the flat
timing report of this run (runs/flat_timing_fourteenth.rst).

Before and after, per class
---------------------------

.. table:: The four classes of the closure work

   ==================== ============================== ============================ ==========================
   class                twelfth run                    thirteenth run               fourteenth run
   ==================== ============================== ============================ ==========================
   tap arrival spread   20.0 ps SS, 14.2 ps FF         1.4 ps SS, 2.5 ps FF         3.2 ps SS, 1.8 ps FF
   slews                40 pins SS, 36 FF, band nets   152 pins SS, 110 FF          0 SS, 19 FF on one net
   router markers       1                              0                            0
   VSS drop             2.42% (VDD 1.53%)              1.95% (VDD 1.93%)            1.946% (VDD 1.925%)
   ==================== ============================== ============================ ==========================

The thirteenth run's figures were read on a database that missed timing.

The remaining slew miss
-----------------------

``net6982`` is the BUFx10 that the placement repair built for ``u_spine.stripe_rst_n[1]``, with
143 OA211x2 loads in a 12 by 5 um cluster at the spine's foot, 79 to 91 fF. The flow's resizer
times the slow corner only, and the OA211x2 pin's capacitance is 0.375 fF at SS against 0.447 fF
at FF (19% more), so the net met the limit at SS (0.316 ns) and missed it by 1.3% at FF. The
finish step's SLVT swap of its driver took it from 21 pins to 19.

A repair on the routed database was tried on trial A's copy: a second BUFx10 fed from the
same net took 71 of the loads, was legalized with every other cell locked, and the three
nets were routed again. It cleared every slew at both corners with no router marker, but the
detailed router, started on the routed database, also reworked 38 nets it had not been asked
to touch, 11 of them clock nets. One branch of the spine's tree arrived 3.2 ps later, and hold
at FF fell from +0.63 ps to -2.57 ps (8 endpoints). The finish step's hold swaps found nothing
to swap, so that repair is not in the flow.

The flow now gives the design a fanout limit of 100 before the placement repair
(``flow/d2d_tx/resize_pre.tcl``), which splits the two nets over 100 loads (143 and 111) into
trees while the resizer still places freely. Its run is the fifteenth (runs/tx_fifteenth_run.rst).

Hand-off views and release bars
-------------------------------

``make handoff`` in the same clone, after ``make signoff``, built every view of both levels
from the run's databases in 13 min and passed its 28 read-back checks (netlists equal to the
flow's, SPEF annotation, each SDC read back on the netlist and SPEF with sign-off's slacks,
Liberty corners, GDS with the partition placed 4 times, LEF outlines and pins).

``signoff run signoff/d2d_link.toml --release`` said SIGNOFF PASS (28 passed), and
``signoff run signoff/d2d_tx.toml --release`` said SIGNOFF FAIL on the same slews at FF (29
passed; failed: electrical). Since the top is not signed off, no release was made from this run
and no tag was set.

The top's picture in the README (runs/d2d_tx_layout.png) was drawn from this run's final
database with the command of ``make tx-picture``.
