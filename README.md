# AFF: anti-flicker event filter

The AFF sits on the logic die of an automotive event-vision sensor, between the readout of the 1280 x 720 pixel
array and the event formatter. It drops the event bursts that LED signals and street lamps cause. Four identical
quadrant partitions (`aff_quad`, each with eight 256x128 SRAM banks of group entries) filter the event streams,
and one top (`aff_top`) learns each region's flicker period and phase from interval samples, broadcasts the
estimates back, carries a 256-bit pass-through bus and holds the AXI4-Lite port. The target is ASAP7 at 1.0 GHz,
implemented with OpenROAD-flow-scripts and our own Tcl and Python hooks.

![Routed top with its four quadrants, run top_21_make_signoff](runs/top_21_final.png)

The design is **not signed off**. `make signoff` ran from a clean clone at commit f9b6a2d, with nothing changed in
the clone while it ran (runs `quad_13_make_signoff` and `top_21_make_signoff`, about five and a half hours). It
built both levels to GDS with their timing ECOs and ran sign-off and every project check on both. The quadrant
passes every check but slack (setup -2.0 ps at three endpoints, hold -4.4 ps at FF at two) and the record row that
only a passing run writes. The top routes clean and passes DRC, LVS, static drop (1.43%), scan shift, the
four-state check and every target script, spare reach included. It fails slack (setup -2.1 ps at two outputs, hold
-16.5 ps at FF at two endpoints) and the data slew limit on 18 scan-enable pins, and is open on clock slew and port
skew. Flat timing across the hierarchy fails. Commits after f9b6a2d answer the top's clock and drop misses in scratch
runs on the routed top of the previous `make signoff` (`top_19_ir_strap`, `top_20_eco_clocks`) and have not been
through a `make signoff` yet. The misses are listed in `signoff/pending` and below.

## Targets and results

