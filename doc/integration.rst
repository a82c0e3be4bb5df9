Utiel-D2D integration
=====================

``d2d_tx`` is placed on the chip as one hard block of 301.06 x 201.96 um. Its
fabric port faces the on-die fabric on the top edge, the four PHYs abut its left
and right edges, and the ack/nak inputs, the register port, the clocks, the
resets and scan enter on the bottom edge. The chip reaches the block's supply
through bumps on its M9 straps. Behaviour behind the ports is given in the
Utiel-D2D interface and the Utiel-D2D transmit bridge specification.

Outline
-------

The spine is a 64 um column on the vertical axis (x = 150.53 um). Two link
partitions of 114.48 x 93.96 um are stacked on each side with a 9.72 um channel
between them, and the right pair is the left pair mirrored about the axis. A
4.05 um strip between each partition and the outer die edge holds the top's
PHY port buffers (4 um, rounded up to whole placement sites of 0.054 um). Rows
and partitions start 2.16 um inside the top and bottom edges.

.. table:: Partition places (lower left corner of the placed outline)

   ============ ====== ============ ==================
   instance     link   orientation  origin (um)
   ============ ====== ============ ==================
   ``u_link0``  0      R0           4.05, 105.84
   ``u_link1``  1      R0           4.05, 2.16
   ``u_link2``  2      MY           182.53, 105.84
   ``u_link3``  3      MY           182.53, 2.16
   ============ ====== ============ ==================

The block routes signals on M1 to M7 and uses M8 and M9 for power only.

Pins
----

Every pin is placed by the top's floorplan script and fixed, so the flow's I/O
placement moves none of them. The exact places are in the pin-order view of the
hand-off.

.. table:: Pin sides

   ====== ================================================ ========= ==========================================
   edge   pins                                             layer     place
   ====== ================================================ ========= ==========================================
   top    ``fab_valid``, ``fab_ready``, ``fab_flit``       M5, M7    over the spine, x = 119.58 to 181.52 um
   left   ``phy0_*``, ``phy1_*``                           M4        facing the pins of ``u_link0``, ``u_link1``
   right  ``phy2_*``, ``phy3_*``                           M4        facing the pins of ``u_link2``, ``u_link3``
   bottom ``clk_core``                                     M7        x = 150.544 um, next to the axis
   bottom ack/nak, register port, ``clk_cfg``, resets,     M5, M7    x = 119.82 to 181.40 um
          ``scan_en``, ``scan_in``, ``scan_out``
   ====== ================================================ ========= ==========================================

The fabric pins run stream by stream from left to right. Each stream has
``fab_valid[i]`` and ``fab_ready[i]`` followed by its 272 flit bits from bit 0,
and the layers alternate between M5 and M7 from pin to pin.

On the bottom edge 1 um on each side of ``clk_core`` is kept free of pins. The
other pins lie in this order from left to right, buses from bit 0 upwards:

- left of ``clk_core``: link 0's ``ack_seq[11:0]``, ``ack_type[0]`` and
  ``ack_valid[0]``, then ``scan_in[7:0]``, ``scan_out[7:0]``, link 1's ack/nak
  pins, ``rst_n``, ``scan_en``, ``scan_in[17:16]`` and ``scan_out[17:16]``,
- right of ``clk_core``: ``cfg_ack``, ``cfg_addr``, ``cfg_rdata``, ``cfg_req``,
  ``cfg_rst_n``, ``cfg_wdata``, ``cfg_we``, ``clk_cfg``, ``scan_in[20:18]``,
  ``scan_out[20:18]``, ``scan_in[15:8]``, ``scan_out[15:8]``, then the ack/nak
  pins of links 2 and 3.

Signal pins measure 0.096 x 0.024 um on M4, 0.024 x 0.096 um on M5 and
0.032 x 0.128 um on M7.

PHY abutment
------------

Each PHY port pin sits on the die edge at the height of the partition pin that
it drives or reads. The partition's outer edge carries its lanes from lane 15 at
the top down to lane 0, each lane as ``phy_lane_good[j]``, ``phy_lane_active[j]``
and then ``phy_lane[20j+19]`` down to ``phy_lane[20j]`` (Utiel-D2D interface,
section Partition pin order). At the top level this places link 0 and link 2
from y = 175.98 um down to 108.01 um, and link 1 and link 3 from 72.30 um down to
4.33 um.

