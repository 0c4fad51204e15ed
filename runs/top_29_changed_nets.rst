top_29_changed_nets
===================

A trial of the top's timing ECO with rounds that route only the nets that they change (commit eba99fa, the kept
nets' guides left in place), on the routed top and the quadrant of the release tree
(``release_1_0_make_signoff``), in a scratch tree with 12 threads. ``make top-eco`` restarted at the ECO's first
round. The quadrant's trial (``quad_19_changed_nets``) ran beside it with one router lock for both.

Rounds
------

=====================  ==========================  ==========================  ==========================
Corner                 Before the ECO              After round 1               After round 2
=====================  ==========================  ==========================  ==========================
SS setup               -74.5 ps (3)                +4.0 ps                     +8.1 ps
FF hold                -46.0 ps (138)              -38.5 ps (14)               -0.5 ps (1)
TT hold                -12.0 ps (3)                -10.0 ps (3)                +8.9 ps
=====================  ==========================  ==========================  ==========================

In the release the full reroutes left -10.8 ps and -23.2 ps of setup after rounds 1 and 2, and the last step had
to mend -23.2 ps with SLVT swaps. Here the second round's result kept its repair's setup.

Round 1 changed 879 nets. Its first try stopped in the router's third pass on a pin without access::

   [ERROR DRT-1231] Pin u_tick/tap_tick\[19\]$_SDFFE_PP0P_/SE does not have access point

The second try stripped the nets on that pin and routed 884 nets clean in five passes (21 minutes). Round 2
changed 125 nets and routed them in 17 minutes with two double-spacing places left in kept clock wires, and the fix
round changed 18 nets and routed them in 17 minutes the same way. The last step sped up two late leaves.

=====================  ==========================  ==========================
Figure                 Release (``top_28``)        This trial
=====================  ==========================  ==========================
SS setup               +7.0 ps                     +2.0 ps
FF hold                +2.3 ps                     +2.7 ps
TT hold                +8.8 ps                     +9.0 ps
ECO, router time       36 + 27 + 20 min            17 + 21 + 17 + 17 min
ECO, own time          about 113 min               about 96 min
=====================  ==========================  ==========================

The ECO took 145 minutes of wall time, 49 of them waiting for the router lock while the quadrant routed.

Sign-off
--------

``signoff run signoff/aff_top.toml`` on the ECO's database, with the release quadrant::

   figures: ... setup_slack_ns=0.001992 hold_slack_ns=0.002651 timed_endpoints=22813 ...
   SIGNOFF PASS aff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Port skew read 47.8 ps at FF (48.3 in the release), clock slew 50.7 ps at TT and the worst data slew 267.9 ps at SS.
Scan shift, the four-state check and the target scripts passed, and so did flat timing in both modes: setup +5.2
ps at SS and hold +2.7 ps at FF in both, with the quadrants' flops between -18.0 and +17.0 ps of the top's
registers. Sign-off took 39 minutes, the checks 19.

Memory
------

The two trials ran side by side, so their memory shows what the new order of ``make signoff`` asks for. With a
router and the top's sign-off running together, the machine used at most 37.8 GB, and at most 42.1 GB while the
top's final report ran beside the quadrant's router, of 47 GB.

Build time
----------

No ``make signoff`` ran from an empty ``build/`` at this commit. From the steps measured in this record,
``quad_19_changed_nets``, ``quad_16_make_signoff``, ``top_24_make_signoff`` and ``release_1_0_make_signoff``, it
comes to about 7.5 hours:

=========================================================  ===========  ======================================
Step                                                       Minutes      Source
=========================================================  ===========  ======================================
Quadrant placement, tree, routing, views                   105          ``quad_16_make_signoff``
Quadrant ECO (first round full, second on changed nets)    110          ``quad_19_changed_nets``
Top tree, routing and GDS, with the quadrant's B0 router   81           ``top_24_make_signoff``, plus 20
Top ECO on changed nets                                     96           this record
Top's B0 and its sign-off, beside the top's sign-off       61           ``release_1_0_make_signoff``
Total                                                      453
=========================================================  ===========  ======================================

The quadrant's sign-off and checks and its B0 run beside the top's build, and the top's sign-off and checks
(58 minutes) beside its B0. Routing only the changed nets took about 17 minutes off the top's ECO and 9 off the
quadrant's. The rest of the time is the router's: every pass covers the whole block, so a round costs 17 to 35
minutes whatever the number of nets, and a full build routes nine times.

Not done
--------

The top was not rebuilt on a quadrant of the new ECO, and no B0 ran on this database.
