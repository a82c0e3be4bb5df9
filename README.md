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

**Both levels of the repaired design sign off PASS; not yet released.** Release 1.0 (commit
`505e1e5`, tag `v1.0`) is the last release; its figures are in runs/release_1_0.rst and
runs/tx_sixteenth_run.rst. Since then the RTL of both levels has been repaired for the
port-level findings P1 to P5 of the design review (commit `11775ac`), and both levels have been
laid out again. The figures below are the twentieth run's (runs/tx_twentieth_run.rst):

* **Partition:** **SIGNOFF PASS**. It was built by the finish step of `98f95d1` on the
  nineteenth run's route (flow of `e87b649`). A fresh clone's build from the RTL with the flow
  of `e7187af` gave the same databases byte for byte.
* **Top:** **SIGNOFF PASS**, the level below included. It was built with the flow of `d8242b5`
  from its netlist on the partition's new views, and its finish step ran again with the flow
  of `7d14f48`.
  * The first finish failed sign-off on routing and slews. Its slew repair's route stopped on
    DRT-1231 and routed the signal nets again beside the H-tree's kept wires.
  * The second finish also routes the clock nets again, and swaps flavours after the repair.
* `signoff/pending` is empty.
* Every project check passes on these databases, flat timing over both levels included.

| target | limit | twentieth run | source |
|---|---|---|---|
| throughput, full width | at least 3,990 flits per 1,000 cycles | 4,000 | sign-off bench check at both levels |
| fabric flit to first lane bit | at most 11 cycles | 8 | sign-off bench check |
| credit loop at `FIFO_DEPTH` 4 (design review R1) | rate must fall to 3,200 | 3,200 | `make test-depth` on the RTL of `11775ac` |
| mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | top sign-off |
| mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | partition sign-off |
| line and branch coverage | 90% | top 99.76% and 99.65%, partition 99.40% and 99.17%, no exclusion | sign-off at both levels |
| partition cells | plan 23,000, ceiling 46,000 | 23,561 at synthesis | partition sign-off |
| top's own cells (spine, port buffers) | plan 44,000, ceiling 88,000 | 43,211 at synthesis | top sign-off |
| die area | partition 10,757 um2, top 60,803 um2 | 10,756.5 um2, 60,802.1 um2 | sign-off goals |
| partition utilization with SRAMs | 53% | 52.74% at the floorplan | `make check-physical-figures` |
| partition setup and hold slack | not negative | setup +11.8 ps at SS; hold +2.7 ps at FF, +8.7 ps at TT; both modes | partition sign-off |
| top setup and hold slack | not negative | setup +30.2 ps at SS; hold +4.0 ps at FF, +13.8 ps at TT; both modes | top sign-off |
| slews | at most 0.32 ns | none over at SS, TT or FF at either level; worst 0.3181 ns (partition) and 0.3117 ns (top), both at SS | sign-off at both levels |
| routing | no violation | 0 router markers and 0 rule violations at both levels | sign-off at both levels |
| DRC and LVS | clean | DRC clean in the sampled windows, LVS passes, both levels | sign-off at both levels |
| static IR drop | partition 1%, top 2% | partition 0.393% VDD, 0.421% VSS; top 1.928% VDD, 1.949% VSS | sign-off at both levels |
| port skew at the port registers | 44.45 ps | partition 32.9 ps, top 26.5 ps | sign-off clocks |
| clock pin slew | 60 ps | partition 25.1 ps, top 47.4 ps | sign-off clocks |
| flat timing over both levels | no negative slack | setup +30.2 ps at SS; hold +16.5 ps at SS and +4.0 ps at FF; both modes | `make check-flat-timing` |
| tap arrival spread | at most 15 ps | 5.9 ps at SS, 3.7 ps at FF | `make check-flat-timing` |
| insertion delay | at most 595 ps | 432.8 ps at SS | `make check-flat-timing` |
| flat skew over both levels | at most 100 ps | 61.4 ps at SS, 60.1 ps at FF | `make check-flat-timing` |
| hold buffers | under 10% of cell area | 5.73% over both levels | `make check-cell-shares` |
| SLVT share of cells | at most 28% | 15.68% over both levels | `make check-cell-shares` |
| channel between stacked partitions | at most 10 um | 9.720 um | `make check-physical-figures` |
| static IR drop, partition plus top | 3% per rail | 2.321% VDD, 2.370% VSS | `make check-physical-figures` |
| top drop with the partitions' power map | 2% | 1.292% VDD, 1.202% VSS | `make check-top-drop` |
| scan shift through every chain | every chain | the top's 21 chains and the partition's 4 pass | `make scan-shift` |
| no unknown control output after reset | none | passes in all three reset orders | `make reset-x` |

`runs/signoff.csv` holds the figures of the last sign-off run of each level, written by
`signoff run --record`: the partition's and the top's second finish of the twentieth run. The
project checks' figures come from the top's second finish. The first finish's figures are in
the run record.

Closed and open
---------------

