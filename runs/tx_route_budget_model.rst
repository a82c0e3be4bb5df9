First routed top, on the partition's budget model
==================================================

The second run took ``d2d_tx`` from the netlist to a detailed route in 251
minutes on 4 threads, against the partition's floorplan outline and the budget
model of its timing. It fixed the ``scan_en`` tree of the first run, and timing
was repaired once placed.

Global routing ended without overflow::

   M5     437332    183262    41.90%    0 /  0 /  0
   M6     677141     34030     5.03%    0 /  0 /  0
   M7    1097935     41186     3.75%    0 /  0 /  0
   Total 3676294    868318    23.62%    0 /  0 /  0

The detailed router took 3 hours 10 minutes, most of it in its first two
passes, and ended clean::

   [INFO DRT-0199]   Number of violations = 20084.
   [INFO DRT-0199]   Number of violations = 3424.
   [INFO DRT-0199]   Number of violations = 0.

Of the 20,084 markers of the first pass, 14,147 were on M2 (end-of-line
keep-out, recheck and shorts). The next run offers half of M2 to the global
router to shorten that.

Timing was read again on the routed database with OpenRCX extraction, at SS
for setup and FF for hold.

.. table:: Timing of the second run

   ================================ ========== ========== =============
   figure                           placed     routed     after extraction
   ================================ ========== ========== =============
   setup WNS, SS                    -21.6 ps   -118.7 ps  -67.5 ps
   setup TNS, SS                    -28.6 ns   -158.3 ns  -91.0 ns
   hold WNS, FF                                +12.0 ps   -29.4 ps
   tap arrival, SS                             161 ps     94.9 ps
   tap arrival spread, SS and FF               0.4 ps     0.0 ps
   spine registers, SS                         461 mean   260.7-336.4 ps
   ================================ ========== ========== =============

The routed column is the flow's own figure on global-route wires. The worst
setup paths run from the partitions' PHY outputs to the ports. They start at
the tap (101.7 ps, late), take the model's arc of 811 ps derated by 5%, and
end against a reference register at 355 ps. The model puts the partition's
registers 300 ps after its pin, but the spine's tree came out 236 ps after the
tap once extracted, against 300 ps on estimated wires, because the tree was
matched before routing.

The hold misses at FF are input ports (``ack_seq``, ``fab_flit``) that were
met with 12 ps of margin on estimated wires. A margin of 20 ps sent nearly every scan input
to repair (8,866 endpoints, past the buffer limit), so the margin stays at 12 ps and the misses
that extraction shows are left to a repair on the routed database.

Not done on this run: the final report, fill and GDS, since the partition's
own views arrived as it finished and the next run uses them.
