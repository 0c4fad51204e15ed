Verification
============

The filter is checked against the specification and the Interface chapter. A Python reference model and the Murphi
models come before the RTL. The quadrant has a self-checking testbench of its own, and the top testbench is written
from the specification by someone other than the RTL's author. Its workload run keeps all quadrant inputs valid in
each cycle with the banks spread, prints the throughput and latency figures and gives the activity for power.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - What it checks
     - Where it runs
   * - reference model (Python)
     - the quadrant's decisions, entries and samples, and the top's histograms and estimates. It writes the quadrant
       bench's cases (stimulus and expected results) into the test cases folder.
     - by hand when a case changes, the cases are committed with it
   * - bank pipeline (Murphi)
     - two banks, two words (whole words, tracked by version), write buffers, word forwarding, R bypass, ageing scrub and output
       stalls, cycle by cycle. Memory must equal a sequential model of the same events, credits must cover the
       output queue, and the pipeline must not deadlock.
     - ``make model``, outside CI
   * - AXI handshake (Murphi)
     - the request and response handshake between ``axi_aclk`` and ``clk`` with either reset at any cycle
     - ``make model``, outside CI

Both Murphi models run without an error, and each of their broken variants gives a counterexample. The Models
chapter gives their sizes and run times, what each leaves out, and the bench cases that their counterexamples
became.

Quadrant testbench
------------------

The quadrant testbench drives ``aff_quad`` alone and plays the top's part (region table writes, configuration and
the sample handshake). Each run plays one case that the reference model wrote into the test cases folder, and
``python3 model/aff_model.py`` writes them all again. Output words must come in the model's order and unchanged.
Each sample must match the next open candidate of the model, and the candidates that were passed over must equal
the ``stat_sample_drop`` pulses. The other statistics pulses are counted and compared at every drain. Where the model
marks it, a sample is checked one for one, a word must be taken in the first cycle it is offered, or its latency
must be exactly six cycles. This bench counts latency up to the edge that loads ``evt_out``, one edge short of the
specification's rule (Latency). The model knows nothing of stalls or of the scrub, so a case checks only what the
Interface chapter fixes whatever their timing.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - four lamps and the global estimate, with noise that brings each tick to at least eight pixel events, banks
       spread, table updates and background refresh. Prints ``events_per_kcycle`` over 10,000 cycles, which must be
       1,000, and ``event_latency_cycles``, which must be 6
   * - ``test=single_bank``
     - 5,500 pixel events on bank 0 at two ticks, as with the real 10,000-cycle tick, so the scrub takes none of the
       bank's cycles. Prints ``single_bank_events_per_kcycle`` over 10,000 cycles, at least one event per two cycles
   * - ``test=flicker``
     - six lamps and the global estimate, bursts inside and repeats after the burst window, pedestrians out of phase,
       phase tolerance and window bounds, the phase check across the 12-bit wrap
   * - ``test=ageing``
     - probes at ages from 1 to 6,144 ticks around the 2,048, 3,072 and 4,096 limits, once with idle cycles for the
       scrub and once with the input busy
   * - ``test=hazards``
     - one group and one word at spacings of 1 to 6 cycles with each kind of filler, the R1 and C1 sequences of the
       design review, a full write buffer, random traffic on two banks, one bank kept so busy that both buffer
       entries hold the same word, events sweeping through the words while the tick runs fast, region table writes
       that meet events, sample spacing. Then scrub visits that meet events on each of the eight banks: a burst of
       five events 0 to 8 words after the word that starts a period, which must overwrite the free visit's soft
       entry and lose no event word, and a bank kept busy through a period so that its visit is forced while events
       fill its buffer. Every event of these has a word of its own, and a probe 50 to 53 ticks later is suppressed
       only if its entry was written
   * - ``test=routing``
     - region boundaries in each quadrant, misrouted pixel events and the other word types
   * - ``test=config``
     - filter disabled, count saturation, burst window and phase tolerance bounds, ``scan_mode`` holding the banks
   * - ``test=backpressure``
     - patterns of ``evt_out_ready`` and ``smp_ready``
   * - ``test=reset``
     - resets of 1 to 40 cycles in mid-traffic, under back-pressure, with the sample slot held and during the memory
       clear
   * - ``test=random_reset``
     - random configuration, table and traffic, with resets of 1 to 7 cycles, some of them during the memory clear
   * - ``test=directed``
     - the counterexamples of the bank pipeline model, each played from reset with every word taken on its exact
       edge and samples checked one for one, then forced scrub visits against a stream on each bank with each
       word's output edge fixed (6, 9, 10 and 10 cycles), events right behind a forced visit to another word and to
       the same word, event words that replace a free visit's soft entry, reserved word types with a far tick, an
       unlocked global entry whose bounds would match, and every bit of each region table entry

