Utiel-D2D transmit bridge
=========================

Utiel-D2D is the transmit side of a GPU chiplet's die-to-die bridge in ASAP7 at
1.125 GHz. Four 272-bit fabric flit streams are striped over four 16-lane links
by a weighted deficit round-robin scheduler, with go-back-N retry from a
five-SRAM store per link and re-striping to 8 or 4 lanes when lanes fail. The
link partition `d2d_link` is hardened once and placed four times (the right-hand
pair mirrored) in the top level `d2d_tx`, which holds the spine logic, the
scripted clock H-tree and the port buffers.

![routed top level: four partitions, the spine column and the fuse keep-out](runs/d2d_tx_layout.png)

The specification is `doc/spec.rst`, the ports, registers and the partition's
pin order are in `doc/interface.rst`, and the design review, with the test or
run behind each finding, is in `doc/design_review.rst`.

Status
------

**Not signed off.** The figures come from the top's twelfth run (runs/tx_twelfth_run.rst,
second attempt, flow of commit `c3011f7` with the finish step run by hand after the route stage),
on the partition rebuilt from the RTL with views written without driving cells (SIGNOFF PASS).
The top's sign-off passes slack (setup +5.1 ps at SS, hold +6.5 ps at FF), clocks, levels, LVS,
DRC in its sampled windows and the netlist checks; it fails on one router marker and is open on
slews at the spine's port edge (40 pins at SS, 36 at FF, up to 0.4027 ns against 0.32) and on the
VSS drop (2.42%, a row whose reason begins with `tool:`). Flat timing, read with both levels'
parasitics joined at the partitions' edges, passes setup and hold in both modes at SS and FF; its
clock figures fail on the tap arrival spread at SS (20.0 ps against 15). Rows below that name
an earlier run were not measured again on the twelfth. The misses stand in `signoff/pending`.

The thirteenth run (runs/tx_thirteenth_run.rst) carried fixes for the tap spread (the spine's
H-tree branch folded to a partition branch's length), the VSS drop (M8 straps every 2 um, with
each partition row's supply pin middle halfway between the rails), the router marker (rows
stop 1 um short of the fuse keep-out) and the port-edge slews (wider fabric input buffers, and
slew repaired again after the fresh global route). Its route stage missed timing (setup
-170.4 ps at SS, hold -74.8 ps at FF after the finish step, 152 slew pins), so it was not
signed off; the repeated slew repair made the band under the fabric pins worse and has been
taken out of the flow. The other three fixes stay in the flow of this commit and have not yet
been measured on a signed design. No release has been made: `make signoff` has not been run
from a clean checkout of one commit.

