quad_12_signoff
===============

``make signoff`` from a clean clone at commit ef7bd4d (the checkout of ``signoff_steps.sh`` at that commit), quadrant
part. Everything the quadrant reads is the same at ef7bd4d and at d3eacc4, which was pulled into the clone
before its top stages began (only top files, docs and records changed in between; see ``top_18_make_signoff``).

Steps and times (8 threads)::

   --- quad_build passed in 5506 s         synthesis to GDS and views; detailed route 50 min, 0 violations
   --- quad_eco passed in 4599 s           timing ECO, every data wire rerouted from its guides, clock wires kept
   --- quad_signoff passed in 398 s        SIGNOFF OPEN aff_quad (not signed off): 26 passed; open: slack, record
   --- quad_scan_shift passed in 92 s      SCAN SHIFT PASS: 4 chains, 6597 flops
   --- quad_xcheck passed in 16 s          XCHECK PASS: 7 control signals known in every cycle from the end of reset to cycle 400
   --- quad_targets passed in 6 s          6 passed, 0 failed

Base variant (flow's final report): setup -19.5 ps, TNS -50.3 ps, hold -8.0 ps. The spare clusters of this commit
(spread evenly, at most 20 um apart) were routed here for the first time.

The ECO (``5_eco.log``)::

   before the ECO    worst slack max -42.4   worst slack min -3.3   tns max -973.2
   [INFO FLW-0930] evt_out_ready feed: 1 repeaters, none moved
   [INFO RSZ-0032] Inserted 55 hold buffers.
   after repair      worst slack max 10.2    worst slack min 4.0    tns max 0.0
   [INFO FLW-0932] 84 cells new, resized or moved
   [INFO FLW-0933] 159 nets changed
   [INFO FLW-0935] 38452 nets to route again from their guides

Sign-off of the ECO variant (``build/signoff/aff_quad``), every check but two passing:

=====================  =============================  ====================================================
Check                  quad_11_eco (clock wires       this run (clock wires kept)
                       rebuilt)
=====================  =============================  ====================================================
setup at SS            -11.9 ps                       +2.4 ps (evt_out_ready to an output gate enable)
hold                   -36.1 ps SS, -28.7 ps FF        -2.3 ps SS, -2.9 ps TT, -4.1 ps FF (2 endpoints each)
clocks                 pass                           pass: slew 45.6 ps, port skew 49.1 ps, skew 82.1 ps
electrical             pass                           pass
IR drop                0.97%                          0.92%
DRC, LVS, routing      pass                           pass
spares (targets.py)    11 cells up to 20.8 um         2.65% of cell area, 0 of 38,949 cells out of reach
=====================  =============================  ====================================================

Worst hold at FF (func), a scan hop inside a bank slice::

   0.2364 ^ g_bank[3].u_slice/scrub_tick[11]$_DFF_P_/CLK
   0.2735 v g_bank[3].u_slice/read_register[9]$_DFF_P_/SI      data arrival
   0.2648 ^ g_bank[3].u_slice/read_register[9]$_DFF_P_/CLK     (gated read clock)
   0.2776   library hold time, uncertainty 8 ps                 slack -0.0041 ns

The flow's final report after the ECO read the same figures (setup 2.5 ps, hold -4.1 ps): the ECO's repair aimed
at +4.0 ps (QUAD_ECO_HOLD_MARGIN = 4) on the extraction before rerouting, and the new wires took 8.1 ps of it.
The hold margin is raised to 12 ps for the next run (not run yet). Keeping the untouched clock wires is the only
change in the ECO itself since ``quad_11_eco``; the spare clusters also differ, so the hold gain from -36.1 to
-4.1 ps is consistent with the clock wires as its cause but not proved path by path.
