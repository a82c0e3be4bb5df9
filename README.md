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

**Not signed off.** The latest top figures come from the top's eleventh run (runs/tx_eleventh_run.rst,
flow of commit `2c539c4`), built on the partition's signed-off views (SIGNOFF PASS, rebuilt
through the stamped stages with identical databases). Its sign-off passes slack (setup +15.4 ps
at SS, hold +4.2 ps at FF), clocks (port skew), levels, routing, LVS and the netlist checks, and
is open on 5 FF slews of one net (up to 0.3225 ns against 0.32) and the VSS drop (2.42%, a row
whose reason begins with `tool:`). Flat timing passes setup, hold at SS, tap spread, insertion
and flat skew (69.7 ps), and fails hold at FF by up to 22.5 ps on scan inputs into the
partitions. Rows of the table below that name the tenth run were not measured again on the
eleventh. The misses stand in `signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| throughput, full width | at least 3,990 flits per 1,000 cycles | 4,000 | bench run `workload`, sign-off bench check at both levels |
| fabric flit to first lane bit | at most 11 cycles | 8 | bench run `latency`, sign-off bench check |
| credit loop at `FIFO_DEPTH` 4 (design review R1) | rate must fall | 3,200 | `make test-depth` |
| mutants, top | 26 of 30, 14 of 20 control | pass | runs/tx_tenth_run.rst (sign-off) |
| mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | runs/d2d_link_sixth_pass.rst (sign-off) |
| line and branch coverage | 90% | top 99.76% and 99.64%, partition 99.40% and 99.17%, no exclusion | sign-off coverage at both levels |
| partition cells | plan 23,000, ceiling 46,000 | 23,450 at synthesis | runs/d2d_link_sixth_pass.rst |
| top's own cells (spine, port buffers) | plan 16,000, ceiling 32,000 (1.5 times at synthesis) | 43,207 at synthesis (sign-off size check passes) | runs/tx_tenth_run.rst |
| partition utilization with SRAMs | 53% | 52.6% at the floorplan (114.48 x 93.96 um), 56.2% routed | runs/d2d_link_sixth_pass.rst (`make check-physical-figures`) |
| partition setup and hold slack | not negative | setup +5.7 ps at SS, hold +1.0 ps at FF, both modes | runs/d2d_link_route_eco.rst (sign-off) |
| partition slews | at most 0.32 ns | none over at any corner | runs/d2d_link_route_eco.rst (sign-off) |
| partition routing | no violation | 0 router markers after the route repair (`link-eco`) | runs/d2d_link_route_eco.rst (sign-off) |
| partition DRC and LVS | clean | DRC clean in 36 sampled windows; LVS passes | runs/d2d_link_route_eco.rst (sign-off) |
| partition static IR drop | 1% | 0.43% | runs/d2d_link_sixth_pass.rst (sign-off) |
| top setup and hold slack | not negative | setup +25.1 ps at SS; hold -3.3 ps at FF on two fabric input paths | runs/tx_tenth_run.rst (sign-off) |
| top routing | no violation | 0 router markers, 0 opens or shorts | runs/tx_tenth_run.rst (sign-off) |
| top DRC and LVS | clean | clean in its sampled windows; LVS passes | runs/tx_tenth_run.rst (sign-off) |
| top slews | at most 0.32 ns | 1 pin over at SS (0.372 ns), the input buffer of `fab_flit[444]` | runs/tx_tenth_run.rst (sign-off) |
| top static IR drop | 2% | sign-off VDD passes, 2.42% VSS (`tool:` row); own check with the partitions' power map 1.42% VDD, 1.53% VSS | runs/tx_tenth_run.rst (sign-off, `make check-top-drop`) |
| port skew at the top's port registers | 44.4 ps | 49.2 ps at SS (fails), TT and FF pass | runs/tx_tenth_run.rst (sign-off) |
| clock pin slew | 60 ps | passes at TT | runs/tx_tenth_run.rst (sign-off) |
| flat timing over both levels | no negative slack | setup +25.1 ps at SS; hold +16.4 ps at SS; hold -9.8 ps at FF from `scan_in[15]` into u_link3 | runs/tx_tenth_run.rst (`make check-flat-timing`) |
| tap arrival spread | at most 15 ps | 8.4 ps at SS, 4.4 ps at FF | runs/tx_tenth_run.rst (`make check-flat-timing`) |
| insertion delay | at most 595 ps | 441.5 ps at SS | runs/tx_tenth_run.rst (`make check-flat-timing`) |
| flat skew over both levels | at most 100 ps | 98.2 ps at SS, 60.3 ps at FF | runs/tx_tenth_run.rst (`make check-flat-timing`) |
| hold buffers | under 10% of cell area | 5.59% over both levels | runs/tx_tenth_run.rst (`make check-cell-shares`) |
| SLVT share of cells | at most 28% | 16.02% over both levels | runs/tx_tenth_run.rst (`make check-cell-shares`) |
| channel between stacked partitions | at most 10 um | 9.72 um | runs/tx_tenth_run.rst (`make check-physical-figures`) |
| scan shift through every chain | every chain | 21 top chains and the partition's 4 pass | runs/tx_tenth_run.rst (`make scan-shift`) |
| static IR drop, partition plus top | 3% per rail | 2.23% VDD, 2.85% VSS with sign-off's figures | runs/tx_tenth_run.rst (`make check-physical-figures`) |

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
each seen to fail on a planted fault. Closed by the runs of this table: the partition's sign-off (SIGNOFF PASS), top setup, top
clock pin slew, partition slews, partition DRC in its sampled windows, tap spread,
insertion, flat skew, flat setup, cell shares and the summed drop.

Open, each in `signoff/pending` with its figure:

- the top on the partition's signed-off views: the tenth top run was built on the sixth
  pass, with its four router markers and the short at an SRAM pin edge;
- the top's port skew, 49.2 ps at SS against 44.4 ps, one register 49 ps early;
- the top's hold miss of 3.3 ps at FF on two fabric input paths, whose cells are already RVT;
- flat hold at FF, up to 9.8 ps on scan inputs into the partitions, where the partition's
  fast view misses about 20 ps of the hold requirement;
- the top's slew miss at the input buffer of `fab_flit[444]`, which global placement pulled
  152 um from its port (145 of 2,649 port buffers stand more than 40 um from their ports);
- the top's VSS drop: sign-off reads 2.42% where it ties each partition's current to the
  middle of its supply straps; its row begins with `tool:` and `make check-top-drop`, which
  draws each partition's current where its cells and SRAMs lie, stands in (1.53%);
- the top's level verdict, which follows the partition's;
- the spine at 43,207 cells against the plan's 16,000, because the plan left out the flit
  registers of the skid, bank, grant and crossbar stages (about 6,700 flip-flops).

Against the ninth run (runs/tx_ninth_run.rst), the tenth closed flat skew and flat hold into
the spine, brought the port skew from 67.6 ps to 49.2 ps and the slew misses from 24 to 1,
and raised setup from +10.8 ps to +25.1 ps; the hold miss at FF moved to other fabric inputs.

A routed-database repair that adds or moves cells is not part of the flow: the router,
started on the routed database, did not converge (runs/d2d_link_sixth_pass.rst). The finish
step repairs setup and slews by swapping cells to SLVT and hold by swapping them to slower
flavours, which needs no routing. The partition's route repair moves no cell: it routes 56
nets again with one M3 track beside an SRAM pin edge obstructed while the router runs.

Building
--------

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and Debian's `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks at both levels, the partition through global placement, the top's floorplan and early sign-off |
| `make signoff` | both levels from the RTL to GDS, sign-off at both levels, the own checks (hours) |
| `make link-finish`, `make link-abstract` | the partition to GDS and its views |
| `make tx-gpl`, `make tx-cts`, `make tx-finish` | the top through placement, the H-tree, and to GDS |
| `make tx-ir-estimate` | the flow's drop estimate of the top's grid at placement, fed at the sign-off bumps |
| `make link-picture`, `make tx-picture` | the routed layout pictures in `runs/` |
| `make checks`, `make checks-selftest` | flat timing and clock figures, cell shares, floorplan figures, the top's drop with the partitions' power map (`make check-top-drop`, after sign-off at both levels), and their planted faults |
| `make scan-shift`, `make scan-shift-selftest` | the scan shift simulation through every chain, and its planted faults |
| `make model` | Murphi model checks of the link protocol (outside CI) |
| `make ingress-equiv` | the ingress against that of the first RTL freeze, in Yosys (outside CI) |
| `make bench` | the testbench's runs in Verilator |
| `make test-depth` | the credit-loop check at a FIFO depth of 4 |

`build/` holds every result and is never committed.
