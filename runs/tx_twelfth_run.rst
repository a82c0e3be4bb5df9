Top twelfth run
===============

The twelfth run of the top followed the eleventh (runs/tx_eleventh_run.rst), whose sign-off was
open on five FF slews of one net and the VSS drop (a ``tool:`` row), and whose flat timing read
hold 22.5 ps short at FF from ``scan_in[7]`` into u_link1's first scan register. It was built
on a machine whose build folder had been emptied, so both levels were built again from the RTL.

Partition views without a driving cell on the inputs
----------------------------------------------------

The partition's functional constraints now set no driving cell on any input while its timing
views are written (they had left it off the clock only). ``write_timing_model`` counts a data
input's driving cell into the arcs from that pin, so the view asked for less hold there than
the top's own drivers give. On the rebuilt partition, the fast view's hold constraints (largest
table value) rose by 3.3 ps on average over the 418 constrained pins, and on the scan inputs by
7.3, 2.8, 7.6 and 12.3 ps (``scan_in[0]`` to ``[3]``); setup fell by the same amounts.

``make link-abstract`` rebuilt the partition from synthesis (12 threads, the route repair at 3)
in 77 minutes: 4 router markers after the full route and 0 after the route repair, setup
+5.66 ps at SS and hold +0.99 ps at FF on the flow's extraction after 14 SLVT swaps, as on the
run of record (runs/d2d_link_route_eco.rst). Its sign-off (``signoff run
signoff/d2d_link.toml -j 3 --record``) said SIGNOFF PASS, 27 passed, setup +5.661 ps, hold
+0.992 ps, 39.378 mW.

The top's first attempt
-----------------------

``make tx-finish`` at 12 threads, flow of commit ``4162f60``. Synthesis gave the same 43,211
cells; global placement read 322,702 um at its last timing-driven round; the tree step put the
median spine register at 357.0 ps with one leaf more than 10 ps after it, and inserted 5,946 hold
buffers. Global routing (101 s, 517,705 um, no overflow) met setup after the stock repairs, but
the hook's own repairs (24 buffers on 12 nets for slew, 16 hold buffers in shift mode) were
legalised with moves of up to 39.6 um (4,309 um in all), and the incremental global route that
followed read setup -369.2 ps and 64 pins over the slew limit. Routed and extracted, the design
read -300.1 ps and 50 slew pins at SS, and -124.4 ps after the finish step's 136 SLVT swaps,
on four fabric input paths: hold buffers on the port nets of ``fab_flit[897]`` and
``fab_flit[892]`` stood 25 um from the port and its input buffer, and the BUFx2 between them
drove 39.5 fF. A fresh global route of the same placement, in a session of its own, read
-18.9 ps and 4 slew pins. The hook now routes every net afresh after its legalisation
(commit ``c3011f7``).

The second attempt, the run of record
-------------------------------------

From the global-route step, on the first attempt's tree.

.. table:: Stages of the second attempt

   ============== ==============================================================
   stage          result
   ============== ==============================================================
   global route   517,705 um before the hook; after the hook's repairs and a
                  fresh global route, setup -44.15 ps and 21 pins over the slew
                  limit on its wires, hold +5.37 ps
   detailed route 19,250 markers after the first pass, 1 at the end (M2 spacing
                  of net7505 to an obstruction); 2,001 s, 21.7 GB
   SLVT recovery  no swap (hold at FF +10.3 ps)
   finish         on the flow's extraction: setup -42.26 ps at SS before the
                  swaps and +5.09 ps after 34 SLVT swaps; hold +6.50 ps at FF;
                  45 pins over the slew limit at SS before, 40 after; one FF
                  slew driver (place7157, BUFx10) swapped to SLVT
   ============== ==============================================================

The finish step was run as ``make tx-run-finish`` on the route stage's result, since
``make tx-finish`` was stopped for the repair below; its stamp is therefore not written, and
the next ``make tx-finish`` runs it again.

The remaining slew misses lie at the spine's top edge, where the fabric ports enter: BUFx2
input buffers and an AO21x1 drive 30 to 40 fF over spans of 20 to 30 um, so the router took
detours there, and the BUFx10 ``place7126`` drives 60 loads.

A routed-database repair, tried and stopped
-------------------------------------------

A scripted repair on the routed database was written and tried on a copy of the result:
extraction, then each driver of a pin over the slew limit given the smallest cell of its
function and flavour with at least twice the drive (7 drivers, then 2 more), and a driver with
no stronger cell cloned over half its loads (``place7126``, 30 of 60). On the extracted wires
this took setup from -42.26 ps to -7.97 ps and the slew pins from 45 to 30, and to 0 on the
timer's estimate after the clone. The resizer could not be used for it: run without a global
route in the session it judged nets by wire-load models (EST-0027) and found 13 of them, and
its setup repair then stopped the program (signal 11 in ``GlobalRouter::addDirtyNet``).

