Top fifteenth run
=================

The fifteenth run repeats the fourteenth with one change: a fanout limit of 100 for the
placement repair (``flow/d2d_tx/resize_pre.tcl``). It was built with ``make tx-finish`` at 6
threads in the development build, from global placement on (the stamps of the netlist, the
synthesis and the floorplan matched the fourteenth run's inputs), on the partition of the
twelfth run, which the fourteenth run reproduced exactly. It is not a clean ``make signoff``.

Cause and fix
-------------

On the fourteenth run, 19 pins were over the slew limit at FF, all loads of ``net6982``, the
BUFx10 that the placement repair had built for ``u_spine.stripe_rst_n[1]`` with 143 OA211x2
loads. The resizer times the slow corner only, and the OA211x2 C pin has 0.375 fF at SS against
0.447 fF at FF. With ``set_max_fanout 100`` on the design, the placement repair found the three
nets over the limit and split them before the timing repairs:

.. code-block:: text

   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0038] Inserted 340 buffers in 22 nets.

After the finish step, no signal net has more than 100 loads (the largest is a BUFx3 with
100).

Figures
-------

.. table:: Fifteenth run against the fourteenth

   ========================================= ===================== =====================
   figure                                    fourteenth run        fifteenth run
   ========================================= ===================== =====================
   spine registers' mean clock arrival       372.6 ps              371.7 ps
   hold buffers at the clock tree step       5,519 + 7             5,524 + 7
   first global route                        521,731 um            524,801 um
   slew pins on global-route wires (after)   0                     2
   setup, hold on global-route wires         +14.0 ps, +4.03 ps    +21.47 ps, +1.32 ps
   detailed route                            0 violations          0 violations,
                                                                   434,133 um, 53.9 min
   setup at SS, finish step                  +22.16 ps             +15.71 ps
   hold at FF, finish step                   +0.63 ps              +2.91 ps
   slew pins at SS and FF, finish step       0 and 19              0 and 0
   ========================================= ===================== =====================

Sign-off
--------

``signoff run signoff/d2d_tx.toml -j 6`` on this run's final database said SIGNOFF FAIL on one
item. The slews passed at every corner (worst 0.3122 ns at SS, 0.2887 ns at FF), and so did
slack, routing, LVS, DRC in its sampled windows, ir and the rest, but one port register's clock
came late:

.. code-block:: text

   SIGNOFF FAIL d2d_tx (not signed off): 30 passed; failed: clocks
   port_skew/func/SS/clk_core  0.046909 ns (at most 0.04445), u_spine.u_ingress.skid_flit[1082]$_DFFE_PN_/CLK
                               at 0.4135, mean 0.3666; 1 of 2263 port registers over

The fourteenth run read 29.8 ps there. Flat timing at SS and FF in the functional mode passed
(setup +15.7 ps, hold +19.4 ps at SS; tap arrival spread 6.9 ps at SS and 4.1 ps at FF; flat skew
72.3 ps and 46.4 ps; insertion 441.2 ps). The shift-mode sessions, the cell shares and the
physical figures were not run on this database before the session closed.

What is open
------------

The fanout limit closed the fast corner's slews, but the new trees moved cells in the spine,
and the skid register ``skid_flit[1082]`` under the fabric pins now takes its clock 47 ps after
the port registers' mean, 2.5 ps over the port skew limit. The spine's clock leaves are built
by ``flow/d2d_tx/htree.tcl`` and balanced by ``flow/d2d_tx/clock_balance.tcl``, which buffers
registers that arrive early, not late ones. Neither this run nor the fourteenth is signed off.
