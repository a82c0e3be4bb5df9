Utiel-D2D transmit bridge specification
=======================================

Utiel-D2D is the transmit side of a GPU chiplet's die-to-die bridge. It takes
four 272-bit flit streams from the on-die fabric and stripes them over four
die-to-die links of 16 lanes each. Every lane carries 20 bits per cycle of
``clk_core`` (1.125 GHz, 889 ps), so one 320-bit frame leaves a link per cycle
at full width and the bridge moves four flits per cycle, 288 Gb/s of payload
per link.

The design has two levels. The link partition ``d2d_link`` is hardened once and
placed four times. The top level ``d2d_tx`` holds the spine logic, the clock
H-tree, the port buffers and the four partitions. Ports and registers are
listed in the interface description (Utiel-D2D interface, sections Top-level
ports, Partition ports and Registers).

Data flow
---------

A flit accepted from stream ``i`` is stamped with a 12-bit bridge sequence
number, granted to one of the four links by a weighted deficit round-robin
scheduler, and carried through a 4x4 flit crossbar to that link's partition.
The partition queues it in a staging FIFO, gives it the next link sequence
number, adds a CRC-32, stores the frame in its go-back-N retry store, and folds
it onto its active lanes through a stripe table.

.. table:: Units

   ========== ================== =====================================================================
   level      module             function
   ========== ================== =====================================================================
   spine      ``d2d_ingress``    skid register per stream, bridge sequence stamp, in-order flit queue
   spine      ``d2d_sched``      deficit and credit counters, grant, 4x4 crossbar, window limit
   spine      ``d2d_restripe``   lane-loss and return sequences, stripe tables, restart gate
   spine      ``d2d_regs``       register port on ``clk_cfg``, register file, ack/nak input registers
   partition  ``d2d_stage_fifo`` staging FIFO in flip-flops, ``FIFO_DEPTH`` entries, credit return
   partition  ``d2d_framer``     link sequence, frame assembly, markers and idles, CRC-32 in two stages
   partition  ``d2d_retry``      go-back-N window, ack/nak, replay, replay timer, round-trip measure
   partition  ``d2d_gearbox``    fold onto 16, 8 or 4 logical lanes, stripe table, lane mux
   ========== ================== =====================================================================

The spine is ``d2d_spine`` and is flattened into the top. Memories, clock gates
and synchronizers are reached only through the wrappers ``d2d_retry_ram``,
``d2d_clock_gate`` and ``d2d_sync``.

Frame format
------------

Every frame is 320 bits. Bit 0 is the least significant bit.

