Partition V4 cut spacing at the M4 straps
=========================================

The partition's fourth pass (see the partition fourth pass record) failed the deck with 800
V4.S.1-2-3 markers: V4 cuts under 33 nm apart on the M4 straps below the SRAM row.

Cause. A query of the floorplan database (``2_floorplan.odb`` of the fourth pass's grid) for
the special wires around the strap crossings shows two VIA45 arrays of the same net at every
crossing of an M4 strap and an M5 strap. The strap grid's own M4 to M5 connection puts a
2 x 2 array over the whole 0.12 x 0.12 um crossing, and the core grid's M2 to M5 stack, whose
M4 pad lies inside the strap, puts its 1 x 2 array in the middle of it::

   VDD  M4 strap          (1.512, 14.250) - (109.632, 14.370)
   VDD  VIA45_2_2_58_58   (50.112, 14.250) - (50.232, 14.370)   strap grid
   VDD  VIA45_1_2_58_58   (50.112, 14.287) - (50.232, 14.333)   core grid stack
   VSS  VIA45_2_2_58_58   (49.920, 13.980) - (50.040, 14.100)   strap grid
   VSS  VIA45_1_2_58_58   (49.920, 14.017) - (50.040, 14.063)   core grid stack

The cuts of the two arrays overlap in part, which leaves cut edges closer than the spacing
rule. The same pair stands at the strap ends, e.g. VDD at x 109.512, where the first
sign-off markers were read.

Fix. The strap grid's M4 to M5 connection is limited to one row of cuts
(``add_pdn_connect ... -max_rows 1`` in the partition's grid script). The same query of the
new floorplan database then shows the strap grid's via at each crossing as
``VIA45_1_2_58_58`` at the very coordinates of the core stack's, so the two arrays coincide::

   VDD  VIA45_1_2_58_58   (50.112, 14.287) - (50.232, 14.333)   twice
   VSS  VIA45_1_2_58_58   (49.920, 14.017) - (50.040, 14.063)   twice

The pdn log keeps its 56 PDN-0110 warnings (M4 to M5 vias not placed at SRAM supply pins),
which the fourth pass had too.

Not yet run. The partition was not routed with the new grid, so the deck has not judged the
fix; the top's V4 markers inside the partitions (sixth run) depend on the same fix. The
floorplan and the query were run on this machine after all earlier build results were lost
with the previous machine; no routed database exists of this pass.
