Design review
=============

The specification was reviewed before design work against the product
requirements alone, by working concrete cases through it. Every fault below was
shown by a failing case, and the specification was changed before the RTL was
written. A second round of cases, read from the specification after the first
fixes, follows in the same form. Each row names the bench run, model check or
flow run that fails if the fault returns. Bench runs are named by the plusarg
that selects them in the top-level testbench (``+test=NAME``), and model checks
are the Murphi models run by ``make model``.

First round
-----------

.. list-table:: Findings of the first round
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - All four streams run at full width with a 4-entry FIFO. Each credit comes back 5 cycles after its grant, so a link carries 4 flits in 5 cycles and the bridge 3,200 flits per 1,000 cycles.
     - serious
     - The credit loop is counted as 5 registers and ``FIFO_DEPTH`` is 6, which leaves room for one added stage.
     - ``workload`` prints ``tx_flits_per_kcycle`` against the 3,990 minimum. ``make test-depth`` runs the workload at depth 4 and requires the rate to fall near 3,200.
   * - R2
     - Six FIFO entries of 284 scan flops need 621 um2 beside the SRAM row, more than a 10 um band at the inner edge holds.
     - serious
     - The FIFO entries are the flit port's register and stand within 25 um of the pins. No extra input register is added.
     - The placed partition's density map and the flit-port paths at placement, checked by the partition's floorplan script.
   * - R3
     - Frames 20 to 39 are open and frame 20 is corrupted. The far end naks 19, which lies outside the window, so nothing replays until the timer fires. A nak of 4095 at start-up is lost in the same way.
     - serious
     - An ack or nak is accepted from the oldest open frame minus one through the newest sent. A repeated nak for a replay still within its round trip is ignored.
     - ``nak`` (nak at the base minus one, nak of 4095 after start-up, repeated nak during a replay) and the link protocol model.
   * - R4
     - Link 0 is held while links 1 to 3 take three bridge sequence numbers a cycle. After 1,366 cycles a new flit aliases a held one.
     - serious
     - Each partition reports its oldest bridge sequence and nothing is granted 1,016 or more past the oldest. Fewer than 4 usable lanes is a bridge fault.
     - ``fail`` (a link held past the window, where the others must stop, and a link below 4 lanes).
   * - R5
     - A lane that drops for 20 cycles every 300 cycles restarts the drain each time, and the link never resumes. The return command ended at 8 lanes.
     - serious
     - A sticky lost-lane mask is kept, and only the return command clears it. The deadline counts from the first report, and the return command selects 16 lanes when all are good.
     - ``loss`` (flapping lane, return to 16 lanes).
   * - R6
     - A lane dies at full width. Frames on the old table fail CRC again on every replay, so the drain always times out.
     - serious
     - On a report the framer takes no new flit and no replay is sent on the old table. A nak or timer expiry ends the drain.
     - ``loss`` (lane dying hard at full width) and the link protocol model.
   * - R7
     - ``rst_n`` is pulsed alone. Link sequences restart at 0 while the far end still expects 1,001, so every frame fails CRC.
     - serious
     - After reset each link sends link-restart markers until one is acked with 4095, and data follows only after that ack.
     - ``resets`` (``rst_n`` alone in mid-traffic with the far end keeping its state until the restart marker).
   * - R8
     - Five SRAMs at 2 mW each sit in a 114 x 21.6 um row. With one point per bump the top's drop reaches about 2.9%.
     - serious
     - A bump row over each SRAM row, and each bump given to sign-off as its pad footprint on the M9 straps.
     - ``signoff`` ir at the top, and the sum of partition and top drop per rail by the project's own script.
   * - C1
     - One slow link without credit holds every deficit round open.
     - none
     - A round ends when no link that holds a credit has deficit left, and a deficit is capped at twice its quantum.
     - ``latency`` (one link at 8 lanes beside three at full width).

Second round
------------

.. list-table:: Findings of the second round
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Round trips of 20 and 60 cycles at restart. Link 0 delivers bridge sequence 0, then link 3's later restart markers reset the far end's reorder point, and flit 0 is awaited forever.
     - serious
     - No flit is granted until every live link has ended its restart and the longest measured round trip has then passed.
     - ``resets`` (unequal round trips at restart, also after a one-cycle ``rst_n``) and the link protocol model.
   * - S2
     - One ack is lost. The timer replay repeats frames that the far end already has. These fail CRC there and draw a nak, so every replay causes the next and the link runs at half rate.
     - serious
     - Every replay begins with a replay-start marker that carries its first link sequence, and the far end discards repeats without a nak.
     - ``nak`` (lost ack) and the link protocol model.
   * - S3
     - A lane of the new 8-lane table fails during the replay. The table is already written, and the lane cannot fall again.
     - serious
     - A loss of a lane in the current table is a new report at any time after the rewrite, and the replay stops at a frame boundary.
     - ``loss`` (lane lost during the replay on the new table).
   * - S4
     - A lane already low when ``rst_n`` ends is never reported, so restart markers cross it and the link never restarts.
     - serious
     - The first table after reset is built from the current ``phyN_lane_good`` levels, and a low lane counts as lost.
     - ``resets`` (lane low when ``rst_n`` ends).
   * - S5
     - A single bit error in the stripe marker leaves a narrow link misaligned, and replays of data frames alone never realign.
     - serious
     - The replay-start marker that opens every replay, timer replays included, also marks frame alignment at the current width.
     - ``loss`` and ``nak`` (replays at 8 lanes) and the link protocol model.
   * - S6
     - One ack round trip of 4,100 cycles rounds a healthy link's quantum to 0 for good.
     - serious
     - The quantum of a link that is neither held nor failed is at least 1.
     - The reference model's quantum tests, and ``nak`` (a long ack delay).

