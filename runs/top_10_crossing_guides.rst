top_10_crossing_guides
======================

A diagnosis run on the global route of ``top_09_route1``, to find why the buses that cross a quadrant row
(``evt_in_q2/q3`` from the south edge, ``evt_out_q0/q1`` to the north edge) went round the quadrants on M2 to M5.
The quadrant's abstract blocks M1 to M6, so over a quadrant only M7 is free, and M7 runs vertically, which is the
direction these buses need.

We routed only the 128 nets into ``u_quad2`` and ``u_quad3`` (``set_nets_to_route``) from the routed tree's
database, with no overflow iterations, so that the first layer assignment shows::

   layers M2-M7     M3 overflow 16,884   M5 overflow 9,576   M7 demand 0
   layers M3-M7     M3 overflow 17,388   M5 overflow 9,072   M7 demand 0
   layers M4-M7     M3 demand 27,836 (below the range)       M7 demand 0
   layers M6-M7     M5 demand 28,196 (below the range)       M7 demand 2,013

The 2D route goes straight over the near quadrant, but the layer assignment keeps the vertical run on the vertical
layer nearest the pins (the repeater's M1 in the south strip, the quadrant pin's M5), even where the quadrant
leaves that layer no capacity, and even below the layer range. The overflow iterations then move the nets round
the quadrants, which is the 370 um detour of ``top_09_route1`` (about 700 ps on one net). ``-resistance_aware``
with the timing loaded and all nets counted critical changed nothing. With the repeaters taken out, so that a net
runs from the M7 port straight to the M5 quadrant pin, every net got M7 guides, but half of them still went on M5
and then round the quadrants after the iterations (373 um for a 160 um drop).

The fix is a hook after global routing (``top_crossing_guides.tcl``) that gives each two-pin net whose ends lie
below and above one quadrant new guides: a via stack at each end, a jog on M6 outside the quadrant, and one M7 run
over it. On this database it rewrote 236 nets, and the detailed router read the guides without a warning.
