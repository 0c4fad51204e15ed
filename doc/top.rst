Top level
=========

The top (``aff_top``) holds the four quadrants and everything they share. The quadrants send interval samples
up, and the top sorts them into per-region histograms, runs a phase-locked estimate of each region's flicker
and of the whole scene, and broadcasts window bounds and predicted edges back down. The top also carries the
256-bit pass-through bus, the AXI4-Lite register port, the reset synchronizers and the scan ports. Everything
here runs on ``clk`` except the AXI4-Lite slave, which runs on ``axi_aclk``.

The ports, the register map and the reset timing seen from outside are given in the Interface chapter. Here we
describe how the top works inside, with the estimator given exactly enough for a reference model.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``aff_top``
     - quadrants, port gating, scan wiring
   * - ``aff_reset``
     - reset synchronizer and ready reset, one per clock domain
   * - ``aff_reset_leaf``
     - local reset register of one unit
   * - ``aff_passthrough``
     - two gated pipeline stages from ``pt_in`` to ``pt_out``
   * - ``aff_tick``
     - the top's current tick, taken from the event inputs
   * - ``aff_sample_arbiter``
     - sample FIFOs, round robin to the histogram and to the estimator
   * - ``aff_histogram``
     - one histogram bank and its pipeline (instantiated twice)
   * - ``aff_peak_search``
     - background search for each region's peak bins
   * - ``aff_estimator``
     - estimator pipeline, state memory, global estimate, edge sweep
   * - ``aff_broadcast``
     - window bounds and the ``est_*`` bus
   * - ``aff_axi_slave``
     - AXI4-Lite slave on ``axi_aclk``
   * - ``aff_registers``
     - register file, statistics counters and memory-window requests on ``clk``

Parameters
----------

``REGIONS`` is the number of regions per quadrant (16, allowed 16 to 48). ``aff_top`` uses the same default as
``aff_quad`` and the quadrants are instantiated without an override, so the two must be changed together.
``GLOBAL`` is the table index ``REGIONS``.

Resets
------

Each domain has one ``aff_reset``. The port is inverted and passed through a two-flop ``aff_sync``, whose output
*s2* is the domain's early reset. Every unit of the domain has its own ``aff_reset_leaf``, a single flop that
registers *s2* and resets that unit's logic. The leaves are the third stage of the reset pipeline (*s3*), so the
logic sees the same edges as with one shared register, but no reset net has to reach across the die. The ``clk``
domain has 14 leaves: one per quadrant, one for each pass-through stage (the stages sit at the south and north
ends of the west strip), and one each for the tick, the sample arbiter, the two histogram banks, the peak search,
the estimator, the broadcast and the register file. The AXI slave has the one leaf of its domain. The largest
unit, the estimator with its two update units, resets about 1,300 of the top's 4,800 flops from its leaf.

Synthesis would merge the leaves into one register because they all sample the same net. The leaf module
therefore carries ``keep_hierarchy``.

Inside ``aff_reset`` one more flop gives a private copy of *s3*, and a fourth flop *s4* follows it. Any of *s2*,
*s3* and *s4* (and the delay flops below) resets the ready outputs and the flag that tells the other domain this
one is available. The ready reset therefore covers the logic reset with one edge to spare at each end, even for a
pulse of one cycle. Counted in edges of the domain's clock from the first edge that samples the port:

* the ready outputs are low from edge 3 of assertion and may rise from edge 5 of release,
* the logic is in reset from edge 4 of assertion and leaves it at edge 4 of release.

In the ``clk`` domain two more flops (``LOGIC_DELAY``) sit between *s2* and the leaves, and *s3* and *s4* follow
them, so the ``clk`` logic is in reset from edge 6 and leaves it at edge 6, and its ready outputs rise from edge 7.
The ready outputs still fall at edge 3. The extra edges are there for the AXI ready signals, which are registered
on ``axi_aclk`` and see ``clk_ready`` fall only at their next edge (edge 4 or 5), so they are low before the
``clk`` logic enters reset.

A quadrant's ``rst_n`` is its leaf's output inverted, so a quadrant that uses it as its synchronous reset follows
the same edges. The top holds ``evt_in_q*_ready`` low, and the quadrant's ``evt_in_valid`` low with it, through a
flop that the ready reset clears. The two AND gates replace the port buffers of those nets. After that the
quadrant's own ready shows through, which stays low during its memory clear.

