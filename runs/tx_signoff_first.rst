Top routed and signed off on the previous partition views
=========================================================

The fourth top run took ``d2d_tx`` from its placed database (on the
partition's routed views of the second partition pass) through the H-tree,
routing, the routed-database repair and GDS, on 7 threads. A full
``signoff run`` followed, with the ``[[macro]]`` paths pointed at those same
partition views, because the partition was being rebuilt at the time. It is
the first full sign-off run of the top.

Clock tree and routing
----------------------

The tree step now brings the gated branches of the spine (the register
port's configuration and counter clocks) to the mean arrival of the ungated
registers before hold repair. The previous attempt without it put those
registers about 100 ps early and stopped at the resizer's buffer limit with
10,311 hold buffers and -41.8 ps left on the scan inputs. With the branches
matched, hold repair placed 3,786 buffers after the tree and 178 after
global routing, and finished clean.

Global routing had no overflow with half of M2 held back::

   M2     295533    124872    42.25%    0 /  0 /  0
   M5     459948    172658    37.54%    0 /  0 /  0
   Total 3660280    796802    21.77%    0 /  0 /  0

The detailed router took 2 hours 21 minutes for the stage, against 3 hours
10 minutes in the previous run, and ended clean::

   [INFO DRT-0199]   Number of violations = 15495.
   [INFO DRT-0199]   Number of violations = 2549.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted database the repair stage read -5.7 ps setup and -13.5 ps
hold at SS and -7.9 ps hold at FF, placed one hold buffer and rerouted two
nets (26 minutes, most of it in the detailed router).

The H-tree script gave seven nets the names of their driving buffers, which
the netlist written for sign-off cannot hold. The script now names the nets
``*_out``. On this database the seven nets were renamed in place before the
sign-off run.

Sign-off
--------

.. table:: Sign-off of the top, run on the previous partition views

   ================= ======== ==================================================================
   check             result   figure or cause
   ================= ======== ==================================================================
   slack             pass     setup +2.4 ps at SS (``fab_valid[1]`` to ``steer_select``), hold
                              +4.2 ps at SS and +5.0 ps at FF, both modes
   clocks            pass     skew 39.8 ps, port skew 13.4 ps, clock slew 44.6 ps
   equiv, rtl        pass     with ``scan_en`` at 0
   gatesim           pass     22 runs
   mutants           pass     27 of 30, 20 of 20 control
   coverage          pass     99.76% of lines, 99.64% of branches
   routing           pass     0 router markers, 0 opens, 0 shorts
   electrical        fail     19 pins over the 0.32 ns slew limit at SS, worst 0.359 ns
   lvs               fail     one short between VDD and VSS
   drc               fail     406 markers in 131 of 651 windows: M6.W.2 (320), M4.AUX.3 (80),
                              M6.W.3 (6)
   power, ir         error    no sign-off report of the partition yet
   levels, record    error    no partition report, no recorded row
   ================= ======== ==================================================================

The slews come from the extracted wires, which the flow's repair did not see.
The repair stage on the routed database now runs ``repair_design`` too.

M6.W.2 (at most 640 nm of vertical width on M6) marks the M6 pads of the via
stacks from the M5 straps to the 1.6 um M8 straps. Their M6 pads are 1.57 um
long (for example at x = 129.14 and 129.34 um, every 4 um in y). The next grid
limits the cut rows of those connections so that the pads stay under 640 nm. M6.W.3 marks the H-tree's
wires at twice the minimum M6 width, which the deck does not allow (an even
multiple of the minimum). M4.AUX.3 (no bend on M4) marks M4 inside the mirrored
partitions ``u_link2`` and ``u_link3``, 1.6 um from their PHY edge (x = 295.4 um,
every 5.4 um in y), so it belongs to the partition's own layout and its own
DRC run.

The VDD to VSS short was not located. The check names no place, and a search
of the database for VDD and VSS shapes that overlap or touch on M1 to M9,
partition pins included, found none.

Not done: the run used the previous partition's views and GDS, so the levels,
power and IR checks could not run and the flat timing across both levels was
not run on this database.