.. table:: Frame fields

   ========= ====== ===========================================================
   bits      field  content
   ========= ====== ===========================================================
   255:0     data   flit data (``fab_flit`` bits 255:0 of the stream's flit)
   271:256   header flit header (``fab_flit`` bits 271:256)
   283:272   seq    bridge sequence of a data frame, or the marker argument
   285:284   type   0 idle, 1 data, 2 marker, 3 never sent
   287:286   kind   marker kind: 0 stripe change, 1 link restart, 2 replay start
   319:288   crc    CRC-32 of the protected word
   ========= ====== ===========================================================

The CRC protects a 300-bit word made of a 12-bit sequence field above frame
bits 287:0. For a data frame the sequence field is the frame's link sequence
number, which is not sent. For idle frames and markers it is 4095. The CRC is
CRC-32 with polynomial 0x04C11DB7, no reflection, an initial value of
0xFFFFFFFF and no final inversion. The 300 bits are shifted in from bit 299
down to bit 0, and the CRC register's bit 31 lands in frame bit 319.

Fields that a frame type does not use are zero.

.. table:: Frame types

   =============== =========================================================================
   frame           fields
   =============== =========================================================================
   idle            all zero but the CRC
   data            data, header, bridge sequence
   stripe change   header holds the new active lane mask, seq holds the width code
   link restart    seq is 4095
   replay start    seq holds the link sequence of the first frame replayed
   =============== =========================================================================

The width code is 0 for 16 lanes, 1 for 8 lanes and 2 for 4 lanes.

Lanes and the stripe table
--------------------------

A frame is cut into sixteen 20-bit words, word ``k`` being frame bits
``20k+19:20k``. At a width of ``W`` logical lanes a frame takes ``16/W``
cycles, and in its ``c``-th cycle logical lane ``i`` carries word ``c*W+i``.
Frames follow each other without a gap at every width.

The stripe table maps each logical lane to a physical lane. Logical lane ``i``
uses the ``i``-th usable physical lane in ascending order, where a usable lane
is good and not marked lost. At 16 lanes the map is the identity. A physical
lane that carries no logical lane drives zero, and its bit of
``phyN_lane_active`` is low. The lane outputs and the active mask change only
at a frame boundary, except on ``rst_n``, where they follow Utiel-D2D
integration, section Resets.

Lane ``j`` of link ``N`` is ``phyN_lane[20j+19:20j]``. The right-hand PHYs
are mirror images of the left-hand ones, so this order is the same on all four
links.

Link sequence and retry window
------------------------------

Each data frame takes the next 12-bit link sequence number, starting at 0 after
reset and wrapping from 4095 to 0. The frame is written into the retry store at
index ``seq[6:0]`` in the cycle that it is sent, so the window never holds more
than 128 open frames. A full window stops new frames, but not markers or idles.
Idle frames and markers are not stored and take no sequence number.

An ack or nak carries a 12-bit sequence ``s``. It is accepted when ``s`` lies
from the oldest open frame minus one through the newest frame sent, modulo
4096. With an empty window the range is the single value one below the next
sequence number.

- An ack with ``s`` releases every open frame up to and including ``s``. An ack
  for the oldest minus one releases nothing.
- A nak with ``s`` releases frames up to ``s`` and starts a replay from ``s+1``
  through the newest frame sent. A nak for the oldest minus one replays the
  whole window. A nak whose ``s`` is the newest frame sent releases the whole
  window and starts an empty replay, which is its replay-start marker alone.
  The far end ends a run of bad frames only on a replay-start or link-restart
  marker, so a nak answered without a marker would leave it waiting.
- A nak whose ``s+1`` equals the first frame of a replay that is still within
  one measured round trip of its start is ignored, apart from its release.
- Any other ack or nak is dropped and counted in the link's drop counter.

A replay begins with a replay-start marker whose sequence field holds the first
replayed sequence number, followed by the stored frames in order from the
retry store. A replay with nothing to resend, after a stripe-change marker with
an empty window or after a nak of the newest frame, is the marker alone with
the next sequence number. The marker tells the far end which frames it may already hold, so
a repeated frame that arrived intact is discarded there without a nak, and it
restores frame alignment at the current width. New frames wait while a replay
runs. A nak that is accepted during a replay and not ignored stops the replay
at the next frame boundary and starts a new one.

The replay timer counts cycles while the window holds frames and has not
advanced. It restarts whenever a frame is released or the window empties. When
it reaches ``REPLAY_LIMIT`` it starts a replay from the oldest open frame.

The round trip is measured on one new data frame at a time: the counter starts
when a frame is sent with no measurement running, and stops when an ack or nak
releases that frame. A frame sent in the cycle that a measurement stops is not
measured, and the next frame sent is. A replay that resends the measured frame
abandons the measurement. The count saturates at 4095. After reset the measured
round trip is the time from the first link-restart marker to the ack that ends
the restart, including any stripe-change marker and replay sent between them.

Retry pipeline details
----------------------

The replay engine reads the retry store two cycles ahead of the frame slot that
sends the frame, because the SRAM output is registered before use. A replay is
therefore preceded by one or two idle slots, then its replay-start marker.
Frames already read when a replay is stopped still go out. A replay runs up to
the newest frame sent when each frame is read, so a frame sent in the same
cycle as the nak that starts the replay can be sent twice, and the far end
discards the repeat.

An ack or nak sampled at the top-level pins at edge E passes the spine's input
register and the partition's pin register, then two stages of compare and
update, and takes effect at edge E+4. The round trip is counted from the edge
at which a frame enters the first framer stage to that acceptance edge. The
replay timer expires when its count reaches ``REPLAY_LIMIT`` or more, and
restarts on any release, on an empty window, on its own expiry and at every
replay start. At full width a timer replay's replay-start marker enters the
first framer stage ``REPLAY_LIMIT`` + 4 cycles after the frame that started the
timer entered it, and ``REPLAY_LIMIT`` + 2 cycles after the previous
replay-start marker when nothing has been released since.

``sts_oldest_bseq`` is taken from a table of 16 checkpoints, indexed by link
sequence bits 7:4, that holds the bridge sequence of the first frame of each
block of 16. The checkpoint of the block that holds the oldest open frame is a
lower bound within 16 frames of that frame, because a link's bridge sequences
rise with its link sequence. Eight checkpoints would not do, since with more
than 112 frames open the newest block would overwrite the oldest one's entry
with a larger value. With an empty window the FIFO head is reported.

While ``ctl_hold`` is high the partition takes no new flit and starts no replay
for a nak or a timer expiry. Only the rising edge of ``ctl_hold`` stops a replay
in progress. The replay that follows a new table runs whatever the level of
``ctl_hold``. A new table is applied once the replay engine is idle, and frames
already in the pipeline leave on the old table ahead of the stripe-change
marker. A second ``ctl_load`` before the table is applied replaces the pending
table. Width code 3 is taken as 4 lanes.

While ``ctl_fail`` is high, acks and naks are ignored and not
counted as dropped, no credit is returned, and ``sts_lost`` counts the flits
held in the window and the FIFO when the failure began, plus every flit that
arrives afterwards.

Spine details
-------------

The ingress keeps flits in four banks, indexed by bridge sequence modulo 4,
with two entries each, and one ``fab_ready`` register serves all four streams.
The steering selects of the banks are computed a cycle ahead and registered,
and the read pointers are duplicated per stream, because each drives 1,088
data selects. Synthesis must keep these copies.

The scheduler judges eligibility from registered copies of each link's hold and
failure, so a link can take one more grant in the first cycle of its hold. That
flit waits in the staging FIFO like any other. A round ends on the deficits and
credits left after the cycle's grants. The window bound is exact against the
oldest bridge sequences that the partitions report, and a failed link is left
out of it. The restart gate counts the longest round trip from two cycles after
every live link reports its restart, since the round trip can settle a cycle
after the restart flag. ``fab_ready`` rises R + 5 edges after the edge that
accepts the ack of 4095 ending the last live link's restart, where R is the
longest measured round trip.

Each re-stripe controller builds its table by a serial prefix count, one lane a
cycle, so a rewrite takes 16 cycles. The first table after reset is built 16
cycles after the controller leaves reset, when the partition's lane-good
register has settled. A controller sees a lane-loss report three edges after
the edge that samples the ``phyN_lane_good`` bit low. ``sts_drained`` is ignored
for 7 cycles after the hold rises, because the drain flag of an earlier
sequence can still be on its way. A drain that reaches its deadline ends
``DRAIN_LIMIT`` + 1 cycles after the report, and ``ctl_load`` follows 17 cycles
later. ``ctl_hold`` falls in the cycle of ``ctl_load``. ``LINK_LOST`` adds up the
increases of the partition's 8-bit ``sts_lost``.

The spine's registers of the partitions' credit and status outputs, apart from
the lane-good levels, take their reset from a register fed by the reset port
register and two delay registers. They stay in reset two cycles longer than the
spine's units, as the partitions register ``rst_n`` twice more, so that no
partition output from before that partition's reset reaches the credit
counters, the restart gate or the link counters, whatever the length of
``rst_n``.

The register port's held access (write flag, address and write data), its read
data register, its synchronizers and the register behind the ``cfg_rst_n``
synchronizer have no reset, and its request level holds no defined value until
``clk_cfg`` has run its own reset. The handshake qualifies every use of them.
``clk_core`` takes the held access only on the synchronised request and only
while its copy of ``cfg_rst_n`` is high, and ``clk_cfg`` takes the read data
only on the synchronised acknowledge.

Link restart
------------

After ``rst_n`` each partition waits for its first stripe table, then sends
idle frames for ``REPLAY_LIMIT`` cycles, during which it ignores acks and naks.
An ack of 4095 sent by the far end before the reset could otherwise end the
restart before the far end has seen a marker. The partition then sends
link-restart markers back to back until an ack with sequence 4095 arrives. A
nak during the restart is dropped. The far end resets its expected link
sequence and its bridge reorder point on each restart marker and answers 4095.
Only then may data frames follow.

A table applied during the quiet time is taken without a stripe-change marker
or a replay. A table applied after the quiet time but before the restart has
ended is announced, as at any other time, by a stripe-change marker and a
replay, which is the replay-start marker alone because the window is empty. The
link-restart markers then resume until the ack of 4095. No link-restart marker
is sent while a replay is requested or under way.

Because every restart marker resets the far end's bridge-wide reorder point, a
marker still in flight on a slow link must not overtake data already delivered
on a fast one. The scheduler therefore grants no flit until every link that has
not failed has ended its restart, and then waits the longest measured round
trip of those links before the first grant.

Far end
-------

The receive side is outside this design, but the protocol relies on it to:

- answer every link-restart marker with an ack of 4095, and reset its expected
  link sequence and its bridge reorder point on it,
- ack its last good sequence for every good data frame, repeats included,
- send one nak, of its last good sequence, for a run of bad frames, and end the
  run only on a replay-start or link-restart marker,
- discard, without a nak, the frames of a replay that it already holds, which
  it knows from the replay-start marker's sequence,
- take frame alignment at a width change from the stripe-change marker, after
  any replay from its replay-start marker, and from the link-restart markers
  while it has none.

Scheduling
----------

Each link ``l`` has a deficit counter and a credit counter. Its quantum, in
flits per round, is

    ``Q(l) = max(1, min(Qlanes, Qrtt))``

where ``Qlanes`` is 16, 8 or 4 at 16, 8 or 4 lanes, and ``Qrtt`` is
``round(2048/rtt(l))``, capped at 16, with a half rounded up. In integers,
``Qrtt`` is the number of ``k`` from 1 to 16 for which ``(2k-1)*rtt <= 4096``,
and a round trip of 0 (never measured) gives 16. A link that has failed, or is
held by a lane-loss or return sequence, has a quantum of 0. The floor of 1
keeps a healthy link alive after one long round trip, which would otherwise
round its quantum to 0 and stop its traffic, and with it every new measurement.

Each link's credit counter starts at ``FIFO_DEPTH`` and counts free entries of
its staging FIFO. The ingress presents up to four flits per cycle, oldest
first. A flit may be granted to a link whose deficit and credit are both at
least 1, and each link takes at most one flit per cycle. Flits are granted
strictly in bridge-sequence order: the oldest presented flit goes to the first
eligible link at or after the link that follows the last one granted, the next
flit to the next eligible link, and so on. A flit that finds no eligible link
ends the cycle's grants. At 16, 16, 16 and 4 lanes with ``FIFO_DEPTH`` 6 the
bridge carries 3.06 flits per cycle, against 3.25 on the lanes, because the
ingress at times presents fewer flits than there are eligible links.

A round ends when no link that holds a credit has deficit left. In that cycle
every deficit is refilled to ``min(deficit + Q, 2Q)``, so rounds follow each
other without a bubble and a link without credit never holds the others back.
The loop from the deficit register through the grant back to the deficit
register closes in one cycle. When the bridge opens after reset, every live
link's deficit is 16 and the first grant goes to link 0.

The scheduler also grants nothing while the bridge is closed after reset (see
Link restart), or while a granted flit would lie 1,016 or more past the oldest
bridge sequence that any partition still holds. Each partition reports the
bridge sequence of its oldest flit, from the window base or the FIFO head. The
compare is registered and lies outside the deficit loop, so the bound keeps a
margin of eight flits under 1,024. The far end's reorder window therefore stays
within 1,024 flits and the 12-bit bridge sequence never aliases.

Credit loop
-----------

A FIFO entry is freed when the framer takes its flit. The credit returns
through a register in the partition and a register in the spine, and the
counter adds it in the same cycle that it reads it. Counted register by
register the loop is 5 cycles: grant register, crossbar output register, FIFO
entry, the partition's credit register and the spine's credit register. A link
sustains one flit per cycle only when ``FIFO_DEPTH`` is at least 5, and a
smaller depth gives ``FIFO_DEPTH/5`` of the full rate. ``FIFO_DEPTH`` is 6, so
one stage may still be added on the flit or credit path.

Lane loss and re-stripe
-----------------------

A lane-loss report is a lane in a link's current stripe table whose
``phyN_lane_good`` bit is low while the link is running. Each loss sets that
lane's bit in the link's sticky lost-lane mask, which only the return command
and ``rst_n`` clear. The sequence of one link is:

#. Hold. The scheduler stops granting to the link and its framer takes no new
   flit. The drain deadline starts from ``DRAIN_LIMIT`` at the first report and
   is never restarted by a later one.
#. Drain. The window drains by ack. No replay is sent on the old table, since
   a dead lane would corrupt it again. A nak or a replay-timer expiry releases
   what it names and ends the drain, because the window then holds only frames
   that need a replay. The drain also ends when the window is empty or the
   deadline expires. Further losses only update the lost-lane mask.
#. Rewrite. The table is built from the usable lanes. With 8 or more the link
   runs at 8 lanes, with 4 to 7 at 4 lanes, and with fewer than 4 it has
   failed.
#. Resume. At the next frame boundary the partition switches to the new table,
   sends a stripe-change marker, replays what is left in the window (with its
   replay-start marker, which is sent even when the window is empty), and then
   takes new flits. Grants resume at once and
   fill the FIFO meanwhile.

A loss of a lane in the new table at any time after the rewrite, including
during its replay, is a new report and starts the sequence again with a new
deadline. The replay in progress then stops at the next frame boundary.

The return command, written in the ``RETURN`` register, runs the same sequence
on a running link after clearing its lost-lane mask, and selects 16 lanes when
all 16 are good. A return command written while the link is in a sequence waits
until that sequence ends. A failed link ignores it.

After ``rst_n`` every link builds its first table from its current
``phyN_lane_good`` levels before its first restart marker. A lane that is low
then counts as lost, so a link that was running narrow before the reset comes
back narrow.

Link failure
------------

With fewer than 4 usable lanes a link has failed. The bridge then lowers
``fab_ready`` on every stream, sets the sticky fault status, and lets the live
links carry what the ingress already holds. The failed link's flits, in its
FIFO and its window, are discarded and counted as lost, and the link sends idle
frames on its last table. When every link has failed, the flits in the ingress
are never sent and are counted in no ``LINK_LOST``. Recovery is by ``rst_n``
together with the receive side. A link that has fewer than 4 usable lanes when
reset ends fails at once, before it has a table, and keeps every lane inactive.

Ingress and latency
-------------------

Each stream has a two-entry skid register, so ``fab_ready`` can be a register
output. Flits accepted in one cycle are stamped with consecutive bridge
sequence numbers in stream order, lowest stream first, starting at 0 after
reset. ``fab_ready`` is low while ``clk_core`` logic is in reset, while the
bridge is closed after reset, and after a link failure.

.. table:: Pipeline of one flit

   ==== =====================================================
   edge stage
   ==== =====================================================
   0    flit accepted (``fab_valid`` and ``fab_ready`` high)
   1    bridge sequence stamped
   2    grant register
   3    crossbar output register next to the partition
   4    staging FIFO entry
   5    link sequence and first CRC stage
   6    CRC complete, frame written to the retry store
   7    fold onto logical lanes
   8    lane mux into the lane output register
   ==== =====================================================

The first lane word of a flit's frame leaves 8 cycles after the edge that
accepts it when nothing contends. The limit is 11 cycles. The table holds at
full width. At W lanes a framer stage lasts one frame slot, so the first lane
word leaves 2 + 16/W cycles after the frame enters the first framer stage (3, 4
and 6 cycles at 16, 8 and 4 lanes).

Resets and clocks
-----------------

.. table:: Clocks

   ============= ========== ============================================
   clock         period     logic
   ============= ========== ============================================
   ``clk_core``  0.889 ns   everything but the register port's own side
   ``clk_cfg``   10 ns      register port, asynchronous to ``clk_core``
   ============= ========== ============================================

Both resets are synchronous and active low, because the scan flip-flop has no
asynchronous reset. Each is registered at its port and then fanned out through
further register stages, so the logic leaves reset two to four cycles after the
pin rises.

A reset of ``clk_core`` alone (``rst_n``) clears the ingress, scheduler,
re-stripe controllers, all four partitions and the core-side registers, which
return to their reset values. Flits in flight are lost. ``fab_ready`` falls a
cycle before the ingress takes its reset values, so that no flit is taken into
logic in reset, and stays low until the links have restarted. A register access
already carried out when the reset reaches the register unit is acknowledged
once, with the read data from before the reset, and is not repeated. Any other
access waits without an acknowledge while ``clk_core`` logic is in reset, and
is carried out after it.

A reset of ``clk_cfg`` alone (``cfg_rst_n``) clears the register port's own
side. Traffic continues and the register file keeps its contents. An access in
progress gets no ``cfg_ack``. It is carried out if its request reached
``clk_core`` before the ``clk_core`` copy of ``cfg_rst_n`` fell, and is
otherwise abandoned. No access is started while ``clk_cfg`` logic is in reset.
A request held when the reset ends is served afterwards.

The register port crosses into ``clk_core`` by a four-phase handshake. The
request level and the acknowledge level each pass through a two-stage
synchronizer, and the address, write data and read data are held stable by the
handshake while they are sampled in the other domain. The ``cfg_rst_n`` pin
reaches ``clk_core`` through a two-stage synchronizer and one more register, so
that its copy there rises only after the request level's reset has crossed.
During a reset of ``clk_core`` the acknowledge level stays high while the
request level is still seen, so an access whose acknowledge has begun to cross
is completed once and its read data do not change while ``clk_cfg`` samples
them.

Scan and clock gating
---------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is high and both
clocks run at 100 MHz. Every flip-flop is scanned. Each partition has 4 chains
and the spine 5 (4 on ``clk_core``, 1 on ``clk_cfg``). Chains never mix
clocks, and none ends on a synchronizer's first stage. Chains are stitched by
location after placement.

.. table:: Scan chains

   ============================ ==================================
   ``scan_in`` / ``scan_out``   chain
   ============================ ==================================
   ``4N`` to ``4N+3``           partition ``u_linkN``, ``clk_core``
   16 to 19                     spine, ``clk_core``
   20                           spine, ``clk_cfg``
   ============================ ==================================

The staging FIFO entries, the frame and SRAM staging registers, and the register
file are clock gated through ``d2d_clock_gate`` (``ICGx1``), with the test
enable on ``scan_en``.

Retry store
-----------

Each partition holds five ``fakeram7_128x64`` single-port SRAMs, 128 words of
64 bits, which together store one 320-bit frame per entry. A frame is written
in the cycle that it is sent. Reads happen only during a replay, when no new
frame is written, so one port is enough. The SRAMs have 218 ps from clock to
output and 50 ps of setup and hold, in a typical view only, so figures that
rest on them are estimates.

Floorplan
---------

.. table:: Partition placement

   ============ ====== ============= =============
   instance     link   orientation   place
   ============ ====== ============= =============
   ``u_link0``  0      R0            upper left
   ``u_link1``  1      R0            lower left
   ``u_link2``  2      MY            upper right
   ``u_link3``  3      MY            lower right
   ============ ====== ============= =============

The outline is a rectangle with the spine, a 64 um column, on its vertical
axis. Two partitions are stacked on each side with a plain channel of at most
10 um, and the right pair mirrors the left pair about the axis. A 4 um strip
between each partition's outer edge and the die edge holds the top's PHY port
buffers. Inside a partition the spine ports enter the inner edge, the lanes
leave the outer edge, and data flows from one to the other through the FIFO,
the framer and the gearbox. The five SRAMs form a row along the partition's top
edge in facing pairs around shared pin channels.

The port registers are held in regions along the two edges, 20 um deep for the
flit port, 6 um for the other spine ports and 5 um for the lanes. Cells are
kept from under the M5 strap pairs where these registers crowd (every pair
across the spine port band, and the pair on the flit regions' inner edge),
because the pairs' via stacks leave too few M3 and M4 tracks for the pins
beside them. The stacks themselves stay, since the rails there would otherwise
be fed from one side.

A 15 x 15 um keep-out for the lane-repair fuse bank lies on the axis, centred
20 um below the die centre. It takes no cells and no routing below M8, and the
rows beside it stop 1 um short of it, so that pin access never needs a wire
end next to its edge. The
buses to the lower partitions pass on either side of it.

Partitions route M1 to M5 and the top M1 to M7. M8 and M9 carry power.

The band under the fabric pins is laid out on its own terms. The 1,096 fabric pins stand on
the top edge over the spine, 62 um wide, on M5 and M7 in turn. Each input has a port buffer
next to its pin, a BUFx4f where its loads lie more than 20 um away and a BUFx2 otherwise. The
fabric inputs' hold budget counts from the registers' mean clock arrival (section Timing
budgets), so the clock tree step adds hold buffers to most of them, next to the registers.
Global placement may fill only 75% of the sites in the spine's top 24 um, about half the band
at the placement density of 0.68, and the rest is left to those hold buffers and to the
repairs. Nets with many loads in the band, multiplexer selects that reach up to about 90
AO21 and NOR2 inputs, are driven by buffer trees (BUFx5 to BUFx10 at their leaves) that the
placement repair builds with 25% slew and 20% capacitance margin.

.. table:: Main sizes

   ======================================= ============================================================
   quantity                                derivation
   ======================================= ============================================================
   fabric pins on the top edge             4 x 272 flit bits + 4 valid + 4 ready = 1,096
   PHY pins per outer edge                 2 links x (320 + 16 + 16) = 704
   SRAM row width                          5 x 16.72 um + 2 channels of about 10 um + margins = 114 um
   flit port band (6 entries of 284 bits)  1,704 scan flops of about 0.36 um2, within 25 um of the pins
   bump pitch per rail                     40 um, a row over each SRAM row
   cells per partition                     about 23,000
   cells of the spine and port buffers     about 44,000, with the flit registers of the skid, bank,
                                           grant and crossbar stages
   cells in all                            4 x 23,000 + 44,000 = about 138,000
   ======================================= ============================================================

Clock distribution
------------------

The ``clk_core`` port is at the middle of the bottom edge. The H-tree is built
by script on M6 and M7 with three times the minimum width and double spacing.
Double width is not used because the deck forbids an even multiple of the
minimum width on both layers (M6.W.3, M7.W.3). Its trunk runs up
the axis, steps around the fuse keep-out and reaches the H centre at the die
centre, so the detour lies ahead of the first split. From the centre a
horizontal bar reaches both sides of the spine, and vertical bars reach four
taps, one on each partition's ``clk_core`` pin at the middle of its inner edge.
A fifth, delay-matched branch feeds the spine's own tree, which is built to the
partition tree's insertion delay. The spine's branch is folded: its bar buffer
stands a partition bar's length above the centre and drives a bar of that length
back down to the spine's tap beside the centre. It has half a partition bar
buffer's drive, since it drives one bar where a partition bar buffer drives two,
so the spine's tap sees a partition tap's wire delay and input slew. The spine's
tree and its arms start at the centre.

.. table:: H-tree stages

   ============== ================== ========================================== ==================
   stage          cell               drives                                     input slew at SS
   ============== ================== ========================================== ==================
   root           BUFx16f            trunk up the axis to 3 um below the         16 ps
                                     keep-out, about 70 um
   trunk          BUFx16f            trunk around the keep-out to the centre,    not read
                                     about 35 um
   centre         BUFx16f            horizontal bar, 30 um to each side, and     19 ps
                                     the spine's folded branch
   bar (2)        BUFx12f            two vertical bars of about 52 um, one to    23 ps
                                     each tap on its side
   spine bar      BUFx6f             one vertical bar of the same length,        22 ps
                                     half a partition bar's load
   tap (5)        BUFx12f            2 um to a partition's ``clk_core`` pin and  34 to 37 ps
                                     its wire to the first buffer, or the
                                     spine's tree
   ============== ================== ========================================== ==================

Every stage's input slew stays under two thirds of the 60 ps clock pin limit at
SS, so that the H-tree adds little slew-dependent spread between its branches.
The slews are those read at SS in flat timing of the twelfth run's routed top,
before the spine's branch was folded.

Tap arrival is measured at the input of the first clock buffer below each tap:
``clkbuf_0_clk_core`` inside each partition and ``clkbuf_0_clk_core_spine`` in
the spine. These are the points where each tree's own distribution begins, so
the tap spread counts every wire that the H-tree drives, including the wire
inside a partition from its ``clk_core`` pin to its first buffer, and nothing
that a tree builder balances.

.. table:: Clock budgets

   =================================== ==================
   quantity                            limit
   =================================== ==================
   tap arrival spread, SS and FF       15 ps
   insertion delay to any flip-flop    595 ps
   flat skew                           100 ps
   H-tree share of insertion           about 150 ps
   partition tree share                about 300 ps
   =================================== ==================

The SRAM clock pins are fed about 50 ps ahead of the flip-flops that drive
them, so their 50 ps hold needs few delay cells.

Power
-----

Supply enters from bumps on M9, one rail on each bump, on a 40 um grid per
rail with a bump row over each SRAM row. Each bump is modelled as its pad
footprint on the M9 straps. M8 and M9 form the top mesh. A partition has M1 and
M2 rails and M4 and M5 straps, with its supply pins on M5, and its SRAMs connect
through M4 and M5. The spine's rails are fed by M5 strap pairs about 5.4 um apart,
the outermost 1 um inside each spine edge, and each 4 um strip has a pair of its own.
The M8 straps, 0.5 um wide, alternate between the rails at half of a pitch of
about 2 um. The pitch divides the distance between the lower and the upper row
of partitions, so that every partition copy meets the same strap pattern, and
the middle of each partition's supply pins lies halfway between a VSS and a VDD
strap. Sign-off draws a partition's current at the middle of its supply pins. The 3% static drop is shared out as 1% inside a partition
and 2% at the top, with 2 mW for each SRAM.

Timing budgets
--------------

The setup uncertainty is 27 ps and the hold uncertainty 8 ps, at SS (0.63 V,
100 C) for setup and at SS and FF for hold, with 5% on-chip variation. Port
budgets count from the mean clock arrival at the registers.

.. table:: Partition port budgets

   ==================================== ========= ======= =======================================================
   ports                                direction budget  derivation
   ==================================== ========= ======= =======================================================
   ``flit_*``, ``ack_*``, ``ctl_*``     input     533 ps  60% of 889 ps for the spine side of the path
   ``credit``, ``sts_*``                output    533 ps  60% of 889 ps for the spine side of the path
   ``phy_lane``, ``phy_lane_active``    output    351 ps  311 ps of the top's budget plus 40 ps of port buffer
   ``phy_lane_good``                    input     351 ps  311 ps of the top's budget plus 40 ps of port buffer
   ==================================== ========= ======= =======================================================

Every partition port is registered within 10 um of its pin, except the flit
port, whose register is the FIFO entry within 25 um of the pins.

RTL freeze
----------

The RTL of both levels was first frozen at its content of commit ``6398b13``. The
freeze rests on the checks of commit ``58f34a2``: the eleven testbench runs,
coverage of 99.76% of lines and 99.64% of branches at the top and 99.40% and
99.17% in the partition with nothing excluded, the mutants at both levels (27 of
30 and 20 of 20 at the top, 26 of 30 and 19 of 20 in the partition), and the
top's full sign-off run, in which the routed netlist matched the RTL and passed
gate-level simulation and timing (runs/tx_signoff_first.rst).

The top's seventh layout run missed setup by 61.6 ps on the fabric valid inputs,
whose path ran through the skid logic into the ingress steering selects. Within
the same first full pass, the ingress alone was changed: the steering selects are
decoded for the held front entry and for newly accepted flits apart, and the
fabric valid bits only choose between them. The registers and every output are
unchanged; ``make ingress-equiv`` proves the new ingress sequentially equivalent
to that of ``6398b13`` and fails on a planted fault (design review, finding L1).

The RTL of both levels was changed once more, at commit ``11775ac``, to repair the
reset, register-port and restart-marker faults of design review findings P1 to P5,
and both levels were laid out again from it. The freeze stands at that commit.
The bench, coverage and mutants pass on it at both levels, the partition's
sign-off proved its routed netlist equivalent to it, and ``make ingress-equiv``
still holds with the ingress's new port reset input tied high. A later change is made as an ECO on the netlists, with its reason
entered in the design review.