In scan test mode (``scan_mode`` high) the synchronizer and the leaves are bypassed: every reset of the domain
follows the port directly, so a tester controls reset in one cycle.

After the ``clk`` logic leaves reset the top clears its three memories by writing zeros to every word at edges 7
to 262. The ``clk`` domain is available to AXI from edge 263.

Pass-through
------------

``pt_in_ready`` is a flop that only the ready reset of the ``clk`` domain clears, so it is high whenever that reset
is inactive.
Stage one loads ``pt_in_data`` when ``pt_in_valid`` and ``pt_in_ready`` are high, stage two loads stage one when
stage one is valid. Each data register sits behind its own ``aff_clock_gate``, enabled by the valid bit of its
input or by reset. The data registers are reset to zero, so the clock gate must also be enabled in reset.

Current tick
------------

The estimator needs the time, and the top has no clock of its own in ticks. It therefore follows the event
inputs. Every type 0 or type 1 word that is accepted on ``evt_in_q*`` leaves the low 12 bits of its tick in a tap
register of its quadrant, one cycle later, because the accepted word is first registered near the event pins. Each
cycle one quadrant's tap is offered in turn to the current tick ``now``. The first
tap after reset loads ``now``, and later a tap replaces ``now`` when ``(tap - now) mod 4096`` lies between 1 and
2,047. ``now`` therefore follows the newest tick of the four streams and never steps back. Until the first tap,
``now`` is invalid and the sweep makes no change.

In this section all ticks are 12 bits, differences are taken modulo 4,096, and ``signed(x)`` is ``x`` or
``x - 4096``, whichever lies in -2,048 to 2,047.

Sample arbiter
--------------

Each quadrant's samples are registered as they arrive and then enter a FIFO. ``smp_ready`` is a flop that is high
while the arrival register and the FIFO together will hold fewer than two samples after this cycle's moves, so the
pair acts as a two-entry FIFO with one cycle of extra latency. Every cycle the arbiter takes at most one sample,
choosing among the non-empty FIFOs by round robin starting after the quadrant last served. A sample whose interval
lies in 8 to 2,047 needs the input register of its histogram bank (bank 0 for quadrants 0 and 1, bank 1 for
quadrants 2 and 3) and is skipped in this cycle if that register is full. A sample outside that range needs nothing
and is taken at once. Every taken sample increments ``SAMPLES``. Only those with an interval in 8 to 2,047 update a
bin or reach the estimator.

The estimator has one pending-sample register per quadrant. When a taken sample has an interval in 8 to 2,047
and the estimator is enabled (``CTRL`` bit 1), it is copied into its quadrant's pending register if that is
empty, and otherwise it is counted in ``ESTIMATOR_DROPS`` and only updates the histogram. The estimator takes
the pending registers by round robin, at most one sample every four cycles. The round robin's choice is
registered, which keeps it out of the estimator's issue logic. A sample that becomes pending is therefore offered
one cycle later at the earliest.

Histogram
---------

Each bank is an ``aff_sram_256x128``. Quadrant ``q`` uses words ``128 * (q % 2)`` to ``128 * (q % 2) + 127`` of
bank ``q / 2``. A bin is 16 bits, and lane ``j`` of a word is bits ``16 j + 15`` to ``16 j``.

.. list-table::
   :header-rows: 1

   * - ``REGIONS``
     - Bins per polarity
     - Word of region ``r``, polarity ``p``, bin ``b``
     - Lane
   * - 16 to 32
     - 16
     - ``128 * (q % 2) + 4 r + 2 (1 - p) + b / 8``
     - ``b % 8``
   * - 33 to 48
     - 8
     - ``128 * (q % 2) + 2 r + (1 - p)``
     - ``b``

ON samples (``p`` = 1) come first in each region. The bins are half-octave wide with 16 bins and one octave wide
with 8. For an interval ``s`` from 8 to 2,047, let ``e`` be the position of its leading one (3 to 10) and ``m``
the bit below it. Then the bin is ``2 (e - 3) + m`` with 16 bins and ``e - 3`` with 8 bins. For example, 500 ticks
(a 100 Hz lamp at half duty) is binary 1_1111_0100, so ``e`` is 8, ``m`` is 1, and the sample falls in bin 11
(384 to 511) or, with 8 bins, bin 5 (256 to 511).

