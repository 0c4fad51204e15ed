top_28_make_signoff
===================

``make signoff`` in a clean clone at commit 7d6d5f4, with ``build/`` copied from the tree of
``top_27_fix_round`` (its ``signoff`` and ``check`` folders left out), on 15 cores. Nothing was copied into the
clone and no pending row was changed in it. The commit changes the top's round of last fixes
(``top_eco_fix.tcl``): a hold margin on the quadrants' outputs and a pull of cells that lie out of the spares'
reach (``top_spare_reach.tcl``), and the top's B0 (a spare inverter for the write bit, ``b0_04_top``). By the
stage keys, the quadrant's A0 rebuilt nothing (quadrant placement 101 s, then 1 to 3 s a step), and the top reran
its fix round, the last step, the final report and GDS (1,585 s). The quadrant's B0 was built again, since the
route script of changed nets had changed since its last run (``b0_03_quad``).

The fix round on the second round's database and extraction::

   worst slack max -23.2    worst slack min -17.2                  (before)
   [INFO FLW-0928] 2 clock nets with pins over 55 ps at TT: 3 buffers to far loads
   [INFO FLW-0934] data slew on net15482: 2 pins, buffer at (421.88, 78.36) um
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   worst slack max -23.2    worst slack min 2.3                    (after its hold repair)
   [INFO FLW-0933] u_registers/place8333 23.2 um from a full spare set at (283.3, 170.5) um: moved by (0.5, 3.7) um toward the flop at (285.5, 187.8) um
   [INFO FLW-0933] u_registers/place8330 22.5 um from a full spare set at (283.8, 168.3) um: moved by (1.6, -2.0) um toward the flop at (292.5, 157.5) um
   [INFO FLW-0936] 0 of 37038 cells beyond 20.0 um of a full spare set after legalization
   [INFO FLW-0926] 21 cells new, resized or moved
   [INFO FLW-0927] 38 nets changed
   [INFO FLW-0968] 5_eco_fix_route: 151 places in kept wires by the router's own check: {Metal Spacing} 151
   [INFO FLW-0965] 5_eco_fix_route: 0 violations on routed nets, 0 without a clock net, 0 nets without wires

With the quadrants' early derate at 0.92 for the hold repair, it found four endpoints where ``top_27_fix_round``
found three, and added 15 buffers in place of 14. The router's three passes took 7.6, 6.6 and about 6 minutes on 12
threads, at up to 20.4 GB. The last step then made the same swaps as in ``top_27_fix_round`` (five SLVT swaps on
the two setup misses, two late leaves to SLVT), and the ECO's timing read::

   corner slow setup 7.0 ps, corner fast hold 2.3 ps, corner typical hold 8.8 ps

Sign-off (``signoff run signoff/aff_top.toml`` in the run, 2,126 s)::

   slack setup/func/SS pass 0.006964 ns, evt_in_q2_data[47] to u_quad2/evt_in_data[47]
   slack hold/func/FF pass 0.002327 ns, spare_39_sdfhx1/QN to spare_38_sdfhx1/SI
   clocks slew/func/TT pass 52.541 ps (at most 60), u_tick/seen_tick[22]$_SDFF_PP0_/CLK; 0 of 4949 pins over
   clocks port_skew/func/FF/clk pass 0.048336 ns (at most 0.05); 0 of 575 port registers over
   electrical slew/func/SS pass 0 pins over; worst u_sample_arbiter/place8263/A 0.282 ns (at most 0.32)
   ir drop/VDD pass 1.0723 % (at most 1.5), drop/VSS 0.82 %
   mutants all 30 of 30 caught; control 16 of 20 caught (at least 70%: 80%), survivors 90, 91, 101, 109
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS aff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own folder, which has no locked copy beside it.
The quadrant's sign-off in the same run (435 s) gave ``SIGNOFF PASS aff_quad: 28 passed`` (setup +1.774 ps at SS,
hold +6.532 ps at FF, port skew 45.1 ps, clock slew 57.4 ps, record 17 of 17).

The project's checks on this top::

   scan-shift-top   passed (403 s)
   xcheck-top       passed (66 s)
   targets-top      7 passed, 0 failed; spares 3.20% of cell area; 0 of 37038 cells out of reach
   flat-timing      func SS: setup +13.1 ps, hold +7.4 ps; func FF: setup +210.5 ps, hold +2.3 ps;
                    shift SS: setup +128.6 ps, hold +9.4 ps; shift FF: setup +424.5 ps, hold +1.4 ps;
                    quadrant flops -26.0 to +9.7 ps from the top's registers (limit 30)

Flat hold at FF was -1.2 ps in both modes in ``top_27_fix_round``, from ``u_quad2/stat_misroute`` into
``u_registers/count_pulse[10]``. The cause lies in the quadrant's view: ``write_timing_model`` writes one table for
each arc, from the late path, so the top times hold from a quadrant's output with the late clock path (268.2 ps from
``clk`` to that output at FF in the quadrant alone, against 260.8 ps on the early path). The fix round's margin
covers that difference. The view itself is unchanged, and the shift-mode hold at FF keeps only 1.4 ps in flat
timing.

==========================  ========================  ========================
Check                       ``top_27_fix_round``      this run
==========================  ========================  ========================
setup at SS                 +7.0 ps                   +7.0 ps
hold at FF                  +2.3 ps                   +2.3 ps
port skew at FF (limit 50)  48.3 ps                   48.3 ps
clock slew at TT (limit 60) 52.5 ps                   52.5 ps
spare reach                 2 cells out, 23.2 um      0 cells out
flat hold at FF             -1.2 ps                   +2.3 ps (func), +1.4 ps (shift)
verdict                     OPEN (record only)        PASS
==========================  ========================  ========================
