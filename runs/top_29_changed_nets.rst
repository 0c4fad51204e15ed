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

(Figures follow when the run ends.)

Not done
--------

The top was not rebuilt on a quadrant of the new ECO, and no B0 ran on this database.