Top testbench
-------------

The top testbench checks ``aff_top`` with its four quadrants through the ports alone, against a model of its own
that was written from the specification and the Interface chapter. ``axi_aclk`` toggles at each rising edge of
``clk``, so every other ``clk`` edge is an ``axi_aclk`` edge, as with the chip's divider. Every run starts with both
resets low from time zero for their minimum length.

Some checks hold in every cycle of every run. Each ready output must follow the reset table of the Interface
chapter, and no valid or response may be high in reset. A pass-through word must leave exactly two cycles after it
was taken, unchanged, and ``pt_out_valid`` must be low otherwise. The output words of each quadrant must come in
the order they went in and unchanged, and a word that never comes out counts as suppressed, which the model must
allow. In the directed runs the model decides each event from the entries it keeps and from region entries written
through the state window. With the estimator running, a suppression is allowed only near the edges of the lamp that
the event's locked region follows, and never below an interval of 100 ticks. The statistics counters are read and
compared whenever the traffic has drained. The bench itself must hold ``scan_en`` and ``scan_mode`` for ten cycles
after each change, the rule that the flow's multicycle on them rests on. The check failed on the earlier scan
test mode stimulus, which changed ``scan_mode`` six cycles apart.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - every input valid in each cycle with the banks spread, some misrouted events and pass-through traffic in 70%
       of cycles. After a warm-up the bench measures 10,000 cycles at the real tick of 10,000 cycles. It prints
       ``events_per_kcycle`` (the slowest quadrant, at least 1,000), ``event_latency_cycles`` (at most 7) and
       ``passthrough_latency_cycles`` (exactly 2), and gives the activity for power
   * - ``test=single_bank``
     - every pixel event of each quadrant on one bank, over a few words so that neighbours share words. It prints
       ``single_bank_events_per_kcycle`` over 4,000 cycles at the real tick (at least 500), then requires 1,980
       events in the 4,000 cycles of a tick in which the scrub forces its visit, and checks the decisions again with
       ticks 8 cycles apart. One event every four cycles on one bank at a time, on all eight banks and in each tick
       of a scrub period, must take exactly 7 cycles
   * - ``test=filter``
     - decisions against region entries written through the state window with the estimator off, phase tolerance
       on both sides of an edge, window bounds, misrouted events, the filter switched off
   * - ``test=flicker``
     - lamps of four periods and duties acquire lock and are then suppressed, pedestrians out of phase pass
   * - ``test=round_robin``
     - all four quadrants sample at the full rate and each quadrant's regions still lock, state window reads during
       the bursts
   * - ``test=histogram``
     - bins preloaded near saturation, halving, acquisition and the clear on lock loss
   * - ``test=axi``
     - register file, memory windows and the requests that meet
   * - ``test=resets``
     - each reset alone and both together, in mid-traffic, at the minimum length, and the first access after each.
       A read taken together with a write address, then ``rst_n`` before the write data, must end with SLVERR while
       the write completes with OKAY after the memory clear (design review C8). A lone time-base word 8 ticks ahead
       must move the top's tick and one 2,048 ticks ahead must not
   * - ``test=reset_transfer``
     - each reset in each cycle of a transfer between ``axi_aclk`` and ``clk``, for register and memory writes and
       reads. After ``rst_n`` the transfer waits, gets SLVERR or completes, and never hangs. After ``axi_aresetn`` it
       gets no response, and a cut write takes effect at every later cut once it has at an earlier one
   * - ``test=random_start``
     - a random start state, then both resets at the minimum length

