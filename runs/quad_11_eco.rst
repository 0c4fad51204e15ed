quad_11_eco
===========

The quadrant ECO (``make quad-eco``, commit 955203d) on the routed quadrant of the clean ``make signoff`` run
(``quad_10_signoff``), in a checkout of its own with a copy of that run's base results, 6 threads. It took 96
minutes, most of it in detailed routing, which rebuilt all 39,196 nets from their guides.

Here the ``evt_out_ready`` feed has one repeater, so nothing moved, and setup repair was allowed on its paths.
The clock slew step gave three ``d_bank`` clock pins two BUFx12 of their own. The data slew step put a buffer halfway along eight
nets, one of them a clock net (``clknet_3_2_0_clk_regs``, 21 leaf buffer inputs), because it looked only at
register clock pins; it now leaves clock nets alone. Repair added buffers and hold buffers (310 cells new,
resized or moved).

Sign-off on the result passes clocks and electrical, and fails only slack and record::

   setup/func/SS -0.011915 ns, evt_out_ready to u_output/g_entry[4].u_gate/u_icg/ENA; 5 of 14227 endpoints miss
   hold/func/SS -0.036101 ns, g_bank[1].u_slice/scrub_tick[2]$_DFF_P_/QN to g_bank[0].u_slice/read_register[46]$_DFF_P_/SI; 4 endpoints
   hold/func/FF -0.028742 ns, spare_1_sdfhx1/QN to g_bank[0].u_slice/g_entry[1].stored_word[91]$_DFF_P_/SI; 6 endpoints
   port_skew/func/SS/clk 0.033012 ns (at most 0.05), pass
   slew/func/TT 45.804 ps (at most 60), pass

Setup repair without buffering could not move the gate enables, whose 12 ps sit in the wire from the north pin.
Hold got worse on a few scan inputs, by up to 40 ps at SS, although repair had left every hold path with 4 ps
in hand on the old extraction. The clock nets were rerouted too, and their new wires are the likely cause; this
was not checked path by path. The ECO now keeps the clock wires unless the edits touch the net (not yet run).

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_10_signoff
     - quad_11_eco
   * - setup WNS, func SS
     - -13.1 ps, 5 endpoints
     - -11.9 ps, 5 endpoints
   * - hold WNS, func FF / SS
     - -7.8 / +6.3 ps
     - -28.7 / -36.1 ps
   * - port skew at SS
     - 69.0 ps, 20 registers over 50
     - 33.0 ps
   * - clock pins over 60 ps at TT
     - 3 (84.8 ps)
     - 0 (45.8 ps worst)
   * - pins over 320 ps
     - 10 (338 ps)
     - 0 (278 ps worst)
   * - placed cells
     - 39,503
     - 39,794
   * - IR drop
     - 0.99%
     - 0.97%
   * - DRC, LVS, routing check
     - pass
     - pass
