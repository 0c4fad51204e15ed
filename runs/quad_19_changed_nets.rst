quad_19_changed_nets
====================

Trials of the quadrant's timing ECO with rounds that route only the nets that they change, on the routed base
database of the release tree (``release_1_0_make_signoff``), in a scratch tree. Each ECO ran with 14 threads.
A top ECO ran beside it (``top_29_changed_nets``), and the two shared one router lock, so the times below give
both the ECO's own time and the time it waited for the lock.

Up to release 1.0 each of the two rounds routed every data net again, about 52 minutes of routing a round, and
the whole ECO took 119 minutes (``quad_16_make_signoff``). The reroute moved every wire, so the first round's
result always missed somewhere and the second round always ran.

Guides of the kept nets
-----------------------

The first round changed 160 nets (77 cells new, resized or moved). Routed alone, with every other net keeping its
wires and losing its guides as in B0, the route kept nine shorts on M2 between a routed net and a kept one
through five passes, and the script stopped::

   [INFO FLW-0968] 5_eco_1_route: 476 places in kept wires by the router's own check: Short 9 {Metal Spacing} 467
   [INFO FLW-0965] 5_eco_1_route: 9 violations on routed nets, 6 without a clock net, 0 nets without wires

The router leaves a net with wires alone in its first three passes, and in its later passes it can tear up only
a net that has guides. With the kept nets' guides left in place, the same five passes on the same database
ended clean in 25 minutes::

   passes:      0      1      2      3      4
   violations:  1474   523    515    6      0
   [INFO FLW-0965] 5_eco_1_route_keep: 0 violations on routed nets, 0 without a clock net, 0 nets without wires

Trial 1: both rounds route their changed nets
---------------------------------------------

At commit eba99fa (guides kept for every kept net), make quad-eco ran both rounds that way.

=============================  ==========================  ==========================  ==========================
Corner                         Before the ECO              After round 1               After round 2
=============================  ==========================  ==========================  ==========================
SS setup                       -27.2 ps (2)                -2.3 ps (1)                 -1.6 ps (1)
FF hold                        -21.2 ps (1)                -42.9 ps (13)               +6.9 ps
TT hold                        +6.4 ps                     -28.3 ps (2)                +14.1 ps
=============================  ==========================  ==========================  ==========================

Round 2 changed 130 nets, which routed clean in five passes (18 minutes in the router), and its result read
+6.9 ps of hold at FF against the 7 ps that the repair aimed at. The last step slowed seven early leaves and
found no cell to speed up on ``d_address[5]``. The ECO took 76 minutes, 14 of them waiting for the lock.

Sign-off failed::

   FAIL  slack   fail setup/func/SS: -0.000981 ns (at least 0), quad_id[1] to d_address[5]$_DFF_P_/D
   FAIL  clocks  fail port_skew/func/SS/clk: 0.053006 ns (at most 0.05), g_bank[3].u_slice/entry_valid[0]$_SDFF_PP0_/CLK
                 at 0.4967, mean 0.4437; 6 of 783 port registers over
   SIGNOFF FAIL aff_quad (not signed off): 26 passed; failed: slack, clocks

The clock path of ``entry_valid[0]`` against the release database at SS shows the cause::

   release:  42.5  350.7 ^ clkbuf_3_3_0_clk_regs/Y    79.4  430.1 ^ clock_wire10574/Y   ... 506.2 at CLK
   trial 1:  41.2  349.5 ^ clkbuf_3_3_0_clk_regs/Y   101.2  450.7 ^ clock_wire10574/Y   ... 530.6 at CLK

``clock_wire10574`` is a buffer that the first round puts halfway along a long leaf wire, and its input net
``clknet_3_3_0_clk_regs`` is one of the round's changed nets. Routed alone among the kept wires it came out with
5,277 ohms against 4,062 in the release, at about the same capacitance (28.1 against 28.5 fF). The round also
took the clock nets' guides with it, so the router tore up kept clock wires to mend their 467 double-spacing
places. So the first round, whose clock nets change, routes every data net again as before, only the second
round routes its changed nets alone, and the kept clock nets lose their guides.