| target | limit | measured | source |
|---|---|---|---|
| throughput, full width | at least 3,990 flits per 1,000 cycles | 4,000 | bench run `workload`, sign-off bench check at both levels |
| fabric flit to first lane bit | at most 11 cycles | 8 | bench run `latency`, sign-off bench check |
| credit loop at `FIFO_DEPTH` 4 (design review R1) | rate must fall | 3,200 | `make test-depth` |
| mutants, top | 26 of 30, 14 of 20 control | pass | runs/tx_twelfth_run.rst (sign-off) |
| mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | runs/d2d_link_sixth_pass.rst (sign-off) |
| line and branch coverage | 90% | top 99.76% and 99.64%, partition 99.40% and 99.17%, no exclusion | sign-off coverage at both levels |
| partition cells | plan 23,000, ceiling 46,000 | 23,450 at synthesis | runs/d2d_link_sixth_pass.rst |
| top's own cells (spine, port buffers) | plan 44,000, ceiling 88,000 | 43,211 at synthesis | runs/tx_twelfth_run.rst |
| partition utilization with SRAMs | 53% | 52.6% at the floorplan (114.48 x 93.96 um), 56.2% routed | runs/d2d_link_sixth_pass.rst (`make check-physical-figures`) |
| partition setup and hold slack | not negative | setup +5.7 ps at SS, hold +1.0 ps at FF, both modes | runs/tx_twelfth_run.rst (partition rebuilt; sign-off SIGNOFF PASS) |
| partition slews | at most 0.32 ns | none over at any corner | runs/d2d_link_route_eco.rst (sign-off) |
| partition routing | no violation | 0 router markers after the route repair (`link-eco`) | runs/d2d_link_route_eco.rst (sign-off) |
| partition DRC and LVS | clean | DRC clean in 36 sampled windows; LVS passes | runs/d2d_link_route_eco.rst (sign-off) |
| partition static IR drop | 1% | 0.43% | runs/d2d_link_sixth_pass.rst (sign-off) |
| top setup and hold slack | not negative | setup +5.1 ps at SS, hold +6.5 ps at FF, both modes | runs/tx_twelfth_run.rst (sign-off) |
| top routing | no violation | twelfth run 1 router marker (M2 spacing of net7505 to the keep-out); thirteenth run none | runs/tx_twelfth_run.rst, runs/tx_thirteenth_run.rst (sign-off routing item) |
| top DRC and LVS | clean | clean in its sampled windows; LVS passes | runs/tx_twelfth_run.rst (sign-off) |
| top slews | at most 0.32 ns | 40 pins over at SS (0.3851 ns), 34 at TT, 36 at FF (0.4027 ns), at the spine's port edge | runs/tx_twelfth_run.rst (sign-off) |
| top static IR drop | 2% | twelfth run 1.53% VDD, 2.42% VSS; thirteenth run (new M8 grid, timing missed) 1.93% VDD, 1.95% VSS; own check on the twelfth with the partitions' power map 1.42% VDD, 1.53% VSS | runs/tx_twelfth_run.rst, runs/tx_thirteenth_run.rst (sign-off ir item, `make check-top-drop`) |
| port skew at the top's port registers | 44.4 ps | passes at every corner | runs/tx_twelfth_run.rst (sign-off clocks) |
| clock pin slew | 60 ps | passes | runs/tx_twelfth_run.rst (sign-off clocks) |
| flat timing over both levels | no negative slack | setup +5.1 ps at SS; hold +19.3 ps at SS and +1.6 ps at FF, both modes, boundary nets read whole | runs/tx_twelfth_run.rst (`make check-flat-timing`) |
| tap arrival spread | at most 15 ps | twelfth run 20.0 ps at SS (fails), 14.2 ps at FF; thirteenth run (spine branch folded, timing missed) 1.4 ps at SS, 2.5 ps at FF | runs/tx_twelfth_run.rst, runs/tx_thirteenth_run.rst (`make check-flat-timing`) |
| insertion delay | at most 595 ps | 423.2 ps at SS | runs/tx_twelfth_run.rst (`make check-flat-timing`) |
| flat skew over both levels | at most 100 ps | 62.5 ps at SS, 55.1 ps at FF | runs/tx_twelfth_run.rst (`make check-flat-timing`) |
| hold buffers | under 10% of cell area | 5.91% over both levels | runs/tx_twelfth_run.rst (`make check-cell-shares`) |
| SLVT share of cells | at most 28% | 15.97% over both levels | runs/tx_twelfth_run.rst (`make check-cell-shares`) |
| channel between stacked partitions | at most 10 um | 9.72 um | runs/tx_twelfth_run.rst (`make check-physical-figures`) |
| scan shift through every chain | every chain | 21 top chains and the partition's 4 pass | runs/tx_twelfth_run.rst (`make scan-shift`) |
| static IR drop, partition plus top | 3% per rail | 2.23% VDD, 2.85% VSS with sign-off's figures | runs/tx_twelfth_run.rst (`make check-physical-figures`) |

Closed and open
---------------

Closed: the specification, interface and review tables; the reference model and
its 67 tests; the Murphi models of the link protocol and the retry pipeline
(`make model`, outside CI); the RTL of both levels, frozen again after the ingress
change of design review finding L1, which `make ingress-equiv` proves equivalent to the
first freeze's ingress (Utiel-D2D transmit bridge specification, section RTL freeze); the
testbench, whose runs pass in sign-off's bench check at both levels; the mutants and
coverage at both levels; the four-state reset check (`scripts/check_reset_x.sh`); the
project's own checks (flat timing and clock figures, cell shares, floorplan figures, the
top's drop with the partitions' power map, scan shift simulation through all 21 chains),
each seen to fail on a planted fault. The flat timing check's new rule on boundary-net
parasitics has its planted fault in `make checks-selftest` (a partition SPEF without one port's
net): it stops the check with 4 partly unannotated drivers, and the whole self-test on the
twelfth run's databases said SELFTEST PASS. Closed by the runs of this table: the partition's
sign-off (SIGNOFF PASS), the top on the partition's signed-off views, top setup and hold,
the port skew, clock pin slew, the level verdict, partition slews, DRC in the sampled windows,
insertion, flat skew, flat setup and hold, cell shares and the summed drop.

Open, each in `signoff/pending` with its figure:

- the top's slews at the spine's port edge: 40 pins at SS and 36 at FF, on nets that the
  router detoured where the fabric ports' input buffers, hold buffers and ingress logic meet;
