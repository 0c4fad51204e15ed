top_13_guides_free_columns
==========================

A detailed route of the clean top (global route of ``top_11_signoff``) with the crossing guides written again by
the guide hook of this commit, at 8 threads and at most 20 iterations.

Diagnosis
---------

The violations of ``top_12_guides_outside`` were read against the top's supply grid. The M7 straps come in pairs
of 0.544 um with 0.096 um between them every 10.8 um from x = 2.0 um, 1.184 um of M7 in each period, and a gcell
is 0.57 um wide. Of the 113 violations that the progress report after iteration 5 gives with a box, 102 lie
within 0.3 um of a strap pair (16.5% of the die's width). The cluster 85 to 90 um from the west side of each north
quadrant is where the south quadrant's evt_out bus (pins at 84.96 to 91.20 um on its north edge) meets the pair at
x = 153.2 um (u_quad0 to the north edge over u_quad2) and 380.0 um (u_quad1 over u_quad3), and the short at
(435.4, 9.9) is the pair at 434.0 um. Each crossing net had one guide column for its M7 run, the column of its
quadrant pin, so a run whose column lay under a strap pair had no M7 track at all, and the router's search left
the guides and ended on the quadrant's M6 obstruction and the quadrant's supply pins::

   Short net:net671 inst:u_quad2 (153.205, 165.568) M6
   Short net:net671 net:VDD (153.205, 165.568) M6

Fix
---

The guide hook counts the free M7 tracks of each gcell column (a track is lost within the layer's spacing of a
strap) and gives each run the nearest column where at most every other free track is taken; 80 of the 236 nets
move off their pin's column. Each end's stack and M6 jog get a band of four gcell rows outside the quadrant, so
that an M6 strap pair (0.672 um) cannot fill them either, and a side with several cells within 30 um shares one
box of guides (two three-pin nets on this global route).

Result
------

::

   [INFO FLW-0940] 238 nets crossing a quadrant get M7 guides (2 with more than two pins, 80 off their pin's column); 0 crossing nets are left to the global router

   iteration        0      1      2     3    4    5    6
   top_12         51756   1766   1293   228  193  189  (stopped)
   this run       12572   1547   1068    40    5    5    0

The router finished with no violations after 7 iterations in 37 minutes (2218 s, 19.4 GB, with a quadrant flow
running beside it). The five left after iteration 5 were in the west strip's cells, none at a quadrant edge.
M7 carries 43,929 um of wire. No GDS or sign-off came from this run: the next run builds the top again from
placement with the buffers of ``top_14_crossing_buffers``.