Trial 2: round 1 as released, round 2 routes its changed nets
-------------------------------------------------------------

The second trial took the release's first-round database (the same script and inputs, 160 nets changed, every
data net routed again) and ran the second round with the rule above, by make with the round loop started at 2 in
the scratch tree. Its repair changed 133 nets, as in the release. The first try stopped at once on a pin without
access::

   [ERROR DRT-1231] Pin previous_word\[54\]$_SDFF_PN0_/SE does not have access point

The second try stripped five nets on that cell and routed 138 nets in five passes (35 minutes, with the top's
sign-off on the same cores), and left 153 double-spacing places in kept clock wires, which the rule accepts::

   [INFO FLW-0968] 5_eco_2_route: 153 places in kept wires by the router's own check: {Metal Spacing} 153
   [INFO FLW-0965] 5_eco_2_route: 0 violations on routed nets, 0 without a clock net, 0 nets without wires

=============================  ==========================  ==========================  ==========================
Figure                         Release (``quad_17``)       Trial 1                     Trial 2
=============================  ==========================  ==========================  ==========================
ECO after its rounds, SS setup +1.7 ps                     -1.6 ps                     +1.7 ps
ECO after its rounds, FF hold  +3.6 ps                     +6.9 ps                     +4.4 ps
Sign-off setup (SS)            +1.8 ps                     -1.0 ps                     +1.7 ps
Sign-off hold (FF)             +6.5 ps                     +7.0 ps                     +6.2 ps
Port skew at SS                45.1 ps                     53.0 ps                     45.5 ps
Clock slew at TT               57.4 ps                     58.7 ps                     57.3 ps
Verdict                        SIGNOFF PASS                SIGNOFF FAIL                SIGNOFF PASS
=============================  ==========================  ==========================  ==========================

The second trial's sign-off::

   figures: ... setup_slack_ns=0.001711 hold_slack_ns=0.00616 timed_endpoints=28718 ...
   SIGNOFF PASS aff_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its second round took 3 minutes of repair, 3 and 35 minutes of routing in two tries and 13 minutes for the last
step, the final report, the GDS and the views. Without the waits for the lock, and with the first round's full
reroute (about 56 minutes in ``quad_16_make_signoff``), the ECO comes to about 110 minutes against 119, so at the
quadrant the saving is small. The router's passes each cover the whole block whatever the number of nets
(7 to 9 minutes at 14 threads), and a pin without access costs a second try.

B0 on the second trial
----------------------

``make b0-quad`` then ran on the second trial's database under the new B0 stage keys, which took the patched copy,
the B0 synthesis and the ECO as new stages. The ECO changed the same 16 nets as in ``b0_03_quad``, but their route,
with every kept net's guides cleared as B0 was signed off, failed its own check after three passes::

   [INFO FLW-0968] 5_b0_route: 154 places in kept wires by the router's own check: {Metal Spacing} 153 Short 1
   [ERROR FLW-0966] 5_b0_route: violations Short: net:x_data\[39\] net:b0_new_count_high_n

The short lies on M2 between a B0 net and a kept data net, the case that the kept guides mend in the timing
rounds. The second try, which strips only nets on pins without access, was stopped, and B0 was not signed off
on this database. So a ``make signoff`` at this commit is expected to stop at the quadrant's B0 route.

The same 16 nets, routed by hand with the kept data nets' guides (``ECO_ROUTE_KEEP_GUIDES=data``) and five
passes, came out clean, with 153 double-spacing places in kept clock wires only::

   [INFO FLW-0965] 5_b0_route_data: 0 violations on routed nets, 0 without a clock net, 0 nets without wires

B0's make rules do not use that mode yet, and that route was not signed off.

Not done
--------

Neither trial built the top on its quadrant, and the top's B0 did not run on either level's trial. The trials
were run by hand in a scratch tree, and the second one started from the release's round-1 database instead of
routing it again.