The right-hand partitions are mirrored about the vertical axis, which keeps every
pin at its height. The right-hand PHYs are mirror images of the left-hand ones,
so one PHY with one lane order serves all four links, and lane ``j`` of link
``N`` is ``phyN_lane[20j+19:20j]`` on every side.

Fuse keep-out
-------------

The lane-repair fuse bank takes a 15 x 15 um square on the axis, centred 20 um
below the die centre, from (143.03, 73.48) to (158.03, 88.48) um. The block puts
a placement blockage and routing blockages on M1 to M7 over it, so it holds no
cell and no wire of the block below M8. The block's M8 and M9 power straps pass
over it. The buses to the lower partitions pass on either side.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are its
M9 straps. Bumps sit on a 20 um grid in both directions and alternate between
the rails like a chessboard, so each rail has a bump every 40 um along a row.
There are 10 rows, at y = 9 to 189 um, and 15 columns, the first at x = 10.04 um
with a pitch of 20.07 um. The rows at y = 89 and 189 um lie over the SRAM rows
of the lower and upper partitions. Each bump is modelled in sign-off as its 16 um
pad footprint on the M9 straps of its rail, with three points on every strap
under the pad.

.. table:: Supply grid of the top

   ====== ========== ====================================================================
   layer  width      arrangement
   ====== ========== ====================================================================
   M9     1.6 um     vertical straps, each rail every 8 um (VDD at x = 6 + 8k um, VSS at
                     x = 10 + 8k um), the block's supply pins
   M8     0.5 um     horizontal straps alternating between the rails, each rail every
                     1.994 um
   M5     0.12 um    spine strap pairs about 5.4 um apart, 1 um inside each spine edge,
                     and one pair in each 4 um strip
   M1, M2 0.018 um   cell rails
   ====== ========== ====================================================================

Each partition's supply pins are its M5 straps. They are 0.12 um wide, stand in
pairs every 5.4 um and run the full height of the partition. The top joins them
to M8 where they cross, through via stacks from M5 to M8 of at most three cut
rows, so that M6 over the partitions keeps its free tracks. The SRAMs are fed
through the partition's M4 and M5.

The 3% static drop per rail is shared out as 1% inside a partition and 2% in the
top, with 2 mW for each SRAM. The figures count from the bumps, so any drop in
the chip's package and bumps comes on top.

.. table:: Static drop

   ================================ ====== ================================ ==============================
   level                            limit  drop                             run
   ================================ ====== ================================ ==============================
   partition, sign-off              1%     0.43%                            Top sixteenth run (release)
   top, sign-off                    2%     VDD 1.925%, VSS 1.946%           Top sixteenth run (release)
   top, partitions' power map       2%     VDD 1.291%, VSS 1.201%           Top sixteenth run (release)
   partition and top summed         3%     VDD 2.350%, VSS 2.375%           Top sixteenth run (release)
   ================================ ====== ================================ ==============================

Sign-off gives a partition's whole current to one node in the middle of each of
its supply straps, which reads the top's drop higher than the cells draw it. The top's own
drop check instead draws each partition's current where its cells and SRAMs lie.
On the same run the top's sign-off reported 188.85 mW and the partition's
sign-off 39.378 mW.

Clocks
------

``clk_core`` enters at the middle of the bottom edge. A scripted H-tree on M6 and
M7 carries it up the axis, around the fuse keep-out and to the die centre. Its
wires are 0.096 um wide, three times the minimum, at double spacing. From the
centre a bar reaches both sides of the spine and vertical branches reach four
taps, one at each partition's ``clk_core`` pin in the middle of its inner edge.
A fifth branch of the same depth feeds the spine's own tree. The chip's clock
drives one ``BUFx16f_ASAP7_75t_L``, which is placed in the first row above the
pin.

Port budgets count from the mean arrival of the clock at the block's own
registers, so the chip's clock at the logic that talks to the block must be
balanced to that mean and not to the ``clk_core`` pin. The SRAM clock pins are
fed about 50 ps ahead of the flip-flops on purpose and are left out of the skew.