.. list-table::
   :header-rows: 1

   * - Bin (16 per polarity)
     - 0
     - 1
     - 2
     - 3
     - ...
     - 14
     - 15
   * - Intervals
     - 8-11
     - 12-15
     - 16-23
     - 24-31
     - ...
     - 1024-1535
     - 1536-2047

A sample adds one to its bin, saturating at 65,535. If the bin holds 65,535 after the update, all bins of that
region (both polarities) are halved, rounding down, before the bank applies its next sample. When the estimator
reports that a region lost lock, the bank writes zeros to all of that region's words. Samples of the region that
the bank applies after the clear count from zero. Whether a sample already in the arbiter lands before or after
the clear is free.

Each bank has a pipeline that starts one operation every two cycles. The read is issued in the even cycle and
the write three cycles later, and a read of the word that the previous operation is writing takes that
operation's write data instead of the SRAM output. Operations therefore take effect in the order they start.
The bank starts, in this order of priority:

1. the memory clear after reset (it owns the bank for 256 cycles),
2. the halving of a region (every word of the region, one after the other),
3. the clearing of a region after lock loss,
4. an AXI access (a read, or a read-modify-write of one 32-bit lane),
5. a sample update, at most one every four cycles,
6. a read for the peak search.

The bank's input register holds one sample. An update that saturates a bin blocks the next update until the
halving has started, so the halving comes between the two.

Peak search
-----------

The peak search goes through the regions of quadrant 0 to 3 in order, over and over, whether they are locked or
not. For each region it reads that region's words in free cycles of its bank and finds, for each polarity, the
largest bin and the lowest bin number that holds it. The result is valid when both largest bins are at least
``max(N, 1)``, where ``N`` is the lock count of the ``LOCK`` register. The result goes to the estimator, which
stores it in the region's state word if the region is not locked, and otherwise discards it. The estimator's take
is registered before the search moves on. That costs one cycle a region and is safe because the estimator
decides only every other cycle. While the estimator is disabled, the search waits at its next result.

Idle, a region takes 12 cycles a word of its bank and 2 for the result, which is 50 cycles at ``REGIONS`` = 16
(four words) and 26 at 48 (two words). A round of the ``4 * REGIONS`` regions then takes 3,200 and 4,992 cycles.
With samples at the full rate, each word read and the result can wait one slot (2 cycles), which gives at most 60
and 32 cycles a region, or 3,840 and 6,144 cycles a round. A halving or region clear takes the bank first and adds
2 cycles a word, and a result that finds a sample or sweep visit of its own region one slot ahead waits 2 cycles
more. These figures follow from the bank's order of priority above and the estimator's pipeline rules (Pipeline),
and were not measured.

Estimator
---------

State
~~~~~

Each region has a 64-bit state word in an ``aff_sram_256x64``, at word ``64 q + r``. The global estimate has the
same layout in flip-flops (``GLOBAL_HI`` and ``GLOBAL_LO``). Durations are named after the transition that ends
them, so the ON duration ``I_on`` is the interval that an ON sample reports (the time the light was dark).

.. list-table::
   :header-rows: 1

   * - Bits
     - Unlocked (acquisition)
     - Locked (tracking)
   * - 63
     - lock ``L`` = 0
     - lock ``L`` = 1
   * - 62:52
     - ``I_on``, ON duration in ticks, 0 if unknown
     - ``I_on``
   * - 51:41
     - ``I_off``, OFF duration in ticks, 0 if unknown
     - ``I_off``
   * - 40:29
     - ``E_on``, tick of the last accepted ON sample
     - ``E_on``, predicted ON edge
   * - 28:17
     - ``E_off``, tick of the last accepted OFF sample
     - ``E_off``, predicted OFF edge
   * - 16:9
     - ``score``, lock score 0 to 255
     - bits 16:5 hold ``last``, the tick of the last consistent sample
   * - 8:5
     - ``peak_on``, peak bin of ON samples
     - (part of ``last``)
   * - 4:1
     - ``peak_off``, peak bin of OFF samples
     - zero
   * - 0
     - ``peak_valid``
     - zero

The period is ``P = I_on + I_off``. The window of polarity ``p`` follows from its duration ``I`` and the interval
tolerance ``k`` (``LOCK`` bits 15:8, in 1/64):

* ``tol = floor(I * k / 64)``,
* ``lo = max(I - tol, 0)`` and ``hi = min(I + tol, 4095)``,
* an interval ``s`` is in the window when ``I`` is not 0 and ``lo <= s <= hi``.

