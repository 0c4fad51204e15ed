# AFF: anti-flicker event filter

The AFF sits on the logic die of an automotive event-vision sensor, between the readout of the 1280 x 720 pixel
array and the event formatter, and drops the event bursts that LED signals and street lamps cause. Four identical
quadrant partitions (`aff_quad`, each with eight 256x128 SRAM banks of group entries) filter the event streams.
One top (`aff_top`) learns each region's flicker period and phase from interval samples, broadcasts the estimates
back, carries a 256-bit pass-through bus and holds the AXI4-Lite port. It is built in ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts and our own Tcl and Python hooks.

![Routed top with its four quadrants, run top_34_make_signoff](runs/top_34_final.png)

Release 1.1 is commit 0003605. Its figures came from `make signoff` at commit 0481c89 (run `top_31_make_signoff`).

Since release 1.1 the AXI4-Lite port has changed (commits 4da160e and 912f480): `s_axi_bvalid` and `s_axi_rvalid`
are low while `axi_aresetn` is low, and memory-window writes take `wstrb`. Both levels were built for it from an
empty `build/` in run `top_34_make_signoff`. The project's flat timing check now reads the constraints and the kit's
clock gates as the top's sign-off does (commit 94a7922, run record `top_35_flat_reading`).

**The design is signed off at A0 and B0 at both levels at commit 94a7922.** One `make signoff` at that commit (run
`top_36_make_signoff`, 21 steps passed, 0 failed) gave **SIGNOFF PASS aff_quad** (29 passed), **SIGNOFF PASS
aff_quad_b0** (30), **SIGNOFF PASS aff_top** (30, record compared) and **SIGNOFF PASS aff_top_b0** (31, record
compared), equivalence included. The layer comparison and every project check passed, flat timing among them.
That run kept the layout of `top_34_make_signoff` through its stage keys, because no input of a flow stage changed,
and it ran every sign-off and check again. Commits after 94a7922 change only this README, the chapters, the run
records and `flow/scripts/cell_census.py`, which no step of `make signoff` runs. Rows below that name an earlier run
give that run's figure.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and hold is at FF. The SRAMs have
a typical-only timing view, derated by 10%, so every slack through a bank is an estimate. Run records are in `runs/`.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Events per 1,000 cycles, banks spread and one bank | at least 1,000 and 500 | 1,000 and 500 (quadrant and top) | benches `test=workload`, `test=single_bank` |
| Event latency without contention | at most 7 cycles | 7, handshake to handshake (the quadrant bench counts 6 to the edge that loads `evt_out`) | top bench `test=workload` |
| Pass-through latency | exactly 2 | 2 | top bench `test=workload` |
| Setup at SS and hold at FF, routed | slack at least 0, quadrant hold at least 5 ps (its own goal) | quadrant +1.711 ps and +6.16 ps, top +5.112 ps and +2.372 ps, after the ECOs | `top_36_make_signoff` |
| Clock slew and port skew | 60 ps at TT, 50 ps | quadrant 57.3 ps, 45.5 ps at SS, top 49.0 ps, 28.8 ps at SS | `top_36_make_signoff` |
| X loop slack (B0 reserve) | at least 100 ps | 308.3 ps at SS (`x_entry` to `x_entry`), 301.7 ps into `previous_word`, routed and extracted | `top_36_make_signoff` (own session on sign-off's netlist and SPEF) |
| B0 (metal-only respin) | SIGNOFF PASS at both levels, no change below M1 | Quadrant **SIGNOFF PASS aff_quad_b0** (30 passed), 7 spare gates, 0 cells added, removed, resized or moved, 18 nets routed again, equivalence 6,542 of 6,542 registers, setup +1.734 ps, hold +6.407 ps. Top **SIGNOFF PASS aff_top_b0** (31 passed), lock-lost flop on a spare, 16 spare gates, 0 cells added, removed, resized or moved, 62 nets routed again, equivalence 4,883 of 4,883 registers, setup +5.195 ps, hold +2.384 ps, worst data slew 271.2 ps at SS (limit 320). No layer below M1 differs at either level (`make layer-compare`). | `top_36_make_signoff` |
| Quadrant utilization at floorplan | 53% | 53.1% of 30,216 um² | `make targets-quad` in `top_36_make_signoff` |
| Top outline | near 1.6:1, channels at most 12 um | 509.544 x 315.36 um (1.6158:1, the 66 um west strip sets the width), channels 11.976 to 11.982 um | `make targets-top` in `top_36_make_signoff` |
| SLVT share, spares | SLVT at most 28% of cells, spares at least 2% of cell area with a spare flop and six gates within 20 um of every cell | SLVT quadrant 14.6%, top 14.1%, spares quadrant 2.77%, top 3.19%, every cell within reach at both levels (0 of 34,953 and 0 of 37,223 out of reach) | `make targets-quad`, `targets-top` in `top_36_make_signoff` |
| Static IR drop | 2.5% per rail: 1.0% quadrant, 1.5% top | quadrant 0.99% VSS and 0.91% VDD, top 1.07% VDD and 0.97% VSS | `top_36_make_signoff` |
| DRC, LVS | clean | clean at both levels and in both B0 runs: DRC deck 258 rules with no marker beyond the stock block's, LVS with 0 shorts and 0 open nets (35,866 quadrant nets, 38,656 top nets), routing check | `top_36_make_signoff` |
| Cells of a level | quadrant 24,000, top's own logic 16,000 (estimates) | quadrant 30,012 after synthesis and 35,916 placed and routed after the ECO, top 29,716 and 38,326 | `flow/scripts/cell_census.py` on the databases of `top_36_make_signoff` |
| Placed cells, whole design | about 112,000 (estimate, 4 x 24,000 + 16,000), planned 202,432 in the Specification (Size) | 181,990 (4 x 35,916 + 38,326) after the ECOs, fill, tap and row end cells not counted, 149,764 after synthesis | `flow/scripts/cell_census.py` on the databases of `top_36_make_signoff` |
| Mutants caught | 26 of 30, 14 of 20 in control | quadrant 30 of 30 (2 others proved equivalent) and 20 of 20, top 30 of 30 and 17 of 20 (survivors 90, 102 and 110, the mutations of the proofs' patches 90, 101 and 109) | sign-off in `top_36_make_signoff` |
| Coverage, lines and branches | 90% | quadrant 99.5% and 98.1%, top 99.7% and 98.7% | sign-off in `top_36_make_signoff` |
| Scan shift through every chain, control outputs after reset (four-state) | no mismatch, none unknown | quadrant 4 chains (6,605 flops), top 20 chains (31,381 flops), no wrong bit. No unknown among 7 control outputs at the quadrant and 39 at the top | `make scan-shift-quad`, `scan-shift-top`, `xcheck-quad`, `xcheck-top` in `top_36_make_signoff` |
| Flat timing across the hierarchy | slack at least 0, quadrant flops within 30 ps of the top's registers | func setup +5.3 ps at SS, hold +17.5 ps at SS and +2.4 ps at FF; shift setup +160.4 ps at SS, hold +17.5 ps at SS and +2.4 ps at FF; quadrant flops -24.2 to +17.0 ps from the top's registers | `make flat-timing` in `top_36_make_signoff` |

## What is closed and what is open

Closed:
* The specification with the planned size by level, unit and kind and the derivation of the built outlines, the Interface chapter (every port, register, reset edge and collision outcome) and the design review table (R1 to R13, C1 to C8).
* The Murphi models of the bank pipeline and of the AXI-to-`clk` handshake pass, and each broken variant gives a counterexample (`make model`, outside CI).
* The RTL last changed at commit 912f480 (the AXI4-Lite port), at full size with `REGIONS` = 16, and both testbenches pass every run, `test=axi_reset_valid` and `test=axi_strobes` of the top included (`top_32_axi_port`).
* The quadrant passes sign-off with setup +1.711 ps and hold +6.16 ps, and its scan shift, four-state check and target scripts pass (`top_36_make_signoff`).
* The top passes sign-off at A0 on the mended AXI port (30 checks, its record compared), with its scan shift, four-state check and targets; the M5 strap passes DRC, LVS and IR (1.07%) (`top_36_make_signoff`). In release 1.1 no scan-enable pin was over the slew limit, and the four `input_open` copies no longer set the top's setup (`top_31_make_signoff`).
* B0 passes sign-off at both levels with equivalence to the patched RTL proved, the top with the write bit on a spare inverter of its own (`top_36_make_signoff`, first in `b0_03_quad` and `b0_04_top`).
* One `make signoff` passes all four configurations, the layer comparison and every project check, at 94a7922 (`top_36_make_signoff`), as at 0481c89 for release 1.1 (`top_31_make_signoff`) and at 3b0bc69 for release 1.0 (`release_1_0_make_signoff`).
* Flat timing passes in both modes at both corners (`top_36_make_signoff`). It reads the port budgets and the kit's clock gates as the top's sign-off does: on the layout of `top_34_make_signoff` its register sets and reference registers equal sign-off's at every mode and corner (`top_35_flat_reading`). Up to `top_34_make_signoff`, release 1.1 included, the flat runs in shift mode passed no rising clock edge through a clock gate, so 24,046 of the 31,416 registers (22,940 of them in the quadrants) were untimed there, and the port budgets were counted from another register than sign-off's. Those earlier shift-mode flat figures do not cover the gated registers.
* Every cell at both levels has a spare flop and six spare gates within 20 um (0 of 34,953 quadrant cells and 0 of 37,223 top cells out of reach, `top_36_make_signoff`).
* The ECO's timing equals sign-off's, +6.3 and -3.0 ps against +6.304 and -3.044 ps at the top (`top_26_vt_setup`) and within 0.1 ps at the quadrant (`quad_16_make_signoff`).
* A flow stage, B0's included, reruns only when the content of its inputs changes (`build_stamps`, `quad_18_make_signoff`).
* ECO rounds route only the nets they change, except the quadrant's first round, and route clean (`quad_19_changed_nets`, `top_29_changed_nets`).
* The project's own checks cover what `signoff` does not measure (scan shift, four-state reset, target scripts, flat timing), and `make check-regions` in CI fails when the top, the quadrant and the top bench differ in `REGIONS`.
* CI passed in 1,075 s, about 18 minutes against the aim of 20, for release 1.0 at 12310f5.
* The hand-off views (`make handoff`), the integration notes (Integration chapter) and the layer comparison (`make layer-compare`, seen to fail on a GDS with one cell moved).

Open:
* The margins are thin: top setup +5.112 ps at SS and hold +2.372 ps at FF, quadrant setup +1.711 ps (`top_36_make_signoff`).
* The tick unit's tree branch (`net9494`) comes late at FF. The ECO's fix round mends it with a buffer at its leaves (port skew 54.9 to 38.6 ps at FF, `top_31_make_signoff`), but the tree step does not, and a change to the tree step was tried and not kept (Constraints chapter).
* Global routing detours the quadrant's leaf clock nets between the bank macros (87 register clock pins over 55 ps, `quad_16_make_signoff`). The ECO's first round buffers them, and the cause is not fixed.
* Flat timing narrows the sign-off package's register list by replacing one of its procedures (`::clock_arrival::latencies`) in its own session, so a new version of the package can stop the check; it then fails with an error and does not pass. It extracts the top's SPEF itself without the via resistances that sign-off sets; on the layout of `top_34_make_signoff` the sign-off runs' SPEF gave the same hold at FF (`top_35_flat_reading`).
* The top's ECO reaches hold at FF only through two hold rounds and two passes of its last step (`top_34_make_signoff`, as in `top_33_hold_rounds`): the fix round's route still moves hold by up to 9 ps, and its cause, a clock net split by the fix round and timed on a wire-load estimate before its route, is not removed.
* Build time (row `make_signoff_time` in `signoff/pending`): in `top_34_make_signoff` an empty `build/` reached the end of the quadrant's ECO in 2 h 53 min and the end of the top's A0 ECO in 5 h 02 min, and the top's A0 sign-off ended after 5 h 45 min. The run's driver was replaced after the top's ECO by a script that gives the top's sign-off runs `--record`, so it is no uninterrupted `make signoff`.
* The sign-off check catches 17 of the top's 20 control mutants (14 needed, `top_36_make_signoff`). Mutants 90, 91 and 109 are proved equal (`make prove-mutants`), but 101 is not equivalent and fails `make prove-scrub-visits` (Verification chapter). At commit 912f480 the draw numbers them 90, 102 and 110, and sign-off proves 91 itself.
* At `REGIONS` = 48 both benches keep the throughput and latency of 16, but 2 of 23 runs fail (`filter` and `flicker` of the top, for reasons of the bench, with part of the `filter` miss not explained, `r6_regions48_bench`). `axi` passes at seed 1 only because its random sequence changed with the new tests, and still fails at seed 5 (`top_32_axi_port`).
* At a saturated sample rate the global estimate's sweep visit can wait without bound, because every sample goes ahead of it (Top chapter, Edge sweep). Found by reading the RTL, not by a test.
* An `axi_aresetn` pulse of 1 to 3 edges, shorter than the 4-edge minimum, drops a held response valid while the pin is low, and the valid returns after the release without a handshake. No test covers strobes that meet an estimator update or a sample on the same word.
* In release 1.1 the quadrant's view has one late-path table per clock-to-output arc, so the top times hold from a quadrant output 8.1 ps late on `u_quad2/stat_misroute` at FF, which the fix round's hold margin covers (`top_27_fix_round`). The views now carry an early copy of each such arc and the margin is gone. The top is signed off on views built that way (`top_34_make_signoff`).
* In release 1.1 a stage's key holds its inputs and settings but not its own make recipe, so an edit of a recipe alone reruns nothing until the stage's done file is deleted. The keys now hold the recipes (`build_stamps`), and `top_32_axi_port` and `top_34_make_signoff` ran on them.

## Tools

The project needs the machine's `signoff` command (read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog, SymbiYosys
with Z3, Python 3 and, for `make model`, Debian's `rumur`. No fault of `signoff` is listed (no `tool:` pending row).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (`.ci/run`): bench, coverage and mutants at both levels, the mutant proofs, `make check-regions`, the quadrant flow through global placement with its checks, and `signoff --early` at both levels |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` on each and the project checks, then B0 at both levels with its sign-off and the layer comparison (hours, outside CI) |
| `make handoff` | the hand-off views of each level (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode) under `build/handoff` |
| `make quad-place`, `quad-final quad-views`, `quad-eco` and `top-place`, `top-gds`, `top-eco` | one level's flow into `build/`, to placement, to routing and GDS, or through the timing ECO |
| `make scan-shift-quad`, `xcheck-quad`, `targets-quad` and the `-top` ones, `make flat-timing` | the project's own checks on the final layouts |
| `make b0-rtl`, `b0-bench`, `b0-mutants-quad`, `b0-mutants-top`, `b0-eco`, `layer-compare` | the B0 sources (the frozen sources with the patches of `eco/b0`), their bench and mutants, the metal-only ECO of each level in the flow variant `b0`, and A0 against B0 layer by layer, failing on any change below M1 |
| `make bench`, `model`, `prove-mutants`, `bench-regions48` | the sign-off bench checks at both levels, the Murphi models, the proofs for the top's mutants 90, 91, 101 and 109, and both benches at `REGIONS` = 48 on copies of the sources (design review R6, outside sign-off and CI) |

Results go to `build/`, which is not committed, and a stage reruns when its inputs change (Verification, Sign-off).
