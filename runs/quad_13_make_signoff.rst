quad_13_make_signoff
====================

``make signoff`` from a clean clone at commit f9b6a2d, quadrant part, with no change to the clone while it ran.
The quadrant's flow is the one of ``quad_12_signoff`` but for the ECO's hold margin, 12 ps in place of 4.

Steps and times (8 threads, the ECO on 14)::

   --- quad_place passed in 720 s
   --- quad_build passed in 5852 s         synthesis to GDS and views; detailed route 0 violations after 7 iterations
   --- quad_eco passed in 3836 s           timing ECO, data wires rerouted from their guides, clock wires kept
   --- quad_signoff passed in 493 s        SIGNOFF OPEN aff_quad (not signed off): 26 passed; open: slack, record
   --- quad_scan_shift passed in 105 s     SCAN SHIFT PASS: 4 chains, 6597 flops
   --- quad_xcheck passed in 18 s          XCHECK PASS: 7 control signals known in every cycle from the end of reset to cycle 400
   --- quad_targets passed in 6 s          6 passed, 0 failed

Base variant (flow's final report): setup -19.5 ps, hold -8.0 ps, as in ``quad_12_signoff``. The ECO::

   before the ECO    worst slack max -42.4   worst slack min -3.3   tns max -973.2
   [INFO RSZ-0032] Inserted 1337 hold buffers.
   after repair      worst slack max 10.2    worst slack min 12.0   tns max 0.0
   [INFO FLW-0932] 1366 cells new, resized or moved
   [INFO FLW-0933] 2679 nets changed
   detailed route    0 violations; 53 minutes, 24.0 GB peak
   final report      worst slack max -2.0    worst slack min -4.4

Sign-off (``build/signoff/aff_quad``)::

   slack | setup/func/SS | fail | -0.002016 ns, d_bank[1]$_DFF_P_/QN to g_bank[7].u_slice/port_address[7]$_SDFFE_PP0P_/D; 3 of 14233 endpoints miss
   slack | hold/func/FF  | fail | -0.004424 ns, g_bank[3].u_slice/scrub_tick[11]$_DFF_P_/QN to g_bank[3].u_slice/read_register[9]$_DFF_P_/SI; 2 of 14233 endpoints miss
   slack | hold/func/SS  | fail | -0.001698 ns, the same pair
   slack | hold/func/TT  | fail | -0.002484 ns, g_bank[2].u_slice/read_register[99]$_DFF_P_/QN to g_bank[2].u_slice/g_entry[1].stored_word[99]$_DFF_P_/D

=====================  =============================  ====================================================
Check                  ``quad_12_signoff`` (4 ps)     this run (12 ps hold margin)
=====================  =============================  ====================================================
setup at SS            +2.4 ps                        -2.0 ps (3 endpoints)
hold                   -2.3 SS, -2.9 TT, -4.1 FF      -1.7 SS, -2.5 TT, -4.4 FF (2 endpoints each)
hold buffers (ECO)     55                             1,337
cells                  39,912                         41,194
clocks                 slew 45.6 ps, port skew 49.1   slew 45.6 ps, port skew 49.8 ps at FF
IR drop                0.92%                          0.92%
DRC, LVS               clean                          clean
=====================  =============================  ====================================================

The larger margin bought 1,282 more hold buffers and moved nothing at the two endpoints that miss. The worst is a
scan hop with no buffer on it: ``scrub_tick[11]/QN`` straight to ``read_register[9]/SI`` (1 ps of wire), launched
from the register tree at 235.9 ps and captured through the slice's read gate at 264.9 ps at FF. The ECO's repair
read it at no less than +12 ps and the final report at -4.4 ps, so about 16 ps moved in the reroute, most likely in
the clock arrival of one of the two flops. That has not been checked on the two databases. The margin goes back
to 4 ps, which gave fewer buffers and better setup for the same misses. Spares (2.60%, no cell out of
reach), utilization at floorplan (53.0%), SLVT (14.4%) and pins pass.