With the reset value ``k`` = 4 and ``I`` = 500, ``tol`` is 31 and the window is 469 to 531. The update logic
tests ``64 |s - I| <= I * k`` instead, which gives the same answer for whole numbers and needs no shift of the
product.

Other names below: ``N`` is ``LOCK`` bits 7:0, ``T`` is ``LOCK`` bits 27:16, ``tolphase`` is ``PHASE_TOL``, and a
sample has polarity ``p``, interval ``s`` (8 to 2,047) and tick ``t`` (low 12 bits). ``I``, ``E`` and ``peak``
stand for the fields of the sample's polarity. The step ``avg(x, y) = x + floor((y - x + 2) / 4)`` moves ``x`` a
quarter of the way to ``y``, rounded.

Sample update
~~~~~~~~~~~~~

Every sample that the estimator takes updates its region's word and the global estimate, each by the rules below.
The global estimate differs only in that it has no histogram, so every sample counts as near its peak.

If the word is unlocked:

1. The sample is accepted if ``peak_valid`` is 1 and its bin differs from ``peak`` by at most 1 (always for the
   global estimate). A sample that is not accepted lowers ``score`` by 1 (not below 0) and changes nothing else.
2. An accepted sample sets ``E = t``. Then, the first case that applies:

   a. ``s`` is in the window: ``score`` rises by 1 (not above 255) and ``I = avg(I, s)``,
   b. ``score`` is 0 or ``I`` is 0: ``I = s``,
   c. otherwise ``score`` falls by 1.

3. The word locks when, after step 2, ``score >= N``, ``I_on`` and ``I_off`` are both non-zero and ``P`` is at most
   2,047. Locking sets ``L = 1`` and ``last = t`` and clears bits 4:0. Both edges keep their values.

If the word is locked:

1. The sample is consistent when ``s`` is in the window and ``|signed(t - E)| <= tolphase``. Any other sample
   changes nothing.
2. A consistent sample sets ``E = (E + floor((signed(t - E) + 2) / 4)) mod 4096`` and ``last = t``. It also sets
   ``I = avg(I, s)``, unless that would make ``P`` larger than 2,047, in which case the durations are kept.

Edge sweep
~~~~~~~~~~

A sweep visits the ``4 * REGIONS`` region words (quadrant 0 region 0 first) and then the global estimate, one at a
time and over and over. A visit changes only a locked word, and only while ``now`` is valid:

1. If ``(now - last) mod 4096`` is at least ``T`` and below 4,032, the word loses lock. It is written as all
   zeros, ``LOCK_LOSSES`` counts one, and for a region the histogram clears the region's bins. The upper limit is
   there because ``now`` may trail the tick of a sample from another quadrant by a tick or two, and that small
   negative age must not count as a long one. A ``T`` of 4,032 or more turns the time-out off. The reset value,
   2,048 ticks, is a little longer than the slowest period that can lock, so a steady lamp never times out
   between its edges.
2. Otherwise, for each polarity, if ``(now - E) mod 4096`` lies between ``floor(P / 2)`` and 2,047, ``E`` becomes
   ``(E + P) mod 4096``.

The estimator uses its own registered copy of ``now``, which trails the tick unit by one cycle. Together with the
tick unit's port stage, ``now`` lags the event inputs by a few cycles, which is nothing against a tick.

A visit advances an edge by at most one period. Only one visit is in the pipeline at a time, and the next can
start 8 cycles after it, so an idle round of the ``4 * REGIONS + 1`` entries takes 520 cycles at ``REGIONS`` = 16
and 1,544 at 48. A peak result goes first and can hold a visit for one slot (2 cycles), which makes at most 544
and 1,676 cycles. That is far less than a tick (10,000 cycles), so the region table holds the edge nearest to
``now``. A region that loses lock holds the next visit until its histogram bank has cleared it, which adds 2 cycles
a word (8 at 16, 4 at 48).

For example, with ``P`` = 1,000 and ``E_on`` = 3,000, the ON edge moves to 4,000 once ``now`` reaches 3,500. When
``now`` reaches 404 (4,500 modulo 4,096) it moves on to 904.

