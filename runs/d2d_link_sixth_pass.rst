Partition sixth pass
====================

The sixth pass ran from the RTL on this machine at 12 threads with two changes against the
fifth (runs/d2d_link_fifth_pass.rst): the resizer repairs slew and capacitance with margins of
25% and 20% (``SLEW_MARGIN``, ``CAP_MARGIN``), and the finish step repairs setup on the routed
database by swapping cells of the failing paths to SLVT (``flow/common/vt_speedup.tcl``).
Sign-off was ``signoff run signoff/d2d_link.toml -j 3 --record``.

Flow
----

.. table:: Stages of the sixth pass

   ====================== ================================================================
   stage                  result
   ====================== ================================================================
   synthesis              23,450 cells, 5,369 um2 (as the fifth pass)
   clock tree             3,104 hold buffers
   global route           no overflow; flow's estimate of setup -7.4 ps
   detailed route         11,882 markers after the first pass, 4 from the 19th; 35 min
   finish                 setup -9.2 ps at SS on the flow's extraction (``ctl_load`` into
                          ``lane_active_q``, behind a hold buffer with 22 loads);
                          no pin over the slew limit
   setup by Vt swap       14 cells of the failing paths to SLVT: setup at SS -8.07 ps to
                          +6.11 ps; hold at FF +0.67 ps, and no swap on a path under 3 ps
                          of hold, so none was taken back; SLVT share 21.4% before the swap
   ====================== ================================================================

The swap list is ``5_route_vt.speedup`` of the build; the swapped cells keep their footprint
and pins, so neither placement nor routing changed. The partition ran the first form of the
script, which took every cell a path lists and left out cells on clock nets; the form in the
flow now stops each path at its launching register and also swaps the drivers of slew misses,
of which the partition had none. The partition's finish was not run again with it.

Sign-off
--------

.. table:: Sign-off of the sixth pass

   ============ ===========================================================================
   check        result
   ============ ===========================================================================
   slack        pass: setup +6.1 ps at SS, hold +0.7 ps at FF (36 items, both modes, SS,
                TT, FF)
   electrical   pass: no pin over the slew or capacitance limits at any corner; the fifth
                pass had 37 over at SS
   drc          pass in the 36 sampled windows of 120 (0 markers outside the 13 rules that
                stock blocks break too); the row of the fifth pass is removed
   routing      open: 4 router markers, a spacing of ``u_fifo/_1656_`` to a VSS stack at
                (93.23, 63.72) on M3, and three where ``net3603`` meets the pin edge of the
                SRAM ``u_retry/g_bank[3]`` at (83.3, 89.7) on M4 and V4
   lvs          open: the short of ``net3603`` to VSS and to ``g_bank[3].u_ram/net3618``
   ir           pass, 0.43% (3.0 mV), static at ideal supplies on the M5 pins
   power        pass, 39.4 mW
   others       lock, placement, grid, size, structure, design, crossings, equiv, macros,
                bench, coverage, parasitics, corners, rtl, exceptions, clocks,
                constrained, sdc, gatesim, mutants: pass
   ============ ===========================================================================

The markers stand where those of the fifth pass stood: beside the VSS M2 to M5 stack column
at x 93.1 to 93.2 um, inside the densest rows of the staging FIFO's flip-flops, and at the pin
edge of an SRAM, whose pins lie 24 nm from its own M4 supply bars. Both passes left them from
the 19th route pass on.

Repair on the routed database
-----------------------------

A repair that moves the cells beside each marker to a free place nearby, with every other cell
locked, takes up the wires of the marked nets and of the moved cells' nets, and routes them
again (``flow/common/eco_markers.tcl``) was tried twice on copies of the routed databases, at 3
and 4 threads:

- on the fifth pass, 3 cells moved and 12 nets taken up: the router stopped twice on pins of
  untouched cells without an access point (DRT-1231), whose nets were taken up as well; it
  then stood at 452 markers after its first pass and 189 after its fourth, and was stopped;
- on the sixth pass, 1 cell moved and 6 nets taken up, and two more nets after DRT-1231:
  163 markers after the first pass, 77 after the second, 39 from the sixth to the 13th and
  37 from the 14th to the 16th, when it was stopped.

The router, started on the routed database, reports markers far from the few nets routed
again: loading the routed fifth pass and routing nothing gave 14 markers half way through its
first pass before it stopped on a pin without an access point. Neither attempt came near the
four markers the full route leaves, so the repair is not part of the flow, and the finish
step keeps only the threshold-voltage swap.