.. table:: Clock figures of the flat design, func mode (Top sixteenth run, the release run)

   ================================= ====== ========== ========== ======
   quantity                          limit  SS         FF         status
   ================================= ====== ========== ========== ======
   insertion, pin to latest register 595 ps 428.4 ps   272.9 ps   pass
   flat skew over both levels        100 ps 55.8 ps    47.5 ps    pass
   tap arrival spread                15 ps  4.3 ps     2.5 ps     pass
   ================================= ====== ========== ========== ======

These figures come from the release run's flat timing (runs/flat_timing_sixteenth.rst).
The mean clock arrival at the top's registers, which the port budgets count from,
was 363.2 ps at SS and 221.6 ps at FF in that run's sign-off.
The tap spread counts the wire inside each partition up to its first clock
buffer.

``clk_cfg`` (100 MHz) enters on the bottom edge right of the register port
pins. It is asynchronous to ``clk_core`` and clocks only the register port's own
side and scan chain 20. Its tree is built by the flow's clock tree step with the
spine's settings, and no run record gives its insertion delay.

Resets
------

Each clock domain has its own synchronous, active-low reset, ``rst_n`` for
``clk_core`` and ``cfg_rst_n`` for ``clk_cfg``. Either may be asserted alone,
and the two may end in either order. ``rst_n`` has the effect given below from
one cycle low. ``clk_cfg`` must run for at least three cycles while
``cfg_rst_n`` is low, as a synchronous reset needs. Edges below are counted from
the first rising edge of the domain's clock that samples the reset pin low
(edge 1), and on release from the first edge that samples it high (release
edge 1).

A reset of ``clk_core`` alone passes through a port register and then one
register in each unit. With ``rst_n`` low for L cycles, the spine's units take
their reset values at edges 3 to L+2 and run from release edge 3. The partitions
register it twice more, take their reset values at edges 5 to L+4 and run from
release edge 5. The spine's registers of the partitions' credit and status
outputs, apart from the lane-good levels, are held in reset two cycles longer
than its units and also run from release edge 5, so they never sample a
partition output from before that partition's reset. ``fab_ready`` is cleared
from the port register, a cycle ahead of the ingress's own reset, so that no
flit is taken into logic in reset.

.. table:: Ports during ``rst_n`` alone

   ======================= =========================================== ============================================================
   ports                   entering reset                              after release
   ======================= =========================================== ============================================================
   ``fab_ready``           low from edge 2. A flit transferred at      low until every live link has ended its restart and the
                           edge 1 or 2 is discarded.                   longest round trip has passed
   ``phyN_lane_active``    zero from edge 5                            zero until the link's first stripe table is applied, at
                                                                       edge 41 when nothing fails
   ``phyN_lane``           frames continue to edge 5, zero from edge 6 zero while inactive, then idle frames for ``REPLAY_LIMIT``
                                                                       cycles and link-restart markers until an ack of 4095
   ``phyN_lane_good``      not used                                    levels at edge 15 build the link's first table
   ``ack_valid``,          ignored from edge 3                         ignored until the link's first restart marker
   ``ack_type``,
   ``ack_seq``
   register port           an access already carried out is            a waiting access is carried out and acknowledged, after
                           acknowledged once, with the ``cfg_rdata``   the registers have taken their reset values
                           read before the reset. Any other access
                           waits without ``cfg_ack``.
   ======================= =========================================== ============================================================

Flits that have not left on the lanes when the partitions enter reset are lost,
and every register returns to its reset value. A write that was carried out
before the reset is therefore undone by it, even when its ``cfg_ack`` follows.

.. table:: Ports during ``cfg_rst_n`` alone

   ======================= =========================================== ============================================================
   ports                   entering reset                              after release
   ======================= =========================================== ============================================================
   ``cfg_ack``             low from edge 3                             rises only for an access started after the release
   ``cfg_rdata``           zero from edge 3                            valid with the next ``cfg_ack``
   ``cfg_req``             ignored from edge 3                         a request that is high starts an access at edge 3
   all ``clk_core`` ports  unchanged                                   unchanged
   ======================= =========================================== ============================================================

A reset of ``clk_cfg`` alone leaves traffic and the register file as they are.
``clk_core`` takes no access while its synchronised copy of ``cfg_rst_n`` is
low. An access whose request reached ``clk_core`` before that copy fell is
carried out there but gets no ``cfg_ack``, and any other access in progress is
abandoned. A request still held when the reset ends is served again as a new
access, even if it was acknowledged before the reset.

