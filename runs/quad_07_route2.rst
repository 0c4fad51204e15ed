quad_07_route2
==============

A second pass from the clock tree, with two fixes for run ``quad_06_route1``: the post-CTS hook moves each leaf
buffer next to its registers (116 moved), and repair at global route keeps 15% of slew and 10 ps of setup in
hand. The clock slew misses fell from 41 pins (252 ps) to 3 (96.8 ps at ``d_bank[0]/CLK``), the data slew misses
from 28 to 3, and hold at FF from -28.9 to -7.1 ps. Setup got worse::

   fail setup/func/SS: -47.8 ps, 68 endpoints, evt_out_ready to u_output/g_entry[*].u_gate/u_icg/ENA
   fail hold/func/FF: -7.1 ps, 7 endpoints, worst g_bank[6].u_slice/scrub_tick[11] to g_bank[7].u_slice/read_register[20]/SI

In the worst path the input delay of 550 ps counts from the registers' mean clock arrival (483 ps), so
``evt_out_ready`` arrives at 1,033 ps, crosses the core from its north pin in two long wire buffers and reaches
the gate enable at 1,274 ps. The gate's own clock arrives at 1,322 ps, about 160 ps before the registers it
feeds, and the gate wants 66 ps of setup. The output queue's gated branches were balanced up to their registers,
so the gates themselves sit early in the tree, and moving the leaf buffers took away the little lateness that had
saved the path in run 1. Detailed routing took 63 minutes (15,475 violations after the first iteration, none at
the end). Global routing already read -51.9 ps, and the run went on to detailed routing without being judged
again there, for lack of time.

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_06_route1
     - quad_07_route2
   * - setup WNS, func SS
     - -0.6 ps, 1 endpoint
     - -47.8 ps, 68 endpoints, TNS -1.54 ns
   * - hold WNS, func FF
     - -28.9 ps, 21 endpoints
     - -7.1 ps, 7 endpoints
   * - clock pins over 60 ps at TT
     - 41 (252 ps)
     - 3 (96.8 ps)
   * - data pins over 320 ps at SS
     - 28 (344 ps)
     - 3 (448 ps)
   * - hold buffers
     - 5,887
     - 5,971
   * - clock insertion, mean SS / FF
     - 478 / 239 ps
     - 484 / 244 ps
   * - DRC, LVS, IR drop
     - pass, pass, 0.72%
     - pass, pass, 0.72%

The remaining misses go to a scripted ECO on this routed database. About 0.7 hold buffers per scan flop remain
on the scan chains, which are stitched across clock branches. A chain order that follows the tree would need far
fewer; it has not been tried.
