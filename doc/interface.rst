Utiel-D2D interface
===================

The top level ``d2d_tx`` has a fabric port on its top edge, four PHY ports on
its outer edges, and the ack/nak inputs, the register port, clocks, resets and
scan on its bottom edge. Behaviour behind these ports is given in the
Utiel-D2D transmit bridge specification. All ``clk_core`` ports are sampled and
driven on the rising edge of ``clk_core``, and the register port on the rising
edge of ``clk_cfg``.

Top-level ports
---------------

.. table:: Ports of ``d2d_tx``

   ============================ ===== ======== ========== ==================================================
   port                         dir   width    clock      meaning
   ============================ ===== ======== ========== ==================================================
   ``clk_core``                 in    1                   core clock, 1.125 GHz
   ``clk_cfg``                  in    1                   register port clock, 100 MHz
   ``rst_n``                    in    1        clk_core   synchronous reset of ``clk_core`` logic, active low
   ``cfg_rst_n``                in    1        clk_cfg    synchronous reset of ``clk_cfg`` logic, active low
   ``fab_valid``                in    4        clk_core   stream ``i`` presents a flit
   ``fab_flit``                 in    1088     clk_core   stream ``i`` at bits ``272i+271:272i``
   ``fab_ready``                out   4        clk_core   stream ``i`` can accept
   ``phyN_lane``                out   320      clk_core   link ``N`` (0 to 3), lane ``j`` at ``20j+19:20j``
   ``phyN_lane_good``           in    16       clk_core   lane ``j`` of link ``N`` is good
   ``phyN_lane_active``         out   16       clk_core   lane ``j`` of link ``N`` carries data
   ``ack_valid``                in    4        clk_core   link ``N`` has an ack or nak this cycle
   ``ack_type``                 in    4        clk_core   0 ack, 1 nak, for link ``N``
   ``ack_seq``                  in    48       clk_core   link ``N``'s sequence at bits ``12N+11:12N``
   ``cfg_req``                  in    1        clk_cfg    access request, four-phase
   ``cfg_we``                   in    1        clk_cfg    1 for a write
   ``cfg_addr``                 in    8        clk_cfg    byte address, bits 1:0 ignored
   ``cfg_wdata``                in    32       clk_cfg    write data
   ``cfg_ack``                  out   1        clk_cfg    access done
   ``cfg_rdata``                out   32       clk_cfg    read data, valid while ``cfg_ack`` is high
   ``scan_en``                  in    1                   shift enable, low in functional mode
   ``scan_in``                  in    21                  scan chain inputs
   ``scan_out``                 out   21                  scan chain outputs
   ============================ ===== ======== ========== ==================================================

A fabric transfer takes place on a rising edge of ``clk_core`` at which
``fab_valid[i]`` and ``fab_ready[i]`` are both high. ``fab_ready`` is a
register output, and its four bits come from one register, so they are always
equal. A stream may raise ``fab_valid`` whatever ``fab_ready`` is, and must hold
its flit until the transfer.

The ack/nak port has no back-pressure. One ack or nak per link per cycle can
arrive, and any number of links may report in one cycle.

``phyN_lane_good`` may change in any cycle and is taken as a level.

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
them until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is high.
The requester then lowers ``cfg_req``, and the bridge lowers ``cfg_ack``. The
next request may be raised once ``cfg_ack`` is low. A write takes effect in
``clk_core`` before ``cfg_ack`` rises, and its ``cfg_rdata`` holds the
register's value from before the write. Only ``cfg_addr[7:2]`` and
``cfg_wdata[15:0]`` are used.

An access takes about four ``clk_cfg`` cycles and two ``clk_core`` cycles plus
the synchronizers. The port carries one access at a time, so two accesses never
meet on a register.

An access already carried out in ``clk_core`` when ``rst_n`` reaches the
register unit is acknowledged once, and its ``cfg_rdata`` holds the value read
before the reset. It is not repeated, and a write is undone by the reset even
when its ``cfg_ack`` follows. Any other access waits without ``cfg_ack`` while
``clk_core`` logic is in reset. It is carried out after the reset, on the
registers' reset values, and then acknowledged.

While ``clk_cfg`` logic is in reset the port ignores ``cfg_req`` and holds
``cfg_ack`` low and ``cfg_rdata`` at zero. An access whose request reached
``clk_core`` before the ``clk_core`` copy of ``cfg_rst_n`` fell is carried out
there without a ``cfg_ack``, and any other access in progress is abandoned. A
request that is still high when ``cfg_rst_n`` ends is served as a new access,
even if it was acknowledged before the reset. The edges at which each reset
acts on the ports are given in Utiel-D2D integration, section Resets.

