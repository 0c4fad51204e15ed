top_32_axi_port
===============

Both levels built again from an empty ``build/`` for the AXI4-Lite port mend (commits 4da160e and 912f480), in a
clean clone on 15 cores. The quadrant's A0 and B0 are signed off. The top fails sign-off on 6.8 ps of hold at FF
and on its record, and its B0 did not finish, so the top is not signed off at this commit. The mend holds ``s_axi_bvalid`` and
``s_axi_rvalid`` low from the ``axi_aresetn`` pin while it is low, and merges ``wstrb`` into the read-modify-write
of the histogram and estimator lanes. The quadrant's RTL did not change.

How the run went
----------------

``make signoff`` started at 00:57:16 at commit 4da160e on an empty ``build/``. The quadrant went through its build
(``quad_place`` 650 s, ``quad_cts`` 347 s, ``quad_build`` 3,509 s) and into its ECO, and the top through synthesis,
placement and into detailed routing beside it.

At 03:05 a clean clone's ``make mutants-top`` stopped before any mutant: with no mutant on, ``test=single_bank``,
``axi``, ``axi_strobes``, ``filter``, ``reset_transfer`` and ``round_robin`` failed on the RTL as Yosys reads it,
while every run passed in Verilator. State-window writes read back only their byte 0::

   BENCH FAIL edge 363 tick 0: state lane after strobes 0011 at 6230 reads 000000dd, expected 1122ccdd

Yosys read the estimator's lane-indexed part-select (``b_word[32 * axi_pending_lane + 8 * byte_index +: 8]``) so
that only byte 0 was merged. The flow synthesizes with the same reader, so the top being routed had the fault.
Commit 912f480 writes the merge on constant lanes, as the histogram unit does, and the Yosys-read bench then passed
every run. The same commit ties the two copies' pending strobes in the histogram and estimator mutant proofs, whose
induction failed without it.

The top's build was stopped at 03:14 and the driver with it, leaving the quadrant's ECO running. The clone was
pulled to 912f480, the top was built again to its final report (``make top-place``, ``make top-final``, 03:16 to
04:17) and the quadrant's ECO ended at 03:51. ``make signoff`` was then started again on the same ``build/`` at
04:18:14. By the stage keys it rebuilt nothing before the top's ECO, and ran every step after it. So this is not one
uninterrupted ``make signoff`` from an empty ``build/``, and its wall time is not the build time of the pending row.

Steps of the second ``make signoff`` that ended, with their seconds::

   quad_place         passed 99    (stage keys only)
   quad_cts           passed 1
   quad_build         passed 2
   quad_eco           passed 2
   top_build          passed 1
   quad_signoff       passed 458
   quad_scan_shift    passed 55
   quad_xcheck        passed 11
   quad_targets       passed 4
   b0_quad            passed 2035
   b0_quad_signoff    passed 739

Verdicts::

   SIGNOFF PASS aff_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_quad_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

``top_eco`` passed (04:20 to about 06:17). ``b0_top`` failed after 95 s, because ``b0_nets.py`` looked for the
register unit's strobe flop as ``request_strobe[0]``, which synthesis now names after its ``memory_write_strobe``
output, and ``b0_top_signoff`` failed with no B0 database. Commit 59e81f6 renames it in the script, and ``make
b0-top`` was started again at 06:20 and stopped at landing while routing. The top's sign-off ended with::

   FAIL  slack   hold/func/FF: -0.006828 ns, spare_19_sdfhx1/QN to spare_20_sdfhx1/SI; 4 of 10840 endpoints miss
   FAIL  slack   hold/shift/FF: the same path
   FAIL  record  exceptions: 14, recorded as 12; excepted_endpoints: 9676, recorded as 9640
   SIGNOFF FAIL aff_top (not signed off): 28 passed; failed: slack, record

Setup is +1.24 ps at SS, IR drop 0.95%, and DRC, LVS, equivalence, rtl, gatesim, mutants and crossings pass. The
record misses only because of the new ``set_max_delay`` to the AXI valids (two more exceptions, 36 more excepted
endpoints), which a run with ``--record`` takes into ``runs/signoff.csv``. The hold miss is on the spare flops' scan
chain, which the fix round had repaired to +2.1 ps before its route and which its route made -6.8 ps again. Top scan
shift, four-state and targets passed. Flat timing, the layer comparison and the top's B0 were still running or
waiting when the run was stopped at 07:05 to land.

Quadrant
--------

The quadrant repeated ``top_31_make_signoff`` to the picosecond: setup +1.711 ps, hold +6.16 ps, 30,012 cells
after synthesis. B0 gave setup +1.734 ps and hold +6.407 ps, as before.

Top
---

The top's ECO on the mended RTL, from its own timing (``5_eco_*.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS, ps
     - Hold at FF, ps
   * - Routed base, before round 1
     - -21.7
     - -20.2
   * - After round 1's repair (135 hold buffers)
     - +17.1
     - +4.0
   * - Round 1 routed, before round 2
     - -36.6
     - -15.4
   * - After round 2's repair
     - +5.4
     - +4.1
   * - After the fix round's edits
     - +0.7
     - +2.1

The base now reads hold from the quadrant views' early arcs and has no quadrant hold margin. The fix round found no
late branch and put one cell of the path into ``u_quad3/cfg_enable`` on SLVT (216.0 ps kept against the B0 margin
of 70 ps), repaired six spare-flop scan inputs (-67.1 ps at ``spare_19_sdfhx1/SI``, 32 buffers), and changed 37
cells and 51 nets. Every cell stayed within 20 um of a full spare set. After its route the ECO's last check read
setup +17.8 ps at SS and hold -6.8 ps at FF on ``spare_19_sdfhx1`` to ``spare_20_sdfhx1``, and it ends without a
hold repair round after the fix round's route.

The picture ``runs/top_32_base.png`` shows the routed top before its ECO (``layout_picture.py``).

Checks of the mend
------------------

* The top bench's ``test=axi_reset_valid`` and ``test=axi_strobes`` fail on the RTL before the mend (the valids high
  at edges 1 to 4 of the assertion, ``eb34a260`` read for ``0034a200``) and pass after it, also at ``REGIONS`` = 48.
  The B0 bench runs both as one run.
* The path from ``axi_aresetn`` to the two valids has 900 ps inside the AFF (2,000 ps less the 1,100 ps output
  budget). OpenSTA on the synthesized top at SS read 56.0 ps through one ``AND2x2`` (+844 ps).
* Sign-off's crossings check passed on the top's floorplan netlist with the gate (``reset/rst_n: 2 crossings``), and
  the early run of the top passed ``sdc``, ``constrained`` and ``exceptions`` with the new bound.
* ``make mutants-top`` in a clean clone at 912f480: 30 of 30, and 17 of 20 in control (14 needed), survivors 90,
  102 and 110. ``make prove-mutants`` proved 90, 91 and 109 (102 and 110 of this draw) equal, and the registers
  protocol and the scrub visit check as before.

Not checked
-----------

* Short ``axi_aresetn`` pulses of 1 to 3 edges, below the 4-edge minimum, drop a held valid while the pin is low,
  and the valid comes back after the release without a handshake. The Interface chapter's minimum rules this out,
  and no test covers it.
* No test merges strobes while an estimator update or a sample hits the same word.
