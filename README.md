# AFF: anti-flicker event filter

The AFF sits on the logic die of an automotive event-vision sensor, between the readout of the 1280 x 720 pixel
array and the event formatter. It drops the event bursts that LED signals and street lamps cause. Four identical
quadrant partitions (`aff_quad`, each with eight 256x128 SRAM banks of group entries) filter the event streams,
and one top (`aff_top`) learns each region's flicker period and phase from interval samples, broadcasts the
estimates back, carries a 256-bit pass-through bus and holds the AXI4-Lite port. The target is ASAP7 at 1.0 GHz,
implemented with OpenROAD-flow-scripts and our own Tcl and Python hooks.

![Routed top with its four quadrants, run top_17_routed](runs/top_17_final.png)

The design is **not signed off**. The second `make signoff` from a clean clone (commit ef7bd4d, with the top's
hook commits d3eacc4 to 4c8fcdd pulled in before its top stages; runs `quad_12_signoff` and `top_18_make_signoff`)
built both levels to GDS with their timing ECOs and ran sign-off on both. The quadrant passes every check but two:
hold misses by 2.3 to 4.1 ps at two endpoints, and the record row that only a passing run writes. The top's
detailed routing, which stalled at about 190 violations in the first clean run, now converges to none, since the
M7 runs over the quadrants keep off the M7 supply straps (run `top_13_guides_free_columns`). After its ECO the top
meets setup and hold at every corner and the data slew limit, and passes routing, DRC and LVS; it is open on clock
slew (22 pins over 60 ps at TT) and port skew (53.6 ps at FF against 50), and fails static IR drop (2.55% at one
clock buffer beside a quadrant). The misses are listed in `signoff/pending` and below.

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
| Quadrant setup, routed | slack at least 0 | +2.4 ps after the ECO (`evt_out_ready` into an output gate enable) | `quad_12_signoff` (make signoff at ef7bd4d) |
| Quadrant hold at FF, routed | slack at least 0 | -4.1 ps at FF, -2.3 ps at SS, 2 endpoints, after the ECO (the rerouting took 8.1 ps of its 4 ps margin) | `quad_12_signoff` |
| Quadrant clock slew and port skew | 60 ps at TT, 50 ps | pass (45.6 ps, 49.1 ps) | `quad_12_signoff` |
| X loop slack (B0 reserve) | at least 100 ps | 137.5 ps after placement | `quad_05_regions16` |
| Top setup, routed | slack at least 0 | +9.8 ps after the ECO (`evt_in_q3_ready` output; +28.2 ps inside); -0.7 ps before it (`top_17_routed`), -69.0 ps in `top_11_signoff` | `top_18_make_signoff` |
| Top hold at FF, routed | slack at least 0 | +0.2 ps after the ECO (481 hold buffers); -23.3 ps before it (`top_17_routed`) | `top_18_make_signoff` |
| Quadrant utilization at floorplan | 53% | 53.0% of 30,216 um² | `quad_12_signoff` |
| Top outline | near 1.6:1, channels at most 12 um | 509.544 x 315.36 um (1.616:1, the 66 um west strip sets the width), channels 11.98 um | `top_17_routed` |
| SLVT share | at most 28% of cells | quadrant 14.9%, top 13.9% | `quad_12_signoff`, `top_17_routed` |
| Spares | at least 2% of cell area, a spare flop and six gates within 20 um of every cell | quadrant 2.65%, every cell within reach; top 2.99%, 42 cells up to 25.5 um away beside the ends of the SRAM column | `targets.py` in `quad_12_signoff` and `top_18_make_signoff` |
| Static IR drop | 2.5% per rail: 1.0% quadrant, 1.5% top | quadrant 0.92%; top 2.55% (VSS) and 1.86% (VDD) at a BUFx24 of the register tree beside u_quad2's west side (1.11% in `top_17_routed`) | `quad_12_signoff`, `top_18_make_signoff` |
| Quadrant DRC, LVS | clean | clean (sign-off) | `quad_12_signoff` |
| Top DRC, LVS | clean | clean after the ECO (DRC on 327 of 1,632 windows, LVS, routing check); 390 routing markers and 8 shorts in `top_11_signoff` | `top_18_make_signoff` |
| Quadrant cells | 24,000 (estimate) | 30,025 after synthesis, 39,912 placed and routed after the ECO | `quad_12_signoff` |
| Top cells (own logic) | 16,000 (estimate) | 29,341 after synthesis, 37,739 placed and routed after the ECO | `top_18_make_signoff` |
| Mutants caught | 26 of 30, 14 of 20 in control | quadrant 29 of 30 (the other proved equivalent) and 20 of 20, top 30 of 30 (26 needed) and 17 of 20 | sign-off on `quad_12_signoff`; `signoff run signoff/aff_top.toml --only mutants` at the commit that added the top bench's checks |
| Coverage, lines and branches | 90% | quadrant 99.5% and 98.1%, top 99.7% and 98.5% | sign-off on `quad_12_signoff` and `top_17_routed` |
| Scan shift through every chain | no mismatch | quadrant 4 chains (6,597 flops), top 20 chains (31,324 flops), no wrong bit | `make scan-shift-quad`, `scan-shift-top` in `quad_12_signoff`, `top_18_make_signoff` |
| Control outputs after reset, four-state | none unknown | none (7 at the quadrant, 39 at the top) | `make xcheck-quad`, `xcheck-top` in `quad_12_signoff`, `top_18_make_signoff` |
| Flat timing across the hierarchy | slack at least 0, quadrant flops within 30 ps of the top's registers | func: setup -47.8 ps at SS, hold -14.8 ps at FF, quadrant flops 36.1 to 63.9 ps after the top's registers; shift passes (in `top_17_routed` with `quad_10_signoff`: within 19.5 ps, setup -59.8 ps) | `make flat-timing` in `top_18_make_signoff` |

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
  (`make quad-eco`, `make top-eco`), which `make signoff` runs.
