run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,result
quad_01_first_place,aff_quad,3_place,-117.6,-129724.5,-8.2,not run,not run,,,flow checks failed (spare supplies); scan chains not traced through repair buffers
quad_02_place_repair,aff_quad,3_place,-4.9,-206.4,-2.6,not run,not run,16725,35580,flow and floorplan checks pass; signoff early PARTIAL with nothing failed
quad_03_density_035,aff_quad,3_4 (stopped),-26.1,-6257.6,not read,not run,not run,16815,,flow view at repair; PLACE_DENSITY 0.35 did not converge and 0.55 stays
quad_04_outline,aff_quad,3_place,25.5,0.0,-0.3,not run,not run,16908,35818,outline from the current synthesis; 12 um spare grid; all checks pass; signoff early PARTIAL with nothing failed
top_01_first_place,aff_top,3_place,27.6,0.0,-9.3,not run,not run,131721,29731,functional view; flow view -190.6 (scan_en into u_quad1); quadrant views shared one library name; pass-through fence not held
top_02_fences,aff_top,3_place,-520.7,-22890.4,-7.9,not run,not run,131914,31098,broadcast logic spread along the middle channel
top_03_fence_divergence,aff_top,3_3 (failed),,,,not run,not run,,,GPL-0304 with fences and channel blockages; fences dropped
top_04_channel_keepouts,aff_top,3_place,-56.7,-179.6,-9.4,not run,not run,131742,29660,cfg_* into the east quadrants unbuffered (1.16 ns slew)
top_05_quad_pin_slew,aff_top,3_place,-3.2,-6.1,-9.9,0 (scratch global route),not run,131875,30080,evt_out_ready into u_quad0 and u_quad1 (quadrant setup 318 ps); flow view -206.3
top_06_quad_outline,aff_top,3_place,20.5,0.0,-10.1,0 (scratch global route),not run,137236,29958,quadrant views of the 215.73 x 150.12 outline; worst path a pass-through output behind an unmoved inverter
top_07_passthrough_cones,aff_top,3_place,77.6,0.0,-9.9,not run,not run,137234,29949,evt_out_ready into u_quad0 and u_quad1; flow view -155.0 (scan_en into u_quad1)
top_08_supply_connect,aff_top,3_place,77.6,0.0,-9.9,not run,not run,137234,29949,supplies joined after placement (7460 open before); signoff early PARTIAL with nothing failed
quad_05_regions16,aff_quad,3_place,53.6,0.0,-8.0,not run,not run,16192,35975,REGIONS 16; outline 215.73 x 143.64 from its synthesis; X loop 137.5; SLVT 15.6%; spares 2.8%; all checks pass
quad_06_route1,aff_quad,6_final,-0.6,-0.6,-28.9,0,0,16871,39062,sign-off FAIL: setup 1 endpoint (rst_n into a gate enable); hold 21 endpoints at FF; 41 clock pins over 60 ps slew at TT; 28 data pins over 320 ps; DRC LVS IR pass
quad_07_route2,aff_quad,6_final,-47.8,-1540,-7.1,0,0,16874,39200,sign-off FAIL: setup 68 endpoints (evt_out_ready into output-queue gate enables); hold 7 endpoints at FF; 3 clock pins and 3 data pins over slew; DRC LVS IR pass
top_09_route1,aff_top,6_final,-354.8,-23561,-35.7,0,1 (routing check; DRC deck 0),,37058,sign-off FAIL on slack clocks electrical routing ir levels record; DRC deck LVS power equivalence gatesim pass; crossing buses routed round the quadrants on M2-M5
quad_08_eco,aff_quad,5_eco (stopped),not read,not read,not read,not run,433 (30% of first pass),,,timing ECO on quad_07_route2 stopped in its first detailed-route pass at 20 GB; placement estimate +53.5 ps on the gate enables; no routed result
top_10_crossing_guides,aff_top,5_1_grt (diagnosis),not read,not read,not read,0,not run,,,layer assignment keeps crossing nets on M3/M5 over the quadrants; M7 guides after global routing (236 nets); detailed route of the test stopped for memory
quad_09_eco,aff_quad,6_final (ECO),-7.0,-12.5,-20.4,0,0,16881,39289,ECO on quad_07_route2 with every net rerouted from its guides; sign-off passes clocks and electrical; slack misses 3 setup and 2 hold endpoints
quad_10_signoff,aff_quad,6_final,-13.1,-33.6,-7.8,0,0,16901,39503,clean make signoff at c22133d; SIGNOFF OPEN on slack clocks (port skew 69 ps) electrical (10 balance pad inputs 338 ps) record; spares 11 cells up to 20.8 um
quad_11_eco,aff_quad,6_final (ECO),-11.9,-33.7,-36.1,0,0,16924,39794,ECO on quad_10_signoff with every net rerouted; sign-off passes clocks and electrical; slack misses 5 setup and 6 hold endpoints (scan inputs)
top_11_signoff,aff_top,6_final (router capped),-69.0,-162.8,-2.9,0,390 (routing check; 8 shorts),,37120,clean make signoff at c22133d; detailed route stalled at 190 violations and was capped at five iterations; sign-off FAIL on routing drc lvs; IR 1.11% passes; crossing guides took setup from -343 to -69 ps
top_12_guides_outside,aff_top,5_2_route (stopped),not read,not read,not read,0,189 (router after 6 iterations),,,crossing guides with the stack outside the quadrant edge on the global route of top_11_signoff; the router plateaued as before; violations 85-90 um from the west side of each north quadrant
top_13_guides_free_columns,aff_top,5_2_route,not read,not read,not read,0,0 (router after 7 iterations),,,crossing guides on free M7 columns with four-row bands at each end on the global route of top_11_signoff; 102 of 113 top_12 violations lay within 0.3 um of an M7 strap pair
top_14_crossing_buffers,aff_top,5_1_grt,-25.4,-52.8,-124.0,0,not run,,,from top_11's global placement: BUFx8 at 108 crossing quadrant outputs and spare clock chains; outputs +4.5 ps (from -68.4); a net crossing u_quad2 sideways reads 893 ps of slew
top_15_detour_buffers,aff_top,5_1_grt,-157.9,-276.5,-137.6,0,not run,,,detour buffers for 60 loads across a quadrant's width and spares off chain ends; spare clock chains laid over the quadrants heap at their edges (spare clock 540 ps late); a placement buffer hides one crossing output (-38.9 ps)
top_16_spare_ways,aff_top,5_1_grt,-65.2,-95.4,-199.0,0,not run,,,"spare clock chains along macro-free ways but laid from the pin: their long first wires overload one leaf (158 fF, 638 ps) and an SRAM on it misses hold by 186 ps; crossing outputs all met"
quad_12_signoff,aff_quad,6_final (ECO),2.4,0.0,-4.1,0,0,16926,39912,make signoff from a clean clone at ef7bd4d; ECO keeping clock wires; SIGNOFF OPEN on slack (hold -2.3 SS -4.1 FF at 2 endpoints) and record only; spares reach pass; scan shift xcheck targets pass
top_17_routed,aff_top,6_final,-0.7,-0.7,-23.3,0,0,132589,36697,hooks of b39a44d from top_16's placement with chains from the leaf; routes clean in 7 iterations; sign-off passes routing DRC LVS IR port skew; open slack clocks electrical (no ECO)
top_18_make_signoff,aff_top,6_final (ECO),9.8,0.0,0.2,0,0,132667,37739,make signoff top part (clean clone at ef7bd4d with the top's hook commits to 4c8fcdd); after the ECO setup hold data slew routing DRC LVS pass; FAIL ir 2.55%; open clock slew port skew; scan shift and xcheck pass; spare reach 42 cells and flat timing (quadrant flops 36-64 ps late) fail
top_19_ir_strap,aff_top,6_final (trial),,,,,,,,one M5 strap pair at the west quadrant column's edge copied onto top_18's routed grid: static drop VSS 2.60% to 1.09% and VDD 1.93% to 0.96% (analyze_power_grid at TT); added to top_pdn.tcl; no full build yet
top_20_eco_clocks,aff_top,6_final (ECO),-17.6,-27.9,-3.1,0,0,132648,37466,ECO on top_18's base with clock-pin slew repair and a balance on the extracted wires: clock slew 217.4 to 62.2 ps (1 pin) and port skew 53.6 to 32.2 ps; flat quadrant flops -27.0 to +10.4 ps (pass); setup -17.6 ps and hold -3.1 ps after reroute; flat setup -62.1 ps; IR unchanged (old grid)
quad_13_make_signoff,aff_quad,6_final (ECO),-2.0,-5.7,-4.4,0,0,17020,41194,"make signoff from a clean clone at f9b6a2d; ECO hold margin 12 ps put in 1337 hold buffers; SIGNOFF OPEN on slack (setup -2.0 ps at 3 endpoints; hold -4.4 ps FF at 2 endpoints, a scan hop with no buffer that lost about 16 ps in the reroute) and record; scan shift xcheck targets pass"
top_21_make_signoff,aff_top,6_final (ECO),-2.1,-3.4,-16.5,0,0,132669,37656,make signoff from a clean clone at f9b6a2d; SIGNOFF FAIL on slack (output setup -2.1 ps; hold -16.5 ps FF at 2 endpoints) and data slew (18 scan-enable pins up to 395 ps); open clock slew (188 ps 38 pins) and port skew (59.3 ps FF); IR 1.43% DRC LVS routing pass; scan shift xcheck targets (spare reach included) pass; flat timing fails (quadrant flops 44-64 ps late; setup -57.0 ps)
flat_view_correlation,aff_top,6_final (re-timed),-28.9,-47.3,-16.5,not run,not run,,,"top_21 and quad_13 databases re-timed: view-based and flat timing differed by 44.4 ps on u_quad3/evt_in_valid (view arcs without derates, from an ideal edge); views with derated check tables over the pin transition agree with flat within 1.5 ps on inputs, 3.1/7.3 ps on outputs; flat port budgets use a quadrant flop as reference (47-50 ps SS); no build or signoff with the new views"
quad_14_eco_rounds,aff_quad,ECO trial on quad_13's ECO database,-2.0,-5.7,-4.4,not run,not run,,,per-corner ECO timing sessions equal sign-off's figures (SS setup -2.0 hold -1.7; TT hold -2.5; FF hold -4.4 ps); a database written after extract_parasitics gave 600000 router shorts; routing only 22 changed nets left 357 then 262 violations after two 20-minute passes and was stopped
top_22_scan_enable,aff_top,4_cts (route stopped later),+1.3,0.0,+10.0,0,not run,,,four input_open copies merged into one flop by synthesis (keep on the signal only); scan enable tree 139 buffers removed 151 leaves 15 branches; detailed route stopped by the memory guard
top_23_spare_sinks,aff_top,4_cts (trial),,,,not run,not run,,,spare flops as ordinary tree sinks: spares -58 to +272 ps of the registers' mean (against -114 to +283) and registers spread from about 60 to 110 ps; not kept
top_23_new_views,aff_top,5_1_grt,-104.5,-208.2,+10.0,0,not run,,,quadrant views with derated check tables from quad_15_scan_order's base; four input_open flops; scan enable tree 148 removed 153 leaves 15 branches; setup -104.5 ps at u_quad1/evt_out_ready (quadrant built before the output queue change)
quad_15_scan_order,aff_quad,ECO round 1 (route restarted),-72.1,,-47.1,0,not run,16835,35980,"scratch build: scan chains reordered after the tree (leaf hops 5326 to 782, tree hold buffers 5254 to 1277, timing repair buffers 10246 to 6405); routed base setup -72.1 ps SS (evt_out_ready into the output queue gates, RTL changed after this build) and hold -47.1 ps FF (a leaf at the end of a long wire, 223.6 ps); ECO round 1 repair 228 cells; its route stalled at 399 violations with the clock nets fixed and was restarted with their guides"
quad_16_make_signoff,aff_quad,6_final (ECO),+1.7,0.0,+3.6,0,0,16682,35916,"make signoff from a clean clone at e8fa64b (quadrant part); routed base SS -27.2 FF hold -21.2 ps; two ECO rounds each a full reroute (round 1 reroute cost 27 ps of hold through unrouted clock-slew buffers); ECO timing equals sign-off within 0.1 ps; SIGNOFF FAIL on port skew (51.1 ps SS at o_pass; limit 50), the 5 ps FF hold goal (3.6 ps) and the stale pending slack row; scan shift xcheck targets pass; leaf clock nets detoured in the bank channels at global route (87 pins over 55 ps)"
quad_16_vt_trial,aff_quad,6_final (ECO + Vt step),+1.8,0.0,+6.5,0,0,16682,35916,"eco_vt_hold.tcl by hand on quad_16_make_signoff's round-2 database: 5 data cells and 4 early leaf buffers to RVT, no routing; SIGNOFF OPEN with every check passing (port skew 45.1 ps, FF hold 6.5 ps) and only the record row open"
quad_18_make_signoff,aff_quad,6_final (ECO),+1.8,0.0,+6.5,0,0,16682,35916,"quadrant part of make signoff at 445fce7 and at 5f5e98f, build carried over by stage keys: at 445fce7 nothing rebuilt, at 5f5e98f only the ECO's last step and its views reran and wrote the same views; SIGNOFF PASS aff_quad (28 passed) both times; scan shift xcheck targets pass"
top_25_make_signoff,aff_top,6_final (ECO),-23.2,-30.7,-6.8,0,0,132897,38122,"make signoff at 445fce7, top rebuilt from its tree on quad_17's views; ECO routed base -74.5/-46.0 ps, after two rounds -23.2/-16.7, last step -23.2/-6.8; SIGNOFF FAIL: levels (stale pending row); open slack, clock slew 75.3 ps TT (5 pins), port skew 52.3 ps FF, data slew 344 ps (2 pins), record; DRC LVS IR (1.07%) routing mutants pass; scan shift xcheck pass; spare reach fails (2 cells, 23.2 um); flat timing func -23.0/-6.2 ps, quadrant flops -26.1 to +9.6 ps"
top_26_vt_setup,aff_top,6_final (ECO),+6.3,0.0,-3.0,0,0,132897,38122,"make signoff at 5f5e98f on top_25's build: only the ECO's last step reran (SLVT on setup misses, late tick leaves to SLVT); setup and port skew pass; open hold -3.0 ps FF (1 endpoint), clock slew 75.3 ps TT (5 pins), data slew 344 ps (2 pins), record; levels row stale"
b0_01_quad,aff_quad,B0 6_final,+1.8,0.0,+6.5,0,0,16682,35916,"first B0 through routing and sign-off, in make signoff at 445fce7: only the 15 changed nets routed (two passes, 165 kept-wire places all on clock nets' double spacing); cells added removed resized moved 0, frozen DRC LVS slack pass; FAIL equiv and rtl (16 count bits of the write-back word), gatesim, cfg_enable port buffer; logic fixed in 386104f (equiv 6542 of 6542 before routing), not yet routed"
top_27_fix_round,aff_top,6_final (ECO),+7.0,0.0,+2.3,0,0,132897,38140,"make signoff at 71e44b3 on top_26's build: a round of last fixes after the second ECO round (clock chains to far loads, data slew buffer, hold repair; 32 changed nets routed alone in two passes) then the last step; SIGNOFF OPEN aff_top with all 28 checks passing and the record row open (pending rows for slack clocks electrical levels removed in the clone); port skew 48.3 ps FF, clock slew 52.5 ps TT, IR 1.07%; scan shift xcheck pass; spare reach fails (2 cells 23.2 um); flat timing hold -1.2 ps FF"
b0_02_top,aff_top,B0 6_final,+6.8,0.0,+2.3,0,0,132897,38140,"first top B0 through routing, on top_27's A0 and b0_01's quadrant: lock-lost flop on spare_95 (2.7 ps before the registers' mean) and 15 spare gates; 32 changed nets routed alone, clean only with a third router pass (leaf_reset[13] against VSS after two); SIGNOFF FAIL on electrical alone (data slew 355.7 ps at 6 spare-gate pins), 28 passed incl. equivalence frozen slack clocks DRC LVS mutants; layer comparison: no layer below M1 differs at either level"
top_28_make_signoff,aff_top,6_final (ECO),+7.0,0.0,+2.3,0,0,132899,38141,"make signoff at 7d6d5f4 on top_27's build: the quadrant rebuilt nothing; the top reran its fix round (quadrant outputs' hold repaired with an early derate of 0.92 on the quadrants' arcs: 4 endpoints, 15 buffers; 2 cells pulled into the spares' reach; 38 changed nets routed alone in three passes) and the steps after it; SIGNOFF PASS aff_quad (28) and SIGNOFF PASS aff_top (29, record included): port skew 48.3 ps FF, clock slew 52.5 ps TT, IR 1.07%; scan shift xcheck targets (0 cells out of spare reach) pass; flat timing passes (hold FF +2.3 ps func, +1.4 ps shift)"
b0_03_quad,aff_quad,B0 6_final,+1.7,0.0,+6.5,0,0,16682,35916,"quadrant B0 in make signoff at 7d6d5f4 (same scripts and A0 as b0_01_quad, three router passes): 16 changed nets routed alone, 165 kept-wire places all clock double spacing; SIGNOFF PASS aff_quad_b0 (29, record included): equivalence 6542 of 6542, frozen layout, 0 cells added removed resized moved, hold +6.5 ps FF"
b0_04_top,aff_top,B0 6_final,+6.2,0.0,+2.3,0,0,132899,38141,"top B0 on top_28's A0: the write bit on a spare INVx8 of its own (16 spare gates, lock-lost flop spare_95 2.7 ps before the registers' mean); in make signoff at 7d6d5f4 the route of 33 changed nets failed its own check after three passes (one V4 cut spacing place inside b0_lock_kept); seven passes by hand on the same tree routed clean (146 kept-wire places, all clock double spacing); signoff run --record: SIGNOFF PASS aff_top_b0 (29), worst data slew 311.8 ps, 0 cells added removed resized moved, equivalence 4873 of 4873; layer comparison: no layer below M1 differs at either level"
release_1_0_make_signoff,aff_quad aff_top,6_final (ECO) and B0 6_final,+7.0,0.0,+2.3,0,0,132899,38141,"make signoff in a clean clone at 3b0bc69 with build/ from top_28's tree: top fix round rerun by its key, both B0 levels by date; SIGNOFF PASS aff_quad (28), aff_top (29), aff_quad_b0 (29), aff_top_b0 (30), each record included; layer comparison, flat timing, scan shift, four-state and targets pass at both levels; 21 of 21 steps passed in 159 min"
quad_19_changed_nets,aff_quad,6_final (ECO),+1.7,0.0,+6.2,0,0,,35916,"trials of ECO rounds that route only their changed nets, on the release tree: both rounds so, with every kept net's guides: clean routes but SIGNOFF FAIL on setup -1.0 ps and port skew 53.0 ps SS (a changed clock net 30% more resistive, its leaf 21.8 ps later); first round routing every data net as released and the second its 133 changed nets alone (kept clock nets' guides cleared): SIGNOFF PASS aff_quad (28), setup +1.7 ps, hold +6.2 ps FF, port skew 45.5 ps; scan shift, four-state and targets pass; B0 on it: route check failed after three passes (one M2 short, x_data[39] against a B0 net, guides cleared), not signed off"
top_29_changed_nets,aff_top,6_final (ECO),+2.0,0.0,+2.7,0,0,,38108,"trial on the release tree: every ECO round routes only its changed nets with every kept net's guides (879, 125 and 18 nets; a second try after a pin without access); SIGNOFF PASS aff_top (29, record included): setup +2.0 ps, hold +2.7 ps FF, port skew 47.8 ps FF, clock slew 50.7 ps TT; scan shift, four-state, targets and flat timing pass (func setup +5.2 ps SS, hold +2.7 ps FF); ECO 96 min of its own against about 113"
top_30_make_signoff,aff_quad aff_top,6_final (ECO) and B0 6_final,+6.2,0.0,+0.2,0,0,,,"make signoff in a clean clone at 7d9a177 with build/ from the release tree: quadrant ECO rerun (second round on 133 changed nets), the top rebuilt from its tree on the quadrant views before the ECO beside the quadrant ECO; SIGNOFF PASS aff_quad (28, setup +1.711 hold +6.16 ps, as in quad_19 trial 2), SIGNOFF PASS aff_quad_b0 (29; 16 nets routed clean at the first try with the data nets guides and five passes); SIGNOFF FAIL aff_top on port skew 54.9 ps FF (u_tick/seen_tick[46], 5 of 575 over), setup +6.217 hold +0.245 ps; flat timing passes (setup +13.8 hold +0.2 ps); top B0 sign-off still running at landing, with port skew 54.9 ps and setup -26.3 ps into u_quad1/cfg_enable failed"
top_31_make_signoff,aff_quad aff_top,6_final (ECO) and B0 6_final,+4.8,0.0,+2.3,0,0,,38121,"make signoff in a clean clone at 0481c89 with build/ from top_30: the top's fix round puts a buffer at the loads of the tick unit's late branch (net9494) and SLVT on the path into u_quad1/cfg_enable (A0 33.9 to 76.5 ps for B0); 21 passed, 0 failed, 97 min; SIGNOFF PASS aff_quad (28), aff_quad_b0 (29), aff_top (29, record included; setup +4.834 hold +2.28 ps, port skew 38.6 ps FF against 54.9), aff_top_b0 (30; setup +5.562 hold +2.28 ps, data slew 317.7 ps); flat timing passes (setup +13.8, hold +2.3 ps FF); layer comparison passes"
top_32_axi_port,aff_quad aff_top,quadrant 6_final (ECO) and B0 6_final; top 6_final (ECO),+1.2,0.0,-6.8,0,0,,,"both levels from an empty build/ for the AXI4-Lite port mend (4da160e, then 912f480 after the Yosys-read estimator merge fault): quadrant build 2 h 54 min to the end of its ECO; SIGNOFF PASS aff_quad (29, setup +1.711 hold +6.16 ps) and aff_quad_b0 (30, +1.734 and +6.407 ps), scan shift, four-state and targets pass; SIGNOFF FAIL aff_top (28 passed): hold -6.8 ps FF on spare_19_sdfhx1 to spare_20_sdfhx1/SI after the fix round route, record (exceptions 14 against 12), setup +1.24 ps; top B0 stopped on a renamed register (mended at 59e81f6), flat timing and layer comparison not finished"
top_34_make_signoff,aff_quad aff_top,6_final (ECO) and B0 6_final,+5.1,0.0,+2.4,0,0,,,"both levels from an empty build/ (make signoff at 48f864a, the top's ECO at 6ec2122 with two hold rounds after the fix round and its last step twice); quadrant ECO ended at 2 h 53 min, top ECO at 5 h 02 min; SIGNOFF PASS aff_quad (29, setup +1.711 hold +6.16 ps), aff_quad_b0 (30, +1.734 and +6.407 ps), aff_top (29, record written; setup +5.112 hold +2.372 ps, port skew 28.8 ps SS); top scan shift, four-state and targets pass; flat timing FAIL on hold -0.2 ps shift FF (pt_in_valid to u_passthrough/stage1_valid); SIGNOFF PASS aff_top_b0 (30, record written; setup +5.195 hold +2.384 ps); layer comparison passes"
top_35_flat_reading,aff_top,"6_final (ECO) of top_34, flat timing only",,,+2.4,,,,,"OpenSTA sessions on the top_34 layout: flat timing's shift runs passed no rising clock edge through a clock gate (stock ICG Liberty condition with scan_en at 1; 24,046 of 31,416 register clock pins) and counted port budgets from a register chosen among the quadrants' flops and the memories' pins too; with both mended the reference registers and register sets equal the top sign-off's, shift hold at FF -0.2 to +2.4 ps; seen to fail on a -5 ps budget, an SDC without the package and a Liberty without the condition"
top_36_make_signoff,aff_quad aff_top,6_final (ECO) and B0 6_final,+5.1,0.0,+2.4,0,0,,38326,"make signoff at 94a7922 (flat timing reads constraints and clock gates as the top's sign-off) with build/ carried over from top_34 by its stage keys, no stage rebuilt; 21 passed, 0 failed, 76 min; SIGNOFF PASS aff_quad (29, setup +1.711 hold +6.16 ps), aff_quad_b0 (30), aff_top (30, record compared; setup +5.112 hold +2.372 ps), aff_top_b0 (31, record compared; +5.195 and +2.384 ps); flat timing passes (shift hold +2.4 ps FF); layer comparison passes"