Each figure names the run it comes from (records and table in `runs/`, commits in the records). Timing is at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold at FF. The SRAMs have a typical-only timing
view, derated by 10%, so every slack through a bank is an estimate.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Events per 1,000 cycles, banks spread | at least 1,000 | 1,000 (quadrant and top) | bench `test=workload` |
| Events per 1,000 cycles, one bank | at least 500 | 500 (quadrant and top) | bench `test=single_bank` |
| Event latency without contention | at most 7 cycles | 7, handshake to handshake (the quadrant bench counts 6 to the edge that loads `evt_out`) | top bench `test=workload` |
| Pass-through latency | exactly 2 | 2 | top bench `test=workload` |
| Quadrant setup, routed | slack at least 0 | -2.0 ps at SS after the ECO, 3 endpoints (+2.4 ps in `quad_12_signoff` with the 4 ps hold margin) | `quad_13_make_signoff` (make signoff at f9b6a2d) |
| Quadrant hold at FF, routed | slack at least 0 | -4.4 ps at FF, -1.7 ps at SS, 2 endpoints, after the ECO (a scan hop with no buffer that lost about 16 ps in the reroute) | `quad_13_make_signoff` |
| Quadrant clock slew and port skew | 60 ps at TT, 50 ps | pass (45.6 ps, 49.8 ps) | `quad_13_make_signoff` |
| X loop slack (B0 reserve) | at least 100 ps | 137.5 ps after placement | `quad_05_regions16` |
| Top setup, routed | slack at least 0 | -2.1 ps after the ECO (`input_open` to `evt_in_q3_ready`, 2 outputs); +9.8 ps in `top_18_make_signoff`; -17.6 ps with the ECO's clock steps (`top_20_eco_clocks`) | `top_21_make_signoff` (make signoff at f9b6a2d) |
| Top hold at FF, routed | slack at least 0 | -16.5 ps after the ECO (2 endpoints into `u_tick`); -3.1 ps in `top_20_eco_clocks` | `top_21_make_signoff` |
| Top clock slew and port skew | 60 ps at TT, 50 ps | 188.4 ps (38 pins, spare flops and an SRAM), 59.3 ps at FF; 62.2 ps (1 pin) and 32.2 ps with the ECO's clock steps (`top_20_eco_clocks`) | `top_21_make_signoff` |
| Quadrant utilization at floorplan | 53% | 53.0% of 30,216 um² | `quad_13_make_signoff` |
| Top outline | near 1.6:1, channels at most 12 um | 509.544 x 315.36 um (1.616:1, the 66 um west strip sets the width), channels 11.98 um | `top_21_make_signoff` |
| SLVT share | at most 28% of cells | quadrant 14.4%, top 13.5% | `quad_13_make_signoff`, `top_21_make_signoff` |
| Spares | at least 2% of cell area, a spare flop and six gates within 20 um of every cell | quadrant 2.60%, top 3.23%, every cell within reach at both levels | `targets.py` in `quad_13_make_signoff` and `top_21_make_signoff` |
| Static IR drop | 2.5% per rail: 1.0% quadrant, 1.5% top | quadrant 0.92%; top 1.43% at a spare clock buffer beside the west quadrant column (2.55% in `top_18_make_signoff`; 2.60% to 1.09% with the added strap in `top_19_ir_strap`) | `quad_13_make_signoff`, `top_21_make_signoff` |
| Quadrant DRC, LVS | clean | clean (sign-off) | `quad_13_make_signoff` |
| Top DRC, LVS | clean | clean after the ECO (DRC on 327 of 1,632 windows, LVS, routing check) | `top_21_make_signoff`, `top_20_eco_clocks` |
| Quadrant cells | 24,000 (estimate) | 30,025 after synthesis, 41,194 placed and routed after the ECO (39,912 with the 4 ps hold margin) | `quad_13_make_signoff` |
| Top cells (own logic) | 16,000 (estimate) | 29,341 after synthesis, 37,656 placed and routed after the ECO | `top_21_make_signoff` |
| Placed cells, whole design | about 112,000 (estimate, 4 x 24,000 + 16,000); planned 202,432 in the Specification (Size) | 202,432 (4 x 41,194 + 37,656) after the ECOs, fill, tap and row end cells not counted; 149,441 after synthesis | `quad_13_make_signoff`, `top_21_make_signoff` (`flow/scripts/cell_census.py`) |
| Mutants caught | 26 of 30, 14 of 20 in control | quadrant 29 of 30 (the other proved equivalent) and 20 of 20, top 30 of 30 (26 needed) and 17 of 20 | sign-off in `quad_13_make_signoff`; `make mutants-top` in CI from a clean clone at 1c4295d |
| Coverage, lines and branches | 90% | quadrant 99.5% and 98.1%, top 99.7% and 98.5% | sign-off in `quad_13_make_signoff` and `top_21_make_signoff` |
| Scan shift through every chain | no mismatch | quadrant 4 chains (6,597 flops), top 20 chains (31,334 flops), no wrong bit | `make scan-shift-quad`, `scan-shift-top` in `quad_13_make_signoff`, `top_21_make_signoff` |
| Control outputs after reset, four-state | none unknown | none (7 at the quadrant, 39 at the top) | `make xcheck-quad`, `xcheck-top` in `quad_13_make_signoff`, `top_21_make_signoff` |
| Flat timing across the hierarchy | slack at least 0, quadrant flops within 30 ps of the top's registers | func: setup -57.0 ps at SS, hold -6.7 ps at FF, quadrant flops 44.2 to 64.3 ps after the top's registers; shift hold -2.2 ps at FF. With the ECO's balance on the extracted wires (`top_20_eco_clocks`): quadrant flops -27.0 to +10.4 ps (pass), setup -62.1 ps, hold -4.0 ps | `make flat-timing` in `top_21_make_signoff` |

## RTL freeze

The RTL is frozen at commit 167ef45 (`REGIONS` = 16, the `clk` logic reset two edges after its ready reset, held
AXI reads ended with SLVERR behind a write half). From here an RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI from this point.

## What is closed and what is open

Closed:

* The specification (`doc/`), the Interface chapter with every port, register, reset edge and collision outcome,
  and the design review table with R1 to R13 and later cases C1 to C8.
* Murphi models of the bank pipeline and of the AXI-to-`clk` handshake (`make model`, outside CI).
* All RTL at full size with `REGIONS` = 16. Both testbenches pass every run. Mutants and coverage pass at both
  levels; the top bench now also catches a reset in scan test mode that clears a bank, a scrub that steals event
  slots, and a sweep that changes a region's last sample tick. The top bench asserts the ten-cycle hold of
  `scan_en` and `scan_mode` that the flow's multicycle on them assumes (the Interface chapter states the rule).
* Both levels through clock tree, routing and GDS, with scan chains and spares, and timing ECOs for both levels
  (`make quad-eco`, `make top-eco`), from a clean `make signoff` with nothing changed while it ran
  (`quad_13_make_signoff`, `top_21_make_signoff`).
* The quadrant: every sign-off check passes but slack (2 ps of setup, 4.4 ps of hold) and the record row; scan
  shift, four-state reset and every target script pass.
