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
chapter, and no valid or response may be high in reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` must be low while
``axi_aresetn`` is low, at every edge and between edges (AMBA AXI specification, Clock and reset). A pass-through
word must leave exactly two cycles after it was taken, unchanged, and ``pt_out_valid`` must be low otherwise. The
output words of each quadrant must come in the order they went in and unchanged, and a word that never comes out
counts as suppressed, which the model must allow. In the directed runs the model decides each event from the
entries it keeps and from region entries written through the state window. With the estimator running, a
suppression is allowed only near the edges of the lamp that the event's locked region follows, and never below an
interval of 100 ticks. The statistics counters are read and compared whenever the traffic has drained. The bench
itself must hold ``scan_en`` and ``scan_mode`` for ten cycles after each change, the rule that the flow's
multicycle on them rests on. The check failed on the earlier scan test mode stimulus, which changed ``scan_mode``
six cycles apart.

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
   * - ``test=axi_reset_valid``
     - a write response, a read response and both together held by a low ready for 20 ``axi_aclk`` cycles, then
       ``axi_aresetn`` pulled low between two edges for 8 (4 for both together) cycles. The valid signals must drop
       with the pin, and a write and a read after the release must complete as usual
   * - ``test=axi_strobes``
     - byte strobes on the histogram and estimator state windows, with the estimator off and no events. Each
       single byte, bytes 0 and 3 together, no byte and all bytes go to each lane of a word, and every lane of that
       word is read back after each write. For example, ``0xEB34A260`` with strobes ``0110`` into a cleared lane must
       read ``0x0034A200``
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
swaps, removed spares, a clock-path slew limit in an SDC, a shortened delay budget, a quadrant copy at
``REGIONS`` = 48, a GDS with one cell moved; for flat timing, a pass-through hold budget of -5 ps, an SDC that
does not source the sign-off package, and a Liberty file whose clock gates lack the condition to remove, in
``top_35_flat_reading``).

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
       both modes, and each quadrant's mean flop arrival within 30 ps of the top's ``clk`` registers. The port
       budgets count from the top's own registers, as in the top's sign-off, where quadrants and memories are
       macros: the check narrows the sign-off package's register list to them, and fails when the reference
       register is a quadrant's flop or the SDC does not source the package. The kit's clock gates are read from
       copies without the condition on their clock arc (``flat_liberty.py``), since with ``scan_en`` held at 1
       OpenSTA passes no rising clock edge through them under that condition
     - ``make flat-timing``
   * - ``REGIONS``
     - one ``REGIONS`` in the quadrant, the top and the top bench, since the top does not pass it to its hardened
       quadrants
     - CI (``make check-regions``)
   * - B0 layer comparison
     - no change below M1 between the A0 and B0 GDS
     - ``make layer-compare``, in ``make signoff``

Sign-off
--------

Each level has its own sign-off configuration (``signoff/aff_quad.toml`` and ``signoff/aff_top.toml``), and B0 has
``signoff/aff_quad_b0.toml`` and ``signoff/aff_top_b0.toml`` with the same limits. CI runs the lock, design, bench
and coverage checks of both levels, mutants and the proofs of the top's mutants 90 and 109, the quadrant's
placement with its flow checks, and the early checks of both levels, with its RTL and flow groups side by side.
``make signoff`` rebuilds all levels from a clean checkout to GDS with their timing ECOs, runs the sign-off command
and the project checks above, then builds B0 at both levels with its metal-only ECO, signs it off and compares its
layers with A0. The top's tree, routing and final report run beside the quadrant's ECO, on the quadrant's views
before it, the quadrant's sign-off, its checks and its B0 beside the top's ECO, and the top's B0 and its sign-off
beside the top's sign-off and checks. Each detailed router takes 17 to 24 GB of the machine's 47, so
every routing step takes a lock (``ROUTER_LOCK`` in ``flow/stages.mk``) and only one runs at a time, while the
other steps go on. ``build/check/signoff_memory.log`` records the memory in use every minute.

A flow stage runs only when it is out of date, and we judge that by content, not by file dates. Each stage, B0's
included, has a key file in ``build/aff_quad/stamps``, ``build/aff_top/stamps`` or ``build/b0_stamps`` that lists the SHA-256 of every file the stage
reads from the checkout (RTL, SDC, hooks and the design configuration) and the make settings that change its
result, such as the ECO margins and the quadrant stage that the top's abstract is taken from. The first stage of
each level also depends on ``build/flow.key``, which covers ORFS (its makefile, scripts and platform files other
than the cell libraries and GDS), ``/opt/signoff/sdc.tcl``, which the constraints source, and the versions of
OpenROAD and Yosys. KLayout's version enters the GDS stages only. Make rewrites a key only when its content
differs, so its date moves with content alone. A stage's done file is a copy of its key, taken as the stage starts
and moved into place after its last command has passed. The stage is up to date while its done file is at least as
new as its key and as the done file of the stage before it. The inputs of each stage are listed beside its rule in
``flow/Makefile.inc``, ``flow/top.mk``, ``flow/b0.mk`` and ``flow/b0_eco.mk``, and a new hook is added to that
list. A B0 level takes its A0 database through the done file of the A0 ECO's finish, and the top's B0 waits for
the quadrant's B0 views.

For example, a one-line edit of ``flow/scripts/quad_cts.tcl`` changes the key of the quadrant's clock tree
(``4_cts``), so ``make quad-eco`` runs that stage and every one after it, up to the ECO's views, while synthesis,
floorplan and placement stay as they are. The top keeps copies of the routed quadrant's views in its own tree,
which are replaced only when their content changes, so the top follows from its own clock tree on once the
quadrant's views differ, and its GDS stages wait for the quadrant's ECO GDS. In ``quad_18_make_signoff`` an edit of
the ECO's last step reran that stage, the quadrant's final report and views, and wrote the same views, so the top
kept its tree and routing. Every byte counts, so a whitespace edit in the RTL reruns synthesis and everything
after it. The netlist carries the source line of each cell, and telling a harmless edit from a real one would take
a SystemVerilog lexer.

A stage's recipe is a make variable of its own (``recipe_quad_4_cts`` and so on), which the done file's rule runs
and which its key holds as make expands it, with every script of ``flow/scripts`` that the recipe names or that
those source or import. So an edit of the recipe alone, or of a setting that the recipe passes on, reruns the
stage and every one after it (run ``build_stamps``, Recipes). Some things still do not enter a key. Core counts do
not, by design (``NUM_CORES`` is left out of the recipe's text). A setting of the design configuration given on
make's command line instead of in ``config.mk`` reaches the ORFS calls through make's environment, not through the
recipe, and is not seen. In that case we delete the stage's done file, which runs it again. Undoing an edit, so that a stage's inputs are those of
its last good run again, reruns nothing, but a stage that failed has no done file and runs again in any case. A
clean clone has an empty ``build/``, so its ``make signoff`` builds everything. ``make stamps-adopt`` writes the
done files once for a tree that was built before the keys existed. It takes every stage whose result is there as
built from the checkout's inputs, so it belongs only on a tree built from those inputs (run ``build_stamps``).

Results
-------

The RTL was frozen at commit 167ef45, with ``REGIONS`` = 16, the ``clk`` logic reset two edges after its ready
reset, and a held AXI read ended with SLVERR behind a held write half. From there an RTL change needs a reason from
a report, a review or a failing test, and coverage runs in CI. The benches, coverage and mutants were run at both
levels on the frozen RTL, with the default draw of mutants.
The project checks of both levels ran in the ``make signoff`` at 7d6d5f4 on the ECO variants (run
``top_28_make_signoff``, with the quadrant as built in ``quad_18_make_signoff``). Rows that name an earlier run were
not run again there.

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
     - ``signoff run signoff/aff_top.toml`` (full run of ``top_28_make_signoff``)
     - lines 99.7%, branches 98.5% (earlier run); mutants 30 of 30 (26 needed) and 16 of 20 in control (14
       needed; survivors 90, 91, 101 and 109, see below). Since the AXI port change the draw gives 17 of 20, with
       survivors 90, 102 and 110 (``make mutants-top`` at 912f480, recorded in ``top_32_axi_port``)
   * - top mutant proofs
     - ``make prove-mutants``
     - mutants 90, 91 and 109 equal the RTL at their modules' ports in functional mode (8 s, 151 s and 66 s), 91
       under the register unit's protocol, which is proved as well. Mutant 101 fails the slice's scrub visit
       check, see below. 6 min 49 s in all, on the shared build machine
   * - Murphi models
     - ``make model``
     - no error in either model, every variant gives a counterexample
   * - scan shift
     - ``make scan-shift-quad``, ``make scan-shift-top``
     - no wrong bit in the 4 chains of the quadrant (6,605 flops) or the 20 of the top (31,381 flops), run
       ``top_36_make_signoff``
   * - four-state reset
     - ``make xcheck-quad``, ``make xcheck-top``
     - 7 control outputs of the quadrant and 39 of the top known from the end of reset to cycle 400, run
       ``top_36_make_signoff``
   * - targets, top
     - ``make targets-top`` in ``top_36_make_signoff``
     - all pass: outline 1.6158:1, channels 11.976 to 11.982 um, pins, SLVT 14.1%, spare share 3.19% and spare
       reach (0 of 37,223 cells out of reach)
   * - targets, quadrant
     - ``make targets-quad`` in ``top_36_make_signoff``
     - all pass: utilization 53.1%, pins, SLVT 14.6%, spare share 2.77% and spare reach (0 of 34,953 cells out of
       reach)
   * - flat timing
     - ``make flat-timing`` in ``top_36_make_signoff``
     - passes: func setup +5.3 ps at SS, hold +17.5 ps at SS and +2.4 ps at FF; shift setup +160.4 ps at SS, hold
       +17.5 ps at SS and +2.4 ps at FF; quadrant flops -24.2 to +17.0 ps from the top's registers. Its reference
       registers and register sets equal the top's sign-off's at every mode and corner (``top_35_flat_reading``).
       In shift mode, runs before that record left the registers behind clock gates untimed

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
     - survives the bench, proved equal at the ports of ``aff_histogram`` (``make prove-mutant-90``)
   * - 91
     - the estimator's ``axi_pending_word`` loaded from ``axi_word`` in every cycle, not only with ``axi_request``
     - survives the bench, proved equal at the ports of ``aff_estimator`` under the register unit's protocol
       (``make prove-mutant-91``, ``make prove-registers-protocol``)
   * - 101
     - ``scrub_started`` of bank 6 in quadrant 3 without ``scrub_x``
     - survives the bench, fails the slice's scrub visit check (``make prove-scrub-visits``)
   * - 109
     - ``port_address`` of bank 2 in quadrant 0 loaded from write buffer entry 0 in idle cycles
     - survives the bench, proved equal at the ports of ``aff_bank_slice`` (``make prove-mutant-109``)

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

Mutants 90, 91 and 109 change nothing at the ports in functional use (91 given the register unit's protocol), so no
test can catch them, and each is answered by a sequential proof instead. ``flow/scripts/prove_mutant.sh`` applies the
mutant's patch from the test cases folder to a copy of its module and runs SymbiYosys on a harness in ``tb/`` that
drives the original and the mutant with the same inputs and asserts that their outputs are equal in every cycle after
a reset. A proof that is not completed, times out or finds a counterexample fails the target. Each harness also has
cover statements that must reach the mutant's difference, to show that the assumptions leave it room. The same script
fails on a variant of each mutant that does change the outputs, kept beside it in the test cases folder. For the
estimator the script also reads ``aff_estimate_update``, which both copies share.

.. list-table::
   :header-rows: 1

   * - Patch
     - Engine
     - Result
   * - ``mutant_90.patch``
     - k-induction, depth 12, ``smtbmc z3``
     - proved in 8 s. Both covers (the write-back of a read and its forwarding) reached at step 8
   * - ``mutant_90_lane_bit.patch`` (a read writes its word back with bit 0 cleared)
     - the same
     - counterexample at step 8, the mutant's written-back word differs from the watched word
   * - ``mutant_91.patch``
     - k-induction, depth 12, ``smtbmc z3``
     - proved in 151 s. Covers reached at steps 2 and 8 (the waiting words differ, then an access completes)
   * - ``mutant_91_pending_bit.patch`` (bit 0 of the waiting word flipped in every load while an access waits)
     - the same
     - counterexample at step 3, the waiting words differ while an access waits
   * - ``mutant_109.patch``
     - ``abc pdr``
     - proved in 66 s. Covers reached at steps 2 and 3 (the address differs, then the bank is accessed)
   * - ``mutant_109_scrub_address.patch`` (a scrub visit takes its address from entry 0)
     - the same
     - counterexample at step 3, ``scrub_started`` differs

Mutant 90 writes back the word of every histogram operation, AXI and peak-search reads included. The word that a
read writes back is the one it read, brought up to date by forwarding, and no other write can reach the bank in
between, because the bank starts an operation every other cycle and writes in the order the operations start. The
proof holds ``scan_en`` and ``scan_mode`` low and runs the memory clear after each reset, which may end at any cycle
and write any words. Each copy's memory is a model that keeps one watched word, chosen freely and then held, and
returns a free value for a read of any other word. The two copies' free values are tied together by two facts that
the harness asserts for the watched word: the word is equal in both memories, and an operation in stage C of either
copy holds the word as its memory has it. Since the watched word can be any word, each fact holds for every word,
and it is used for the other words only one cycle after it was shown. The induction also needs the two pipelines to
agree and reads and writes to alternate, which the harness asserts as well. Outside functional mode the mutant is
not equal. A read taken while ``scan_mode`` is high gets no data from the bank, and if ``scan_mode`` falls before
the write-back, the mutant writes what it got into the word. The Interface chapter defines the response only ten
cycles after ``scan_mode`` changes, and the proof does not cover that case.

Mutant 109 changes ``port_address`` only in cycles without a bank access. The proof compares the two slices' outputs
and their bank pins, every pin while the chip enable is high and the enable alone while it is low, and gives both
banks the same read data. Equal accesses keep both memories equal, so the read data of one memory serves both.
``scan_en`` is held low because a high ``scan_en`` opens every clock gate, and ``scan_mode`` is free.

Mutant 91 loads the estimator's ``axi_pending_word`` from ``axi_word`` in every cycle, where the RTL loads it only
with ``axi_request``. The word is used only while ``axi_pending`` is set, and the register unit holds
``memory_word``, which is the estimator's ``axi_word``, from its request until ``estimator_done``. The mutant
therefore waits with the same word, but only because of the register unit, so its proof takes the register unit's
side of the window as assumptions. No request comes while one is outstanding, which is from ``axi_request`` until
the estimator's ``axi_done``, and ``axi_word`` stays the same over that time. The two copies of the estimator
(``REGIONS`` = 16) get every other input freely, ``scan_mode`` and the memory clear included. Both state memories
are a stub whose read data is one free input. That stands for two real memories only while both copies make the
same accesses, so the harness asserts that the memory pins agree, as in the proof of mutant 109. The induction
needs the copies' other registers to agree, those of both update units included, and a waiting access to be the
outstanding request with none of its stages started. The harness asserts all of these as well.

``make prove-registers-protocol`` proves the assumptions on ``aff_registers`` itself, with every input free and
``estimator_done`` among them. No ``estimator_request`` comes while one is outstanding, and ``memory_word`` does not
change from the request until ``estimator_done``. The register unit needs nothing from the estimator for this,
because it takes a new address only in ``IDLE`` and leaves ``WAIT_MEMORY`` only on ``estimator_done``. Both
harnesses give the two units one reset. In ``aff_top`` they have separate reset leaves, but both leaves register the
same ``clk_early_reset`` and pass ``rst_n`` in scan test mode, so their resets are equal. The estimator's harness
tracks the outstanding request with the original copy's ``axi_done``, which the proof shows equal to the mutant's in
every cycle. Together the two proofs show that mutant 91 changes nothing at the estimator's ports in the top.

The property checks in the table below, this one and the scrub visit check for mutant 101, run through
``flow/scripts/prove_property.sh``. It fails in the same cases as the mutant script, and it takes an optional patch
of one RTL file, with which each check was seen to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - Result
   * - ``make prove-registers-protocol``, ``abc pdr``
     - ``aff_registers``
     - proved in under a second. The cover (a second request once the first is served) is reached at step 260,
       after the memory clear, in 172 s
   * - the same
     - with ``registers_moving_address.patch`` (the address is taken again in every cycle of ``WAIT_MEMORY``)
     - counterexample at step 4, ``memory_word`` changes while a request is outstanding
   * - ``make prove-scrub-visits``, ``abc pdr``
     - ``aff_bank_slice``
     - proved in under a second. Covers reached at steps 4 and 5 (a visit in X while its request is still up, a
       visit's word written to the bank)
   * - the same
     - with ``mutant_101.patch``
     - counterexample at step 5, a second forced visit at the bank inputs while the first is held in the buffer

Mutant 101 drops ``scrub_x`` from ``scrub_started`` in one slice. For one cycle, while the visit's word is in X,
the slice no longer counts the visit as started. A forced visit then closes its bank again for that cycle, after
it had opened once the read was one edge past the bank. The slice is not busy either, so if the quadrant still
requests it, a second visit of the same word starts at once. The second visit reads the first one's cleaned word
through forwarding and writes it again, so decisions, order and counters do not change. An earlier comparison of
the word handshakes in the top bench found only timing at the ports. With the change in all 32 slices, one word of
quadrant 2 in ``test=filter`` left 8 cycles after it was taken instead of 7, and with only the drawn slice changed
the nine runs compared (all but ``test=random_start``) gave the same trace as the original. The Interface chapter
allows a forced visit to hold its bank for up to five cycles, so a test written from the specification cannot tell
the extra cycle from a longer hold.

To see how often the mutant departs from the RTL, we built the top bench from a scratch copy of the RTL with the
change in ``u_quad3.g_bank[6]`` only and counters in that slice (not committed). All ten runs pass. About half of
the slice's visit starts are second visits, for example 2,388 of 4,950 in ``test=filter`` and 166 of 351 in
``test=single_bank``, where the bank was closed for forced visits in 81 cycles against 63 in the original.
The second visit's done can arrive after all eight banks are done and the word index has moved on. If a new period
has begun by then, that done clears the bank's pending visit to the next word, which can then be skipped for a
round. This happened 78 times over the ten runs, each time with ticks of 1 to 5 cycles. The Interface chapter
promises a visit to every word within 1,000 ticks only for ticks of 32 cycles or more, and the bench leaves entries
older than 3,000 ticks alone for that reason, so none of this shows at the ports either.

The mutant is not equivalent, so no proof is possible, but it breaks a rule that the slice relies on. Each bank has
at most one scrub visit in flight. ``make prove-scrub-visits`` checks this on ``aff_bank_slice`` with every input
free, as at most one of ``port_scrub``, ``scrub_r``, ``scrub_x`` and the two ``entry_scrub`` bits set in any cycle.
The RTL passes and mutant 101 fails, so this check is the better test for 101. It cannot be an assertion in the top
bench, because the sign-off mutants check simulates a flattened netlist of the mutated design (``mutated.v`` in its
output), in which only the slice's clock gates and memory keep their names. A reference to its signals would stop
every run, the unmutated one included. The sign-off
check runs only the benches and replaces a mutant only by its own proof, so it still lists 101, and 91 as well, as
survivors. Its own proof did settle 91 in ``top_27_fix_round`` (17 of 20 caught, 14 needed, survivors 90, 101 and
109), but not in ``top_28_make_signoff`` (16 of 20).

The patches keep the numbers of the draw of the RTL before the AXI port change (4da160e). The draw of the current
RTL holds the same mutations of the bank slice as 102 (``mutant_101.patch``) and 110 (``mutant_109.patch``), 90 is
unchanged, and sign-off's own proof settles 91. The draw's 101 is now a pass-through mutant that ``test=axi_reset_valid``
catches.

A run of ``make mutants-top`` after the RTL changes to ``aff_top`` and ``aff_quad_output`` (one ``input_open`` copy
for each quadrant, entry gates without ``evt_out_ready``) caught 16 of the 20 control mutants (14 needed), with 91
as the new survivor. ``make mutants-top`` was not run again after the proof of 91 and the scrub visit check were
added, since neither changes what the sign-off check counts.

B0
--

B0 is checked on the copy that ``make b0-rtl`` builds under ``build/b0``: the frozen sources with the patches of
``eco/b0`` applied in order (``quad.patch``, ``quad_cases.patch``, ``top.patch``). The step stops on a hunk that
does not match exactly, and the patched reference model must then write exactly the cases that
``quad_cases.patch`` carries. Both checks were seen to fail, the first on a context line changed in ``quad.patch``
and the second with ``quad_cases.patch`` left out. ``make b0-cases`` writes ``quad_cases.patch`` again from the
patched model. The sign-off configurations ``signoff/aff_quad_b0.toml`` and ``signoff/aff_top_b0.toml`` include
the A0 limits and take their design, bench and model from the copy (``designs/aff_quad_b0.json`` and
``designs/aff_top_b0.json``). Their layout files point at the B0 ECO's results, which do not exist yet, and they
have no ``[frozen]`` table yet.

Testbench changes
~~~~~~~~~~~~~~~~~

The quadrant testbench reads its cases from the folder that ``+cases`` names, so the B0 runs play the B0 cases.
In the top testbench the model of the quadrant's decisions keeps, for each entry, the set of counts it may hold.
Runs without exact predictions then narrow it from the decisions they see, and still check both thresholds.
The B0 top bench has the lock-lost run beside the A0 runs, which would take it past the twelve runs that sign-off
allows, so its ``+test=axi_reset_valid,axi_strobes`` runs both AXI tests in one run. A test after the first in
such a run starts with both resets low, as at time zero.

.. list-table::
   :header-rows: 1

   * - Run
     - What B0 adds
   * - quadrant ``test=second_match``
     - the worked example of the Specification chapter (B0) on one group of each bank with samples checked one for
       one, including the other 15 pixels of the first matched edge (design review C4). Then three chains on one
       group with events 1, 2, 3, 5 and 9 cycles apart, so that each rule goes through the X loop's bypass and the
       other forwarding paths: the worked example, the last tick of the burst window and the first after it, and a
       transition outside the window that clears the count. Then entries with two matches that the tick leaves at
       12-bit ages of 4,064 to 4,095 before the scrub can visit, which must read as empty, and two matches with the
       filter disabled, after which only those groups suppress a burst repeat
   * - quadrant ``test=ageing``
     - entries with two matches that the scrub clears, probed with their own polarity 4,096 to 4,104 ticks later,
       where the 12-bit age lies in the burst window
   * - top ``test=lock_lost``
     - ``STATUS`` bit 1 set by a region's time-out together with ``LOCK_LOSSES``, kept through reads, a write of 0,
       a write of 1 to every other bit, a write of 1 without the byte 0 strobe and a write to ``BURST``, cleared
       by a write of 1 and by a write of all ones, not set by a lock bit cleared through the state window, kept
       through ``axi_aresetn`` and cleared by ``rst_n``. Then the meeting of a loss and a clearing write, below
   * - top ``test=filter``
     - each pair of events starts with a lead event one window duration before its first transition. Where the
       table puts that transition on its edge it matches, so the pair's second event shows its own match. The
       filter-off case matches at an ON and an OFF edge before the burst repeats
   * - top ``test=flicker``
     - with the estimate frozen, lamps are counted from two periods after the pause, because the first edge after
       it clears the count
   * - top ``test=histogram``
     - ``STATUS`` bit 1 set after the lock loss, a peak found only from ``LOCK``'s count of samples (4 here), and a
       sample 150 ticks off the edge taken as consistent with ``PHASE_TOL`` at 2,048

The meeting is found without looking inside the design. Each trial starts from a fresh ``rst_n``, writes a
region word that has timed out, waits a number of ``axi_aclk`` edges and then either reads ``LOCK_LOSSES`` or writes
1 to ``STATUS`` bit 1. A read and a write taken on the same edge are served at the same ``clk`` edge (Interface
chapter, Requests that meet). Bisection finds the first wait at which the read counts the loss, and at the two waits
before it and the two from it the write must leave the bit clear exactly when the read counts the loss. Service
edges fall on ``axi_aclk`` edges, so each trial set runs after a reset of 4 and of 5 ``clk`` edges, which puts the
loss on both parities. The first counting wait was 4 edges after the reset of 4 and 3 after the reset of 5. A copy
of the RTL in which the clear wins fails this check after a wait of 2 edges with the reset of 5, and passes every
other check of the run. The whole run takes 74,211 cycles.

Mutants
~~~~~~~

The B0 configurations draw their mutants from the modules that B0 changes. ``[[mutants.keep]]`` holds every other
module as written, and A0's own configurations draw mutants over all of them. The quadrant's mutants therefore lie
in ``aff_quad_decide`` and ``aff_quad`` (the partition's top, which cannot be kept), and the top's in
``aff_registers`` and ``aff_top``.

Two mutants of the quadrant's default draw survive, 2 and 8. Each holds the test enable of one of ``aff_quad``'s
clock gates (``u_o_gate``, ``u_r_gate``) at 0, which matters only while ``scan_en`` is high. The benches keep
``scan_en`` low as functional use does, and the RTL has no scan chains to shift, so no run can show them. They are
in A0 logic that B0 leaves alone. Two earlier survivors of that draw, 23 (``empty`` ignored in the burst test) and
24 (bit 5 of the tick stuck at 1 in the wrap compare), are caught since the aged entries of ``test=second_match``
and the scrubbed entries of ``test=ageing`` were added.

The top's draw first left 7 of 30 and 1 of 20 standing. Three were caught by the additions above: 6 (quadrant 1's
tick taken from words that wait instead of words that are taken, seen once the pairs of ``test=filter`` start with
a lead event), 8 (bit 2 of the lock count stuck at 0 at the peak search) and 28 (bit 11 of the phase tolerance
stuck at 0 at the estimator). Four of the 30 and one of the 20 survive, and we take them as equivalent by the
argument below, which is not a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 9, 29
     - ``request_data`` not reset, ``request_write`` reset to 1
     - both are loaded with every request that the register file takes, and read only while it serves that request
   * - 31
     - ``clear_address`` not reset
     - the memory clear sets it to 0 at the edge at which it starts, and every reset starts a clear
   * - 24
     - test enable of ``u_config_gate`` held at 1
     - the configuration flops keep their values without a write, so a clock in every cycle changes nothing
   * - 108
     - write condition of ``timeout`` held at 1
     - ``u_config_gate`` clocks that flop only when a write is served or in reset, where the condition is 1 anyway

A second draw (``--seed 1``), run for review only, catches 27 of 30 and 19 of 20 in the quadrant. Its survivors
are in A0 logic of ``aff_quad``: ``r_address[4]`` inverted, ``r_region[4]`` stuck at 0, ``current_tick[6]`` stuck
at 1 and the reset of ``stat_sample_drop``. At the top it catches 24 of 30, below the bar, and 16 of 20. Its
survivors are in A0 logic too: quadrant 2's tick tap, two reset leaves, the ``clk_ready`` term of the request
register, bit 61 of a broadcast entry (a table bit, which the single-transition probes no longer show in B0, see
below) and high bits of the statistics counters. None of these has a better test yet.

Results
~~~~~~~

The runs below were made on the patches as committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - B0 quadrant bench and mutants
     - ``signoff run signoff/aff_quad_b0.toml --only lock,design,bench,mutants``
     - all twelve runs pass. ``events_per_kcycle`` 1,000, ``single_bank_events_per_kcycle`` 500,
       ``event_latency_cycles`` 6. Mutants 28 of 30 and 20 of 20
   * - B0 top bench and mutants
     - ``signoff run signoff/aff_top_b0.toml --only lock,design,bench,mutants``
     - all eleven runs pass. ``events_per_kcycle`` 1,000, ``single_bank_events_per_kcycle`` 500,
       ``event_latency_cycles`` 7, ``passthrough_latency_cycles`` 2. Mutants 26 of 30 (two more proved equivalent)
       and 19 of 20 (one more proved equivalent)
   * - B0 coverage
     - ``make b0-bench-quad``, ``make b0-bench-top``
     - quadrant lines 99.5% (403 of 405), branches 98.1% (154 of 157); top lines 99.7% (1,479 of 1,483),
       branches 98.6% (544 of 552)
   * - B0 cases on the A0 quadrant
     - the B0 quadrant bench with A0's ``aff_quad_decide``, by hand
     - ``test=second_match``, ``test=ageing``, ``test=flicker`` and ``test=directed`` fail
   * - A0 benches
     - ``make bench-quad``, ``make bench-top``
     - on the unchanged A0 sources, all eleven quadrant runs and all ten top runs pass with the A0 figures; quadrant
       lines 99.5% and branches 98.1%, top lines 99.7% and branches 98.5%

The lock check had no locked copy of the limits to compare in these runs and was not applicable. Where the locked
limits were at hand, it passed for both B0 configurations, but it compares only the locked files: unlike the A0
configurations, it does not check that a B0 configuration includes the locked limits of its own name, because none
are locked under that name.

Not checked
~~~~~~~~~~~

In B0 a transition after a count of 0 passes whether or not it matches, and only the count it leaves shows the
match. The probes of the A0 cases that check one transition against its window bounds, phase tolerance and table
bits (the quadrant's ``test=directed``, ``test=config`` and ``test=flicker``) therefore no longer show a wrong match
in B0, except where a later event reads the count. At the top the lead events answer this for the pairs whose
first transition lies on its edge, but not for the bound and tolerance probes, whose first transition lies off it.
All of them still check the match on A0.

No run plays a loss of the global estimate alone. The bit takes the same pulse that ``LOCK_LOSSES`` counts, which
the global estimate drives as the regions do. The ID register reads the same in A0 and B0. Gate-level simulation,
equivalence, the ``[frozen]`` comparison, timing and layout of B0 ran on the routed B0 of both levels
(``b0_01_quad``, ``b0_02_top``, ``b0_03_quad``, ``b0_04_top``). The quadrant's passes every check in ``make
signoff``. The top's failed data slew on six pins of its spare gates in ``b0_02_top``. With the write bit on a spare
inverter of its own and seven router passes it passes every check in ``b0_04_top``, where it was routed by hand,
and in ``make signoff`` at 3b0bc69 (``release_1_0_make_signoff``), which signed off all four configurations.
