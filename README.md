# AFF: anti-flicker event filter

The AFF sits on the logic die of an automotive event-vision sensor, between the readout of the 1280 x 720 pixel
array and the event formatter. It drops the event bursts that LED signals and street lamps cause. Four identical
quadrant partitions (`aff_quad`, each with eight 256x128 SRAM banks of group entries) filter the event streams,
and one top (`aff_top`) learns each region's flicker period and phase from interval samples, broadcasts the
estimates back, carries a 256-bit pass-through bus and holds the AXI4-Lite port. The target is ASAP7 at 1.0 GHz,
implemented with OpenROAD-flow-scripts and our own Tcl and Python hooks.

![Routed top with its four quadrants, run top_09_route1](runs/top_09_final.png)

The design is **not signed off**. Both levels have been taken through the clock tree, routing and GDS once, and
`signoff run` has been run in full on each. The quadrant misses only on timing and slew by a few tens of
ps; the top misses setup by 355 ps. The misses are listed in `signoff/pending` and below.

## Targets and results

Each figure names the run it comes from (records and table in `runs/`). Timing is at SS (0.63 V, 100 C) with 5%
OCV and the specification's uncertainty, hold at FF. The SRAMs have a typical-only timing view, derated by 10%,
so every slack through a bank is an estimate.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Events per 1,000 cycles, banks spread | at least 1,000 | 1,000 (quadrant and top) | bench `test=workload` |
| Events per 1,000 cycles, one bank | at least 500 | 500 (quadrant and top) | bench `test=single_bank` |
| Event latency without contention | at most 7 cycles | 7, handshake to handshake (the quadrant bench counts 6 to the edge that loads `evt_out`) | top bench `test=workload` |
| Pass-through latency | exactly 2 | 2 | top bench `test=workload` |
| Quadrant setup, routed | slack at least 0 | -47.8 ps (68 gate enables behind `evt_out_ready`); -0.6 ps in the first pass | `quad_07_route2`, `quad_06_route1` |
| Quadrant hold at FF, routed | slack at least 0 | -7.1 ps (7 endpoints) | `quad_07_route2` |
| X loop slack (B0 reserve) | at least 100 ps | 137.5 ps after placement | `quad_05_regions16` |
| Top setup, routed | slack at least 0 | -354.8 ps, crossing buses routed round the quadrants | `top_09_route1` |
| Top hold at FF, routed | slack at least 0 | -35.7 ps | `top_09_route1` |
| Quadrant utilization at floorplan | 53% | 53.0% of 30,216 um² | `quad_05_regions16` |
| Top outline | near 1.6:1, channels at most 12 um | 509.544 x 315.36 um (1.616:1, the 66 um west strip sets the width), channels 11.98 um | `top_09_route1` |
| SLVT share | at most 28% of cells | quadrant 15.2%, top 13.7% | `quad_07_route2`, `top_09_route1` |
| Spares | at least 2% of cell area, a spare flop and six gates within 20 um of every cell | quadrant 2.4%, 58 cells up to 22 um away (Manhattan); top 3.2%, every cell within reach | `targets.py` on `quad_07_route2` and `top_09_route1` |
| Static IR drop | 2.5% per rail, shared out between the levels | quadrant 0.72% | `quad_07_route2` |
| Quadrant DRC, LVS | clean | clean (sign-off) | `quad_07_route2` |
| Top DRC, LVS | clean | DRC deck and LVS clean (sign-off); the routing check shows one M4 spacing marker between the stacked SRAMs | `top_09_route1` |
| Quadrant cells | 24,000 (estimate) | 30,025 after synthesis, 39,200 placed and routed (5,971 hold buffers) | `quad_07_route2` |
| Top cells (own logic) | 16,000 (estimate) | 29,341 after synthesis, 37,058 after the tree | `top_09_route1` |
| Mutants caught | 26 of 30, 14 of 20 in control | quadrant 30 of 30 and 20 of 20, top 27 of 30 and 17 of 20 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | quadrant 99.5% and 98.1%, top 99.7% and 98.5% | `signoff --only coverage` |
| Scan shift through every chain | no mismatch | quadrant 4 chains (6,585 flops), top 20 chains (31,277 flops), no wrong bit | `make scan-shift-quad`, `scan-shift-top` on `quad_07_route2` and `top_09_route1` |
| Control outputs after reset, four-state | none unknown | none (7 at the quadrant, 39 at the top) | `make xcheck-quad`, `xcheck-top` on `quad_07_route2` and `top_09_route1` |
| Flat timing across the hierarchy | slack at least 0, quadrant flops within 30 ps of the top's registers | setup -494.0 ps, hold -35.7 ps (func), `u_quad2` +36.6 ps | `make flat-timing` on `top_09_route1` with `quad_07_route2` |
| Top static IR drop | the top's 1.5% share | VSS 2.58% | sign-off on `top_09_route1` |

