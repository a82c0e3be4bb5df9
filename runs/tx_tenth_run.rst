Top tenth run
=============

The tenth run of the top ran from the RTL on this machine at 12 threads (``make tx-finish``), on
the views of the partition's sixth pass rebuilt here with the same flow (same four router
markers, sign-off OPEN on routing and LVS with setup +6.1 ps and hold +0.7 ps). It aimed at the
ninth run's misses (runs/tx_ninth_run.rst):

- the spine's tree: on the ninth run the spine's registers came out 56 ps after the
  partitions' (mean 408 ps against 352 ps), with leaves in the channel and the edge strips 50
  to 90 ps late behind branch buffers that the builder had put far from their loads. Trials of
  the clock tree stage alone on the ninth run's placement chose clusters of up to 30 registers
  within 60 um and repeaters every 80 um (mean 374 ps). Leaves still more than 10 ps after
  the median are moved onto two arms of their own, a repeater chain from the spine's tap to a
  hub in each half of the die (``flow/d2d_tx/clock_arms.tcl``);
- flat hold into ``lane_good_q``: the spine's registers fed by partition outputs carry 60 ps
  of hold uncertainty while the top repairs hold, against 30 ps;
- the hold miss at FF: a new step on the routed database swaps cells on paths that miss hold
  at FF to the next slower flavour and takes back any swap that breaks setup at SS
  (``flow/common/vt_hold.tcl``);
- slew: the repair on global-route wires keeps margins of 15% on slew and 10% on capacitance,
  with nets that run over a partition held out of it.

Attempts
--------

.. table:: Attempts of the tenth run

   ======= ==================================================== ===============================
   attempt change                                               outcome
   ======= ==================================================== ===============================
   first   slew repair at global route with margins on every    stopped at global route:
           net                                                  DPL-0036 on ``wire14730``, a
                                                                repeater the repair put inside
                                                                a partition
   second  nets spanning more than 50 um held out of that       routed and signed off, see
           repair                                               below
   third   partition-crossing nets held out instead, margins    stopped at detailed routing:
           of 30% and 20% and a fanout limit of 40 for the      setup -155 ps at global route
           125-load net of the second attempt                   
   fourth  margins of 15% and 10% again, no fanout limit,       routed and signed off, the
           scan inputs 10 ps early while hold is repaired       run of record
   ======= ==================================================== ===============================

In the third attempt the repair split 106 nets over the fanout limit with BUFx2 drivers of 40
loads each, chained three deep on the enables of the ingress skid registers::

    40   45.0  293.5  124.3  923.3 ^ fanout14781/Y (BUFx2_ASAP7_75t_L)
    28   31.5  201.9   99.4 1102.8 ^ fanout14767/Y (BUFx2_ASAP7_75t_L)
    40   40.2  257.0  145.7 1248.5 ^ fanout14766/Y (BUFx2_ASAP7_75t_L)
                            -155.1   slack (VIOLATED)

The fanout limit was taken out again.

Second attempt
--------------

.. table:: Stages of the second attempt

   ============== ==============================================================
   stage          result
   ============== ==============================================================
   clock tree     54 leaves later than 381.8 ps (median 371.8 ps) on two arms of
                  26 and 28 leaves; 4,210 hold buffers, 5 more under the shift
                  constraints
   global route   no overflow; stock repairs 1,012 hold buffers (436 endpoints,
                  scan inputs of the skid registers); the hook held 2,004 nets,
                  repaired 6 nets for slew, 74 hold buffers under the shift
                  constraints; flow's estimate setup +10.3 ps, hold +7.7 ps
   detailed route 17,311 markers after the first pass, none from the 8th; 27 min
   finish         setup -16.6 ps at SS on the flow's extraction, +12.3 ps after 28
                  SLVT swaps; 4 drivers swapped for slew, 78 pins left over;
                  hold at FF +1.2 ps, +3.75 ps after one swap to a slower flavour
   ============== ==============================================================

Sign-off of the second attempt (``signoff run signoff/d2d_tx.toml -j 12``) said SIGNOFF FAIL.
Against the ninth run, hold passes at every corner and the pending row on slack has nothing
left to hold (``slack`` failed only on that), the port skew fell from 67.6 ps to 52.7 ps at SS
(35 of 2,263 port registers over, the latest ``u_ingress.skid_flit[2046]`` at 418.3 ps
against a mean of 365.7 ps), 44.47 ps at TT against 44.45 ps, and 38.7 ps at FF passes.
Routing, LVS, DRC in 131 sampled windows, placement, grid, mutants and coverage pass.

