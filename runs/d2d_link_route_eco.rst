Partition route repair on the routed database
=============================================

The partition's full route leaves four markers from its 19th pass on: an M3 spacing of
``u_fifo/_1656_`` to the VSS stack at (93.2, 63.7) and three M4 shorts where ``net3603`` meets
the pin edge of ``u_retry/g_bank[3].u_ram`` at (83.2 to 83.5, 89.7). The rebuild of the sixth
pass on this machine gave the same four (``5_route_drc.rpt``). This record covers the repair on the
routed database that became the partition's ``link-eco`` stage (``flow/d2d_link/route_eco.tcl``),
first tried on a copy of that build at 3 threads.

Why the earlier repair stopped
------------------------------

Started on the routed database without fill or fillers and with the flow's router arguments,
the router still stopped in its first pass, on the same two pins both times
(``u_fifo/g_entry[4].held[11]/D`` and ``g_entry[0].held[47]/SE``, DRT-1231), after 14
markers at 30 to 50% of the pass. The first pass builds each tile of 7 global-routing cells
(3.99 um) from the wires already there. Where a planar M2 wire ends exactly on a tile edge
inside a pin (``net5198`` ends at x 91.767 um, the edge lies at 91.770 um), the pin falls in a
tile that holds none of its access points. A query on the routed database found 17 such pins
on 17 nets, both failing pins among them, six of the nets being scan enables with 29 to 55
pins.

Repair
------

The script takes up those 17 nets with ``net3603`` and ``u_fifo/_1656_`` and runs the
router with the flow's arguments, then places fillers again.

.. table:: Router markers by pass (copy of the sixth pass rebuild)

   ======= ===== ===== ==== === === ===== ======= ======= ========
   pass    0     1     2    3   4   5-7   10-11   15-17   18-20
   ======= ===== ===== ==== === === ===== ======= ======= ========
   markers 227   109   73   7   7   3     3       3       1
   ======= ===== ===== ==== === === ===== ======= ======= ========

The spacing at the VSS stack was gone from the 5th pass. ``net3603`` came back to the SRAM pin
edge until the 17th pass and cleared at the 18th. The marker left is a new M3 short between
``net3600`` and ``u_retry/ram_rdata[192]`` at (83.45, 71.19), beside the lower corner of the
same SRAM's pin edge. The router took 22 min and the script 25 min 37 s.

.. table:: Partition finish before and after the repair (the flow's finish steps on the copy)

   ============================ ============ ============
   item                         before       after
   ============================ ============ ============
   router markers               4            1 (M3 short)
   setup at finish, SS          +4.99 ps     +5.77 ps
   worst hold at finish         +1.09 ps     +1.58 ps
   slew, cap, fanout misses     0            0
   SLVT swaps at finish         14           14, the same
   wire length                  196,765 um   196,759 um
   ============================ ============ ============

Second repair
-------------

The short at the corner came from the first M3 track beside the SRAM's pin edge: it lies
16 nm from the SRAM's M3 obstruction, against a spacing of 18 nm, so any wire on it breaks the
rule. Taking up ``net3600``, ``ram_rdata[192]`` and every signal net with an M3 wire or via
within 1 um of that corner (56 nets in all) moved the marker onto the track itself (an M3
spacing of ``ram_rdata[192]`` to the SRAM, 1 marker after 20 passes). With that track
obstructed for the whole height of the SRAM while the router runs, the obstruction destroyed
before the database is written, the router reached 0 markers at its 12th pass.

.. table:: Router markers by pass, second repair (obstructed track)

   ======= ===== ===== ==== ==== ==== === === === === === ==== ==== ====
   pass    0     1     2    3    4    5   6   7   8   9   10   11   12
   ======= ===== ===== ==== ==== ==== === === === === === ==== ==== ====
   markers 341   118   81   14   14   7   6   6   5   5   5    3    0
   ======= ===== ===== ==== ==== ==== === === === === === ==== ==== ====

.. table:: Partition finish after the second repair (the flow's finish steps on the copy)

   ============================ ============ ============
   item                         before       after
   ============================ ============ ============
   router markers               4            0
   setup at finish, SS          +4.99 ps     +5.77 ps
   worst hold at FF             +0.67 ps     +0.99 ps
   slew, cap, fanout misses     0            0
   SLVT share after the route   21.43%       21.43%
   wire length                  196,765 um   196,759 um
   ============================ ============ ============

The router took 26 min at 3 threads. The repair is now a stage of the partition's flow
(``link-eco``, between the route and the finish), run at 3 threads, the count at which it was
measured. Sign-off of the partition with the repair is in the tenth top run's record
(runs/tx_tenth_run.rst).

Sign-off with the repair
------------------------

The stage was run in the partition's build after the route (``make link-run-eco``, the
router at 3 threads reached 0 markers at its 12th pass as on the copy), then the finish and
the views (``make link-run-finish link-run-abstract``). ``signoff run signoff/d2d_link.toml
-j 12 --record`` said **SIGNOFF PASS** (27 passed; not applicable: frozen, antenna, rebuilt,
levels, goals, faults, record).

.. table:: Partition sign-off, sixth pass against the repaired route

   ============ ======================= =========================================
   check        sixth pass              with the repair
   ============ ======================= =========================================
   routing      4 router markers        pass
   lvs          open, 1 short           pass (traced to the cells' pins)
   slack        setup +6.1 ps at SS,    pass, setup +5.7 ps at SS, hold +1.0 ps
                hold +0.7 ps at FF      at FF
   electrical   pass                    pass
   drc          pass, 36 windows        pass, 36 of 120 windows sampled
   ir           0.43%                   pass
   power        39.4 mW                 39.4 mW
   ============ ======================= =========================================

These stages were run by their run targets, outside the stamps: ``flow/link.mk``, which every
partition stage lists as an input, changed with the new stage, and the partition's synthesis
was run again by its run target (23,450 cells, as before), so the next ``make`` of the
partition runs every stage again from synthesis. The top's tenth run was built on the
sixth pass and has not been run on these views.
