top_12_guides_outside
=====================

A detailed route of the clean top (global route of ``top_11_signoff``) with the crossing guides of commit fb77852,
which keep M6 and M7 two gcells outside a quadrant's edge and let only the pin's own layer reach the pin. The
guides were written again on the saved global route (236 nets), and the router ran with 10 threads and at most
20 iterations. It plateaued as before and was stopped after iteration 5::

   top_11_signoff   51691, 1786, 1286, 240, 207, 195, ... 190
   this run         51756, 1766, 1293, 228, 193, 189

So the stack in the edge gcell was not the cause. The progress report after iteration 5 puts 133 of the 189
violations at the same place on every north quadrant, 85 to 90 um from its west side, on its south edge (in the
middle channel, 102) and on its north edge (37), mostly shorts and spacing on M5 to M7 against the quadrant and
the M7 straps, and 28 in the south strip about 140 um from the south quadrants' west side::

   Short net:net671 inst:u_quad2 (153.205, 165.568) M6
   Short net:net684 inst:u_quad2 (154.272, 307.253) M5
   Short net:VDD inst:u_quad1 net:net8342 (435.445, 9.920) M6

``top_09_route1``, routed without the guides, converged at those places. Which quadrant pins sit there, and why
the router cannot reach them from M7, has not been looked at yet. No GDS or sign-off came from this run.
