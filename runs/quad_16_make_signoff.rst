quad_16_make_signoff
====================

``make signoff`` from a clean clone at commit e8fa64b, quadrant part, with no change to the clone while it ran
and an empty build folder. It is the first build with the one-hot ``d_bank`` copies, the output queue's entry
gates without ``evt_out_ready``, the scan order after the tree, the tree step's halfway move of leaf buffers and
the ECO in two rounds, each timed at each corner on its own extraction.

Steps and times (placement and tree on 8 threads beside the top's placement on 6, routing and ECO on 14)::

   --- quad_place passed 891 s
   --- quad_cts passed 435 s             leaf hops 5,289 to 782, 409 hold buffers, 1,050 repair cells
   --- quad_build passed 4950 s          global route 25 min, detailed route 0 violations after 7 iterations
   --- quad_eco passed 7130 s            two rounds, each with a full reroute of the data nets (about 55 min)
   --- quad_signoff FAILED 477 s         SIGNOFF FAIL aff_quad: 24 passed; failed: slack, clocks, goals; open: record
   --- quad_scan_shift passed 97 s       4 chains
   --- quad_xcheck passed 14 s
   --- quad_targets passed 4 s

ECO rounds
----------

Each line is the ECO's own timing of a routed database, one corner a session, on its own extraction::

   routed base         SS setup -27.2 ps (2)   FF hold -21.2 ps (1)
   round 1 repair      12 clock nets with pins over 55 ps at TT, 5 clock buffer inputs over 100 ps,
                       15 slew buffers, 35 hold buffers; 77 cells, 160 nets; repair read +5.3 / +7.2 ps
   round 1 rerouted    SS setup -1.0 ps (1)    FF hold -19.8 ps (7)   TT hold -4.7 ps (1)
   round 2 repair      62 hold buffers; repair read +4.7 / +7.1 ps
   round 2 rerouted    SS setup +1.7 ps        FF hold +3.6 ps        TT hold +13.9 ps

Sign-off read +1.674 ps of setup and +3.578 ps of hold on the same database, so the ECO's timing and
sign-off's agree within 0.1 ps after a reroute. The first round's reroute cost 27 ps of hold because its
clock-slew buffers (``clock_slew10565`` adds 33.6 ps ahead of eight registers of ``clkbuf_leaf_36_clk_regs``)
were timed without wires, and a scan hop from ``g_bank[4]`` into one of those registers then missed by 19.8 ps.
The second round mended it, and its own reroute moved hold by 3.5 ps.

Sign-off
--------

::

   slack  | every item passes; the check fails only because the pending row aff_quad:slack has nothing under it
   clocks | port_skew/func/SS/clk 51.1 ps (at most 50), o_pass$_SDFF_PN0_/CLK at 391.6 ps, mean 442.7 ps; 2 of 783
   goals  | hold_slack_func_FF_ns 0.003578 (at least 0.005)
   record | open: runs/signoff.csv gets its row from the first passing run

Routing, DRC, LVS, IR (0.99% on VSS, 0.91% on VDD), electrical (worst data slew 271.5 ps), clock slew (57.4 ps
at TT) and the 30,987 um2 outline pass. 35,916 cells are placed, against 41,194 in ``quad_13_make_signoff``,
which came before the scan order after the tree.

=====================  =============================  ==========================================
Check                  ``quad_13_make_signoff``       this run
=====================  =============================  ==========================================
setup at SS            -2.0 ps (3 endpoints)          +1.7 ps
hold at FF             -4.4 ps (2 endpoints)          +3.6 ps (goal 5 ps)
port skew              49.8 ps at FF                  51.1 ps at SS (2 registers)
clock slew at TT       45.6 ps                        57.4 ps
placed cells           41,194                         35,916
ECO time               64 min, one round              119 min, two rounds
=====================  =============================  ==========================================

Causes seen
-----------

* Global routing detours leaf clock nets in the channels between the bank macros. The global router applies the
  clock layer range to the tree's upper nets only, and routes the leaf nets as data nets, so under congestion one
  leaf of ``g_bank[5]``'s entry gate went about 80 um round a channel for a register 19 um away (44.5 fF against 6.1
  fF by placement estimate, 103.9 ps of wire at FF, 311 ps of slew). At global routing 87 register clock pins on 18
  nets were over 55 ps, most in ``g_bank[2]``. The ECO's first round buffers them, which is what cost the hold
  above. Not fixed at the cause.
* The base's worst setup path ran from ``g_bank[4].u_slice/use_entry[1]`` into ``x_entry[13]`` through three hold
  buffers added before routing, one a BUFx2 driving 15 loads at 173 ps of slew. The ECO's repair took it out of the
  worst paths.
* ``o_pass`` and ``o_valid`` sit on ``clkbuf_leaf_9_clk_regs``, the earliest leaf of the flops (46 ps before their
  mean at SS). The tree step balances branches only within about 45 ps.

Follow-up on this database
--------------------------

The ECO now ends with a step that needs no routing (``eco_vt_hold.tcl``, commits 545b04d and fa90ede). It swaps
cells between the kit's LVT, SLVT and RVT flavours, which share footprint and pins, so the wires and their
extraction stay as they are. Hold paths under 6 ps at FF get slower flavours, picked on the fast extraction and
kept only where the paths through the cell keep 1 ps of setup at SS. A leaf buffer whose flops arrive more than
40 ps before the flops' mean at SS takes the slower flavour, about 8 ps later. On the round-2 database of this run
it swapped five data cells (FF hold 3.6 to 6.5 ps) and four leaf buffers, ``clkbuf_leaf_9_clk_regs`` among them,
with the ECO's timing at SS setup +1.8 ps, FF hold +6.5 ps and TT hold +13.9 ps. The sign-off of that database is
in ``quad_16_vt_trial``. It has not run inside ``make signoff``.
