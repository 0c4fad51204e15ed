top_26_vt_setup
===============

``make signoff`` in a clean clone at commit 5f5e98f, with ``build/`` from ``top_25_make_signoff``. The commit gives
the ECO's last step two new rules (the SLVT flavour on the cells of setup misses, checked for hold in a third
session at the fast corner, and at the top the SLVT flavour on leaves more than 40 ps after the registers' mean at
FF) and makes the top's copies of the quadrant's views change only with their content. The quadrant reran its last
step and wrote the same views (``quad_18_make_signoff``), so the top kept its tree, routing and ECO rounds and
reran only the last step, its final report and GDS (``top_eco`` 446 s).

The last step on the second round's database::

   [INFO FLW-0988] late leaf clknet_leaf_194_clk_regs at 414.1 ps against the flops' 371.3 ps
   [INFO FLW-0988] late leaf clkbuf_leaf_194_clk_regs_split_net at 420.0 ps against the flops' 371.3 ps
   [INFO FLW-0991] u_tick/seen_tick[45]$_SDFF_PP0_/D: hold -12.2 to -2.3 ps
   [INFO FLW-0992] 4 cells to a slower flavour
   [INFO FLW-0999] u_quad1/cfg_phase_tol[9]: setup -23.2 to 20.7 ps
   [INFO FLW-0999] u_quad2/evt_in_data[45]: setup -7.5 to 10.6 ps
   [INFO FLW-0989] 5 cells to the fastest flavour
   [INFO FLW-0997] 5 of 5 setup swaps kept at the fast corner
   [INFO FLW-0986] 2 late leaf swaps kept at the fast corner
   corner slow setup 6.3 ps, corner fast hold -3.0 ps (1 endpoint), corner typical hold 8.9 ps

A trial of the step by hand with the late-leaf threshold at 25 ps took seven leaves and left -3.2 ps, so the
threshold stays at 40 ps. We did not look into why. One likely reason is that earlier leaves also move the
registers' mean, from which the input budgets count.

Sign-off (24 passed)::

   fail hold/func/FF: -0.003044 ns, evt_in_q3_data[45] to u_tick/seen_tick[45]$_SDFF_PP0_/D; 1 of 10816
   fail slew/func/TT: 75.291 ps (at most 60), spare_109_sdfhx1/CLK; 5 of 4949 pins over
   fail slew/func/SS: 2 pins over; worst _37_/C 0.3443 ns (at most 0.32), _29_/B 0.3443 ns
   fail pending/*: nothing fails under the pending row aff_top:levels: remove the row
   SIGNOFF FAIL aff_top (not signed off): 24 passed; failed: levels; open: slack, clocks, electrical, record

The ECO's own timing agrees with sign-off's: setup +6.3 ps at SS and hold -3.0 ps at FF, against +6.304 and
-3.044 ps in sign-off.

==========================  ========================  ========================
Check                       ``top_25_make_signoff``   this run
==========================  ========================  ========================
setup at SS                 -23.2 ps (2 endpoints)    pass
hold at FF                  -6.8 ps (1 endpoint)      -3.0 ps (1 endpoint)
port skew at FF (limit 50)  52.3 ps (4 registers)     pass
clock slew at TT            75.3 ps (5 pins)          75.3 ps (5 pins)
data slew at SS             344.3 ps (2 pins)         344.3 ps (2 pins)
==========================  ========================  ========================

The remaining misses need new cells, which the last step cannot add, so a round of fixes routed on its own nets
follows the second round (``top_27_fix_round``). The B0 steps of this run were stopped: the quadrant's B0 logic
was known to be wrong (``b0_01_quad``) and its router ran beside another one.
