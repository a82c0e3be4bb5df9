Partition third pass, on the current RTL
========================================

The partition was built again from synthesis, since the routed GDS of the
second pass predates two RTL fixes (framer pick condition, replay request
start). Synthesis gave 23,450 cells (23,490 before); the floorplan script gave
the same outline, 114.48 x 93.96 um at 52.7% with the SRAMs, and the same pin
places, so the partition's LEF pins are unchanged.

First attempt: M4 offered whole
-------------------------------

After the tree (setup -3.3 ps on a clock-gate enable, 434 hold buffers), the
first global route ended with 71 tracks of overflow, all horizontal, in the two
places that were one track short in the second pass: beside the spine port
registers at the foot of the inner edge (x 107 to 110 um, y 0 to 13 um) and at
the inner boundary of the flit register band::

   M2     217207    107423    49.46%    2 /  0 / 43
   M4     222914     84648    37.97%    2 /  0 / 23
   Total  973338    356485    36.62%    5 /  2 / 71

A global-route hook then offered nearly all of M4 and M5 (adjustments of 0.05
and 0.1, M2 kept at 0.25). Global routing ended clean, but the detailed router
did not converge. After 22 iterations and four hours on 8 threads it still had
414 markers, nearly all in the same two places (x 90 to 110 um), mostly M4
end-of-line keep-out and shorts on M2 and M4::

   14602  4412  3902  1807  1468  1204  1063  1015  929  853  623  559
   455  446  414  391  338  1768  549  447  449  439  414

The run was stopped. Offering M4 whole let the global router put into the
hot spots more wire than the detailed router could place there.

Second attempt: lower density
-----------------------------

The cause is the local cell density at the port register bands, which the
pins and their reach fix in place. The next run spreads the rest of the logic
(placement density 0.58 in place of 0.62), keeps the stock reserve on M2 and
M3 and offers M4 and M5 slightly more (0.15), and lets the detailed router
take any small overflow that remains. Its global route ended clean in 28 s
(11 minutes for the first attempt). The tree step placed 2,468 hold buffers
(4.2% of cell area) and left -0.9 ps on a clock-gate enable.

The detailed router took 2 hours 14 minutes on 6 threads and ran all 64
iterations::

   11977  2418  2496  504  305  193  151  108  107  96  93  44  26  14
   ... 14  3  2

It ended with two markers on one net at an SRAM pin (``net3471`` at
``u_retry/g_bank[1].u_ram``, x 39.8 um, y 88.1 um on M4: a short to the
SRAM's obstruction and a spacing to VSS). The repair stage on the routed
database now reroutes the nets that these markers name.

Threshold-voltage recovery found 21.33% SLVT cells (5,795 of 27,162) against
28% and swapped none.

On the extracted database (the flow's own SPEF, read at SS and FF) the
partition read -11.8 ps of setup at SS and +1.9 ps of hold at FF, with 50
pins over their slew limit. The worst setup path runs from the ``ctl_load``
port to ``lane_active_q[15]`` (-10.1 ps in the flow's final report), a
register that drives the PHY edge and sits across the partition from the
``ctl_load`` pin, so its enable crosses the whole block inside the 356 ps left
by the 533 ps port budget. Register-to-register paths had +72.2 ps. The repair
stage resized one cell, added 7 buffers on 8 slew-limited nets and 9 hold
buffers, and rerouted those nets and ``net3471``. It does not repair setup,
so the port path is still short by about 10 ps.

The repair's detailed route started from 1,186 markers after its first pass,
because the new buffers and the rerouted nets land in the same crowded bands.
It had not ended when this record was written, so the partition of the current
RTL has no finished GDS, no abstract views and no sign-off run yet.
