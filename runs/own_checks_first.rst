Own checks on the routed top
============================

``make checks`` and ``make scan-shift`` ran on the routed top of the fourth
run (runs/tx_signoff_first.rst) with the partition build that the top was
placed and routed against, the second partition pass. The partition of the
current RTL was still being routed, so these figures are for that pair of
databases. Flat timing read both final netlists with the flow's SPEF of each
level, the partition's once for each copy with ``read_spef -path``.

.. table:: Own checks on the routed top and the second partition pass

   ========================== ============ ========================================= ========
   figure                     limit        measured                                  result
   ========================== ============ ========================================= ========
   flat setup WNS, SS, func   0 ps         +31.1 ps                                  pass
   flat hold WNS, SS          0 ps         -26.0 ps, TNS -249.8 ps, both modes       fail
   flat hold WNS, FF          0 ps         -21.7 ps, TNS -335.6 ps, both modes       fail
   tap arrival spread         15 ps        1.9 ps at SS, 1.8 ps at FF                pass
   insertion delay            595 ps       438.4 ps at SS, 266.1 ps at FF            pass
   flat skew                  100 ps       87.0 ps at SS, 46.7 ps at FF              pass
   hold buffers               under 10%    5.44% of cell area over both levels       pass
   SLVT cells                 at most 28%  15.57% over both levels                   pass
   partition utilization      53%          52.60% with the SRAMs                     pass
   channel between partitions 10 um        9.72 um on both sides                     pass
   static drop per rail       3%           not run: no sign-off report of either     fail
                                           level on these databases
   scan shift                 every chain  21 top chains and the partition's 4, in   pass
                                           Verilator and four-state Icarus
   ========================== ============ ========================================= ========

The five worst flat hold endpoints at SS are all in the spine and all start at
input ports: ``scan_in[18]`` into ``u_sched.flit_data[547]`` (-26.0 ps),
``ack_seq`` into ``u_regs.link_ack_seq[37]`` (-19.4 ps), and ``fab_flit`` into
the ingress skid (-13.7 to -10.7 ps). The top's own sign-off run timed the
same endpoints at +4.2 ps. The port budgets count from the mean clock arrival
at the registers, and the flat mean takes in the partitions' registers, which
see the clock about 30 ps later than the spine's, so every input port's hold
window moves by that much in flat timing. No register-to-register path is
among the five worst, but the check does not list the worst such path apart,
so it is not known whether one misses.

On the earlier pair (the top of the second run, whose spine tree was matched
to the budget model's partition latency) the flat skew was 183 ps, with the
spine's ingress bank registers at 504 ps against 321 ps in the partitions. The
fourth run's spine tree was matched to the partition views' own latency, and
the spread is 87.0 ps.