The repair was not kept. Started on the repaired database, the detailed router reported
759,618 violations a third of the way through its first pass, both after a full global route
(which gave every net new guides) and with the flow's own guides kept for every net and copied
to the new ones; both trials were stopped. An incremental global route, the third way to give
new nets guides, had not ended after 25 minutes on a trial on the partition. The script is not
part of the flow.

Sign-off
--------

``signoff run signoff/d2d_tx.toml -j 11 --record`` on the second attempt said SIGNOFF FAIL:
27 passed; failed on routing (the one marker, which had no pending row then); open on
electrical (40 pins over the slew limit at SS, worst 0.3851 ns; 34 at TT; 36 at FF, worst
0.4027 ns; both modes) and ir (VSS 2.4233%, the ``tool:`` row). Slack passed at every corner
(setup +5.094 ps, hold +6.499 ps), as did clocks, levels, LVS, DRC in its sampled windows and
the netlist checks; power 188.71 mW, wire 434,440 um, cell area 7,095 um2. A routing row was
then added to the pending list, and ``signoff run signoff/d2d_tx.toml --only routing,electrical``
on the same files (its own output folder) read both items open under their rows.

Flat timing: the check read half of each boundary net
-----------------------------------------------------

Flat timing had read each partition copy's SPEF with ``read_spef -path`` beside the top's. The
timer keeps one parasitic network for each flat net, found through the net at the top of the
hierarchy, so a net that crosses a partition's edge kept the top's wires only: 1,652 drivers
were partly and 1,576 wholly unannotated (the partitions' output buffers among them). On
``scan_in[7]``'s net it read 0.5 fF on the driver's output where the top's own timing reads
27.8 fF, so that buffer's delay fell from 30.3 ps to 9.4 ps, and the path read -25.1 ps at FF.
The hold misses from the scan inputs into the partitions reported on the tenth and eleventh
runs were read the same way; on the twelfth run those paths pass once their nets are read
whole (the tenth and eleventh runs were not read again).

The check now links both netlists flat and reads one SPEF over both levels
(``scripts/flat_spef.py``), in which each partition port's net is joined to the top net on its
pin at the top's node of that pin; it stops if any driver with loads is unannotated, in full or
in part. On the twelfth run 945 drivers remain unannotated, none with loads (the tree's dummy
loads and unused input ports), and none in part. Its planted fault, a partition SPEF without
the net of ``scan_in[3]``, is in the check's self-test; run alone at FF it stopped the check
("parasitics missing: 0 drivers with loads unannotated, 4 partially unannotated"), and so it
did in the whole self-test (``make checks-selftest`` on this run's databases), which said
SELFTEST PASS: every check failed on its planted fault.

.. table:: Own checks on the twelfth run

   ================= ==========================================================
   check             result
   ================= ==========================================================
   flat timing       setup +5.1 ps at SS; hold +19.3 ps at SS and +1.6 ps at FF,
                     in both modes: pass
   clock figures     tap arrival spread 20.0 ps at SS (fails, limit 15 ps) and
                     14.2 ps at FF, from the spine's tap to u_link0's first clock
                     buffer; insertion 423.2 ps; flat skew 62.5 ps at SS and
                     55.1 ps at FF
   cell shares       hold buffers 5.91% of cell area, SLVT 15.97% of cells: pass
   physical figures  partition utilization 52.60% at the floorplan (56.16%
                     routed), channels 9.72 um, summed drop 2.232% VDD and
                     2.852% VSS with sign-off's figures: pass
   top drop          1.422% VDD, 1.526% VSS with the partitions' power map: pass
   scan shift        the partition's 4 chains and the top's 21 chains: pass
   reset four-state  pass (RTL, unchanged)
   ================= ==========================================================

The tap spread grew from the 8.6 ps that the old reading gave to 20.0 ps because the wire from
each partition's clock pin to its first buffers is now counted. Whether the H-tree's balance
counts that wire has not been checked.

Next
----

- The spine's port edge: the slew misses and the first attempt's detours both lie where the
  fabric ports' input buffers, hold buffers and ingress logic meet. Placement must leave room
  there (a lower density or a padding for the port buffers), judged at global route.
- The partition taps: balance the H-tree to the partitions' first clock buffers, counting the
  wire inside the partition.
- The router's last marker: a route repair of its net on the routed database, as the
  partition's.