Registers
---------

Registers lie in the ``clk_core`` domain and reset with ``rst_n``. Unmapped
addresses read zero, and writes to them or to read-only fields are ignored.
Counters saturate at their largest value. No register clears on read, and the
counters clear only with ``rst_n``. A read returns a 32-bit value sampled in
one ``clk_core`` cycle.

.. table:: Register map

   ========== ================ ====== ========= ==================================================
   address    name             access reset     fields
   ========== ================ ====== ========= ==================================================
   0x00       ``ID``           RO     0xD2D0001 block identifier
   0x04       ``REPLAY_LIMIT`` RW     1024      11:0 cycles without window progress before a replay
   0x08       ``DRAIN_LIMIT``  RW     4096      15:0 cycles from a sequence's start to the drain's end
   0x0C       ``RETURN``       RW1S   0         3:0 return command for link ``N``, pending until run
   0x10       ``STATUS``       RO     0         see below
   0x20+4N    ``LINK_STATE``   RO     0         15:0 lost-lane mask, 17:16 width code, 31:20 round trip
   0x30+4N    ``LINK_COUNT``   RO     0         15:0 acks and naks dropped, 31:16 replays started
   0x40+4N    ``LINK_LOST``    RO     0         15:0 flits discarded on the link's failure
   ========== ================ ====== ========= ==================================================

.. table:: ``STATUS`` fields

   ======== ================================================================
   bits     meaning
   ======== ================================================================
   3:0      link ``N`` has failed
   7:4      link ``N`` is in a lane-loss or return sequence
   11:8     link ``N`` has ended its restart
   12       the bridge is open for data, set when the restart gate opens, also
            when a link failed at reset and ``fab_ready`` therefore stays low.
            Sticky until ``rst_n``
   13       bridge fault, sticky until ``rst_n``
   ======== ================================================================

A write of 1 to ``RETURN`` bit ``N`` sets it, and a write of 0 leaves it. The
bit clears when link ``N``'s return sequence starts, or in the next cycle if the
link has failed. A sequence starts with the lane-loss report or the return
command, and ``DRAIN_LIMIT`` is sampled at that point.

The width code is 0 for 16 lanes, 1 for 8 and 2 for 4. The ``LINK_STATE`` of a
failed link keeps its last width code. Bit 12 of ``STATUS`` stays set after a
link failure, although ``fab_ready`` is then low.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register,
counter, buffer or link, and say so where the design keeps them apart.

.. table:: Register file

   ============================================================ ================================================================
   case                                                         outcome
   ============================================================ ================================================================
   ``RETURN`` bit ``N`` written with 1 in the cycle that link   the write wins, the bit stays set, and a second return sequence
   ``N``'s return sequence starts                               follows the first
   ``RETURN`` written while the link is in a sequence, or       the bit stays set and the return runs once the link is running
   before its first table after ``rst_n``                       again, unless it has failed by then
   ``RETURN`` written for a failed link                         ignored, and the bit clears in the next cycle
   ``RETURN`` written for several links at once                 each link runs its own sequence
   ``REPLAY_LIMIT`` written while a replay timer or the         the new limit is compared from the second ``clk_core`` cycle
   restart's quiet time counts                                  after the write. The count goes on, so a limit at or below it
                                                                expires the timer or ends the quiet time at once
   ``DRAIN_LIMIT`` written during a drain                       the drain keeps its deadline, and the new value is taken when
                                                                the next sequence starts
   read of a counter in the cycle that it counts                the value before that count. All fields of one read come from
                                                                the same cycle
   dropped ack and replay start on one link in one cycle        both counters of ``LINK_COUNT`` count
   ============================================================ ================================================================

.. table:: Fabric, scheduler and credits

   ============================================================ ================================================================
   case                                                         outcome
   ============================================================ ================================================================
   flits on several streams in one cycle                        bridge sequence numbers in stream order, lowest stream first
   more flits presented than links eligible                     the oldest flits go to the eligible links in turn, starting at
                                                                the link after the last one granted. The rest wait
   credit returned to a link in the cycle that it is granted    the credit counter is unchanged, and the returning credit makes
                                                                the link eligible in that cycle
   ``ctl_hold`` or ``ctl_fail`` of a link rises                 the link can still take one grant in that cycle. The flit waits
                                                                in the staging FIFO, or is discarded and counted in
                                                                ``LINK_LOST`` if the link has failed
   flit written into the staging FIFO in the cycle that the     both happen, and the FIFO level is unchanged
   framer takes the head
   ============================================================ ================================================================

