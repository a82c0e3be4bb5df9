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
register output. A stream may raise ``fab_valid`` whatever ``fab_ready`` is,
and must hold its flit until the transfer.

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
``clk_core`` before ``cfg_ack`` rises.

An access takes about four ``clk_cfg`` cycles and two ``clk_core`` cycles plus
the synchronizers. While ``clk_core`` logic is in reset, an access waits without
``cfg_ack`` and completes after the reset. While ``clk_cfg`` logic is in reset
the port ignores ``cfg_req`` and holds ``cfg_ack`` low. A request that is still
high when ``cfg_rst_n`` ends is then served.

Registers
---------

Registers lie in the ``clk_core`` domain and reset with ``rst_n``. Unmapped
addresses read zero, and writes to them or to read-only fields are ignored.
Counters saturate at their largest value.

.. table:: Register map

   ========== ================ ====== ========= ==================================================
   address    name             access reset     fields
   ========== ================ ====== ========= ==================================================
   0x00       ``ID``           RO     0xD2D0001 block identifier
   0x04       ``REPLAY_LIMIT`` RW     1024      11:0 cycles without window progress before a replay
   0x08       ``DRAIN_LIMIT``  RW     4096      15:0 cycles from a first loss report to the drain's end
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
   12       the bridge is open for data
   13       bridge fault, sticky until ``rst_n``
   ======== ================================================================

A write of 1 to ``RETURN`` bit ``N`` sets it. The bit clears when link ``N``'s
return sequence starts, or at once if the link has failed. ``LINK_STATE`` of a
failed link keeps its last width code. The width code is 0 for 16 lanes, 1 for
8 and 2 for 4. A read returns a 32-bit value sampled in one ``clk_core`` cycle.

Requests that meet
------------------

.. table:: Outcomes of requests that meet on one resource

   ====================================================== ===================================================================
   case                                                   outcome
   ====================================================== ===================================================================
   flits on several streams in one cycle                  bridge sequence numbers in stream order, lowest stream first
   ack or nak on several links in one cycle               each link handles its own, independently
   ack or nak while the window is empty                   accepted only for one below the next sequence number
   ack or nak before the first restart marker             ignored, not counted
   nak during the restart                                 dropped and counted
   nak during a drain                                     releases what it names and ends the drain without a replay
   replay-timer expiry during a drain                     ends the drain without a replay
   nak during a replay, not ignored                       replay stops at the next frame boundary and a new replay starts
   nak naming one below a replay still in its round trip  ignored
   lane loss during a replay on the new table             replay stops at the next frame boundary and a new sequence starts
   further loss during a drain                            lost-lane mask updated, drain goes on with its first deadline
   ``RETURN`` written while the link is in a sequence     remembered, runs after the sequence unless the link has failed
   ``RETURN`` written for a failed link                   ignored, and the bit clears
   ``RETURN`` written for several links at once           each link runs its own sequence
   ``REPLAY_LIMIT`` written while a timer runs            new limit compared from the next cycle
   ``DRAIN_LIMIT`` written during a drain                 taken at the next first report
   register read of a counter that counts that cycle      the value before or after the count, whole
   lane loss on two links in one cycle                    each link runs its own sequence
   lane good rises on a lost lane                         no effect until the return command
   ====================================================== ===================================================================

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
   ``ctl_load``            in    1     one-cycle pulse: take the new stripe table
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
   ``sts_drop``            out   1     one-cycle pulse: an ack or nak was dropped
   ``sts_replay``          out   1     one-cycle pulse: a replay started
   ``sts_lost``            out   8     flits discarded since ``ctl_fail`` rose
   ``phy_lane``            out   320   lane ``j`` at ``20j+19:20j``
   ``phy_lane_active``     out   16    lane ``j`` carries data
   ``phy_lane_good``       in    16    lane ``j`` is good
   ======================= ===== ===== =====================================================================

The partition is written for ``FIFO_DEPTH`` entries and the spine's credit
counters start at the same number. The spine never sends a flit without a
credit. While ``ctl_fail`` is high, arriving flits are discarded and counted.

``ctl_hold`` high stops the framer taking new flits and starting replays. A
replay in progress stops at the next frame boundary. ``sts_drained`` is high
while ``ctl_hold`` is high and either the window is empty or a nak or a
replay-timer expiry has been seen since ``ctl_hold`` rose.

On ``ctl_load`` the partition takes the table and width, and applies them at
the next frame boundary once nothing has been chosen for output. The first load
after reset starts the restart: idle frames for ``REPLAY_LIMIT`` cycles, then
link-restart markers until an ack of 4095. A load during that quiet time sends
one idle frame and does not restart the count. Every load after the quiet time
is followed by a stripe-change marker and a replay, which is the replay-start
marker alone when the window is empty. New flits are taken after that, once
``ctl_hold`` is low. An empty replay counts as a replay started.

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