* The quadrant from a clean `make signoff`: every sign-off check passes but hold (2 endpoints, up to 4.1 ps) and
  the record row; scan shift, four-state reset and every target script pass, spare reach included
  (`quad_12_signoff`).
* The top's routing: the M7 runs over the quadrants keep off the M7 supply straps, and detailed routing converges
  with no violation (`top_13_guides_free_columns`, `top_17_routed`). Routing, DRC and LVS pass at the top.
* The top's long nets: a strong buffer at each quadrant output that crosses the other row, two buffers at the
  corners of the way round a quadrant for the nets that cross one sideways, and the spare flops' clock chains
  along macro-free ways from their leaves (`top_14` to `top_17`). Outputs across the other row went from -68.4 ps
  to met, and setup from -69.0 ps to -0.7 ps before the ECO and to met after it (`top_18_make_signoff`).
* The project checks that `signoff` does not make: scan shift simulation, four-state reset simulation, target
  scripts (utilization, outline, channels, pin edges, SLVT, spares) and flat timing across the hierarchy.
* The top's IR drop (1.11%) and the M4 spacing between the stacked SRAMs.

Open, each with its figure:

* `make signoff` has run end to end only in the clone described above, whose top stages came from later commits
  than its start. At HEAD it adds the top's placement beside the quadrant, 14 threads for the later stages, the
  quadrant ECO's 12 ps hold margin, the top's finer spare pass and the test paths in the top ECO's SDC, none of
  which has run in a `make signoff` yet.
* Quadrant (`quad_12_signoff`): hold -2.3 ps at SS and -4.1 ps at FF at two endpoints after the ECO.
* Top (`top_18_make_signoff`): clock slew 217.4 ps at TT at a spare flop (22 of 4,936 clock pins over 60 ps),
  port skew 53.6 ps at FF (13 port registers over 50 ps), static drop 2.55% at `clkbuf_4_15_0_clk_regs`, a
  register-tree BUFx24 in the 5 um column between the west strip's last M5 strap pair (x = 60.5 um) and u_quad2's
  halo, whose rails are fed from one side only (a strap at the halo's edge is the likely fix, not tried). Spare reach fails for 42 cells beside the ends of the SRAM column
  (up to 25.5 um); the finer spare pass at HEAD has not run.
* Flat timing in `top_18_make_signoff`: setup -47.8 ps at SS and hold -14.8 ps at FF in func, and the quadrants'
  flops 36 to 64 ps after the top's registers (R9's limit is 30 ps), where `top_17_routed` with the quadrant of
  `quad_10_signoff` was within 19.5 ps. The top balanced its registers to the quadrant's view of `quad_12_signoff`;
  why flat timing sees its flops later has not been looked at.
* The spare flops' clocks arrive up to 229 ps after the registers' mean at TT, which a B0 change that uses a far
  spare flop has to allow for.
* Three top mutants of the control draw survive (30 of 30 and 17 of 20 caught). Mutants 90 and 109 change no
  stored word or output, by the argument in the Verification chapter, and mutant 101 adds a hold cycle or a second
  scrub visit that we found no way to see at the ports. None of the three is proved equivalent.
* Both levels are over their cell estimates (above), within the ceilings of the specification's limits. Nothing
  was padded or cut. About 0.7 hold buffers per scan flop sit on the quadrant's scan chains.
* R6: the whole design elaborates at `REGIONS` = 48 with the same 35 SRAMs, but the benches run at 16 only.
* Make rebuilds by file dates, not content. A `make` target run in a tree without the quadrant's build (such as
  `make flat-timing` there) starts the quadrant's flow from synthesis.
* CI passed 8 of 8 steps from a clean clone at ed4f265 in 25 minutes, beside a routing run and a sign-off run.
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

`build/` is where every result goes. It is not committed.
