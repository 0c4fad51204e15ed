Interface
=========

This is what the AFF shows at its ports and registers. A testbench can be written from it alone. Sizes follow
the parameter ``REGIONS`` (regions per quadrant), which is 16 unless stated otherwise, and ``GLOBAL`` stands for the
table index ``REGIONS`` that holds the global estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Event clock, 1.0 GHz. Every port except ``s_axi_*`` is sampled on its rising edge.
   * - ``axi_aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two and in phase with it (each rising edge of ``axi_aclk``
       coincides with a rising edge of ``clk``).
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low. It may be asserted and released at any time.
   * - ``axi_aresetn``
     - in
     - Reset of the ``axi_aclk`` domain, active low, as in the AXI specification.

Both resets are synchronized inside the top by two flip-flops on assertion and on release, so the design sees
a reset two edges of its own clock after the port changes. Every flip-flop has a synchronous reset. The two AXI
response valids are also gated by the ``axi_aresetn`` pin itself, so that they are low for as long as the pin is
low, as the AXI specification requires of a slave in reset. The
following table gives the edges, counted as rising edges of the reset's own clock. Edge 1 is the first
edge at which the port is sampled low (for assertion) or high (for release).

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` (``clk`` edges)
     - ``axi_aresetn`` (``axi_aclk`` edges)
   * - Ready outputs low (``evt_in_q*_ready`` and ``pt_in_ready`` for ``rst_n``; ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` for ``axi_aresetn``)
     - from edge 3 of assertion
     - from edge 3 of assertion
   * - AXI ready signals low because the ``clk`` domain is in reset
     - from the first ``axi_aclk`` edge after edge 3 of assertion
     - not applicable
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` low
     - not applicable
     - while the port is low
   * - Logic behind the ports in reset (outputs' valid signals low)
     - from edge 6 of assertion
     - from edge 4 of assertion
   * - Logic leaves reset
     - edge 6 of release
     - edge 4 of release
   * - Memory clear (event banks, histograms, estimator state)
     - edges 7 to 262 of release
     - none
   * - ``pt_in_ready`` high again
     - edge 7 of release
     - not affected
   * - ``evt_in_q*_ready`` high again
     - edge 264 of release (after the clear)
     - not affected
   * - AXI ready signals high again
     - the first ``axi_aclk`` edge after edge 263 of release (the ``clk`` domain is free from edge 263)
     - edge 5 of release, if the ``clk`` domain is free and has finished any request cut by the reset

The minimum reset length is 4 cycles of the reset's own clock (4 ns for ``rst_n``, 8 ns for ``axi_aresetn``).
A shorter pulse may be missed or may reset only part of the design. A transfer offered on a port whose ready
output is low is not accepted. Work that is still in flight when the logic enters reset is dropped. For example,
an event word accepted at edge 3 of an ``rst_n`` assertion is still in its quadrant's pipeline at edge 6 and never
appears on ``evt_out``. A pass-through word accepted at edge 3 still appears on ``pt_out``, for one cycle after edge 4
as in normal operation. AXI transfers are the exception and always get a response, as described below.

The ``clk`` logic enters reset two edges later than the ready signals fall, although one edge would do for the
event and pass-through ports. The AXI ready signals are registered on ``axi_aclk`` and learn of a ``clk`` reset
only at the next ``axi_aclk`` edge, which can be edge 4 or edge 5. A transfer taken at that edge is still
accepted before the ``clk`` logic behind it enters reset at edge 6.

The quadrants' ``rst_n`` comes from the top's reset pipeline. It is low from edge 5 of an ``rst_n`` assertion to
edge 5 of its release, so a quadrant flip-flop that uses it as its synchronous reset is in reset from edge 6 and
leaves it at edge 6. The top itself holds ``evt_in_q*_ready`` low, and the quadrant's ``evt_in_valid`` with it,
from edge 3 of assertion until edge 7 of release. After that the quadrant's own ready is seen, which stays low
during the quadrant's memory clear.

What each reset clears:

* ``rst_n`` clears the quadrants' pipelines, output queues, sample slots and region tables, the pass-through
  stages, the sample arbiter, histogram and estimator state (the memories by the clear), the global estimate,
  the configuration registers (to their reset values), the statistics counters and the ``clk`` side of the AXI
  handshake. An AXI transfer that has been accepted and has no response yet at the first ``axi_aclk`` edge
  after edge 3 of the assertion is answered with SLVERR (and read data 0). A write counts as accepted once both
  its address and its data have been taken. A write among them may have taken
  effect just before the reset, which then clears it again. An AXI transfer that arrives while the ``clk``
  domain is in reset or clearing waits, because the AXI ready signals are low.
* ``axi_aresetn`` clears the AXI slave: its address and data holding registers and any pending response. A
  write whose request has already been taken by the ``clk`` domain still takes effect there, one that has not is
  dropped. No response is given for transfers cut by the reset. The AXI ready signals stay low until the ``clk``
  domain has finished a request that it had taken. It leaves the ``clk`` domain, its registers,
  memories, estimates and event traffic unchanged.

Event word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type: 0 pixel event, 1 time-base word, 2 and 3 reserved
   * - 61:56
     - reserved, passed unchanged
   * - 55:36
     - tick, 20 bits, in 10 us units
   * - 35:32
     - microseconds within the tick, 0 to 9
   * - 31:22
     - reserved, passed unchanged
   * - 21
     - polarity (1 = brighter, ON)
   * - 20:11
     - y, 0 to 719 (y = 0 is the south row)
   * - 10:0
     - x, 0 to 1279 (x = 0 is the west column)

Only type 0 words are filtered. Every other word, and every pixel event that is not suppressed, leaves on the
same quadrant's ``evt_out`` unchanged and in arrival order. The readout must send a time-base word at least once
a tick in which it has no events, because the quadrant's current tick and the ageing scrub follow the input.

Quadrant ``q`` (0 SW, 1 SE, 2 NW, 3 NE) owns x from ``640 * (q % 2)`` and y from ``360 * (q / 2)``, 640 x 360
pixels. A pixel event outside that range (including x above 1279 or y above 719) is not filtered, touches no
memory, passes, and is counted as misrouted.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``evt_in_q{0..3}_data``
     - in
     - 64
     - south
     - event word to quadrant N
   * - ``evt_in_q{0..3}_valid``, ``evt_in_q{0..3}_ready``
     - in, out
     - 1
     - south
     - valid/ready handshake; a word moves on an edge where both are high, and the source holds the word
       and valid until it is taken
   * - ``evt_out_q{0..3}_data``
     - out
     - 64
     - north
     - filtered event word from quadrant N
   * - ``evt_out_q{0..3}_valid``, ``evt_out_q{0..3}_ready``
     - out, in
     - 1
     - north
     - valid/ready handshake; data and valid hold while ready is low
   * - ``pt_in_data``, ``pt_in_valid``, ``pt_in_ready``
     - in, in, out
     - 256, 1, 1
     - south
     - pass-through entry; ``pt_in_ready`` is low only in reset
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 256, 1
     - north
     - pass-through exit, exactly two cycles after entry, with no back-pressure
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - west
     - AXI4-Lite slave: ``awaddr[15:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``,
       ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[15:0]``, ``arvalid``, ``arready``,
       ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - west
     - scan shift enable and test mode; both 0 in functional use. Each is held for at least ten ``clk``
       cycles after a change, and the design's response is defined only after those ten cycles.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - west
     - scan chains: bits 4q to 4q+3 belong to quadrant q, bits 16 to 19 to the top

A pass-through word accepted at edge k (``pt_in_valid`` and ``pt_in_ready`` high) appears on ``pt_out_data`` with
``pt_out_valid`` high after edge k+1, which is two cycles after the cycle in which it was offered.
``pt_out_valid`` is low in every other cycle.

Quadrant ports
--------------

``aff_quad`` has the same event ports without ``_qN`` (``evt_in_*`` on its south edge, ``evt_out_*`` on its north
edge), ``clk`` and the following ports on its west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low (see Clocks and resets)
   * - ``quad_id``
     - in
     - 2
     - quadrant number, tied at the top
   * - ``est_valid``, ``est_quad``, ``est_index``, ``est_data``
     - in
     - 1, 2, 6, 73
     - region table write: entry ``est_index`` of quadrant ``est_quad``; index ``GLOBAL`` is written in every
       quadrant whatever ``est_quad`` says. One write a cycle, no back-pressure
   * - ``smp_valid``, ``smp_ready``
     - out, in
     - 1
     - interval sample handshake
   * - ``smp_region``, ``smp_polarity``, ``smp_interval``, ``smp_tick``
     - out
     - 6, 1, 12, 20
     - sample: region of the group, new polarity, ticks since the group's last change, tick of the event
   * - ``cfg_enable``
     - in
     - 1
     - 1: suppress matches; 0: pass every event (entries and samples are still updated)
   * - ``cfg_burst_ticks``
     - in
     - 8
     - burst window in ticks
   * - ``cfg_phase_tol``
     - in
     - 12
     - phase tolerance in ticks
   * - ``stat_event``, ``stat_suppress``, ``stat_misroute``, ``stat_sample_drop``
     - out
     - 1 each
     - one-cycle pulses counted by the top: pixel event filtered, event suppressed, misrouted pixel event,
       sample candidate dropped
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; ``scan_mode`` high holds every bank's chip enable low

Region table entry (73 bits, ``est_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 72
     - lock
   * - 71:60, 59:48
     - ON window low and high bound (interval before an ON transition)
   * - 47:36, 35:24
     - OFF window low and high bound (interval before an OFF transition)
   * - 23:12
     - predicted ON edge, low 12 bits of its tick
   * - 11:0
     - predicted OFF edge, low 12 bits of its tick

Filtering
---------

A quadrant keeps one 16-bit entry for each 4 x 4 pixel group: valid (bit 15), polarity (14), a saturating
match count (13:12) and the low 12 bits of the tick of the last polarity change (11:0). With local coordinates
``lx``, ``ly`` and group ``gx = lx / 4`` (0 to 159), ``gy = ly / 4`` (0 to 89), the entry lies in bank
``gx % 8`` at index ``gy * 20 + gx / 8``: word ``index / 8`` (0 to 224), slot ``index % 8`` (bits
``16 * slot + 15`` to ``16 * slot``). The region is ``row * COLS + col`` with ``col = gx * COLS / 160`` and
``row = gy * ROWS / 90`` (integer division), where COLS x ROWS is 4 x 4 at 16 regions, 8 x 4 at 32 and 8 x 6 at 48.
The map is defined for these three values of ``REGIONS`` only.

The quadrant's current tick is the tick of the newest type 0 or type 1 word it has taken. Each pixel event
that is in range is decided against its group's entry as the previous event of that group left it, whatever the
spacing. With ``t`` the low 12 bits of the event's tick, ``age = (t - time) mod 4096``:

1. The entry counts as empty if its valid bit is 0 or ``age`` is 2,048 or more. The event then writes
   ``{valid 1, its polarity, count 0, t}`` and passes.
2. An event of the other polarity is a transition. It is a match if the selected estimate is locked, ``t`` is
   within ``cfg_phase_tol`` ticks (either side, modulo 4,096) of the predicted edge of the event's polarity, and
   ``age`` lies within the window for that polarity (bounds included). The selected estimate is the group's
   region entry if that is locked, else the global entry. A match increments the count (saturating at 3) and
   is suppressed if ``cfg_enable`` is 1. Any other transition clears the count and passes. Either way the entry
   takes the new polarity and time ``t``, and the transition is a sample candidate with interval ``age``.
3. An event of the stored polarity with ``age`` of at most ``cfg_burst_ticks`` belongs to the same edge. It is
   suppressed if the count is at least 1 and ``cfg_enable`` is 1, and leaves the entry unchanged.
4. A later event of the stored polarity passes and leaves the entry unchanged.

B0 changes rules 2 to 4, so that a match must repeat on two consecutive transitions before it is suppressed. The
count is then the number of matches in a row. The Specification chapter (B0) works through an example.

2. A match increments the count (saturating at 3) and is suppressed if the new count is at least 2 and
   ``cfg_enable`` is 1. Any other transition clears the count and passes. Either way the entry takes the new
   polarity and time ``t``, and the transition is a sample candidate with interval ``age``.
3. An event of the stored polarity with ``age`` of at most ``cfg_burst_ticks`` is suppressed if the count is at
   least 2 and ``cfg_enable`` is 1, and leaves the entry unchanged.
4. A later event of the stored polarity passes and clears the count. Valid, polarity and time stay as they are.

The ageing scrub clears the valid bit of entries whose age against the current tick is 3,072 or more, and
visits every word at least once in 1,000 ticks as long as every tick lasts at least 32 cycles. The 32 cycles
count the ticks as the readout sends them, so the guarantee also holds when ticks bunch up behind an ``evt_out``
stall. Because of rule 1 its timing never changes a decision.

Apart from traffic to one bank (see Throughput and latency), visits are forced in two cases. The first word after
``rst_n`` starts the count of four-tick periods, so it can find the visits of every bank forced at once, and these
hold the first events. Words that queue behind an ``evt_out`` stall reach the quadrant several ticks within a few
cycles, which also forces visits.

A quadrant holds one sample. A candidate is loaded when the slot is empty and at least eight cycles have passed
since the previous load; otherwise it is dropped and ``stat_sample_drop`` pulses. The slot is offered on
``smp_*`` until ``smp_ready`` is high.

Throughput and latency
----------------------

With outputs ready, a quadrant takes one event a cycle when no bank gets more than one event in two cycles,
and one every two cycles when all go to one bank. A pixel event or any other word accepted at edge k is offered
on ``evt_out`` after edge k+6 if no earlier word is in the output queue at edge k, ``evt_out_ready`` is high
from edge k on, and the word waits neither for its bank nor for a forced scrub visit. ``evt_in_ready`` falls
only in reset, during the memory clear, when the output queue and pipeline hold as many words as the queue can
take, when an event waits for its bank, or while a forced scrub visit holds a bank.

The ageing scrub takes one read and one write of each bank every four ticks. It uses cycles that events leave
free, and a visit is forced (events of that bank held for at most five cycles) only if it is still pending when
the last tick of the four begins. When every event goes to one bank, the visits come out of that bank's event
rate, which is then about ``500 * (1 - 1 / (2 * T))`` events per 1,000 cycles for ticks of ``T`` cycles: 500 at
the real tick of 10,000 cycles, 469 at ``T`` = 8.

Registers
---------

Addresses are byte addresses on the 16-bit AXI address. Only aligned 32-bit accesses are defined: ``wstrb``
other than ``4'b1111`` writes only the enabled bytes of a register or of a memory-window lane. An address that hits nothing reads 0 and ignores writes, with response OKAY.
Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4146_0100
     - block identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0003
     - bit 0 filter enable (``cfg_enable``), bit 1 estimator enable
   * - 0x0008
     - ``STATUS``
     - RO, in B0 bit 1 W1C
     - 0
     - bit 0 memory clear in progress, bit 1 lock lost (B0, reserved and read as 0 in A0), bit 2 global
       estimate locked
   * - 0x000C
     - ``BURST``
     - RW
     - 0x0000_0008
     - bits 7:0 burst window in ticks (``cfg_burst_ticks``)
   * - 0x0010
     - ``PHASE_TOL``
     - RW
     - 0x0000_0014
     - bits 11:0 phase tolerance in ticks (``cfg_phase_tol``)
   * - 0x0014
     - ``LOCK``
     - RW
     - 0x0800_0408
     - bits 7:0 consistent samples needed to lock, bits 15:8 interval tolerance in 1/64 of the interval,
       bits 27:16 lock time-out in ticks
   * - 0x0020 + 16q
     - ``EVENTS_Qq``
     - RO
     - 0
     - pixel events in range decided by quadrant q, also while ``CTRL`` bit 0 is 0
   * - 0x0024 + 16q
     - ``SUPPRESSED_Qq``
     - RO
     - 0
     - events suppressed by quadrant q
   * - 0x0028 + 16q
     - ``MISROUTED_Qq``
     - RO
     - 0
     - misrouted pixel events in quadrant q
   * - 0x002C + 16q
     - ``SAMPLE_DROPS_Qq``
     - RO
     - 0
     - sample candidates dropped in quadrant q
   * - 0x0060
     - ``SAMPLES``
     - RO
     - 0
     - samples taken by the histogram
   * - 0x0064
     - ``ESTIMATOR_DROPS``
     - RO
     - 0
     - in-range samples that found their quadrant's pending estimator sample full while the estimator was
       enabled
   * - 0x0068
     - ``LOCK_LOSSES``
     - RO
     - 0
     - regions and global estimate that lost lock
   * - 0x0070
     - ``GLOBAL_LO``
     - RO
     - 0
     - global estimate, bits 31:0 of its 64-bit state word
   * - 0x0074
     - ``GLOBAL_HI``
     - RO
     - 0
     - global estimate, bits 63:32
   * - 0x4000 to 0x4FFF
     - histogram bank 0
     - RW
     - 0
     - quadrants 0 and 1; word w, lane l at ``0x4000 + 16 w + 4 l``. A 32-bit lane l holds bin ``2 l`` of the
       word in bits 15:0 and bin ``2 l + 1`` in bits 31:16
   * - 0x5000 to 0x5FFF
     - histogram bank 1
     - RW
     - 0
     - quadrants 2 and 3, laid out alike
   * - 0x6000 to 0x67FF
     - estimator state
     - RW
     - 0
     - word w, lane l at ``0x6000 + 8 w + 4 l``; region r of quadrant q is word ``64 q + r``

Counters are 32 bits, wrap, and are cleared only by ``rst_n``.

A locked region or global estimate that has had no consistent sample for the ``LOCK`` time-out loses lock. A
time-out of 4,032 ticks or more turns this off. The time-out also runs while the estimator is disabled
(``CTRL`` bit 1 at 0), because the disabled estimator takes no samples but still advances the predicted edges.
To keep an estimate frozen, for example, write ``CTRL`` with bit 1 at 0 and ``LOCK`` with a time-out of 4,032 or
more.

In B0, ``STATUS`` bit 1 is set at the edge at which ``LOCK_LOSSES`` counts a lock loss, of a region of any quadrant
or of the global estimate, and stays set. A write to ``STATUS`` with bit 1 at 1 and ``wstrb[0]`` high clears it.
A write with bit 1 at 0 or ``wstrb[0]`` low, and every read, leave it as it is, and the other bits of ``STATUS``
ignore writes. ``rst_n`` clears the bit and ``axi_aresetn`` does not. A write through the estimator state window
that clears a lock bit is no lock loss and sets nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two events to one group, at any spacing
     - The second is decided against the entry that the first wrote.
   * - Two events to one word (other slots), at any spacing
     - Each slot keeps its own update; neither write-back restores the other's old entry.
   * - The scrub and an event on one word
     - Either may go first. A scrub word that meets a newer event word of the same word is replaced by it through
       forwarding, and an event that follows takes the scrubbed word. Decisions are the same as without the scrub
       (rule 1).
   * - A region table write and an event of that region
     - An event accepted at edge k is decided with every write sampled at edge k or earlier. A write sampled
       later is used only if the event still waits in the quadrant's input buffer or stage D when it lands.
   * - An AXI access and the estimator on its state memory
     - The AXI access goes ahead of samples, peak results and the sweep, and starts within 8 cycles. Its
       read-modify-write of a lane is not split by an estimator update. A write reaches the quadrants with
       the next sweep visit of that word.
   * - An AXI access and a histogram bank
     - The AXI access goes ahead of sample updates and the peak search, after a halving or region clear in
       progress. Its read-modify-write of a lane is not split. An AXI read of a region that is being halved may
       see some words halved and others not.
   * - Samples of one region and a halving
     - A sample that leaves a bin at 65,535 halves every bin of its region before the bank applies its next
       sample. The final bins do not depend on timing.
   * - Samples of one region and a lock loss of that region
     - The region's bins are cleared. Samples that reach the bank after the clear count from zero. For a
       sample that is already in the arbiter when the lock is lost, the order is free.
   * - An AXI write and read of one register
     - Served one at a time in arrival order. If both arrive on one ``axi_aclk`` edge, the write is served first
       and the read returns the new value.
   * - A lock loss and a write of 1 to ``STATUS`` bit 1 (B0)
     - A loss counted at the ``clk`` edge at which the write is served leaves the bit set. A register write whose
       address and data are taken on one ``axi_aclk`` edge is served at the same ``clk`` edge as a register read
       taken on that edge would be, so the write clears exactly the losses that a read of ``LOCK_LOSSES`` in its
       place would count.
   * - A reset during a transfer between ``axi_aclk`` and ``clk``
     - See the reset section: SLVERR for a transfer cut by ``rst_n``, no response for one cut by
       ``axi_aresetn``.
