quad_09_eco
===========

The second try of the scripted ECO (``make quad-eco``) on the routed quadrant of run ``quad_07_route2``, after the
first one (``quad_08_eco``) was stopped for memory. It ran with 6 threads and no cap, and still did not get through
detailed routing as planned::

   [ERROR DRT-1231] Pin u_table/g_region\[2\].stored\[12\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin g_bank\[1\].u_slice/g_entry\[1\].stored_word\[71\]$_DFF_P_/SE does not have access point

The router stopped in its third iteration on two pins of untouched nets, 11.5 and 15.7 um from the nearest
changed cell, so removing the wires of the neighbours of the changed cells would not have reached them. The ECO
now removes every signal wire after the incremental global route, and the router rebuilds the whole quadrant from
the guides (39,134 nets, 82 minutes at 6 threads, 15,479 violations after the first iteration, 0 at the end).

The edits were those of ``quad_08_eco``: the three repeaters of the ``evt_out_ready`` feed moved onto a straight
line under the port, a BUFx12 on the ``d_bank`` clock pins and one more leaf buffer, buffers halfway along five
nets that the extraction still showed over the slew limit (``place5638/A`` among them), 22 buffers from
``repair_design``, threshold and pin swaps from setup repair, and 51 hold buffers.

``signoff run signoff/aff_quad.toml`` on the result passes clocks and electrical, which failed on
``quad_07_route2``, and everything else but slack and record::

   setup/func/SS -0.006964 ns, cfg_burst_ticks[0] to r_burst_limit[11]$_DFF_P_/D; 3 of 14221 endpoints miss
   hold/func/FF -0.020367 ns, g_bank[4].u_slice/scrub_tick[11]$_DFF_P_/QN to g_bank[4].u_slice/read_register[29]$_DFF_P_/SI; 2 endpoints
   hold/func/SS -0.010148 ns, the same path

The setup miss on the gate enables behind ``evt_out_ready`` is gone. The new misses come from the rerouting of
every net: the repair saw the old extraction, and two scan inputs and three input-port paths moved by up to
25 ps once all wires were new. A second round on this database, with only the touched nets rerouted, would be
small, but it was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_07_route2
     - quad_09_eco
   * - setup WNS, func SS
     - -47.8 ps, 68 endpoints
     - -7.0 ps, 3 endpoints
   * - hold WNS, func FF
     - -7.1 ps, 7 endpoints
     - -20.4 ps, 2 endpoints (-10.1 ps at SS)
   * - clock pins over 60 ps at TT
     - 3 (96.8 ps)
     - 0
   * - data pins over 320 ps
     - 3 (448 ps)
     - 0
   * - placed cells
     - 39,200
     - 39,289
   * - IR drop
     - 0.72%
     - 0.71%
   * - DRC, LVS, routing check
     - pass
     - pass
