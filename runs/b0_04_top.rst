b0_04_top
=========

The top's B0 on the A0 of ``top_28_make_signoff``, first inside that ``make signoff`` (clean clone at commit
7d6d5f4) and then, for its routing, by hand in the same tree.

The write bit
-------------

In ``b0_02_top`` the two B0 gates that read the write bit hung on its A0 net ``memory_write``, an INVx1 that
already drove three OA211 inputs across 40 um. With the two new loads, one of them 19.5 um from the logic, its wire
grew from 9.6 to 18.8 fF and its slew at SS from 182 to 355.7 ps, over the limit of 320 ps at six pins (read with
OpenSTA on the sign-off SPEF of both databases). The ECO now gives the bit a spare inverter of its own
(``write_copy``, on a spare INVx8) on the most lightly loaded net that carries its inverse. ``b0_nets.py`` finds that
net by simulation as before and takes, of the nets of that function, the one with the fewest loads: here
``net15367``, the output of a BUFx2 with one load. On the A0 of ``top_27_fix_round``, placement estimates after the
ECO read 38 ps on the new net, 137 ps on ``net15367`` and 160 ps on ``memory_write``, which keeps its A0 loads
(a trial outside the flow, in a scratch folder).

In the make signoff
-------------------

The ECO found the same nets on the new A0 and allocated 16 spare gates in clusters 95, 94, 91 and 99, with the
lock-lost flop on ``spare_95_sdfhx1`` (2.7 ps before the registers' mean at SS). ``b0_nets.py`` passed its checks of
the B0 next states against the patched RTL on 8,192 random draws. The route of the 33 changed nets then failed the
route script's own check after three router passes::

   [INFO DRT-0199]   Number of violations = 542.     (pass 1)
   [INFO DRT-0199]   Number of violations = 148.     (pass 2)
   [INFO DRT-0199]   Number of violations = 147.     (pass 3)
   [INFO FLW-0968] 5_b0_route: 147 places in kept wires by the router's own check: {Metal Spacing} 146 Lef58CutSpacingTable 1
   [INFO FLW-0965] 5_b0_route: 1 violations on routed nets, 1 without a clock net, 0 nets without wires
   [ERROR FLW-0966] 5_b0_route: violations Lef58CutSpacingTable: net:b0_lock_kept ...

The place is a V4 cut spacing between two vias of ``b0_lock_kept`` at (45.29, 156.86) um. The second try of the
recipe strips only nets on pins without access, so it would have routed the same way. It was stopped, and the
run's B0 sign-off and layer comparison then read the B0 of the earlier tree (the layer comparison failed on nine
layers below M1, since the A0 had moved two cells since). Neither result stands for this B0.

Seven router passes
-------------------

The same route with the router's last iteration at 6 in place of 2 (14 threads, from the same global route, in a
scratch folder) was clean::

   [INFO DRT-0199]   Number of violations = 542.     (pass 1)
   [INFO DRT-0199]   Number of violations = 148.     (pass 2)
   [INFO DRT-0199]   Number of violations = 147.     (pass 3)
   [INFO DRT-0199]   Number of violations = 146.     (passes 4 to 7)
   [INFO FLW-0968] 5_b0_route: 146 places in kept wires by the router's own check: {Metal Spacing} 146
   [INFO FLW-0965] 5_b0_route: 0 violations on routed nets, 0 without a clock net, 0 nets without wires

The fourth pass removed the cut spacing place, and every place left is the clock nets' double spacing in kept
wires, as in the earlier B0 runs. The seven passes took 20 minutes, the last four about a minute each, at up to
21.7 GB. The route script now takes the last iteration from ``ECO_ROUTE_END_ITER``, which the top's B0 sets to 6
(``B0_TOP_ROUTE_END_ITER``), and the quadrant's B0 and the top's fix round keep 2.

That database went into the tree of the make signoff as the B0 route, and ``make b0-top`` then ran only
``do-finish`` and ``do-gds`` (7 minutes). ``make layer-compare`` on that tree::

   quadrant: layer compare passed: no layer below M1 differs (M1 to M6 and their vias changed)
   top:      layer compare passed: no layer below M1 differs (M1 to M7 and their vias changed)

``signoff run signoff/aff_top_b0.toml --record`` on that tree, with the record row taken out of the pending list::

   equiv registers pass 4873 of 4873 registers' next states proved equal to the synthesised netlist
   frozen placement, clock_tree, base_layers, pins, outline pass 0 changes
   goals cells_added, cells_removed, cells_resized, cells_moved pass 0 (at most 0)
   slack setup/func/SS pass 0.006243 ns, evt_in_q2_data[47] to u_quad2/evt_in_data[47]
   slack hold/func/FF pass 0.002327 ns, spare_39_sdfhx1/QN to spare_38_sdfhx1/SI
   clocks port_skew/func/FF/clk pass 0.048292 ns; slew/func/TT pass 52.541 ps
   electrical slew/func/SS pass 0 pins over; worst spare_91_nand2x2/B 0.3118 ns (at most 0.32)
   ir drop/VDD pass 1.0724 %
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aff_top_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

This is a sign-off of a B0 that was routed by hand outside the make run, with the route setting that the
repository now holds. The worst data slew is now on ``memory_write_data[1]`` at the spare NAND2 of the clear
(311.8 ps against 320), a net that B0 also loads, with 8 ps to spare.