.. table:: Retry window and replay, per link

   ============================================================ ================================================================
   case                                                         outcome
   ============================================================ ================================================================
   ack or nak on several links in one cycle                     each link handles its own, independently
   acks or naks on one link in consecutive cycles               each is judged against the window left by the one before
   ack or nak in the cycle that a data frame takes the next     both take effect. The new frame is not yet in the accepted range
   sequence number
   ack or nak while the window is empty                         accepted only for one below the next sequence number
   ack or nak before the first restart marker after ``rst_n``   ignored, not counted, when it is registered at the partition's
                                                                pins before the edge at which the first link-restart marker
                                                                enters the first framer stage. From that edge on it counts
   nak during the restart                                       dropped and counted
   ack or nak for a failed link                                 ignored, not counted
   nak and replay-timer expiry in one cycle                     one replay, from the nak's ``s+1``
   replay-timer expiry in the cycle that an ack releases        the replay starts at the oldest frame still open, and is its
   frames                                                       replay-start marker alone when none is left
   ack that releases frames while a replay waits to start       the replay's start moves to the new oldest open frame. In the
                                                                cycle that the replay starts, it keeps its start
   ack that releases frames during a replay                     the replay still sends them, and the far end discards them
   nak during a replay, not ignored                             the replay stops at the next frame boundary, after the frames
                                                                already read, and a new replay starts
   nak, accepted and not ignored, while a replay waits to start the replay's start moves to the nak's ``s+1``, and one replay
                                                                runs
   such a nak in the cycle that a replay starts                 a second replay follows, from the nak's ``s+1``
   nak whose ``s+1`` is the first frame of a replay still       its release applies, and no replay starts. A replay starts when
   within one round trip of its start                           the engine claims its slot, two cycles before its replay-start
                                                                marker enters the first framer stage, and the round trip counts
                                                                from that edge
   nak or timer expiry between ``ctl_load`` and the new         no replay of its own. The one replay after the stripe-change
   table's use                                                  marker starts at the oldest open frame
   frame write and replay read of the retry store               never in one cycle, since no flit is taken while a replay is
                                                                requested or running. A frame is written at ``seq[6:0]`` only
                                                                when no open frame holds that index, and is read back no
                                                                earlier than the cycle after its write
   ============================================================ ================================================================

.. table:: Lane loss and re-stripe, per link

   ============================================================ ================================================================
   case                                                         outcome
   ============================================================ ================================================================
   nak during a drain                                           releases what it names and ends the drain without a replay
   replay-timer expiry during a drain                           ends the drain without a replay
   flit on its way to the link when the hold rises              enters the staging FIFO and is sent after the stripe-change
                                                                marker and the replay
   frame taken by the framer before the hold rises              leaves on the old table and stays in the window until it is
                                                                acked or replayed on the new table
   ``phyN_lane_good`` bit falls during a frame                  the lane carries the rest of the frame, since lanes and
                                                                ``phyN_lane_active`` change only at frame boundaries
   lane loss while a replay runs or waits                       the replay stops at the next frame boundary, a waiting one is
                                                                dropped, and a new sequence starts
   further loss during a drain                                  lost-lane mask updated, and the drain goes on with its first
                                                                deadline
   loss of a lane of the current table during the table build   mask updated, and the table being built is kept. If the lane is
                                                                in that table, the link is held again right after its load
   ``phyN_lane_good`` bit falls on a lane outside the current   no report, and the lane is not marked lost. It is left out of a
   table                                                        later table only if it is low when that table is built
   ``phyN_lane_good`` bit rises on a lost lane                  no effect until the return command or ``rst_n``
   lane loss and ``RETURN`` in one cycle                        the lane-loss sequence runs first, then the return sequence
   lane loss on two links in one cycle                          each link runs its own sequence
   ============================================================ ================================================================

Partition ports
---------------

The ports of ``d2d_link`` are the same for all four copies. Inputs from the
spine are registered in the spine and again at the partition's pins.