Found by model checking
-----------------------

The Murphi models of the link protocol and of the partition's retry pipeline
(``make model``) found these on the rules as first written. Each broken variant
is kept in its model as a switch, and ``make model`` requires it to fail.

.. list-table:: Counterexamples of the protocol models
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - An ack of 4095 sent by the far end before ``rst_n`` arrives after it and ends the link's restart before the far end has seen a marker, so the link comes up out of step.
     - serious
     - After reset a link sends idles and ignores acks and naks for ``REPLAY_LIMIT`` cycles before its first restart marker, and only an ack of 4095 ends the restart.
     - link protocol model variant 6, and ``resets`` (stale ack of 4095 after ``rst_n``).
   * - M2
     - Frame 0 is sent and a timer replay starts from 0. A bad idle draws nak 0, which names the newest frame and stops the replay with nothing sent, so the far end never leaves its run of bad frames.
     - serious
     - Every replay, an empty one included, begins with a replay-start marker carrying its first or the next sequence.
     - link protocol model variant 7, and ``nak`` (nak of the newest frame).
   * - M3
     - A nak is taken in the cycle that frame 0 is chosen for output. With the replay's end fixed at the nak, frame 0 leaves ahead of the marker and is not replayed.
     - serious
     - The replay runs up to the next sequence number at each read.
     - retry pipeline model variant 1, and ``nak`` (repeated naks in mid-replay).
   * - M4
     - A flit waiting in the staging FIFO during a hold would block the switch to the new table if the FIFO counted as the pipeline.
     - serious
     - A new table is applied once nothing has been chosen for output, whatever the FIFO holds.
     - retry pipeline model variant 6, and ``loss``.

Found in layout runs
--------------------

.. list-table:: Findings of the layout runs
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The fabric valid inputs arrive 400 ps into the cycle and passed through the skid's accept, entry choice and flit order logic before reaching the registers of the steering selects. On the top's seventh run this path was 12 cells deep and 61.6 ps short at SS.
     - serious
     - The steering selects are decoded separately for the held front entry and for the accepted flits, and fabric valid only chooses between the two decodes. No register or output changes.
     - ``make ingress-equiv`` (sequential equivalence with the first freeze's ingress, with the port reset input of finding P3 held high, and a planted fault that must fail), and the top's sign-off bench, mutants and setup check.

Found at the ports
------------------

These were found by driving the top-level ports of the released design as the
documents allow. Their repairs changed the RTL of both levels.

.. list-table:: Findings at the ports
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - ``rst_n`` is low for one or two cycles with the bridge open. The spine's partition status registers leave reset before the partitions have taken their reset values, so the restart gate sees every link restarted with a round trip of 0, ``fab_ready`` rises at release edge 8, and a stale credit lets the spine send one flit more than the FIFO holds.
     - serious
     - The status registers take a reset copy that stays low two cycles longer than the spine's units, so they sample no partition output from before that partition's reset.
     - ``resets`` (one- and two-cycle ``rst_n`` idle and in traffic with unequal round trips, then every window and FIFO filled).
   * - P2
     - A lane falls among the link-restart markers. The new table is applied with a link-restart marker and no stripe-change marker or replay, so the far end keeps its old frame alignment and never answers 4095.
     - serious
     - A table applied after the quiet time is always sent as a stripe-change marker followed by a replay, and link-restart markers pause while a replay is requested or under way.
     - ``loss`` (lane lost during the restart).
   * - P3
     - Two streams present a flit every cycle when ``rst_n`` falls. ``fab_ready`` is high in the cycle before edge 3, so two flits are taken at the edge at which the ingress takes its reset values.
     - moderate
     - ``ready`` is also cleared from the spine's reset port register, a cycle ahead of the ingress's own reset.
     - ``resets`` (two streams at full rate across ``rst_n`` of 3 and 12 cycles).
   * - P4
     - ``rst_n`` is released before ``clk_cfg`` has acted on ``cfg_rst_n``, or ``clk_cfg`` is stopped. ``clk_core`` carries out the unreset request level with the unreset held access as a write, so a register holds a value that nobody wrote.
     - serious
     - ``clk_core`` takes no access while its synchronised copy of the ``cfg_rst_n`` pin is low.
     - ``resets`` (both resets across a write, ``rst_n`` released first) and ``make reset-x`` (the same order from an unknown state, and ``clk_cfg`` stopped from power-up until after ``rst_n`` ends).
   * - P5
     - ``rst_n`` falls while an access's acknowledge crosses into ``clk_cfg``. The acknowledge level becomes a one-cycle pulse, so the access is carried out again after the reset, or its read data change while ``clk_cfg`` samples them.
     - serious
     - The acknowledge level stays high through a ``clk_core`` reset until the request falls.
     - ``resets`` (a write and reads across ``rst_n``, at three phases of ``clk_cfg``).

Checked and found sound
-----------------------

The first round also worked through these points and found no fault:

- the 8-cycle latency count,
- the 320-bit frame and its CRC coverage of the implicit link sequence,
- one write port for the retry store,
- the quanta at 16, 8 and 4 lanes,
- the 21 scan chains,
- the die and SRAM row sizes,
- the fabric pin count over a 64 um spine,
- the 24.5 um on each side of the keep-out,
- equal H-tree branches after the detour,
- an insertion delay of about 450 to 490 ps,
- hold buffers near 5% of cell area.
