Top eighth run
==============

The eighth run of the top ran from the RTL on this machine at 12 threads, on the views of the
partition's sixth pass before its SLVT swap (the swap changed only ``ctl_load``'s input
timing in the partition's Liberty; sign-off read the views after it). Sign-off was
``signoff run signoff/d2d_tx.toml -j 12 --record``. Changes against the seventh run
(runs/tx_seventh_run.rst), each aimed at a miss of that run:

- ingress: the steering selects are decoded for the held front entry and for the accepted
  flits apart, and ``fab_valid`` only chooses between the two (design review, finding L1;
  ``make ingress-equiv`` proves the new ingress equivalent to that of the first freeze and
  fails on a planted fault);
- grid: M8 straps of each rail every 4 um at 0.8 um, in place of every 8 um at 1.6 um, so that
  the partitions' M5 straps meet M8 twice as often;
- spine tree: repeaters every 40 um and balanced levels in the tree builder, and a buffer
  beside any register more than 30 um from its driver (``flow/d2d_tx/clock_balance.tcl``; none
  was found on this run);
- hold: 20 ps of hold uncertainty, in place of the clock's 8, on the partitions' clock pins and
  on the clock pins of the 216 spine registers that partition outputs reach, while the top
  repairs hold;
- resizer margins of 25% on slew and 20% on capacitance at placement, none at global route
  (with them there, six repeaters found no legal site, DPL-0036);
- finish: setup and slew repair by SLVT swaps on the routed database (``flow/common/vt_speedup.tcl``).
  The run used the script before its last change, which stops each path's cells at the
  launching register; that form took every cell a path lists and left out cells on clock
  nets, and the swaps it made were the 10 setup and 11 slew swaps below.

Flow
----

.. table:: Stages of the eighth run

   ====================== ================================================================
   stage                  result
   ====================== ================================================================
   synthesis              43,211 cells of the top's own
   placement              setup +2.2 ps at ideal clocks
   clock tree             spine registers' mean arrival 408.5 ps against a target of
                          352.4 ps (no delay stage added); 3,516 hold buffers; setup
                          +2.5 ps and hold +12.0 ps after repair
   global route           setup -2.0 ps on the flow's estimate
   detailed route         16,831 markers after the first pass, 0 after the seventh; 28 min
   finish                 setup -2.05 ps at SS on the flow's extraction (one endpoint);
                          10 cells to SLVT: +5.24 ps; then 11 drivers of slew misses to
                          SLVT: 58 pins over the slew limit to 47 by the flow's count
   ====================== ================================================================

Sign-off
--------

.. table:: Sign-off of the eighth run

   ============ ===========================================================================
   check        result
   ============ ===========================================================================
   slack        setup passes at every corner and mode (+5.2 ps at SS); hold -2.9 ps at FF
                on one endpoint, the spine scan path ``u_regs.link_ack_seq[16]`` to
                ``link_ack_seq[37]/SI`` through ``hold11975``, a BUFx2 already in the
                slowest flavour (swapping it to LVT, tried by hand, made it -6.2 ps)
   clocks       pass: port skew 35.9 ps at SS against 44.4 ps, clock pin slew 26.2 ps at TT
   electrical   open: 47 pins over 0.32 ns at SS (worst 0.514 ns), 43 at TT and FF, every one
                a load of ``net8792``, which one SLVT BUFx5 (``place8796``) drives to 69 loads
   ir           VDD passes with 1.81%; VSS 2.42% against 2%, at the node sign-off ties to the
                middle of ``u_link3``'s supply straps
   routing      pass, 0 markers; lvs pass; drc pass in the 131 sampled windows of 651
   levels       open: the partition's sign-off is open on routing and lvs
   others       lock, placement, size, grid, design, structure, macros, crossings, equiv,
                parasitics, corners, bench, coverage, gatesim, power, rtl, exceptions,
                constrained, sdc, mutants, goals, faults: pass
   ============ ===========================================================================

Against the seventh run, setup went from -61.6 ps to +5.2 ps, the port skew from 56.1 to 35.9 ps,
the clock pin slew from 89.4 to 26.2 ps, and the drop from 2.66% and 3.69% to 1.81% and 2.42%.
The slew misses are fewer in number but worse, and all sit on one net that the repair at global
route did not see over the limit; the repair on the routed database can swap flavours only, and
its driver is already SLVT.

Drop over the partitions
------------------------

Sign-off's grid solver gives a hardened instance's power to one node that it ties, through
1 mOhm each, to the middle of every supply pin shape of the instance. The partition's pins are
its M5 straps, the partition's height, so the whole partition draws its current along one row
of the top's grid. The new own check (``make check-top-drop``, ``scripts/check_top_drop.py``)
takes each partition's power map instead: it cuts the partition into 8 um regions, makes each
region an instance whose pins are the pieces of the partition's straps inside it, and gives it
the power of the partition's cells in it and a share of each SRAM by area (with the 2 mW of
extra power per SRAM of the partition's limits), from the power files of both levels' sign-off.
The top's cells draw their sign-off power, and the grid is fed at the 450 bump points of each
rail, as in sign-off. Layer resistances are the platform's RC values per minimum-width wire.

.. table:: Top drop by model (flow's grid solver)

   ================================ ============== ============== =====================
   layout and model                 VDD            VSS            source
   ================================ ============== ============== =====================
   seventh run, sign-off            2.66%          3.69%          runs/tx_seventh_run.rst
   seventh run, own, lumped as      2.62%          3.66%          the check with each
   sign-off lumps                                                 partition whole
   seventh run, own, power map      3.47%          2.21%          make check-top-drop
   seventh run's grid with M8       1.42%          1.53%          make check-top-drop on
   every 4 um, power map                                          the regridded layout
   eighth run, sign-off             1.81%          2.42%          sign-off ir
   eighth run, own, power map       1.42%          1.53%          make check-top-drop
   ================================ ============== ============== =====================

The own check reproduces sign-off's figures within 0.04 points when it lumps each partition as
sign-off does, and the power map moves the worst drop from the partitions' middle row to their
SRAM row: on the seventh run's grid the SRAM row on VDD was worse than the lumped model showed.
That is why the M8 pitch was halved. The check fails with every power three times its figure
(``make checks-selftest``). The top's ir row stays open as a fault of the command's model, with
this check standing in.
