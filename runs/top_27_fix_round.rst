top_27_fix_round
================

``make signoff`` in a clean clone at commit 71e44b3, with ``build/`` from ``top_26_vt_setup``, and with the B0
scripts of commit ea41bb9 copied into the clone before its B0 steps. The commit adds a round of last fixes to the
top's ECO after its second round (``eco_5_fix``, ``top_eco_fix.tcl``), whose changed nets alone are routed, and
the last step then works on its result. The quadrant was taken as built (``quad_18_make_signoff``), and the top
reran only the fix round, the last step, its final report and GDS.

The fix round on the second round's database and extraction::

   worst slack max -23.2    worst slack min -17.2                  (before)
   [INFO FLW-0928] 2 clock nets with pins over 55 ps at TT: 3 buffers to far loads
   [INFO FLW-0934] data slew on net15482: 2 pins, buffer at (421.88, 78.36) um
   worst slack max -23.2    worst slack min 2.3                    (after its hold repair)
   [INFO FLW-0926] 18 cells new, resized or moved
   [INFO FLW-0927] 32 nets changed
   [INFO FLW-0963] 38393 nets keep their wires; 32 nets to route
   [INFO FLW-0968] 5_eco_fix_route: 151 places in kept wires by the router's own check: {Metal Spacing} 151
   [INFO FLW-0965] 5_eco_fix_route: 0 violations on routed nets, 0 without a clock net, 0 nets without wires
   corner slow setup -23.2 ps, corner fast hold +2.3 ps, corner typical hold +8.8 ps

The router's two passes took about 10 minutes each on 12 threads, against 25 to 35 minutes for each round's full
reroute. One of the three chain buffers isolates the 101 um wire from ``clknet_leaf_187_clk_regs`` to the SRAM of
``u_histogram1``, and no register clock pin was over 55 ps at TT afterwards by our own reading of the typical
extraction. The last step then took the setup misses to +20.7 and +10.5 ps with five SLVT swaps and found no hold
endpoint under its target::

   corner slow setup 7.0 ps, corner fast hold 2.3 ps, corner typical hold 8.8 ps

Sign-off (``signoff run signoff/aff_top.toml`` in the run, 1802 s)::

   slack setup/func/SS pass 0.006964 ns, evt_in_q2_data[47] to u_quad2/evt_in_data[47]
   slack hold/func/FF pass 0.002327 ns, spare_39_sdfhx1/QN to spare_38_sdfhx1/SI
   clocks slew/func/TT pass 52.541 ps (at most 60), u_tick/seen_tick[22]$_SDFF_PP0_/CLK
   clocks port_skew/func/FF/clk pass 0.048337 ns (at most 0.05), u_tick/seen_tick[22]$_SDFF_PP0_/CLK
   electrical slew/func/SS pass 0 pins over; worst u_sample_arbiter/place8263/A 0.282 ns (at most 0.32)
   ir drop/VDD pass 1.0723 % (at most 1.5)
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  levels       1 of 1 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN aff_top (not signed off): 28 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, faults

In the clone, the pending rows for slack, clocks, electrical and levels were taken out before the sign-off step,
since the ECO's own timing showed them met. Every check passed, and only the record row stayed open, because
``runs/signoff.csv`` had no row for the top.

=========================== ========================  ========================  ========================
Check                       ``top_25_make_signoff``   ``top_26_vt_setup``       this run
=========================== ========================  ========================  ========================
setup at SS                 -23.2 ps                  +6.3 ps                   +7.0 ps
hold at FF                  -6.8 ps                   -3.0 ps                   +2.3 ps
port skew at FF (limit 50)  52.3 ps                   pass                      48.3 ps
clock slew at TT (limit 60) 75.3 ps (5 pins)          75.3 ps (5 pins)          52.5 ps
data slew at SS (limit 320) 344.3 ps (2 pins)         344.3 ps (2 pins)         282 ps
verdict                     FAIL                      FAIL                      OPEN (record only)
=========================== ========================  ========================  ========================

Not closed here: port skew keeps only 1.7 ps of margin at FF, on the tick unit's late leaves, whose cause (long
wires balanced by delay stages at SS) stays in the tree step. Hold at FF keeps 2.3 ps, on a spare flop's scan
input. The target scripts found two repair buffers out of the spares' reach (22.5 and 23.2 um), and flat timing
read hold -1.2 ps at FF from a quadrant output (``top_28_make_signoff`` gives the cause).

Record
------

``signoff run signoff/aff_top.toml --record -j 4`` on the same database, in the same clone with the record row
taken out of the pending list, wrote the top's 17 figures to ``runs/signoff.csv`` and gave::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aff_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

This is a sign-off of the database that the ``make signoff`` at 71e44b3 built, run by hand after it. Its route
script has changed since (three router passes), so a ``make signoff`` at a later commit routes the fix round
again.
