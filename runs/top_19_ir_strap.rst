top_19_ir_strap
===============

The static drop that failed ``top_18_make_signoff`` (VSS 2.55%, VDD 1.86%, limit 1.5%) sits at
``clkbuf_4_15_0_clk_regs``, a BUFx24 of the register tree at x = 63.3 to 65.0 um, y = 196.8 um. The M5 lattice
of the top grid has a strap pair at x = 60.18/60.37 um, and the next pair (65.58/65.77 um) falls in the halo of
the west quadrant column, so pdngen keeps it only in the strips and the middle channel. The rails of the rows
between x = 60.5 um and the rows' end at 65.07 um are therefore fed from the west only.

The fix adds one M5 pair to the top grid, VSS at 64.50 um and VDD at 64.69 um, from ``top_pdn.tcl``. It ends
0.25 um short of the rows' end, so that both rails land on it: a first try at 64.96/65.15 um put the VDD strap
past the rails' ends and left VDD unchanged. The lattice already meets the other column edges within 1.7 um
(pairs at 281.58, 286.98 and 292.38 um).

The trial ran on the routed top of ``top_18_make_signoff``, with ``runs/top_19_ir_strap.tcl`` copying the
lattice pair at 60.24/60.43 um and all its vias to the new place, and OpenROAD's ``analyze_power_grid`` at TT
(signoff's own ``ir`` check was not run on it)::

   IR_ADD_STRAP=0   Worstcase IR drop: 1.82e-02 V   (VSS)    1.35e-02 V (VDD)
   IR_ADD_STRAP=1   Worstcase IR drop: 7.63e-03 V   (VSS)    6.74e-03 V (VDD)

=============  ======================  ======================
Supply         lattice only            with the added pair
=============  ======================  ======================
VSS            18.2 mV (2.60%)         7.6 mV (1.09%)
VDD            13.5 mV (1.93%)         6.7 mV (0.96%)
=============  ======================  ======================

The worst point stays at the same buffer. Without the pair, the analysis reads within 0.07 points of sign-off's
figures for the same database. pdngen run on the top floorplan with the new ``top_pdn.tcl`` places the pair at
exactly these coordinates (VSS 64.500 to 64.620 um, VDD 64.692 to 64.812 um). The pair has not yet been through
a full build, so its DRC and sign-off IR figures are still to come.