.. table:: Ports of ``d2d_link``

   ======================= ===== ===== =====================================================================
   port                    dir   width meaning
   ======================= ===== ===== =====================================================================
   ``clk_core``            in    1     core clock
   ``rst_n``               in    1     synchronous reset, active low, from the spine's reset tree
   ``scan_en``             in    1     shift enable
   ``scan_in``             in    4     scan chain inputs
   ``scan_out``            out   4     scan chain outputs
   ``flit_valid``          in    1     write ``flit_data`` into the staging FIFO
   ``flit_data``           in    284   283:272 bridge sequence, 271:256 header, 255:0 data
   ``credit``              out   1     one FIFO entry was freed in the previous cycle
   ``ack_valid``           in    1     an ack or nak for this link
   ``ack_type``            in    1     0 ack, 1 nak
   ``ack_seq``             in    12    its sequence
   ``ctl_hold``            in    1     lane-loss or return sequence in progress
   ``ctl_load``            in    1     one-cycle pulse to take the new stripe table
   ``ctl_lane_sel``        in    64    for physical lane ``p``, bits ``4p+3:4p`` name its logical lane
   ``ctl_lane_active``     in    16    physical lane ``p`` carries a logical lane
   ``ctl_width``           in    2     width code of the new table
   ``ctl_fail``            in    1     the link has failed
   ``ctl_replay_limit``    in    12    ``REPLAY_LIMIT``
   ``sts_lane_good``       out   16    ``phy_lane_good`` registered
   ``sts_oldest_valid``    out   1     the partition holds a flit
   ``sts_oldest_bseq``     out   12    bridge sequence of the oldest flit held
   ``sts_drained``         out   1     the drain may end
   ``sts_restarted``       out   1     the link has ended its restart
   ``sts_rtt``             out   12    measured round trip in cycles
   ``sts_drop``            out   1     one-cycle pulse when an ack or nak is dropped
   ``sts_replay``          out   1     one-cycle pulse when a replay starts
   ``sts_lost``            out   8     flits discarded since ``ctl_fail`` rose
   ``phy_lane``            out   320   lane ``j`` at ``20j+19:20j``
   ``phy_lane_active``     out   16    lane ``j`` carries data
   ``phy_lane_good``       in    16    lane ``j`` is good
   ======================= ===== ===== =====================================================================

The partition is written for ``FIFO_DEPTH`` entries and the spine's credit
counters start at the same number. The spine never sends a flit without a
credit. While ``ctl_fail`` is high, arriving flits are discarded and counted.

While ``ctl_hold`` is high, the framer takes no new flits and starts no
replays. A replay in progress stops at the next frame boundary.
``sts_drained`` is high while ``ctl_hold`` is high and either the window is
empty or a nak or a replay-timer expiry has been seen since ``ctl_hold`` rose.

On ``ctl_load`` the partition takes the table and width, and applies them at
the next frame boundary once nothing has been chosen for output. The first load
after reset starts the restart. The link sends idle frames for ``REPLAY_LIMIT``
cycles, then link-restart markers until an ack of 4095. A load during that quiet
time sends one idle frame and does not restart the count. Every load after the
quiet time is followed by a stripe-change marker and a replay, which is the
replay-start marker alone when the window is empty. During the restart the
link-restart markers then resume until the ack of 4095. New flits are taken
after that, once ``ctl_hold`` is low. An empty replay counts as a replay
started.

``sts_oldest_bseq`` comes from the oldest open frame of the window, or the FIFO
head when the window is empty. The spine takes it as a lower bound.

Partition pin order
-------------------

The partition is 114.48 um wide and 93.96 um tall. Every signal pin is on M4,
0.096 um by 0.024 um, on the M4 track grid. The lanes face the PHY on the
outer edge (x = 0), and the spine ports are on the inner edge (x = 114.48).
The mirrored copies at the top take the same order with the edges swapped.
The table lists the pins from the top of each edge down. The pins are placed
by the partition's floorplan script, so this order is the one in the
partition's LEF.

.. table:: Pin order of ``d2d_link``

   ===== =========================================================== ==============
   edge  pins, top to bottom                                         y (um)
   ===== =========================================================== ==============
   outer lane 15 down to lane 0, each as ``phy_lane_good[j]``,       70.14 to 2.17
         ``phy_lane_active[j]`` and ``phy_lane[20j+19:20j]``
   inner ``flit_valid``, then ``flit_data`` from bit 0               70.19 to 19.93
   inner ``clk_core``, at the middle of the edge between two         46.96
         ``flit_data`` pins
   inner ``ack_valid``, ``ack_type``, ``ack_seq``                    18.83 to 17.58
   inner ``ctl_hold``, ``ctl_load``, ``ctl_fail``, ``ctl_width``,    17.48 to 8.27
         ``ctl_replay_limit``, ``ctl_lane_active``, ``ctl_lane_sel``
   inner ``sts_*`` in name order, then ``credit``                    8.17 to 3.08
   inner ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``           2.99 to 2.12
   ===== =========================================================== ==============

The buses run from bit 0 downwards, except the lanes, which run from the
highest bit at the top. The port budgets that go with these pins are given in
the Utiel-D2D transmit bridge specification, section Timing budgets.