Closed: the specification, interface and review tables; the reference model and its 67
tests; the Murphi models of the link protocol and the retry pipeline (`make model`, outside
CI); the RTL of both levels, frozen at `11775ac` after the repairs of findings P1 to P5
(Utiel-D2D transmit bridge specification, section RTL freeze), with `make ingress-equiv`
still proving the ingress equivalent to the first freeze's with its new port reset input tied
high; the testbench, with a case for each of P1 to P5 that fails on the release 1.0 RTL,
and a case that asserts `rst_n` at 32 points around the start of nak-driven replays and reads
every link's `LINK_COUNT` after each reset, which fails on a planted fault (the retry unit's
replay status register without its reset) in the top's `faults` check, run in CI;
mutants and coverage at both levels; the four-state reset check in three reset orders (both
resets together, `rst_n` released first, and `clk_cfg` stopped until after `rst_n` ends), the
last two failing on the release 1.0 RTL; the bound of the top's `cfg_rst_n` pin; both
levels of the repaired RTL, signed off PASS on the twentieth run; flat timing over both levels
and every other project check on the twentieth run's databases; the project's
own checks, each seen to fail on a planted fault (`make checks-selftest`, `make
scan-shift-selftest`); release 1.0, signed off with every project check on the sixteenth run,
and its hand-off views.

Open: the release of the repaired design. The following were not run on it:

* `make signoff` from a fresh clone for the top, and for the whole design. The partition's
  part was run (`make link-finish`) and matched.
* the hand-off views;
* `signoff run --release`.

The top's slew repair stops on DRT-1231 at scan enable pins of ingress flops that it did not
touch. The cause was not found, and the repair gets past the stop only by routing every net
again from the global route's guides: 24 minutes at 12 threads. The limits of what sign-off
checks and the two known weaknesses of the frozen RTL are listed below. The model of the link
protocol does not cover a stripe table applied during the restart (finding P2).

The classes of the closure work stand as follows:

| class | twelfth run | sixteenth run |
|---|---|---|
| tap arrival spread | 20.0 ps at SS, 14.2 ps at FF | 4.3 ps, 2.5 ps (spine branch folded) |
| slews | 40 pins at SS, 36 at FF at the spine's port edge | none at any corner (the band under the fabric pins has a placement density of its own; fanout limit of 100 before the placement repair) |
| router marker at the fuse keep-out | 1 | 0 (rows stop 1 um short of the keep-out) |
| VSS drop | 2.42% | 1.946% (M8 straps every 2 um, each partition row's pin middle between the rails) |
| port skew at the top | 46.9 ps on the fifteenth run | 16.6 ps (late register buffers moved up the spine's tree) |

What the sign-off leaves out or estimates, as its notes say: DRC runs on a sample of windows
(131 of the top's 651); the kit has no LVS deck, so LVS traces metal and vias to the cells'
pins and extracts no device; the kit has no antenna rules; the SRAM has a typical timing view
only and no layout; the top is timed with the partition's Liberty views, and flat timing over
both levels is the project's own check (`make check-flat-timing`).

Weaknesses found while writing the interface's outcomes, documented there and left in the
frozen RTL: on `rst_n`, `phyN_lane_active` falls one cycle before the lanes go to zero, and a
`RETURN` write in the cycle its return sequence starts runs a second sequence. The testbench
cannot reproduce a `clk_cfg` stopped through power-up (finding P4), because Verilator starts
from zeros. The four-state reset check runs that case from an unknown state, and sees it
through the outputs and the register unit's access strobes, since Icarus takes an unknown
condition as false. In that run the acknowledge level stays unknown until `clk_cfg` runs, which
does no harm because no access is taken, and no check holds it. A replay status register
without its reset shows at the ports only when `rst_n` meets its one-cycle pulse, so of the 32
resets of the `resets` run that sweep the start of a replay, one sees that fault. Replays
started by the replay timer or by a stripe change are not reset across.

Flat timing reads one SPEF over both levels (`scripts/flat_spef.py`) and stops if any driver
with loads is unannotated. Before the twelfth run it read each partition copy's SPEF beside the
top's, so a net crossing a partition's edge kept the top's wires only.

The finish step repairs setup and slews by swapping cells to SLVT, clock gates whose enable
misses setup included (with every gate on the same clock net and of the same bank), and hold
by swapping cells to slower flavours, the launching register where a path has no other cell
to slow, which needs no routing. It starts from a copy of the routed database
(`5_4_vt_recover.odb`), so running it again gives the same result. A routed-database repair that resizes cells or moves
existing ones is not part of the flow: on the partition (runs/d2d_link_sixth_pass.rst), on the
top's twelfth run (runs/tx_twelfth_run.rst) and on the fourteenth run's trial the router,
started on the repaired database, either did not converge or reworked nets it was not asked to
touch. The last step at both levels adds buffers only (flow/common/buffer_eco.tcl). It splits the
loads of nets with many loads whose routed slew comes within 1% of the limit at the top, or 10%
at the partition. At the partition it also puts a delay buffer in front of each hold endpoint
under 3 ps that the swaps could not mend. It legalises the new buffers alone and routes the
touched nets again (runs/tx_eighteenth_run.rst, runs/tx_twentieth_run.rst). On a DRT-1231 stop
it routes every net but the supplies again from the global route's guides. At the top the
repair runs before the swaps, so that they see its wires. The partition's route repair moves no cell: it
routes again the nets of the full route's markers and every net whose M2 wire stops on a global
routing cell line inside a pin, with the first M3 track beside each SRAM's pin edge obstructed
while the router runs, and M5 at an SRAM pin and the supply shapes beside a marker guarded.
On the nineteenth run the full route left no marker, once cells were kept from under the strap
pairs where the port registers crowd (runs/tx_nineteenth_run.rst). Release 1.0's repair,
which named the nets of that netlist's markers, is kept as `eco/d2d_link_route_eco.tcl`, outside
the build and CI. It runs at `505e1e5`, where it is `flow/d2d_link/route_eco.tcl`.

Building
--------

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and Debian's `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks and coverage at both levels, the partition through global placement, the top's floorplan and early sign-off, and the top's planted faults |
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