With samples at the full rate, which means that every quadrant keeps a sample pending for the estimator, samples
take every other slot. A region visit then takes 8 to 14 cycles, because a peak result or a sample can take its
slot, and 2 more for each slot in which a sample of the same region is one slot ahead. The global visit must
start in a slot that follows no sample and in which no sample is offered, since samples go first and touch the
global estimate. While every quadrant keeps a sample pending, no such slot comes, so at the full rate a round has
no upper bound. These figures follow from the pipeline rules (Pipeline) and were not measured. The longest round that
the benches showed was 804 cycles at ``REGIONS`` = 16, in ``round_robin`` (run record Benches at ``REGIONS`` = 48).

The estimator is enabled by ``CTRL`` bit 1. While it is off it takes no samples and no peak results, but the
sweep goes on, so locked words time out.

Peak results
~~~~~~~~~~~~

A peak result for an unlocked region sets ``peak_on``, ``peak_off`` and ``peak_valid`` and leaves the other fields.
A result for a locked region is discarded. The global estimate gets none, and its bits 8:0 stay 0.

Pipeline
~~~~~~~~

The estimator starts one operation every two cycles: the SRAM read in the even cycle, the write five cycles
later. A read of the word written by the operation four cycles earlier takes that write data. An operation may
not start two cycles after one with the same word, and operations that touch the global estimate (every sample,
and the sweep visit of the global) may not start two cycles apart. Under these rules operations take effect in
the order they start. The order of priority is:

1. the memory clear after reset,
2. an AXI access (a read, or a read-modify-write of one 32-bit lane),
3. a sample, at most one every four cycles,
4. a peak result,
5. a sweep visit, with only one visit in the pipeline at a time and only while no region clear is waiting for
   a histogram bank.

An operation that is held back by the rules above does not stop a lower one from starting. An AXI access
therefore starts within eight cycles, because the operation that blocks it cannot be followed by another one on
the same word. AXI writes are not broadcast at once. The next sweep visit of the word carries them.

Broadcast
---------

``est_*`` carries at most one entry a cycle, computed from the word as the operation left it. A sample sends its
region's entry and, in the next cycle, the global entry (``est_index`` = ``GLOBAL``, ``est_quad`` = 0). A sweep
visit sends the visited word's entry whether or not it changed. Together the visits are the background refresh of
the whole table.

The entry reaches ``est_*`` three register stages after the estimator's write stage. The first stage registers
the word, and the second forms the tolerance product ``m = I * k`` as two 11 x 4 products, one for each nibble
of ``k``. The third computes the bounds without first forming ``tol``:

* ``hi = floor((64 I + m) / 64)``, clipped to 4,095,
* ``lo = ceil((64 I - m) / 64)``, or 0 where that is negative.

These equal ``I + tol`` and ``I - tol``, and each is a single sum of three terms. For example, with ``I`` = 500
and ``k`` = 4, ``m`` is 2,000, ``hi`` is floor(34,000 / 64) = 531 and ``lo`` is ceil(30,000 / 64) = 469.

.. list-table::
   :header-rows: 1

   * - ``est_data`` bits
     - Value
   * - 72
     - ``L``
   * - 71:60, 59:48
     - ``lo`` and ``hi`` of the ON window (from ``I_on``)
   * - 47:36, 35:24
     - ``lo`` and ``hi`` of the OFF window (from ``I_off``)
   * - 23:12, 11:0
     - ``E_on``, ``E_off``

The entry of an unlocked word is sent in the same form, and the quadrants ignore it because ``L`` is 0.

Register port
-------------

The AXI4-Lite slave runs on ``axi_aclk`` and serves one transfer at a time. When it is idle and the ``clk`` domain
is available, ``awready``, ``wready`` and ``arready`` are high. Whatever arrives on that edge is held: a write
needs both its address and its data, and when a write and a read arrive together the write goes first. Once a
write or a read has started to arrive, the other kind is not accepted until both responses are done, so
transfers are served in arrival order.

The two domains exchange a request and an acknowledgement as levels. ``axi_aclk`` edges are ``clk`` edges, so the
signals cross without synchronizers and are timed as single-cycle paths of 1 ns.

1. The slave raises ``req_valid`` with the address, data, strobes and direction, and holds them.
2. The ``clk`` side takes the request when it is idle, performs it and raises ``ack`` with the read data.
3. The slave registers the response on ``s_axi_b*`` or ``s_axi_r*`` and lowers ``req_valid``.
4. The ``clk`` side lowers ``ack``. The slave starts no new request until ``ack`` is low.

