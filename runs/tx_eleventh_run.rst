Top eleventh run
================

The eleventh run of the top is the first on the partition with its route repair, whose
sign-off says SIGNOFF PASS (runs/d2d_link_route_eco.rst). It aimed at the tenth run's misses
(runs/tx_tenth_run.rst):

- the slew miss at the input buffer of ``fab_flit[444]``, which global placement had pulled
  152 um from its port;
- the port skew, one register (``skid_flit[679]``) 49.2 ps before the mean at SS;
- the hold miss of 3.3 ps at FF on two fabric inputs;
- flat hold at FF, up to 9.8 ps short from ``scan_in[15]`` into u_link3's first scan
  register;
- the level verdict, which waited for a top run on the repaired partition.

The partition rebuilt through the stamped stages
------------------------------------------------

``make link-abstract`` rebuilt the partition from synthesis on this machine, through the
``link-eco`` stage for the first time as part of the stamped chain (12 threads, the eco at 3).
The router left 4 markers and the route repair 0 (56 nets routed again), as before. The
database (``6_final.odb``), the netlist and the four views (LEF and the slow, typical and fast
Liberty) are byte for byte those of the run of record in runs/d2d_link_route_eco.rst; the
SPEF and GDS differ only in their date stamps. The partition's sign-off on the rebuilt files
(``signoff run signoff/d2d_link.toml -j 3``) said SIGNOFF PASS, 28 passed, with the same
figures: setup +5.661 ps, hold +0.992 ps, power 39.378 mW.

Changes to the top
------------------

.. table:: Changes and their reasons

   ====================================== ===================================================
   change                                 reason
   ====================================== ===================================================
   scan inputs 25 ps early while hold is  flat hold at FF from ``scan_in[15]`` 9.8 ps short
   repaired (was 10)                      with 10
   fabric inputs 8 ps early while hold    sign-off hold -3.3 ps at FF on ``fab_flit[190]``,
   is repaired                            whose register's clock came 44 ps after the mean
   a delay buffer beside spine registers  the port-skew miss: one level-5 buffer of the tree
   more than 25 ps before the spine's     drove one register 45 ps before the mean at the
   mean, at the tree step                 tree step of the tenth run
   port buffers put back towards their    the slew miss; taken out again, see below
   ports before the resizer
   soft placement blockages over the      see below
   channels, placement density 0.68
   ====================================== ===================================================

A trial of the tree step alone on the tenth run's placement with the new margins and the early
delay found the one early register of the tenth run (on ``clknet_5_29__leaf``, 328 ps against
a mean of 373 ps) and brought the earliest spine register to 354.5 ps; it inserted 4,965 hold
buffers, against 4,210 on the tenth run.

Attempts
--------

.. table:: Attempts of the eleventh run

   ======= ==================================================== ===============================
   attempt change                                               outcome
   ======= ==================================================== ===============================
   first   every one of the 2,649 port buffers put at its port  stopped at global route: 1,607 s
           (199 had stood more than 40 um from it), margins     of routing, 718,832 um of wire
           and early delay as above                             (598,237 um on the tenth run),
                                                                setup -297 ps and hold -160 ps
                                                                on its wires
   second  only buffers more than 25 um from their ports drawn  stopped at global route: 1,338
           back to 25 um (299 buffers)                          s, 713,250 um, setup -285.6 ps
                                                                (-5.2 ps after repair), hold
                                                                -119 ps
   third   port buffers left where the placer puts them         stopped in global placement,
                                                                see the trials below
   fourth  soft blockages over the channels, placement density  see below
           0.68 in the spine
   ======= ==================================================== ===============================

Both stopped attempts met setup and hold after the tree (+2.6 ps setup, hold repaired to
+12 ps with 4,897 hold buffers on the second), so the wires of global routing, not the
placement estimate, carried the loss.

Trials on the second attempt's placement
----------------------------------------

Three side builds ran the placement, tree and global-route steps from the second attempt's
global placement, each with one setting changed, to find which change made global routing
slow:

.. table:: Global routing of the trials

   ============================== ========= ========== ============ =========== ============
   trial                          hold bufs route time wire length  setup, GRT  hold, GRT
   ============================== ========= ========== ============ =========== ============
   port buffers drawn back,       4,289     1,514 s    711,602 um   -336.5 ps   -295.4 ps
   fabric margin 0
   port buffers left, margins as  5,256     731 s      715,581 um   -255.2 ps   -232.9 ps
   above
   the tenth run's settings       4,631     701 s      712,703 um   -328.6 ps   (not reached)
   (margins 10 and 0, no early
   delay, buffers left)
   ============================== ========= ========== ============ =========== ============