Scan
----

Every flip-flop is on one of 21 chains, and chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. In shift mode ``scan_en`` is high, every clock
gate is open, and both clocks run at 100 MHz. ``scan_en`` must be low in
functional mode. Chains are stitched by location after placement. No chain
mixes clocks or ends on a synchronizer's first stage. A chain can invert, and
its parity follows from the netlist.

.. table:: Scan chains

   ====================== ========= ============ ============================
   chains                 clock     logic        pins
   ====================== ========= ============ ============================
   ``4N`` to ``4N+3``     clk_core  ``u_linkN``  0 to 7 left, 8 to 15 right
   16 to 19               clk_core  spine        16, 17 left, 18, 19 right
   20                     clk_cfg   spine        right
   ====================== ========= ============ ============================

"Left" and "right" give the side of ``clk_core`` on the bottom edge.

Port budgets
------------

A budget is the part of the period taken outside the block, counted from the
mean arrival of the reference clock at the block's registers. Minimum delays are
0 on every port. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver. Outputs
are timed into 4 fF, except the PHY outputs, which are timed into 2 fF. Setup
uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip variation.

.. table:: Port budgets of ``d2d_tx`` in func mode

   =================================================== ========= ========== =======
   ports                                               direction clock      budget
   =================================================== ========= ========== =======
   ``fab_valid``, ``fab_flit``                         in        clk_core   400 ps
   ``fab_ready``                                       out       clk_core   400 ps
   ``phyN_lane_good``                                  in        clk_core   311 ps
   ``phyN_lane``, ``phyN_lane_active``                 out       clk_core   311 ps
   ``ack_valid``, ``ack_type``, ``ack_seq``            in        clk_core   445 ps
   ``rst_n``                                           in        clk_core   400 ps
   ``scan_in[19:0]``, ``scan_out[19:0]``               in, out   clk_core   445 ps
   ``cfg_req``, ``cfg_we``, ``cfg_addr``,              in        clk_cfg    5 ns
   ``cfg_wdata``
   ``cfg_rst_n``                                       in        none       889 ps bound
   ``cfg_ack``, ``cfg_rdata``                          out       clk_cfg    5 ns
   ``scan_in[20]``, ``scan_out[20]``                   in, out   clk_cfg    445 ps
   =================================================== ========= ========== =======

In shift mode every port takes 4 ns of the 10 ns period on the clock of the
logic behind it, and ``scan_en`` is held high. Paths between ``clk_cfg`` and
``clk_core`` are bounded to 889 ps in both directions and have no hold check,
because the handshake holds the data (Utiel-D2D interface, section Register
port). ``cfg_rst_n`` is an asynchronous input: it reaches the port register of
the ``clk_cfg`` reset, which the register after it resolves, and a two-stage
synchronizer in ``clk_core``. It has no port delay, and its paths to both
clocks are bounded to 889 ps from the pin, with no hold check, so that the pin
may change at any time against either clock. The partition's own budgets are
given in the Utiel-D2D transmit bridge specification, section Timing budgets.

Estimates
---------

The retry-store SRAM ``fakeram7_128x64`` has no layout in the kit. The kit
gives only an empty GDS cell and a typical timing view. The block's GDS
therefore holds 20 empty SRAM cells, whose interiors neither DRC nor LVS could
check, and the chip must supply a macro of the same outline and pins. The
following figures rest on the SRAM model or on the partition's abstract and are
estimates:

- every timing figure of a path through an SRAM, at every corner,
- every power and drop figure, which takes 2 mW for each SRAM,
- the top's sign-off timing and drop, which read the partition through its LEF
  abstract and Liberty views.

Because the SRAM timing rests on the typical view alone, the partition's
constraints derate that view by 10%. The flat timing reads both netlists with
their parasitics instead of the abstract, but it still uses the typical SRAM
view.

Hand-off views
--------------

``make handoff`` writes the views of both levels, ``d2d_tx`` and ``d2d_link``,
into ``build/handoff/``, one folder for each level:

- GDS and LEF,
- Liberty at the slow and fast corners,
- netlists with and without supply pins,
- SPEF for each corner, and for the top also the SPEF joined over both levels,
- SDC for the func and shift modes,
- port budgets and pin order by edge.