- one router marker on the twelfth run (M2 spacing of net7505 to the fuse keep-out), and
  the VSS drop of 2.42% there, where sign-off ties each partition's current to the middle of
  its supply pins, 2 um from the nearest VSS M8 strap; with the flow's new rows and M8 grid the
  thirteenth run routed with no marker and read 1.93% VDD and 1.95% VSS in sign-off's ir item,
  so both rows left the pending list, but that run missed timing and was not signed off;
- the tap arrival spread, 20.0 ps at SS against 15 ps on the twelfth run; with the spine's
  branch folded, the thirteenth run read 1.4 ps at SS in flat timing, but its flat skew failed
  (143.5 ps, a spine register under the fabric pins) along with its timing.

Weaknesses found while writing the interface's outcomes, documented there and left in the
frozen RTL: `fab_ready` is still high in the first cycle of the ingress's reset, so a flit taken
in that cycle is dropped; on `rst_n`, `phyN_lane_active` falls one cycle before the lanes go to
zero; and a `RETURN` write in the cycle its return sequence starts runs a second sequence.
`make link-picture` draws runs/d2d_link_layout.png from the partition's database with
`flow/common/layout_image.tcl` (signal port nets and the SRAM outlines shown), as the picture in
runs/ was drawn; `flow/link.mk` is among the partition's stamped inputs, so this change rebuilds
the partition once.

Flat timing before the twelfth run read each partition copy's SPEF beside the top's, so a net
crossing a partition's edge kept the top's wires only; its hold misses from the scan inputs
into the partitions on the tenth and eleventh runs were read that way. It now reads one SPEF
over both levels (`scripts/flat_spef.py`) and stops if any driver with loads is unannotated.

The finish step repairs setup and slews by swapping cells to SLVT and hold by swapping them to
slower flavours, which needs no routing. A routed-database repair that adds or resizes cells is
not part of the flow: on the partition (runs/d2d_link_sixth_pass.rst) and on the top's twelfth
run (runs/tx_twelfth_run.rst) the router, started on the repaired database, did not converge.
The partition's route repair moves no cell: it routes 56 nets again with one M3 track beside an
SRAM pin edge obstructed while the router runs.

Building
--------

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and Debian's `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks and coverage at both levels, the partition through global placement, the top's floorplan and early sign-off |
| `make signoff` | both levels from the RTL to GDS, sign-off at both levels, the own checks (hours) |
| `make link-finish`, `make link-abstract` | the partition to GDS and its views |
| `make tx-gpl`, `make tx-cts`, `make tx-finish` | the top through placement, the H-tree, and to GDS |
| `make tx-ir-estimate` | the flow's drop estimate of the top's grid at placement, fed at the sign-off bumps |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, after the same stages as `make signoff` (below) |
| `make tx-htree` | the H-tree script alone on the placed top database, with its report |
| `make link-picture`, `make tx-picture` | the routed layout pictures in `runs/` |
| `make checks`, `make checks-selftest` | flat timing and clock figures, cell shares, floorplan figures, the top's drop with the partitions' power map (`make check-top-drop`, after sign-off at both levels), and their planted faults |
| `make scan-shift`, `make scan-shift-selftest` | the scan shift simulation through every chain, and its planted faults |
| `make model` | Murphi model checks of the link protocol (outside CI) |
| `make ingress-equiv` | the ingress against that of the first RTL freeze, in Yosys (outside CI) |
| `make bench` | the testbench's runs in Verilator |
| `make test-depth` | the credit-loop check at a FIFO depth of 4 |

`build/` holds every result and is never committed.

Hand-off views
--------------

`make handoff` writes one folder per level under `build/handoff/`, with a generated
`README` that lists every file and marks the estimates:

| view | `d2d_link` | `d2d_tx` |
|---|---|---|
| GDS | the partition | the top with the four partitions merged in |
| abstract | LEF with pins, obstructions and supply pins | LEF of the block |
| timing | Liberty at SS and at FF, each written with one corner loaded | the same, functional mode |
| netlist | Verilog with and without supply connections | the same |
| parasitics | SPEF at SS and FF | SPEF at SS and FF, and the SPEF joined over both levels that flat timing reads |
| constraints | SDC of the functional and scan shift modes | the same |
| budgets | port budgets with their reference clocks, and the pin order by edge | the same |

The kit has no layout for the SRAM `fakeram7_128x64`, so the GDS holds it as an
empty cell, and its only timing view is typical. The kit's extraction rules hold
one RC model, so the SS and FF SPEFs differ only in their header. The top's
Liberty views cover the functional mode only, since its constraints hold `scan_en`
low. The integration notes are `doc/integration.rst`.
