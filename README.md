# AFF: anti-flicker event filter

The AFF sits on the logic die of an automotive event-vision sensor, between the readout of the 1280 x 720 pixel
array and the event formatter. It drops the event bursts that LED signals and street lamps cause. Four identical
quadrant partitions (`aff_quad`, each with eight 256x128 SRAM banks of group entries) filter the event streams,
and one top (`aff_top`) learns each region's flicker period and phase from interval samples, broadcasts the
estimates back, carries a 256-bit pass-through bus and holds the AXI4-Lite port. The target is ASAP7 at 1.0 GHz,
implemented with OpenROAD-flow-scripts and our own Tcl and Python hooks.

![Routed top with its four quadrants, run top_17_routed](runs/top_17_final.png)

The design is **not signed off**. The second `make signoff` from a clean clone (commit ef7bd4d, with the top's
fixes of d3eacc4 to 4c8fcdd pulled in before its top stages; run `quad_12_signoff` and `top_18_make_signoff`) built the
quadrant to GDS with its ECO, and sign-off passes every quadrant check but two: hold misses by 2.3 to 4.1 ps at two
endpoints, and the record row that only a passing run writes. The top's detailed routing, which stalled at about
190 violations in the first clean run, now converges to none in 7 iterations, since the M7 runs over the
quadrants keep off the M7 supply straps (run `top_13_guides_free_columns`). The top built from placement with this
session's hooks (run `top_17_routed`, with the quadrant of `quad_10_signoff`, no ECO) passes routing, LVS, IR drop,
port skew and 20 more checks, and is open on setup (-0.7 ps at one endpoint), hold (-23.3 ps at FF), electrical
(161 pins over the slew limit) and clock slew (22 pins). The misses are listed in `signoff/pending` and below.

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
| Quadrant setup, routed | slack at least 0 | -11.9 ps after the ECO (5 gate enables behind `evt_out_ready`), -13.1 ps before | `quad_11_eco` (955203d) on `quad_10_signoff` (c22133d) |
| Quadrant hold at FF, routed | slack at least 0 | -28.7 ps at FF and -36.1 ps at SS after the ECO (6 scan inputs), -7.8 ps before | `quad_11_eco`, `quad_10_signoff` |
| Quadrant clock slew and port skew | 60 ps at TT, 50 ps | pass after the ECO (45.8 ps, 33.0 ps); 84.8 ps and 69.0 ps before | `quad_11_eco`, `quad_10_signoff` |
| X loop slack (B0 reserve) | at least 100 ps | 137.5 ps after placement | `quad_05_regions16` |
| Top setup, routed | slack at least 0 | -69.0 ps (`cfg_phase_tol` into `u_quad1`), outputs -68.4 ps (`evt_in_q2_ready`); -342.7 ps before the crossing guides (`top_09_route1`) | `top_11_signoff` (c22133d) |
| Top hold at FF, routed | slack at least 0 | -2.9 ps (4 scan inputs) | `top_11_signoff` (c22133d) |
| Quadrant utilization at floorplan | 53% | 53.0% of 30,216 um² | `quad_10_signoff` (c22133d) |
| Top outline | near 1.6:1, channels at most 12 um | 509.544 x 315.36 um (1.616:1, the 66 um west strip sets the width), channels 11.98 um | `top_11_signoff` (c22133d) |
| SLVT share | at most 28% of cells | quadrant 15.1%, top 13.7% | `quad_10_signoff`, `top_11_signoff` (c22133d) |
| Spares | at least 2% of cell area, a spare flop and six gates within 20 um of every cell | quadrant 2.53%, 11 cells up to 20.8 um away (Manhattan); top 3.04%, 21 cells up to 23.7 um away | `targets.py` on `quad_10_signoff` and `top_11_signoff` (c22133d) |
| Static IR drop | 2.5% per rail: 1.0% quadrant, 1.5% top | quadrant 0.97%; top 1.11% (VSS) and 1.07% (VDD) | `quad_11_eco`, `top_11_signoff` |
| Quadrant DRC, LVS | clean | clean (sign-off) | `quad_10_signoff`, `quad_11_eco` |
| Top DRC, LVS | clean | not clean: 390 routing-check markers and 8 shorts where the crossing buses drop onto the quadrant pins (router capped at five iterations), so LVS fails on the shorts, and the DRC deck finds M7 and V6 spacing markers on those wires | `top_11_signoff` |
| Quadrant cells | 24,000 (estimate) | 30,025 after synthesis, 39,794 placed and routed after the ECO | `quad_11_eco` |
| Top cells (own logic) | 16,000 (estimate) | 29,341 after synthesis, 37,120 placed and routed | `top_11_signoff` |
| Mutants caught | 26 of 30, 14 of 20 in control | quadrant 29 of 30 (the other proved equivalent) and 20 of 20, top 27 of 30 (2 proved equivalent, 3 set aside by the tool) and 17 of 20 | sign-off on `quad_11_eco` and `top_11_signoff` |
| Coverage, lines and branches | 90% | quadrant 99.5% and 98.1%, top 99.7% and 98.5% | sign-off on `quad_11_eco` and `top_11_signoff` |
| Scan shift through every chain | no mismatch | quadrant 4 chains (6,591 flops), top 20 chains (31,300 flops), no wrong bit | `make scan-shift-quad` on `quad_10_signoff`, `scan-shift-top` on `top_11_signoff` |
| Control outputs after reset, four-state | none unknown | none (7 at the quadrant, 39 at the top) | `make xcheck-quad`, `xcheck-top` on `quad_10_signoff` and `top_11_signoff` |
| Flat timing across the hierarchy | slack at least 0, quadrant flops within 30 ps of the top's registers | setup -135.8 ps at SS, hold -7.8 ps at FF (func; shift -7.8 ps), quadrant flops -25.3 to +13.3 ps from the top's registers | `make flat-timing` on `top_11_signoff` with `quad_10_signoff` |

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
  levels. The top bench asserts the ten-cycle hold of `scan_en` and `scan_mode` that the flow's multicycle on
  them assumes (the Interface chapter states the rule).