## RTL freeze

The RTL is frozen at commit 167ef45 (`REGIONS` = 16, the `clk` logic reset two edges after its ready reset, held
AXI reads ended with SLVERR behind a write half). From here an RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI from this point.

## What is closed and what is open

Closed:

* The specification (`doc/`), the Interface chapter with every port, register, reset edge and collision outcome,
  and the design review table with R1 to R13 and later cases C1 to C8.
* Murphi models of the bank pipeline and of the AXI-to-`clk` handshake (`make model`, outside CI). The handshake
  model now fails any AXI transfer taken while the `clk` logic is in reset, and passes on the RTL.
* All RTL at full size with `REGIONS` = 16, the value nearest the 24,000-cell estimate (`runs/regions_sweep.rst`).
* Both testbenches pass every run. Mutants and coverage pass at both levels.
* Both levels through clock tree, routing and GDS, with scan chains and spares at both levels.
* The project checks that `signoff` does not make: scan shift simulation, four-state reset simulation, target
  scripts (utilization, outline, channels, pin edges, SLVT, spares) and flat timing across the hierarchy.

Open, each with its figure:

* Quadrant timing (`quad_07_route2`): setup -47.8 ps on `evt_out_ready` into the output queue's gate enables,
  whose feed detours 180 um down the wrong bank channel; hold -7.1 ps at FF; 3 clock pins over the 60 ps slew
  limit at TT (96.8 ps); 3 data pins over 320 ps at SS (448 ps). A scripted ECO (`make quad-eco`) moves the feed
  and repairs the rest, but its first run was stopped in detailed routing (`quad_08_eco`), so it has no routed
  result yet and is not part of `make signoff`.
* Quadrant spare reach: 58 cells in the strips beside the bank row are up to 22 um from a full set of spares.
* Top timing (`top_09_route1`): setup -354.8 ps. The global router took the crossing buses round the quadrants on
  M2 to M5 instead of over them on M7, and the cause is not found yet. Repair after global routing is off.
  Hold -35.7 ps at FF. The spare flops are clocked up to 290 ps late.
* Top routing: one M4 spacing marker where the estimator SRAM stands on histogram bank 0.
* The top's full sign-off run (`top_09_route1`) fails on slack, clocks, electrical, the routing marker, IR drop
  (VSS 2.58% against the top's 1.5% share), levels and record. It passes the bench on its netlists, equivalence,
  the RTL proof, placement, macros, grid, power, the DRC deck and LVS. Structure and crossings failed on
  two entries of the configuration, which now allows the AXI port's two constant response bits and four
  byte-offset address bits with their reasons and drops a shift-mode crossing that matched nothing. Both checks
  pass with it (`signoff run --only structure,crossings`).
* `make signoff` (both levels to GDS from a clean checkout, sign-off and the project checks) exists but has not yet
  run end to end; the routed results above were built stage by stage in one build folder.
* Three top mutants survive in the default draw. Mutant 10 (a bank chip enable stuck at 1) differs only with
  `scan_mode` high. Mutants 29 and 100 change the timing of scrub visits, which the specification gives only
  approximately; they have not been shown equivalent.
* The top flow's multicycle on `scan_en` and `scan_mode` (flow only, not in the sign-off SDCs) has no proof or
  testbench assertion yet.
* Both levels are over their cell estimates (above), within the ceilings of the specification's limits. Nothing
  was padded or cut. About 0.7 hold buffers per scan flop sit on the quadrant's scan chains.
* R6 (the top bench at `REGIONS` = 48) is not run, and the top bench's filter run is valid only at 16 and 32.
* Make rebuilds by file dates, not content.
* CI took 32 minutes from a clean clone here (8 of 8 steps pass), over its 20-minute aim. The top's mutants take
  12 of those minutes.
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
| `make scan-shift-quad`, `xcheck-quad`, `targets-quad` and the `-top` ones, `make flat-timing` | the project's own checks on the final layouts |
| `make signoff` | both levels to GDS, `signoff run` on each and the project checks (hours, outside CI) |
| `make model` | the Murphi models |

`build/` is where every result goes. It is not committed.