The ``clk`` side also sends ``clk_ready``, which is high when its logic is out of reset and the memory clear is
done, and ``clk_idle``, which is high when it holds no request and ``ack`` is low. The slave's ready outputs rise
only when both are high.

Reset cases:

* If the slave sees ``clk_ready`` low while a request is outstanding, it answers SLVERR (read data 0) and lowers
  ``req_valid``, even if ``ack`` is high on the same edge. Whatever that transfer did is undone by the reset, which
  clears the registers and, through the memory clear, the memories.
* A transfer that the slave holds complete but has not passed on yet gets SLVERR in the same way. This happens
  when it was accepted on the ``axi_aclk`` edge just before or just after ``clk_ready`` fell, and it keeps a
  transfer accepted before an ``rst_n`` assertion from being carried out after the reset. A write counts as
  complete once both its address and its data are held. A write with only one half held waits, because the
  ready signals stay low until the ``clk`` domain is back.
* If ``axi_aresetn`` cuts a transfer, the slave gives no response. A request that the ``clk`` side has already
  taken is completed there (a write takes effect) and ``ack`` is not raised. A request not yet taken is lost with
  ``req_valid``. Because the slave waits for ``clk_idle``, a new transfer can never be mistaken for the old one.
* The synchronized ``axi_aresetn`` reaches the slave at edge 4 of the assertion, so a response held until then
  would stay valid for three edges of the reset. The slave's ``bvalid`` and ``rvalid`` therefore leave through an
  AND gate with the pin itself, which holds them low as soon as the pin is low.

Register file
~~~~~~~~~~~~~

The ``clk`` side decodes the address (bits 1:0 ignored). Registers answer in the cycle after the request is taken.
A memory window access becomes an operation of its memory. A write is a read-modify-write of the 32-bit lane
that replaces only the bytes whose ``wstrb`` bit is set, and its response follows the write. The configuration registers drive ``cfg_*`` of all four quadrants from flops.

The counters are 32-bit flops that wrap. The ``stat_*`` pulses of each quadrant are registered once before they
are counted, so a counter lags its pulse by two cycles. ``LOCK_LOSSES`` counts every lock loss of a region or
of the global estimate.

Scan and clock gating
---------------------

Bits 4q to 4q+3 of ``scan_in`` and ``scan_out`` are wired to quadrant q. Bits 16 to 19 are the top's own chains.
Scan insertion stitches them later, and in the RTL ``scan_out[19:16]`` is tied low. ``scan_en`` is the test enable
of every ``aff_clock_gate``. The top gates the pass-through stages, the read-data and write-data registers of the
histogram banks and the configuration registers. While ``scan_mode`` is high the chip enables of the top's three
SRAMs are held low, as in the quadrants.

Timing
------

The top's logic sits in the west strip, but several of its registers talk to pins far away: the quadrants' west
edges, the event pins at the south edge and the pass-through strips. Those wires take a large part of the 1 ns
cycle at SS, so the RTL keeps arithmetic off the long paths and registers the signals that travel.

* Reset. Each unit has its own reset leaf, so no reset net spans the die (see Resets).
* Tolerance products. Both the broadcast and the update logic split ``I * k`` into two 11 x 4 products and fold
  the sum into the next step, as described under Broadcast and Estimator.
* Current tick. The tick unit registers accepted words near the event pins, and the estimator registers ``now``
  again before its subtracts.
* Issue logic. The sample arbiter's round robin to the estimator and the estimator's take of a peak result are
  both registered, which cuts a path that ran from the arbiter through the estimator's issue choice into the peak
  search.

The table gives the worst setup slack at SS after placement, with ideal clocks, placement parasitics, the
quadrant's placed timing view and the kit's typical-only SRAM model, so the figures are estimates. The placement
was run without the pass-through fences. The worst path overall is ``evt_out_q*_ready`` into the south quadrants,
a wire from a north pin with no top register in it, which depends on the floorplan's buffering.

.. list-table::
   :header-rows: 1

   * - Paths ending at
     - Slack (ps)
   * - quadrant ``rst_n``
     - 250
   * - quadrant ``est_*`` and ``cfg_*``
     - 122
   * - sample arbiter and histogram inputs
     - 177
   * - broadcast
     - 210
   * - estimator update
     - 243
   * - tick
     - 239
   * - peak search
     - 268
   * - quadrant ``evt_out_ready`` (no top register)
     - -3