* Both levels through clock tree, routing and GDS, with scan chains and spares, and timing ECOs for both levels
  (`make quad-eco`, `make top-eco`), which `make signoff` now runs.
* The project checks that `signoff` does not make: scan shift simulation, four-state reset simulation, target
  scripts (utilization, outline, channels, pin edges, SLVT, spares) and flat timing across the hierarchy.
* The top's crossing buses: the global router kept them off M7 over the quadrants (run `top_10_crossing_guides`),
  and a hook after global routing now gives them M7 guides.
* The top's IR drop on the row next to the north quadrants (the strips' M5 straps now reach its rails) and the
  M4 spacing marker between the stacked SRAMs (2 um gap), both from run `top_09_route1`.

Open, each with its figure:

* `make signoff` has not yet given a sign-off run of the top from start to end: in the clean run the top's
  detailed routing stalled at about 190 violations, most where the crossing buses drop from M7 onto the quadrant
  pins at the quadrant edges, and at their via stacks in the strips (run `top_11_signoff`). The guides there put
  M6 and M7 in the gcell that straddles the quadrant's edge, against its obstruction. With the stack two gcells
  outside the edge (commit fb77852) the router still stalled at 189 (run `top_12_guides_outside`); most of the
  violations sit 85 to 90 um from the west side of each north quadrant, on its south and north edges, and their
  cause is not found yet.
* Quadrant (`quad_11_eco`, the ECO on the clean run's quadrant): setup -11.9 ps on the gate enables behind
  `evt_out_ready`, whose 12 ps sit in the wire from the north pin, and hold -36.1 ps at SS on six scan inputs after
  the ECO rebuilt every wire. Spare reach fails for 11 cells up to 20.8 um at the north end of a bank channel
  (`quad_10_signoff`); the clusters at HEAD are spread to cover it, not yet routed.
* Top (`top_11_signoff`, router capped at five iterations): sign-off FAIL on routing (390 markers, 8 shorts), DRC
  (M7 and V6 spacing on the crossing wires) and LVS (the shorts); open on slack (setup -69.0 ps on `cfg_*` into
  `u_quad1`, outputs -68.4 ps on `evt_in_q2_ready`, hold -2.9 ps), clocks (spare flops on leaves up to 150 um
  away: port skew 93.5 ps, 56 clock pins over 60 ps at TT), electrical (181 pins over 320 ps, on three-pin ready
  nets from the north quadrants that the crossing guides do not cover), levels and record. IR drop now passes
  (1.11%), with the pending row still in place during the run. Spare reach fails for 21 cells up to 23.7 um at
  the west edge. Flat timing: setup -135.8 ps, hold -7.8 ps.
* The top's timing ECO (`make top-eco`, buffer chains on the far spare flops' clocks and hold repair) was run up
  to its global route on the old top of `top_09_route1` (75 spare clock pins, 162 chain buffers, estimated hold
  -39.3 to +4.0 ps), but not to a routed result.
* The quadrant ECO reroutes every net from its guides, because the router stopped on pins of untouched nets
  otherwise (run `quad_09_eco`). The new wires moved hold on a few scan inputs by up to 40 ps after the repair
  (`quad_11_eco`), most likely through the rerouted clock nets. At HEAD the ECO keeps untouched clock wires, which
  has not run yet, and a second, small round may still be needed.
* The spare clusters at HEAD (evenly spread, at most 20 um apart along the channels) have passed CI's placement
  but not yet a routed run.
* Three top mutants survive in the default draw. Mutant 10 (a bank chip enable stuck at 1) differs only with
  `scan_mode` high. Mutants 29 and 100 change the timing of scrub visits, which the specification gives only
  approximately; they have not been shown equivalent.
* Both levels are over their cell estimates (above), within the ceilings of the specification's limits. Nothing
  was padded or cut. About 0.7 hold buffers per scan flop sit on the quadrant's scan chains.
* R6: the whole design elaborates at `REGIONS` = 48 with the same 35 SRAMs, but the benches run at 16 only.
* Make rebuilds by file dates, not content.
* CI passed 8 of 8 steps from a clean clone in 20.5 minutes (commit 7ca70d1), with its RTL and flow groups side
  by side and a 10-thread routing run beside it. The aim is 20 minutes.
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

`build/` is where every result goes. It is not committed.