Project checks
--------------

These cover what sign-off does not measure. Each was seen to fail on a broken copy of its input (two chain
stages swapped, a stopped chain clock, a flop without reset, a pin moved to the wrong edge, a widened die, SLVT
swaps, removed spares, a clock-path slew limit in an SDC, a shortened delay budget).

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Where it runs
   * - floorplan and scan targets
     - utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed quadrant and
       the flow settings
     - CI (``make quad-check-floorplan``)
   * - flow checks
     - constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies
     - CI (``make quad-check-flow``)
   * - scan shift simulation
     - every chain traced from the netlist and shifted through in Icarus, each bit compared
     - ``make scan-shift-quad``, ``scan-shift-top``
   * - four-state simulation (Icarus)
     - no control output unknown from the end of reset, starting from all X
     - ``make xcheck-quad``, ``xcheck-top``
   * - targets
     - utilization at floorplan, outline 1.6:1 +- 1%, channels at most 12 um, pin edges, SLVT at most 28% of cells,
       spares at least 2% of the cell area, a spare flop and six spare gates within 20 um (Manhattan) of every cell,
       clock-path slew wherever an SDC limits it
     - ``make targets-quad``, ``targets-top``
   * - flat timing
     - both netlists with their parasitics (the quadrant's under each instance), setup and hold at both corners in
       both modes, and each quadrant's mean flop arrival within 30 ps of the top's ``clk`` registers
     - ``make flat-timing``
   * - B0 layer comparison
     - no change below M1 between the A0 and B0 GDS
     - not built

Sign-off
--------

Each level has its own sign-off configuration (``signoff/aff_quad.toml`` and ``signoff/aff_top.toml``), and B0 will
add ``signoff/aff_quad_b0.toml`` and ``signoff/aff_top_b0.toml`` with the same limits. CI runs the lock, design,
bench and coverage checks of both levels, mutants, the quadrant's placement with its flow checks, and the early checks of both
levels, with its RTL and flow groups side by side. ``make signoff`` rebuilds all levels from a clean checkout to
GDS with their timing ECOs (B0 once it exists), and runs the sign-off command and the project checks above.

A flow stage runs only when it is out of date, and we judge that by content, not by file dates. Each stage has a
key file in ``build/aff_quad/stamps`` or ``build/aff_top/stamps`` that lists the SHA-256 of every file the stage
reads from the checkout (RTL, SDC, hooks and the design configuration) and the make settings that change its
result, such as the ECO margins and the quadrant stage that the top's abstract is taken from. The first stage of
each level also depends on ``build/flow.key``, which covers ORFS (its makefile, scripts and platform files other
than the cell libraries and GDS), ``/opt/signoff/sdc.tcl``, which the constraints source, and the versions of
OpenROAD and Yosys. KLayout's version enters the GDS stages only. Make rewrites a key only when its content
differs, so its date moves with content alone. A stage's done file is a copy of its key, taken as the stage starts
and moved into place after its last command has passed. The stage is up to date while its done file is at least as
new as its key and as the done file of the stage before it. The inputs of each stage are listed beside its rule in
``flow/Makefile.inc`` and ``flow/top.mk``, and a new hook is added to that list.

For example, a one-line edit of ``flow/scripts/quad_cts.tcl`` changes the key of the quadrant's clock tree
(``4_cts``), so ``make quad-eco`` runs that stage and every one after it, up to the ECO's views, while synthesis,
floorplan and placement stay as they are. The top keeps copies of the routed quadrant's views in its own tree, so
it follows from its own clock tree on once the quadrant's views have been written again, and its GDS stages wait
for the quadrant's ECO GDS. Every byte counts, so a whitespace edit in the RTL reruns synthesis and everything
after it. The netlist carries the source line of each cell, and telling a harmless edit from a real one would take
a SystemVerilog lexer.

Some things do not enter a key. Core counts do not, by design. A change to a stage's make recipe alone, or a
setting of the design configuration given on make's command line instead of in ``config.mk``, is not seen. In those
cases we delete the stage's done file, which runs it again. Undoing an edit, so that a stage's inputs are those of
its last good run again, reruns nothing, but a stage that failed has no done file and runs again in any case. A
clean clone has an empty ``build/``, so its ``make signoff`` builds everything. ``make stamps-adopt`` writes the
done files once for a tree that was built before the keys existed. It takes every stage whose result is there as
built from the checkout's inputs, so it belongs only on a tree built from those inputs (run ``build_stamps``).

Results
-------

The benches, coverage and mutants were run at both levels on the frozen RTL, with the default draw of mutants.
The project checks of both levels ran in the clean ``make signoff`` run at f9b6a2d on the ECO variants (runs
``quad_13_make_signoff`` and ``top_21_make_signoff``).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - quadrant bench
     - ``make bench-quad``
     - all eleven runs pass. ``events_per_kcycle`` 1,000, ``single_bank_events_per_kcycle`` 500,
       ``event_latency_cycles`` 6
   * - quadrant coverage and mutants
     - ``signoff run signoff/aff_quad.toml`` (full run of ``quad_13_make_signoff``)
     - lines 99.5%, branches 98.1%; mutants 29 of 30 (the other proved equivalent) and 20 of 20
   * - quadrant on its netlists
     - the same run (gatesim)
     - every run passes on the synthesized and the final netlist
   * - top bench
     - ``make bench-top``
     - all ten runs pass. ``events_per_kcycle`` 1,000, ``single_bank_events_per_kcycle`` 500,
       ``event_latency_cycles`` 7 (limit 7), ``passthrough_latency_cycles`` 2
   * - top coverage and mutants
     - ``make bench-top`` and ``signoff run signoff/aff_top.toml --only mutants``
     - lines 99.7%, branches 98.5%; mutants 30 of 30 (26 needed, one of them caught as a hang) and 17 of 20
       (14 needed), see below
   * - Murphi models
     - ``make model``
     - no error in either model, every variant gives a counterexample
   * - scan shift
     - ``make scan-shift-quad``, ``make scan-shift-top``
     - no wrong bit in the 4 chains of the quadrant (6,597 flops) or the 20 of the top (31,334 flops), runs
       ``quad_13_make_signoff`` and ``top_21_make_signoff``
   * - four-state reset
     - ``make xcheck-quad``, ``make xcheck-top``
     - 7 control outputs of the quadrant and 39 of the top known from the end of reset to cycle 400
   * - targets, top
     - ``make targets-top`` in ``top_21_make_signoff``
     - all pass: outline 1.6158:1, channels 11.98 um, pins, SLVT 13.5%, spare share 3.23% and spare reach (no cell
       out of reach)
   * - targets, quadrant
     - ``make targets-quad`` in ``quad_13_make_signoff``
     - all pass: utilization 53.0%, pins, SLVT 14.4%, spare share 2.60% and spare reach (no cell out of reach)
   * - flat timing
     - ``make flat-timing`` in ``top_21_make_signoff``
     - fails: setup -57.0 ps at SS and hold -6.7 ps at FF in func (hold -1.5 ps at SS), hold -2.2 ps at FF in shift;
       quadrant flops 44.2 to 64.3 ps after the top's registers. With the ECO's balance on ``top_18_make_signoff``'s
       base (``top_20_eco_clocks``): flops -27.0 to +10.4 ps (pass), setup -62.1 ps, hold -4.0 ps

Mutants of the top
~~~~~~~~~~~~~~~~~~

Six mutants of the top's default draw survived the bench before the checks below were added, three of the 30 drawn
over all modules and three of the 20 in control logic (27 of 30 and 17 of 20 caught). The table names each as the
sign-off report does.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 10
     - chip enable of bank 4 in quadrant 2 held at 1
     - caught by ``test=random_start`` (a reset in scan test mode)
   * - 29
     - ``scrub_busy`` of bank 2 in quadrant 0 held at 0, so a visit can be issued again while one is in flight
     - caught by ``test=single_bank`` (scrub cost at ticks of 8 cycles)
   * - 34
     - bit 8 of a region's state word cleared when the sweep writes the word back
     - caught by ``test=filter`` (last sample tick read back)
   * - 90
     - histogram bank 0 writes back the word of every operation, reads included
     - survives, equivalent by the argument below
   * - 101
     - ``scrub_started`` of bank 6 in quadrant 3 without ``scrub_x``
     - survives, argument below
   * - 109
     - ``port_address`` of bank 2 in quadrant 0 loaded from write buffer entry 0 in idle cycles
     - survives, equivalent by the argument below

Mutant 10 differs only while ``scan_mode`` is high. The specification holds every bank's chip enable low in scan
test mode, and the Interface chapter defines the response once ``scan_mode`` has been steady for ten cycles, so the
bench may use that mode. A reset taken there clears the registers but not the memories, because the memory clear
runs with the chip enables low. ``test=random_start`` writes one ON entry in every bank of every quadrant, then
holds ``scan_mode`` high for about 440 cycles around a reset of the minimum length. That covers the clear and the
first time-base word, so every quadrant knows the tick again before its scrub can write. After ``scan_mode`` falls
the bench sends an OFF event to each entry, and each must count as a transition. With mutant 10 the clear reaches
bank 4 of quadrant 2, and ``SAMPLES`` reads 31 against 32 candidates.

The scrub takes one read and one write of each bank in every period of four ticks. With all of a quadrant's events
on one bank and ticks of 8 cycles, that leaves exactly 15 events in each 32-cycle period. ``test=single_bank`` counts
them over 16 periods on each bank in turn and requires 238 to 242, because the window's edges can move one visit in
or out. The design takes 240 on every bank. With mutant 29 an idle bank reissues its free visit in every cycle, so
its cleaned word gets no write cycle until the visit is forced, and in some periods the busy bank of the same
quadrant gets no visit at all. Bank 3 of quadrant 0 then takes 248 events.

The sweep of a locked region moves its predicted edges and nothing else. ``test=filter`` writes the last sample
tick with its low nine bits set and reads it back after the sweeps. Mutant 34 has cleared bit 3 of the tick by then (3,583
reads as 3,575).

Mutant 90 writes back the word of every histogram operation, AXI and peak-search reads included. The word it writes
is the one the read returned, which forwarding from the operation one slot ahead has already brought up to date.
No other write can reach the bank between that read and this write, because the bank starts an operation every
other cycle and writes in the order the operations start. The bank therefore holds the same words in every cycle.
Mutant 109 changes ``port_address`` only in cycles without a bank access. The chip enable is low then, and every
other use of the address (the forwarding compares, the visit address and the event's own address copies) counts
only when an access is at the bank inputs. We take both as equivalent by this argument, which is not a proof.

Mutant 101 drops ``scrub_x`` from ``scrub_started`` in one slice, so for one cycle, while the cleaned word is in X,
the slice sees no visit in progress. A forced visit then holds the bank's events for one more cycle, and if no
event read is at the bank inputs in that cycle the visit is issued a second time. The second visit reads the same
word through forwarding and writes the same cleaned word, so decisions, order and counters do not change. The
extra hold stays within the five cycles that the specification allows. A second visit needs a cycle that the
bank's own events left free, and it delays the next event of that bank by a cycle, which the specification's
approximate single-bank rate cannot show. With the mutant in bank 0 of quadrant 0, where ``test=single_bank`` keeps
the bank busy, the counts stayed at 240. We found no difference at the ports, and the mutant has not been shown
equivalent.