The setup and hold columns are the first lines of the timing repairs at global route, after
the slew repair on its wires. With the tenth run's own settings the loss stood, so it came with the placement, not
with the margins; drawing the port buffers back doubled the routing time on top of it and was
taken out. The placement was worse than the tenth run's before any change of this run acted
on it: the first legalization of the tree step read 471,034 um of wire, against 422,272 um
in the same step run on the tenth run's placement.

The congestion reports written after five extra rounds of global routing held 705 and 741
overloaded cells. About 56% of them had no capacity at all and lay over the partitions (left
upper 121, left lower 83, right upper 97, right lower 95 in the second trial), and most of the
rest lay in the two channels between stacked partitions; the spine itself had one. A map of
cell area in 30 x 20 tiles showed the cause: the channels between stacked partitions held spine
logic along their whole length, far more than on the tenth run's global-route database, whose
channels were filled only in part. The top's own cells (8,600 um2 at global placement) do not fit in the
spine column at the density of 0.55, so the placer spilled them into the channels, and nets from
there to the spine and the fabric ports ran over the partitions on M6 and M7 or along the
channels.

Soft blockages over the two channels (detailed placement and the tree builder ignore soft
blockages, so buffers can still go there) and a density of 0.68 gave, on the same floorplan and
at 3 threads, a wire length of 322,951 um at the last timing-driven round of global placement,
against 385,680 um without them. That is the fourth attempt.

Fourth attempt, the run of record
---------------------------------

Built with ``make tx-finish`` at 12 threads from synthesis (flow of commit ``2c539c4``), on
the partition's rebuilt views.

.. table:: Stages of the fourth attempt

   ============== ==============================================================
   stage          result
   ============== ==============================================================
   synthesis      43,211 cells of the top's own, the same netlist as the first
                  attempts
   placement      global placement's wire length 322,951 um at its last
                  timing-driven round (385,680 um on the first attempts); the
                  resizer buffered 4 nets for slew (173 buffers); the first
                  legalization of the tree step read 336,819 um (471,034 um)
   clock tree     median spine register 357.1 ps, 1 leaf later than 10 ps after
                  it, on one short arm; no register more than 25 ps before the
                  mean; 5,939 hold buffers; setup +0.1 ps and hold +12.0 ps on
                  placement wires
   global route   56 s of routing (701 to 1,607 s on the first placement), no
                  overflow, 516,141 um of wire (598,237 um on the tenth run); no
                  setup miss on its wires, 130 hold buffers; the hook held 76
                  nets over partitions out of its repair, repaired 2 nets for
                  slew and 12 hold endpoints under the shift constraints
   detailed route 18,314 markers after the first pass, 0 at the end; 1,822 s
   finish         on the flow's extraction setup +15.4 ps at SS, hold +4.2 ps at
                  FF, no swap; 0 pins over the slew limit at SS, 5 at FF
   ============== ==============================================================

The routed layout (runs/d2d_tx_layout.png) has empty channels between the stacked partitions
but for the clock arm's stub at the right-hand channel's mouth, and the spine's wiring stays in
its column.

Sign-off of the fourth attempt (``signoff run signoff/d2d_tx.toml -j 11 --record``) said
SIGNOFF FAIL: 27 passed, open on ir (VSS 2.4233%, the ``tool:`` row, tried again, same) and
electrical (5 pins of one BUFx10 net, net7170, 0.3210 to 0.3225 ns at FF against 0.32), and
failed only because the pending row on clocks had nothing left to hold: the port skew passes
at every corner. That row is removed. Slack passes at every corner (setup +15.4 ps at SS, hold
+4.2 ps at FF), and levels passes on the signed-off partition. Flat timing: setup and hold
pass at SS in both modes; hold fails at FF in both modes, -22.5 ps from scan_in[7] into
u_link1's first scan register (u_gearbox phy_lane[255] SI) and -21.2 ps from scan_in[15];
tap spread 8.9 ps SS and 4.7 ps FF, insertion 419.2 ps, flat skew 69.7 ps SS and 35.6 ps FF
pass. Cell shares, physical figures, the drop check and scan shift were not finished on this
attempt when the session ended.