* The top's routing, DRC, LVS, static drop, scan shift, four-state check and target scripts, spare reach included
  (`top_21_make_signoff`).
* The project checks that `signoff` does not make: scan shift simulation, four-state reset simulation, target
  scripts (utilization, outline, channels, pin edges, SLVT, spares) and flat timing across the hierarchy.
* The cause of the quadrants' late flops in flat timing (the middle of the view's insertion and the routed trunk),
  and its fix in the view flow and the top's ECO, shown on the routed top of `top_18_make_signoff`
  (`top_20_eco_clocks`).

Open, each with its figure:

* The commits after f9b6a2d (the top grid's added strap, the view flow's mean insertion, the ECO's clock-pin slew
  repair, clock balance, data slew buffers and margins, the quadrant ECO's hold margin back at 4 ps) have run only
  in the scratch runs `top_19_ir_strap` and `top_20_eco_clocks` and in trials that stop before routing, not in a
  `make signoff`.
* Quadrant (`quad_13_make_signoff`): setup -2.0 ps at SS at three endpoints, hold -4.4 ps at FF at two. The worst
  hold is a scan hop with no buffer whose slack fell by about 16 ps in the ECO's reroute; why has not been found.
* Top (`top_21_make_signoff`): output setup -2.1 ps, hold -16.5 ps at FF into `u_tick`, data slew 395 ps on 18
  scan-enable pins, clock slew 188.4 ps at TT (38 pins), port skew 59.3 ps at FF. With the ECO's clock steps
  (`top_20_eco_clocks`, on the older base) clock slew is down to one pin at 62.2 ps and port skew passes, but setup
  is -17.6 ps and hold -3.1 ps after the reroute; the ECO's margins are raised for it and have not run.
* Flat timing: setup misses by 57 to 62 ps at SS on paths from the top's late `input_open` register into a
  quadrant's input clock gates, where the quadrant's view lets the top see only -2 to -18 ps. The view and flat
  timing differ by about 45 ps on that pin, which has not been explained.
* The static drop at the top passes at 1.43%, but the column beside the west quadrant column is still fed from one
  side in that run; the added strap (`top_19_ir_strap`) has not been through a full build and DRC.
* The spare flops' clocks arrive up to 229 ps after the registers' mean at TT, which a B0 change that uses a far
  spare flop has to allow for.
* Three top mutants of the control draw survive (30 of 30 and 17 of 20 caught). Mutants 90 and 109 change no
  stored word or output, by the argument in the Verification chapter, and mutant 101 adds a hold cycle or a second
  scrub visit that we found no way to see at the ports. None of the three is proved equivalent.
* Both levels are over their cell estimates (above), within the ceilings of the specification's limits. Nothing
  was padded or cut. About 0.7 hold buffers per scan flop sit on the quadrant's scan chains.
* R6: the whole design elaborates at `REGIONS` = 48 with the same 35 SRAMs, but the benches run at 16 only.
* A stage's key holds its inputs and settings but not its own make recipe, so an edit of a recipe alone reruns
  nothing until the stage's done file is deleted.
* CI passed 8 of 8 steps from a clean clone at 1c4295d in 27 minutes, beside the top's build of a `make signoff`.
  The aim is 20 minutes.
* B0 is not started.

## Tools

The project needs the machine's `signoff` command (the sign-off, `signoff help`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and
Python 3. `make model` needs Debian's `rumur` package.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (`.ci/run`): bench, coverage and mutants at both levels, the quadrant flow through global placement with its checks, and `signoff --early` at both levels |
| `make bench` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make quad-place`, `make top-place` | synthesis, floorplan and placement of a level into `build/` |
| `make quad-final quad-views`, `make top-gds` | clock tree, routing, GDS and the quadrant's hand-off views |
| `make quad-eco`, `make top-eco` | the timing ECO on a routed level, in the flow variant `eco`, with its GDS (and the quadrant's views) |
| `make scan-shift-quad`, `xcheck-quad`, `targets-quad` and the `-top` ones, `make flat-timing` | the project's own checks on the final layouts |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` on each and the project checks (hours, outside CI) |
| `make model` | the Murphi models |

`build/` is where every result goes. It is not committed, and it may be a link to a folder that outlives the
checkout. A flow stage runs again only when the content of what it reads has changed or the stage before it has
run again, so a new checkout over a built tree rebuilds nothing, while an edit of `flow/scripts/quad_cts.tcl`
restarts the quadrant at its clock tree. What counts as a stage's input is listed under Sign-off in the
Verification chapter. Deleting a stage's done file (`build/aff_quad/stamps/4_cts.done`) runs the stage again.
