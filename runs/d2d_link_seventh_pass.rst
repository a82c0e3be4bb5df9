Partition seventh pass
======================

The seventh pass keeps the sixth pass's synthesis, floorplan, placement and clock tree
(runs/d2d_link_sixth_pass.rst) and changes only the routing: before global routing, M5 is
obstructed along each SRAM pin edge (``flow/d2d_link/global_route_pre.tcl``; the hook as it
ran called the obstruction always, the committed hook calls it only with
``PIN_EDGE_OBSTRUCTION=1`` on make's command line). It ran on this machine at 12 threads with ``make link-abstract``;
every stage up to the clock tree gave the same database as the sixth pass (the flow logs'
database digests are equal: ``3_3_place_gp`` ``be854b33``, ``4_1_cts`` ``1895c3ec``). It was
stopped after detailed routing, since it left more markers than the sixth pass; neither its
finish nor its sign-off was run, and the sixth pass stays the partition's result, on which
the top's ninth run is built.

Result
------

.. table:: Detailed routing, sixth and seventh pass (markers after each pass)

   ============= ===================================================================== =======
   pass          markers after passes 0, 5, 10, 15, 20                                  time
   ============= ===================================================================== =======
   sixth         8,755; 411; 113; 7; 4                                                  35 min
   seventh       8,943; 464; 127; 46; 8                                                 53 min
   ============= ===================================================================== =======

Global routing of the seventh pass ended with no overflow and the sixth pass's demand
(334,486 tracks against 334,499), setup -7.3 ps and no hold miss in the flow's estimate. No
marker of the seventh pass stands at an SRAM pin edge: the obstruction removed that kind. All 8
stand at the strap column beside the flit regions, x 93.2 to 93.4 um, y 57 to 60.3 um: two
M4 shorts of signal nets to VDD, two M3 spacings to VSS stacks, and four end-of-line markers
on M2 at the pin of ``u_fifo/g_entry[1].held[68]``. That column held one marker in the sixth
pass; with other global routes there, the router did not clear it. The markers at the column
are placement's (the cell density on both sides of the strap pair), and the trials below,
which changed placement there, cost timing. The obstruction is kept in the flow's hook as an
option, off by default.

Why the pin edges
-----------------

Three of the sixth pass's four router markers were one net, ``net3603``, at the pin edge of
``u_retry/g_bank[3]``. Its wire left the cell area on M5 0.12 um inside the SRAM (the macro is
MY, so its pins are on its right edge at x 83.36 um), rose over the macro, and came back down
to M4 at y 89.72 um to step across the edge to its pin at y 87.56 um: the step lies in the
macro's M4 obstruction, on its VSS bar (which starts 48 nm inside the edge) and on the pin of
``wd_in[60]``. The SRAM's view obstructs all of M4 over the macro and none of M5, and no
core strap crosses the MY banks (1 and 3) near their pin edges, so the router may use M5 there
freely. A trial placement (below) left the same kind of marker at ``g_bank[1]``: a via down from
M5 at x 39.900 um, 20 nm inside the macro's edge, whose M4 reached 76 nm into the macro and
onto its VDD bar. The obstruction covers M5 from 0.25 um inside each pin edge to 0.1 um outside
it, over the macro's height, so that each pin is reached on M4 from outside and the via stands
clear of the edge.

Trials with a changed placement
-------------------------------

The fourth marker, an M3 spacing of ``u_fifo/_1656_`` to a VSS via stack at x 93.2 um, lay on
the strap pair at the left edge of the flit port regions, where placement packs the FIFO's
cells on both sides (over 100% of 1 um bins at x 91 to 96 um, under 30% at 84 to 89 um); 120
of the 134 markers after the tenth route pass were along that column. Two placement changes
were tried together, each from synthesis, and then dropped; their scripts are not in the
repository:

- a placement keep-out over the strap pair and 0.45 um on either side (x 92.67 to 93.88 um,
  y 18.9 to 70.3 um), added after the grid;
- rows cut back from each SRAM pin edge to 2.5 um, 2.0 um or 1.0 um, in place of the
  macro halo's 1 um, before the taps go in.

.. table:: Trials at global route (no markers counted there)

   ================= ======= ======== ================ =========== ===============
   trial             threads overflow demand (tracks)  setup WNS   hold misses
   ================= ======= ======== ================ =========== ===============
   sixth pass        12      0        334,499          -7.4 ps     4
   keep-out, 2.5 um  8       50       365,527          not reached not reached
   keep-out, 1.0 um  4       0        351,257          -31.1 ps    146
   keep-out, 2.0 um  4       0        344,178          -15.4 ps    678
   seventh pass      12      0        334,486          -7.3 ps     0
   ================= ======= ======== ================ =========== ===============

The 2.5 um trial's overflow was all at the foot of the inner edge (x 107 to 109 um, y 0 to
15 um), beside the spine port registers, the hot spot of the third pass. The 2.0 um trial was
routed and finished: the detailed router left 2 markers after its 20th pass (the
``g_bank[1]`` via above) and none at the strap column, but the finish read setup -22.4 ps
at SS before its SLVT swaps and -3.3 ps after 11, and hold -23.2 ps at FF (1,014 endpoints
under the flow's own constraints; the worst a flit input into a FIFO entry behind its clock
gate). Both trials with the keep-out placed the logic worse for timing than the sixth pass,
so the keep-out and the row cut are not in the flow, and the seventh pass keeps the sixth
pass's placement. The same 2.0 um trial run a second time in another build folder gave the same
database at every stage through global routing, at the same thread count.
