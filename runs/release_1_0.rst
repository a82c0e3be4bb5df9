Release 1.0
===========

Release 1.0 of Utiel-D2D is commit ``505e1e5``, tagged ``v1.0``. Its release run is the
sixteenth top run (runs/tx_sixteenth_run.rst).

How it was run
--------------

1. ``git clone`` of the repository at ``6ea7f2b`` into a new folder, with ``build/`` a link to
   an empty folder, then ``make signoff`` (222 min 45 s, rc 0). While the top's finish step
   ran, the clone was brought to ``505e1e5``, which changes no flow file: it empties
   ``signoff/pending`` and adds ``scripts/signoff_figures.py``. The top's sign-off and every
   project check ran at ``505e1e5``; the partition's sign-off ran before, with a pending list
   that held no row of the partition.
2. ``make handoff`` in the same clone: every view of both levels from the run's databases, in
   11 min 43 s (rc 0), and its 28 read-back checks passed (netlists equal to the flow's, SPEF
   annotation, each SDC read back on the netlist and SPEF with sign-off's slacks, Liberty
   corners, GDS with the partition placed 4 times, LEF outlines and pins).
3. ``signoff run signoff/d2d_link.toml --release --out build/signoff/release_d2d_link`` and
   ``signoff run signoff/d2d_tx.toml --release --out build/signoff/release_d2d_tx``, in the same
   clone.

Verdicts
--------

.. code-block:: text

   make signoff
   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_tx: 30 passed; not applicable: lock, frozen, antenna, rebuilt

   signoff run --release
   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (15 min 9 s)
   SIGNOFF PASS d2d_tx: 30 passed; not applicable: lock, frozen, antenna, rebuilt   (27 min 7 s)

Both release reports give ``release: true`` and list no check as not run.

Targets
-------

.. table:: Release 1.0 against its targets, all from the release run

   ======================================= =========================== ==========================================
   target                                  limit                       measured
   ======================================= =========================== ==========================================
   throughput, full width                  at least 3,990 flits per    4,000 (sign-off bench, both levels)
                                           1,000 cycles
   fabric flit to first lane bit           at most 11 cycles           8 (sign-off bench)
   mutants, top                            26 of 30, 14 of 20 control  27 of 30, 20 of 20
   mutants, partition                      26 of 30, 14 of 20 control  26 of 30, 19 of 20
   line and branch coverage                90%                         top 99.76%, 99.64%; partition 99.40%,
                                                                       99.17%; no exclusion
   partition cells                         ceiling 46,000              23,445 at synthesis
   top's own cells                         ceiling 88,000              43,207 at synthesis
   die area                                10,757 um2 and 60,803 um2   10,756.5 um2 and 60,802.1 um2
   partition utilization with SRAMs        53%                         52.60% at the floorplan, 56.2% routed
   partition setup, hold                   not negative                +5.7 ps at SS, +1.0 ps at FF
   top setup, hold                         not negative                +15.0 ps at SS, +2.5 ps at FF
   slews                                   at most 0.32 ns             none over at SS, TT or FF, both levels
   router markers                          none                        0 at both levels
   DRC, LVS                                clean                       clean in the sampled windows, passes
   static IR drop                          1% partition, 2% top        0.43%; 1.925% VDD, 1.946% VSS
   port skew                               44.4 ps                     partition 24.5 ps, top 16.6 ps
   clock pin slew                          60 ps                       partition 31.3 ps, top 43.7 ps
   flat timing over both levels            no negative slack           setup +15.0 ps at SS; hold +18.7 ps at
                                                                       SS, +1.7 ps at FF; both modes
   tap arrival spread                      15 ps                       4.3 ps at SS, 2.5 ps at FF
   insertion delay                         595 ps                      428.4 ps at SS
   flat skew                               100 ps                      55.8 ps at SS, 47.5 ps at FF
   hold buffers                            under 10% of cell area      5.85%
   SLVT share of cells                     28%                         15.95%
   channel between stacked partitions      10 um                       9.720 um
   summed static drop per rail             3%                          2.350% VDD, 2.375% VSS
   top drop with the partitions' map       2%                          1.291% VDD, 1.201% VSS
   scan shift                              every chain                 all 25 chains (21 top, 4 partition)
   unknown control output after reset      none                        passes
   ======================================= =========================== ==========================================

The credit-loop check at ``FIFO_DEPTH`` 4 (design review R1) is not part of ``make signoff``;
``make test-depth`` in the same clone measured 3,200 flits per 1,000 cycles, as expected for a
credit that comes back 5 cycles after its grant (DEPTH VARIANT PASS, 2 min 55 s).

What failed or went unchecked
-----------------------------

Nothing failed, and ``signoff/pending`` is empty. What sign-off leaves out or estimates, as
its notes say:

- DRC ran on a sample of the die's windows (131 of the top's 651), and 61,598 markers in 19
  rules that stock blocks break too were not judged.
- The kit has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device. Inside the partition's copies the top's LVS does not look.
- The kit has no antenna rules, so the antenna check is not applicable.
- The SRAM ``fakeram7_128x64`` has no layout and a typical timing view only: the GDS holds it
  as an empty cell, and its delays take the 10% derate of the constraints.
- The top's sign-off times the partitions by their Liberty views. Flat timing over both
  levels, with both levels' extracted parasitics, is the project's check
  (runs/flat_timing_sixteenth.rst).
- The kit's extraction rules hold one RC model, so SS and FF read the same wires.
- The lock check is not applicable in a clone without the locked limits beside it.
