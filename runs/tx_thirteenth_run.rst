Top thirteenth run
==================

The thirteenth run of the top carried four fixes into one build from the floorplan onwards, on
the partition of the twelfth run (runs/tx_twelfth_run.rst), whose views were left as they were.
It was built with ``make tx-finish`` at 12 threads, so every stage has its stamp. The route
stage failed on the first attempt and came out with setup and hold missed on the second, so
the run was not signed off and its figures are not the design's. The twelfth run stays the run
of record.

Causes and fixes
----------------

Tap spread. Flat timing of the twelfth run, with arrivals read at each H-tree pin, put the
spread at the H-tree's bar stage. At SS the partition taps' inputs arrived at 119.5 to 120.7 ps
with 34 to 37 ps of slew, the spine tap's at 105.9 ps with 9 ps, because a partition bar buffer
drives two 52 um bars and the spine's drove a tap 2 um away. Of the 20.0 ps spread at the
first clock buffers, 18.6 ps stood at the taps' outputs. The spine's branch is now folded: its
bar buffer, a BUFx6f at half a partition bar's drive, stands 51.8 um above the spine tap and
drives one bar of that length back down to it.

VSS drop. Sign-off ties each partition's current to the middle of its M5 supply pins. With M8
straps of each rail every 4 um, the middle of the lower partitions' pins (y = 49.14 um) lay on
a VDD strap and 2 um from the nearest VSS strap, and the upper ones' (152.82 um) 0.35 um from
VDD and 1.65 um from VSS. The drop followed that distance on both rows: 1.53% VDD against
2.42% VSS below, 1.81% against 2.37% above. The M8 straps now stand every 1.994 um per rail
pair, 0.5 um wide, a pitch that divides the 103.68 um between the two rows, so that each row's
middle lies halfway between a VSS and a VDD strap; the stacks down to M5 keep three cut rows.

Router marker. ``net7505`` reached the input of a BUFx2 whose right edge stood 0.15 um from
the fuse keep-out, whose obstructions cover M1 to M7; the router's M2 end came 15 nm from the
obstruction. The rows beside the keep-out now stop 1 um short of it.

Port-edge slews. Cell area in the spine's top 10 um stood at 86% of the row area (77% in the
next 10 um, against a placement density of 0.68), and 374 of the 1,092 fabric input buffers
reached loads more than 20 um away, up to 85 um. Those buffers were given BUFx4f after the
placement repair (376 on this run), and the global-route hook repaired slew again after its
fresh route, a round at a time.

What happened
-------------

.. table:: Thirteenth run

   ================== ==============================================================
   stage              result
   ================== ==============================================================
   floorplan          M8 pitch 1.994 um, offset 0.619 um, pin middles at 49.14 and
                      152.82 um
   placement          HPWL 322,081 um at the last timing-driven round
   clock tree         spine registers' mean 376.6 ps against a target of 357.3 ps
                      (19 ps later than the twelfth run, as the folded branch adds);
                      6,214 hold buffers
   global route       398 to 406 s (101 s on the twelfth run), 549,369 um (517,705),
                      no overflow; 23 slew pins after the stock repairs, 73 after the
                      hook's repairs and fresh route
   first attempt      the first slew round (73 buffers on 50 nets, cells moved up to
                      55.7 um) left six gcells under the fabric pins one track over
                      capacity, and the route stopped (GRT-0116)
   second attempt     the round's route allowed congestion: 121 slew pins, setup
                      -467.07 ps and hold -73.07 ps on the global-route wires, and the
                      loop stopped as the count rose
   detailed route     1,961 s, 21,127 violations after the first pass, 0 at the end
   finish             SS setup -170.36 ps after 539 SLVT swaps, 152 slew pins; FF
                      hold -74.78 ps after 81 swaps, 110 slew pins
   ================== ==============================================================

The slew rounds made the band worse, not better: each buffer they added found its site only
after the legaliser had moved its neighbours, and the fresh route of the moved cells detoured
again. The loop has been taken out of the flow, which routes once afresh after the hook's
repairs as on the twelfth run. The global route took four times as long as on the twelfth
run, on the same netlist, and M6 and M7 carried 35,231 and 71,489 um against 26,592 and
43,324; which of the changes (the wider port buffers in the crowded band, the twice as many
M5-to-M8 stacks, the folded branch) caused it was not separated.

Sign-off of the items the fixes address
---------------------------------------

``signoff run signoff/d2d_tx.toml --only ir,routing,electrical,slack -j 6`` on this run's
final database said SIGNOFF FAIL on slack and electrical, as the finish step had shown, and:

- ir passed: VDD 1.9254% (13.5 mV at u_link1's pin middle), VSS 1.9469% (13.6 mV at
  u_link0's), both at most 2%; the twelfth run's grid read 1.53% and 2.42% there. The margin is
  small, and the thirteenth run's power is that of a design that missed timing.
- routing passed: no router marker. Both rows of the pending list (the VSS drop and the
  marker) were taken out, since nothing fails under them.

Flat timing of the thirteenth run
---------------------------------

``make check-flat-timing CHECKS_SESSIONS="func/slow func/fast"`` on this run, at SS:

.. table:: Clock figures at SS, flat, both levels' parasitics joined

   ================= ======================= =========================
   figure            twelfth run             thirteenth run
   ================= ======================= =========================
   tap spread        20.0 ps (spine first)   1.4 ps (158.1 to 159.5)
   insertion         423.2 ps                519.2 ps
   flat skew         62.5 ps                 143.5 ps (fails)
   ================= ======================= =========================

The folded branch brought the spine's tap to within 0.6 ps of the partitions' taps. The flat
skew failed on a spine register under the fabric pins (``u_ingress.skid_flit[1915]``, 485.4 ps
against 341.9 ps in u_link3), in the band whose routing failed; setup (-170.4 ps) and hold
(-59.0 ps) failed at SS as in the finish step. At FF the tap spread read 2.5 ps (14.2 ps on the
twelfth run), the flat skew 106.2 ps on the same register, and hold -74.8 ps.

What is open
------------

The fixes of the VSS drop and the router marker passed sign-off's own items on this run, and the
tap spread was read in flat timing (above); none was measured on a signed design, since this
run's timing failed. The
band under the fabric pins still needs room of its own, such as a lower density there or
fewer cells per pin, judged at global route before a run goes on to detailed routing. Nothing
on this run was signed off, and flat timing and the own checks were not run on it.
