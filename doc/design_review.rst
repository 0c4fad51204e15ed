Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and recomputed its budgets, and each finding below comes with the case
that fails. Rows R1 to R13 are the findings on the plan. Rows C1 to C6 are later cases that changed the
architecture. Every fix is now part of the specification.

Status is *covered* when the test or run exists and passes on the current sources, *open* when it has not been
run yet or fails, and *not built* for B0 work that A0 leaves out. Bench runs are named as ``test=NAME`` of the
quadrant or the top testbench, and runs of the flow by their names in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 16 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Forwarding keyed on the group misses two cases. Pixels (0, 0) and (32, 0) on consecutive cycles fall in
       slots 0 and 1 of bank 0, word 0. The second read is issued before the first write is buffered, and its
       write-back restores the old slot 0. The same group twice on one bank, two cycles apart with a bubble in X
       between them, reads the stale entry and counts a second transition.
     - serious
     - Forward whole words, keyed on bank and word address. X takes the newest of the word it produced one cycle
       earlier, the buffered word and the read data, with the compares registered one stage early.
     - bank pipeline model (whole words tracked by version) with its variant without the repeat path, quadrant ``test=hazards``
     - covered
   * - R2
     - A lamp edge fires all 16 pixels of a group ON within one tick. Only the first is a matched transition, the
       other 15 repeat the polarity and pass. A0 therefore removes only 6% of the burst. In B0 each repeat would
       clear the count and nothing would be suppressed.
     - serious
     - Burst window. An event of the stored polarity within the configured number of ticks after the entry time is
       suppressed if the count is at least one and leaves the entry unchanged. Only later repeats are a repeated
       polarity.
     - quadrant ``test=flicker`` and ``test=config``, top ``test=filter`` and ``test=flicker``. In B0 the
       quadrant's ``test=second_match`` on the patched copy (``make b0-bench-quad``)
     - covered
   * - R3
     - The match tested only the interval. A region locked at 1,000 ticks with ON edges at tick 250 modulo 1,000
       suppresses a pedestrian's ON at 3,000 and OFF at 3,505, whose interval lies in the window although the
       edge is 2.45 ms out of phase.
     - serious
     - The estimator tracks the edge phase, the broadcast carries the predicted ON and OFF edges, and the quadrant
       checks the event tick against them before X.
     - quadrant ``test=flicker``, top ``test=filter`` and ``test=flicker``
     - covered
   * - R4
     - The 12-bit entry time aliases. An ON at tick 100 and an OFF at tick 4,696 read as 500 ticks apart, which lies
       in a 100 Hz window. A real event is suppressed and a false sample is sent.
     - serious
     - An ageing scrub in free bank cycles, through the same write buffer and forwarding, clears old entries. The
       current tick follows pixel events and time-base words. C5 later set the thresholds.
     - quadrant ``test=ageing``, bank pipeline model with the scrub
     - covered
   * - R5
     - In a lamp edge all four quadrants send samples of one polarity, 0.5 a cycle. As read-modify-write that is
       1.0 accesses a cycle on the single-port ``fakeram_256x64``, which also held the global state, and the sweep,
       refresh and AXI get no cycle during the burst.
     - serious
     - Global state in flip-flops. The estimator takes at most one sample every four cycles, and the other samples
       update only the histogram and are counted.
     - top ``test=round_robin`` (state window reads during the bursts)
     - covered
   * - R6
     - 2 quadrants x 48 regions x 32 bins x 16 bits is 49,152 bits, more than the 32,768 bits of one
       ``fakeram_256x128``.
     - serious
     - 128 words per quadrant, which is 32 bins per region up to ``REGIONS`` = 32 and 16 bins above.
     - run record "Benches at REGIONS = 48" (``make bench-regions48``, on copies of ``aff_quad`` and ``aff_top``
       with both defaults at 48): 34 ``fakeram_256x128`` and one ``fakeram_256x64``, as at 16. All 11 quadrant
       runs and 7 of 10 top runs pass, among them ``test=histogram`` with 16 bins a region, and the throughput is
       that at 16. Top ``test=filter``, ``test=flicker`` and ``test=axi`` fail. The first two run a tick of 5 or 6
       cycles, and half a lamp period can then be shorter than a round of the edge sweep at 48 (1,544 cycles or
       more). ``test=axi`` uses state word 40 as a free word, which at 48 is a region. One count mismatch in
       ``test=filter`` is not explained.
       ``flow/scripts/regions48_elaborate.sh`` sets ``REGIONS`` on ``aff_top`` alone, so its quadrants stay at 16.
     - open
   * - R7
     - ``rst_n`` falls just after an edge while ``evt_in_q0_valid`` is high. The ready flop resets a cycle or two
       later, so a word is accepted at the edge that clears the buffer behind it. The asynchronous assertion also
       reaches synchronous-reset flops untimed.
     - serious
     - Both resets are synchronized on assertion and release. Each ready falls one stage before and rises one stage
       after the logic behind it, and the Interface chapter gives the edges and the minimum reset length.
     - top ``test=resets``, ``test=reset_transfer`` and ``test=random_start``, quadrant ``test=reset`` and
       ``test=random_reset``, AXI handshake model
     - covered
   * - R8
     - The die height is 8 + 138 + 12 + 138 + 8 = 304 um, more than the 298 um planned.
     - serious
     - The die is derived from the quadrant outline, and the west strip takes what 1.6 times the height leaves.
       The 215.73 x 143.64 um quadrant gives a die of 509.544 x 315.36 um.
     - ``targets.py top`` on ``top_17_routed``: 1.6158:1, channels 11.98 and 11.98 um, pins on their edges
     - covered
   * - R9
     - The top's registers were balanced to the quadrants' clock pins, so quadrant flops lag them by the insertion
       delay (about 200 to 250 ps at SS). ``evt_out_q0`` then has about 335 ps against about 500 ps and misses by
       35 to 85 ps, and ``est_*`` and ``cfg_*`` carry about 100 ps of hold debt at FF.
     - serious
     - Top registers balanced to the quadrants' mean flop arrival from the timing view. The quadrant output
       register sits at the north mouth of a bank channel under the ``evt_out`` pins.
     - the steps of ``make flat-timing`` on ``top_17_routed`` with ``quad_10_signoff``: every quadrant's mean flop
       arrival lies -7.8 to +19.5 ps from the top's ``clk`` registers across both corners (limit 30 ps). Setup
       across the hierarchy misses by 59.8 ps at SS and hold by 23.3 ps at FF (before the top's ECO). In the
       ``make signoff`` run (``top_18_make_signoff``, quadrant of ``quad_12_signoff``) the quadrants' flops come 36
       to 64 ps after the top's registers, over the limit. The causes were the middle of the view's insertion
       (13.5 ps short of the flops' mean) and the routed trunk (18 to 38 ps later than estimated). With the mean
       written beside the views and a second balance in the top's ECO (``top_20_eco_clocks``) they lie -27.0 to
       +10.4 ps from the top's registers, within the limit; flat setup still misses by 62.1 ps at SS (a late top
       register into ``u_quad3/evt_in_valid``) and hold by 4.0 ps at FF. The view and flat timing differed by 44.4
       ps on that pin because the view's check arcs carried no derates and assumed an ideal input edge
       (``flat_view_correlation``); the views now carry derated check tables over the pin's slew and agree with
       flat timing within 1.5 ps on the quadrant inputs, and ``input_open`` has one copy for each quadrant. Neither
       has been through a build of the top yet.
     - open
   * - R10
     - Bank channel centres repeat at 45.44 um. A 25 um spare grid therefore misses at least one channel and leaves a
       slice flop more than 20 um from any spare. The 26 clusters planned are 0.6% of the cell area against 2%.
     - serious
     - Clusters first in each channel and along each strip, then on a grid of at most 14 um. The distance is
       measured on the final placement.
     - ``make targets-quad`` and ``make targets-top`` in the clean ``make signoff`` runs ``quad_13_make_signoff``
       and ``top_21_make_signoff``: 2.60% and 3.23%, every cell within reach at both levels. The top needed the
       6 um lattice pass beside the ends of the SRAM column, where ``top_17_routed`` left 27 cells up to 24.6 um
       from a full set.
     - covered
   * - R11
     - The SRAM inputs need 50 ps of hold at all corners and a slice flop gives about 25 to 30 ps from clock
       to output at FF. That means up to five buffers on each of about 4,766 SRAM inputs, about 24,000 cells.
     - minor
     - Each bank's clock is tapped ahead of its slice flops by about the hold time. The remaining hold buffers are
       counted in the cell budget.
     - ``quad_06_route1`` and ``quad_07_route2``: each bank's clock pin is tapped 40 to 57 ps ahead of its slice
       registers at FF, and no hold buffer was needed on a bank input. Sign-off hold at FF misses by 7.1 ps on
       other paths (scan inputs and the scrub counters).
     - covered
   * - R12
     - ``pt_in_ready`` was said to drop only in reset and also during the 256-cycle memory clear.
     - minor
     - Only in reset, because the pass-through holds no memory.
     - top ``test=resets`` (``pt_in_ready`` is checked against the reset in every run)
     - covered
   * - R13
     - In ``u_quad0`` a misrouted event at local x = 640 maps to group (0, gy + 1) and rewrites its entry.
     - minor
     - Range check in D. Pixel events out of range pass unfiltered, with no bank access, and are counted.
     - quadrant ``test=routing``, top ``test=filter``
     - covered
   * - C1
     - Two events on one word two cycles apart, with one event to another bank between them. The first event's
       write leaves the buffer for the SRAM at the edge at which the second event's read data is registered, so in X
       the new word is neither in the buffer nor in the read data, and the second event sees the old entry.
     - serious
     - R bypass. When the bank writes the very word being read, the read register loads the write data in place of
       the SRAM output.
     - bank pipeline model with its ``R_BYPASS`` variant, quadrant ``test=hazards``
     - covered
   * - C2
     - Predicted edges were advanced as soon as the tick passed them. With an ON edge at 1,250 and a tolerance of 20
       ticks, the table predicts 2,250 from tick 1,251 on, and an ON at 1,255 passes. The late half of each
       tolerance window is lost.
     - serious
     - Advance an edge by one period only when the current tick is half a period past it, so the table holds the
       nearest edge.
     - top ``test=filter`` and ``test=flicker``, reference model
     - covered
   * - C3
     - Under full load the arbiter serves the four quadrants in a fixed turn of four cycles and the estimator, free
       one cycle in four, always takes the sample of quadrant 0. Regions of quadrants 1 to 3 cannot lock while the
       load lasts.
     - serious
     - The estimator gets its own round robin with one pending sample per quadrant, served in turn. Histogram
       updates are unchanged.
     - top ``test=round_robin``
     - covered
   * - C4
     - In B0 the first matched transition passes and sets the count to 1. With the A0 burst rule, the other 15
       events of that edge are then suppressed after a single match.
     - serious
     - In B0 a repeat of the stored polarity within the burst window is suppressed only if the count is at least
       2. A0 keeps the threshold at 1.
     - the quadrant patch in ``eco/b0`` and the quadrant's ``test=second_match`` on the patched copy (``make
       b0-bench-quad``), which plays the other 15 pixels of the first matched edge
     - covered in B0
   * - C5
     - The output depended on when the scrub visited a word. An ON entry from tick 0 and an OFF at tick 2,100 make
       an empty entry and no sample if the scrub cleared the word after tick 2,048, but a transition with an
       interval of 2,100 if it had not visited yet.
     - serious
     - X treats an entry with an age of 2,048 or more as empty. The scrub clears only entries 3,072 or more old and
       visits every word within 1,000 ticks, so a cleared entry is one that X already ignores and no valid entry
       reaches an age of 4,096.
     - quadrant ``test=ageing`` (the same probes with idle cycles for the scrub and with the input busy)
     - covered
   * - C6
     - Under a bright lamp the 16-bit histogram bins fill within a second. The peak can then no longer move, and a
       new lamp period cannot be acquired.
     - serious
     - Bins saturate. When a bin of a region reaches its maximum, all bins of that region are halved in free SRAM
       cycles, and a region's bins are cleared on lock loss.
     - top ``test=histogram``
     - covered
   * - C7
     - ``rst_n`` is asserted while an AXI read waits on ``s_axi_ar*``. ``clk_ready`` falls at edge 3, but the AXI
       ready flops see it only at their next ``axi_aclk`` edge, which can be edge 5. The read is taken at edge 5,
       one edge after the ``clk`` logic entered reset at edge 4, against the rule that no port accepts a transfer
       while the logic behind it is in reset.
     - minor
     - The ``clk`` logic enters reset two edges later (edge 6) than its ready reset, and leaves it two edges later.
       The AXI ready signals are then low before the ``clk`` logic enters reset.
     - AXI handshake model (fails with a delay of 0 or 1 edge), top ``test=resets`` and ``test=reset_transfer``
     - covered
   * - C8
     - A read address is taken together with a write address whose data has not come, and ``rst_n`` is asserted.
       The slave ended a held read at ``clk_ready`` low only when no write half was held, so after the clear the
       write completed and the read was served with OKAY, against the rule that a transfer accepted before a
       ``clk`` reset is answered with SLVERR.
     - minor
     - A held read is ended with SLVERR whenever ``clk_ready`` is low and no request is in flight, one edge after a
       write's own abort if both are held.
     - AXI handshake model (the variant without the abort of held transfers fails), top ``test=resets``
     - covered
