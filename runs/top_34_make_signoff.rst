top_34_make_signoff
===================

Both levels built from an empty ``build/`` for the mended AXI4-Lite port, in a clean clone on 15 cores, with the
top's ECO's hold rounds and its last step run twice. ``make signoff`` started at 20:10:05 at commit 48f864a, and
commit 6ec2122 (the hold rounds, ``flow/top.mk`` and ``top_eco_hold.tcl``) was made in the same tree at about
20:40, before the driver started the top's ECO as a make of its own, so the top's ECO ran at 6ec2122 and every
stage before it is the same at both commits. The driver was stopped at 00:55, while the top's ECO ran, and a
script outside the tree took over: it ran the top's sign-off with ``--record`` (the AXI-valid bound adds two
exceptions to the record) and the top's checks, then the top's B0 and its sign-off with ``--record`` and the layer
comparison. Its wait for the quadrant's B0 matched its own command line and never ended, so the top's B0 was
started by hand at 02:24.

Steps, with their seconds (driver, then the script)::

   quad_place          passed 571
   top_place           passed 630    (beside quad_cts)
   quad_cts            passed 325
   quad_build          passed 3174
   top_build           passed 4449   (beside quad_eco)
   quad_eco            passed 6007   (ended 23:03, 2 h 53 min after the start)
   quad_signoff        passed 423
   quad_scan_shift     passed 41
   quad_xcheck         passed 10
   quad_targets        passed 3
   b0_quad             passed 1986
   b0_quad_signoff     passed 492
   top_eco             ended about 01:12 (5 h 02 min after the start)
   top_signoff         passed 2550   (--record)
   top_scan_shift      passed 348
   top_xcheck          passed 55
   top_targets         passed 4
   flat_timing         FAILED 439
   b0_top              passed 1557   (started by hand at 02:24)
   layer_compare       passed 548    (no layer below M1 differs)
   b0_top_signoff      passed 1719   (--record)

Verdicts::

   SIGNOFF PASS aff_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_quad_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS aff_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's B0 read setup +5.195 ps and hold +2.384 ps, with 62 nets routed again, exceptions 14 and excepted
endpoints 9,678 (written to the record).

The top's record is not applicable because the run wrote it (17 figures into ``runs/signoff.csv``): exceptions 14
and excepted endpoints 9,676 against 12 and 9,640 of release 1.1, from the ``set_max_delay`` to the AXI valids.

Quadrant
--------

The quadrant repeated ``top_32_axi_port`` to the picosecond: setup +1.711 ps, hold +6.16 ps, 30,012 cells after
synthesis; B0 setup +1.734 ps, hold +6.407 ps. Its second ECO round's changed-net route stopped in its first try on
DRT-1231 and routed at the second try (153 clock double-spacing places in kept wires only).

Top
---

The top's ECO, from its own timing (``5_eco_*``), repeated ``top_33_hold_rounds`` line for line:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS, ps
     - Hold at FF, ps
   * - Routed base, before round 1
     - -21.7
     - -19.9
   * - Round 1 routed, before round 2
     - -36.6
     - -15.4
   * - Round 2 routed
     - +0.7
     - +2.5
   * - Fix round routed (37 cells, 51 nets; ``u_quad1/cfg_enable`` 35.2 to 74.7 ps for B0)
     - +1.2
     - -6.8 (3 endpoints)
   * - Hold round 1 routed (3 cells, 6 nets)
     - +1.0
     - -1.6 (1 endpoint)
   * - Hold round 2 routed (1 cell, 2 nets)
     - +0.4
     - +4.0
   * - Last step, first pass (2 leaf buffers to RVT, 1 setup swap)
     - 
     - -2.3 (2 endpoints)
   * - Last step, second pass (3 cells to RVT, 3 kept)
     - +5.1
     - +2.4

Sign-off read setup +5.112 ps at SS and hold +2.372 ps at FF. Port skew 28.8 ps at SS, 21.1 ps at TT and 24.8 ps at
FF (limit 50), clock slew 49.0 ps at TT (limit 60), IR drop 1.07% on VDD and 0.97% on VSS (limit 1.5%). DRC, LVS,
equivalence, rtl, gatesim, mutants, crossings and bench pass. Top scan shift (20 chains), the four-state check and
the targets pass.

Flat timing::

   PASS setup func slow: WNS 5.3 ps        PASS hold func slow: WNS 12.7 ps
   PASS setup func fast: WNS 204.8 ps      PASS hold func fast: WNS 2.4 ps
   PASS setup shift slow: WNS 160.4 ps     PASS hold shift slow: WNS 20.1 ps
   PASS setup shift fast: WNS 465.5 ps     FAIL hold shift fast: WNS -0.2 ps, TNS -0.2 ps
   quadrant flops against the top's registers: -24.2 to +17.0 ps (limit 30)

The miss is ``pt_in_valid`` to ``u_passthrough/stage1_valid`` (data arrival 453.1 ps, required 453.4 ps, capture
clock 440.8 ps), the endpoint that the last step's second pass took from -2.3 to +2.5 ps in functional mode. The
top's own sign-off reads at least +2.372 ps in both modes. Why flat timing in shift mode reads 2.6 ps less on this
path was not found in this run.

The picture ``runs/top_34_final.png`` shows the routed top after its ECO (``layout_picture.py``).

Not checked
-----------

* Flat timing's hold miss in shift mode is not mended.
