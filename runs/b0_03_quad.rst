b0_03_quad
==========

The quadrant's B0 built and signed off inside the ``make signoff`` of ``top_28_make_signoff`` (clean clone at
commit 7d6d5f4). Its scripts and its A0 were those of ``b0_01_quad``, and it ran again because the route script
of changed nets now makes three router passes where it made two, which changes the stage's key.

The ECO mapped the patched logic onto 7 spare gates, moved loads of ``x_entry[12]``, ``x_entry[13]`` and
``suppress`` to them, and routed 16 nets while 35,854 kept their wires::

   [INFO DRT-0199]   Number of violations = 207.     (pass 1)
   [INFO DRT-0199]   Number of violations = 165.     (pass 2)
   [INFO DRT-0199]   Number of violations = 165.     (pass 3)
   [INFO FLW-0968] 5_b0_route: 165 places in kept wires by the router's own check: {Metal Spacing} 165
   [INFO FLW-0965] 5_b0_route: 0 violations on routed nets, 0 without a clock net, 0 nets without wires

The step took 2,352 s, the third pass included. Sign-off (``signoff run signoff/aff_quad_b0.toml`` in the run,
321 s)::

   equiv registers pass 6542 of 6542 registers' next states proved equal to the synthesised netlist
   frozen placement, clock_tree, base_layers, pins, outline pass 0 changes
   goals cells_added, cells_removed, cells_resized, cells_moved pass 0 (at most 0)
   slack setup/func/SS pass 0.001739 ns; hold/func/FF pass 0.006535 ns (goal at least 0.005)
   clocks port_skew/func/SS/clk pass 0.045134 ns; slew/func/TT pass 57.396 ps
   electrical slew/func/SS pass 0 pins over; worst place6228/A 0.2715 ns
   PASS  record       17 of 17 items passed
   SIGNOFF PASS aff_quad_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures lie within 2% of the row that ``signoff run --record`` wrote for ``b0_01_quad``'s database, so the
record check passed in the run itself.