The checks that read the netlist (``rtl``, ``structure``, ``crossings``, ``equiv``,
``power``, ``gatesim``, and ``ir`` through its power) stopped in Yosys::

    ERROR: Cannot add cell `\branch_delay_09477' because a signal with the same name was
    already created

The delay stages that the tree hook puts on the arms were inserted with the same name for the
buffer and its net, which the tool makes unique by appending the same number to both. The
nets are now named ``branch_clock_*`` (and ``clock_near_wire_*`` in the balance step, which had
the same pattern). The ``parasitics`` check failed on the same three nets.

Slews: 78 pins over 0.32 ns at SS, 77 of them loads of ``net8047`` (``place8051``, BUFx10
SLVT, 125 loads over 26 x 8 um in the channel at x 10 to 36 um, worst 0.402 ns) and one the
input buffer of ``fab_flit[444]`` (0.388 ns). Global-route estimates read 0.236 ns and
0.276 ns on them: their wires lie on M1 to M3, where extraction reads 40 to 70% more than the
estimate. The port's input buffer ``input561`` stands at x 297.6 um, 152 um from its port,
where global placement pulled it towards its loads in the edge strip; 145 of the top's 2,649
port buffers stand more than 40 um from their ports.

.. table:: Project checks on the second attempt (func sessions only)

   ================= ==========================================================
   check             result
   ================= ==========================================================
   flat timing       setup +12.3 ps at SS; hold +19.5 ps at SS passes, -8.1 ps
                     at FF from ``scan_in[15]`` into u_link3's first scan
                     register (and -6.3 ps from ``scan_in[7]`` into u_link1)
   clock figures     tap spread 7.5 ps at SS and 4.0 ps at FF, insertion
                     448.2 ps at SS; flat skew 104.8 ps at SS (fails), 71.8 ps
                     at FF
   cell shares       hold buffers 5.66% of cell area, SLVT 16.00% of cells
   ================= ==========================================================

The flat hold on the ``lane_good_q`` paths, the ninth run's worst miss, passes with the 60 ps
margin and the arms. The shift sessions of the flat check were not run on this attempt.

Fourth attempt, the run of record
---------------------------------

.. table:: Stages of the fourth attempt

   ============== ==============================================================
   stage          result
   ============== ==============================================================
   clock tree     the same arms as the second attempt; 4,214 hold buffers, 5
                  more under the shift constraints
   global route   no overflow; stock repairs 7 buffers on 4 nets for slew, 5 for
                  setup, 509 hold buffers; the hook held 630 nets that run over
                  partitions, repaired 5 nets for slew, 88 hold buffers under the
                  shift constraints, 0 pins over the slew limit after; flow's
                  estimate setup +0.5 ps, hold +2.2 ps
   detailed route 16,973 markers after the first pass, none from the 8th; 29 min
   finish         setup -4.9 ps at SS on the flow's extraction, +25.1 ps after 26
                  SLVT swaps; 1 pin over the slew limit; hold at FF -6.9 ps,
                  -3.3 ps after 8 swaps to slower flavours, when the failing paths
                  had no faster cell left
   ============== ==============================================================

Sign-off (``signoff run signoff/d2d_tx.toml -j 12 --record``) said SIGNOFF OPEN, open on
slack, clocks, electrical, ir and levels. A first run without ``--record`` failed only on the
record check, whose power figure (189.3 mW) had moved from the ninth run's 195.8 mW.

.. table:: Sign-off of the tenth run against the ninth

   ============ ============================== ==================================
   check        ninth run                      tenth run
   ============ ============================== ==================================
   setup, SS    +10.8 ps                       +25.1 ps
   hold, FF     -1.8 ps, 2 fabric inputs       -3.3 ps, 2 fabric inputs
                                               (``fab_flit[190]`` into
                                               ``skid_flit[190]``)
   port skew    67.6 ps at SS, 8 registers     49.2 ps at SS, 1 register over
                over, TT and FF over           (``skid_flit[679]``, 314.5 ps
                                               against a mean of 363.7 ps, early);
                                               TT and FF pass
   slew         24 pins over (0.348 ns)        1 pin over, ``input561/A`` at
                                               0.372 ns
   ir, VSS      2.42% (``tool:`` row)          2.42% (``tool:`` row)
   power        195.8 mW                       189.3 mW
   levels       open                           open (the partition's verdict)
   others       pass                           pass: routing, LVS, DRC in 131
                                               sampled windows, equiv, gatesim,
                                               mutants, coverage and the rest
   ============ ============================== ==================================

The slew miss is the input buffer of ``fab_flit[444]``, which stands 152 um from its port
(see the second attempt); its port net runs along the top edge of ``u_link2``, so the hook
holds it out of the repair with margins. Moving the fabric and PHY port buffers to their ports
before the resizer runs is the next change. The hold miss is on the fabric input paths, whose
cells the swap step had already made RVT; a hold buffer needs the router.

.. table:: Project checks on the fourth attempt and the sixth pass

   ================= ==========================================================
   check             result
   ================= ==========================================================
   flat timing       setup +25.1 ps at SS; hold +16.4 ps at SS in both modes;
                     hold at FF fails, -9.8 ps from ``scan_in[15]`` into
                     u_link3's first scan register, -7.9 ps from ``scan_in[7]``
                     into u_link1, -3.3 ps and -1.8 ps on the fabric inputs as in
                     sign-off
   clock figures     tap spread 8.4 ps at SS and 4.4 ps at FF, insertion
                     441.5 ps at SS, flat skew 98.2 ps at SS and 60.3 ps at FF:
                     pass
   cell shares       hold buffers 5.59% of cell area, SLVT 16.02% of cells: pass
   scan shift        the partition's 4 chains and the top's 21 chains: pass
   reset four-state  pass
   ================= ==========================================================

The scan inputs' 10 ps did not close the flat miss into the partitions: with them the top's
repair reads ``scan_in[15]`` into ``u_link3/scan_in[3]`` at +6.2 ps on the tree's estimate,
and flat timing reads the same path 9.8 ps short, so the partition's fast view misses about
20 ps of the hold requirement behind that pin. The flat skew and the flat hold into
``lane_good_q`` are closed.

Not run on this attempt: the summed drop and utilization figures and the top drop check
(``make check-physical-figures check-top-drop``) before the partition was finished again;
they are in the section below.

A note on the tree builder: this OpenROAD reports ``-balance_levels`` as obsolete
(CTS-0132), so the option in the spine's tree arguments has no effect.
