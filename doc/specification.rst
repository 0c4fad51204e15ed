Specification
=============

The AFF (anti-flicker event filter) sits on the sensor's logic die between the readout of the 1280 x 720 pixel
array, to the south, and the event formatter, to the north. LED signals and street lamps switch at a steady rate,
and each edge of such a light makes the pixels that see it fire a burst of events. The AFF drops those bursts and
passes all other words unchanged and in order.

The design is four identical quadrant partitions (``aff_quad``) under one top (``aff_top``), in ASAP7 at 1.0 GHz. It
has 202,432 placed cells (see Size) and 35 SRAM macros, which are eight ``fakeram_256x128`` in each quadrant and two
``fakeram_256x128`` and one ``fakeram_256x64`` at the top. What the ports and registers show is specified in the
Interface chapter, and this chapter does not repeat it.

Operation
---------

Each quadrant owns one quarter of the array (640 x 360 pixels) and takes a separate stream of 64-bit event words
from the readout, one word a cycle on valid/ready. For each 4 x 4 pixel group it keeps a 16-bit entry that holds the
polarity of the group's last change, the time of that change on the 10 us tick, and a small match count. When a
pixel event arrives, the quadrant reads the group's entry, decides, writes the entry back and sends the event on
unless it was suppressed.

An event is suppressed when it looks like the next edge of a known flicker. It must change the group's polarity, its
tick must lie close to the predicted edge of its region, and the time since the group's last change must match the
region's flicker interval. Because a lamp edge usually fires all 16 pixels of a group, further events of the same
polarity within a short burst window after a suppressed edge are suppressed with it. The exact rules are given in
the Interface chapter (Filtering).

The top learns the intervals. Each quadrant sends up at most one interval sample every eight cycles, taken from the
transitions it sees. The top keeps an interval histogram for each region, acquires the flicker period and edge phase
from its peak, and then tracks them with a phase-locked estimate. It broadcasts window bounds and predicted edges
into the quadrants' region tables. A global estimate over the whole array stands in for regions that have not locked
yet.

Time-base words, reserved word types and pixel events outside the quadrant's range pass through without a decision.
Next to the filter, a 256-bit pass-through bus from the readout to the optical-flow block crosses our outline
through two register stages that we own.

Example
~~~~~~~

Take a street lamp on 50 Hz mains. It flickers at 100 Hz, which is a period of 1,000 ticks, and with a 50% duty each
ON edge comes 500 ticks after an OFF edge. Once its region has locked, the ON window is 469 to 531 ticks and
the region table predicts an ON edge at tick 1,250.

A group under the lamp last went OFF at tick 752. An ON event of that group at tick 1,252 changes the polarity, lies
2 ticks from the predicted edge (the phase tolerance is 20 ticks after reset) and has an interval of 500 ticks,
which is inside the window. It is suppressed, the count goes to 1, and the entry now holds ON at 1,252. The other 15
pixels of the group fire ON during the next few ticks. They repeat the stored polarity within the burst window (8
ticks after reset), and because the count is at least one they are suppressed as well and leave the entry as it is.
A pedestrian's ON edge in the same region at tick 1,530 is far from any predicted edge and passes.

Block diagram
-------------

The top instantiates the quadrants as ``u_quad0`` (SW), ``u_quad1`` (SE), ``u_quad2`` (NW) and ``u_quad3`` (NE).
Each takes ``evt_in_qN`` at its south edge and drives ``evt_out_qN`` at its north edge. Around them the top holds
these units:

* the pass-through, two registered stages from ``pt_in`` to ``pt_out``,
* the sample arbiter, a two-entry FIFO per quadrant served in round robin, one sample a cycle at most,
* the histograms, two ``fakeram_256x128`` (quadrants 0 and 1 in one, 2 and 3 in the other),
* the estimator, with its per-region state in the ``fakeram_256x64`` and the global estimate in flip-flops,
* the broadcast, which writes region table entries into the quadrants over ``est_*``,
* the register file with the AXI4-Lite slave on ``axi_aclk`` and the statistics counters,
* the reset synchronizers, clock gates and scan ports.

The Quadrant and Top chapters describe each unit in detail.

Quadrant
~~~~~~~~

A quadrant holds its 14,400 group entries in eight banks. The bank is the low three bits of the group's x index, so
the readout's raster order spreads neighbouring events over all eight. The banks are single-port and have no write
mask. Each pixel event therefore costs one read and one full-word write of its bank. This is why a quadrant takes
one event a cycle when consecutive events fall in different banks and one every two cycles when they all fall in
one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - two-entry skid buffer on ``evt_in``
   * - D
     - range check, group, bank, word, slot and region, region table lookup, bank request
   * - A
     - bank address and chip enable from the slice registers, phase check against the predicted edge, limits for X
   * - R
     - SRAM read, newest copy of the word into the read register beside the bank, the event's entry into a
       register in X
   * - X
     - compares against the limits, count update, decision, new word into the previous-word register
   * - O
     - output queue, ``evt_out``, sample candidate, new word into the write buffer

Each bank has a slice in its channel with a read register and a write buffer of two words. X registers its new word
once, in the previous-word register beside it, and the write buffer loads the word from there at the end of O, one
edge later. A buffered word is written back in the first cycle its bank has no read, and a read stalls only while
the buffer is full. Forwarding works on whole words, keyed on bank and word address, because a write carries all
eight entries of its word. The newest copy of an event's word can be in four places: the word that X produced one
cycle earlier, the previous-word register, an entry of the write buffer, or the SRAM. An event one cycle behind
takes X's word from the previous-word register. For any other event the read register takes, at the end of R, the
previous-word register if the event two cycles ahead made that word, else the newest matching buffer entry, else
the SRAM output. A buffer entry stays valid up to the edge at which the bank writes it, so a word that the bank
writes at the end of R is still found in the buffer and needs no bypass of its own. At the same edge the slice
hands the event's 16-bit entry to a register in X, where the X loop starts. The address compares are registered one
stage early, so every one of these choices is a select from flops. The hazards this covers are listed in the Design
review chapter and checked by the pipeline model described in the Models chapter.

Issue is credit-based. An event enters A only if the output queue has room for all events in flight.
``evt_out_ready`` then cannot stop a read or X. An ageing scrub clears old entries through the same read register,
write buffer and forwarding. It visits one word of each bank every four ticks in bank cycles that events leave
free. Only a visit that is still pending when the last of the four ticks begins holds its bank's events, for a few
cycles. Because X already treats an entry of age 2,048 or more as empty, a decision does not depend on when the scrub
visited the word.

The region table holds ``REGIONS`` entries and one global entry of 73 bits each. The table and its read mux are
where ``REGIONS`` moves the cell count, and 16 to 48 are accepted with the throughput unchanged. A trial synthesis
of the quadrant (run record "REGIONS sweep of the quadrant") mapped 23,223 cells at 16, 26,398 at 32 and 29,366 at
48, about 190 cells a region, so ``REGIONS`` is set to 16, the value nearest the 24,000-cell estimate. The flow's own synthesis counts more
(30,025 standard cells at 16, run ``quad_05_regions16``), because it keeps the hierarchy and maps without ABC's
area script. Nothing was added or removed to move the count towards the estimate. The Size section gives the
count of every level by unit and by kind.

Top
~~~

In a lamp edge all four quadrants can send samples of one polarity, 0.5 samples a cycle in total. Each histogram
bank then sees 0.25 updates a cycle, which is 0.5 accesses a cycle as read-modify-write, and the free cycles serve
the peak search, bin halving, region clears and AXI accesses. Bins saturate. When a bin of a region reaches its
maximum, all bins of that region are halved in free cycles, and a region's bins are cleared when it loses lock.

The estimator has its own round robin over the quadrants. It holds one pending sample per quadrant and takes one
every four cycles at most, in turn, which keeps its state SRAM at most half busy. Samples that find the pending
place full update only the histogram and are counted. The remaining cycles of the state SRAM serve AXI accesses,
peak results and the sweep that advances predicted edges and times out lock. An edge is advanced by one period once
the current tick is half a period past it, so the region table always holds the nearest edge.

Latency
-------

Latency is counted in ``clk`` edges, from the edge at which a word is taken at the input (valid and ready high) to
the edge at which the receiver takes it at the output, with the output ready and nothing queued ahead of it. By this
rule the pass-through has a latency of exactly 2, one for each of its register stages. A filtered event has a
latency of 7, which is the limit. The word is loaded into I at edge k and into the ``evt_out`` register at edge k+6,
as the Quadrant chapter's pipeline table shows, and the receiver takes it at edge k+7. The top adds no register on
the event path, so the figure is the same at both levels. Note that the path has no cycle to spare, and a register
added at the top's event ports would break the limit.

The two testbenches measure the same path. The top testbench counts by the rule above and reports 7 for events and 2
for the pass-through. The quadrant testbench stops at the edge that loads ``evt_out`` and reports 6, one edge less.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - port, the readout's event-word rate
   * - ``axi_aclk``
     - 2.0 ns
     - 10 ns
     - port, ``clk`` divided by two in the chip's clock generator, in phase with ``clk``

``axi_aclk`` is declared as a clock generated from ``clk`` by division by two on the ``axi_aclk`` port. Paths
between the two domains are timed as synchronous with 1 ns. Register writes and memory accesses from AXI still cross
as a request and response handshake, which keeps a reset of either domain alone well defined. Setup uncertainty is
30 ps (60 ps for ``axi_aclk``) and hold uncertainty 8 ps. Timing is signed off at SS, 0.63 V and 100 C with OCV, and
hold also at FF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - What is timed
   * - ``func``
     - 0
     - 0
     - all functional paths, with the port budgets below
   * - ``shift``
     - 1
     - 1
     - the scan chains, both clocks at 10 ns (100 MHz)

Full scan uses muxed-D scan flops, with four chains in each quadrant and four at the top, and one clock domain per
chain. Clock gates are the kit's ICG with the test enable on ``scan_en``. While ``scan_mode`` is high each bank's
chip enable is held low.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_aresetn`` the AXI domain. Both are active low and are synchronized by
two flip-flops on assertion and on release. Every flip-flop has a synchronous reset, because the ASAP7 scan flops
have no asynchronous one. Each port's ready is pulled low one stage before the logic behind it enters reset and
raised one stage after it leaves. No port therefore accepts a transfer while that logic is in reset. After ``rst_n``
the quadrants and the top clear their memories in 256 cycles with the event and AXI ready signals still low. The
minimum reset length, the edge at which each ready falls and rises, and what a reset of one domain alone does are
given in the Interface chapter (Clocks and resets).

Size
----

We count as placed cells every standard cell of a routed database except the fill, tap and row end cells. The
macros (banks, the top's SRAMs and, at the top, the quadrants) are not cells. On that count a quadrant holds 41,194
placed cells and the top 37,656, after the timing ECO of runs ``quad_13_make_signoff`` and ``top_21_make_signoff``.
The design therefore holds 4 x 41,194 + 37,656 = 202,432 placed cells, and this is its planned size. Besides these,
a quadrant has 5,048 tap and row end cells and the top 6,061.

The requirements give roughly 112,000 placed cells, which is the sum of the estimates, 4 x 24,000 for the quadrants
and 16,000 for the top. Counted as above, the design holds 1.81 times that. The estimates are nearer to the logic
alone. Synthesis gives 4 x 30,025 + 29,341 = 149,441 cells, and global placement removes the 15,694 buffers that
synthesis put in (4 x 3,121 + 3,210), after which repair buffers the nets again. That leaves 133,747 cells of logic,
1.19 times the sum of the estimates. The other 68,664 placed cells are added by the flow and our hooks, and 38,065
of those are hold buffers.

The tables below are written by ``flow/scripts/cell_census.py`` from the databases of those two runs: synthesis
(``1_synth.odb``), floorplan, the routed base (``base/6_final.odb``) and the ECO (``eco/6_final.odb``). A cell
whose name is in the synthesized netlist counts as logic of the unit in whose hierarchy it lies, and a clock gate,
SRAM or synchronizer wrapper counts with its parent. A cell that the flow added is sorted by the name that the tool
or hook gave it (``hold``, ``clkbuf``, ``clkload``, ``place``, ``wire``, ``spare_`` and so on), and a name of no
known kind stops the script. Flops are counted at the area of the ``DFFHQN`` that synthesis mapped, and the scan
swap row holds what the ``SDFH`` scan flops add. A hold buffer counts as scan when every load at the end of its
chain is a scan input (SI).

Quadrant
~~~~~~~~

.. include:: cell_census_quad.inc

The eight bank slices take two thirds of the quadrant's logic, about 2,230 cells each. A slice has a 128-bit read
register, a write buffer of two 128-bit words, the word-wide selects of the forwarding and a scrub that cleans a
whole word. The region table follows with 3,784 cells at ``REGIONS`` = 16. Hold buffers are the largest kind that
the flow adds, and 6,026 of the 8,204 drive nothing but scan inputs. The ECO added 1,337 of them.

Top
~~~

.. include:: cell_census_top.inc

The top's own logic is 29,341 cells after synthesis against the estimate of 16,000, and 26,131 without the 3,210
synthesis buffers. The estimate came without a split by unit, so we can only show where the cells are. Eight RTL
modules hold 24,844 of them:

* The register file (4,310 cells) holds 19 statistics counters of 32 bits with their incrementers, next to the
  registers, the read select and the memory windows.
* The estimate update is built twice (5,578 cells), because a sample updates its region's word and the global
  estimate in the same pass. Each copy has three pipeline stages, with two tolerance products and the
  differences of the phase and period tests in the first.
* Each of the two histogram banks (5,450 cells together) reads, increments and writes back a 128-bit word of bins
  with forwarding, and halves or clears a region in free cycles.
* The sample arbiter (2,752 cells) holds a registered input and a two-entry FIFO for each quadrant, the
  estimator's pending sample of each quadrant and two round robins.
* The estimator's own pipeline, with forwarding of its 64-bit state words, takes 2,306 cells, the broadcast 1,855
  and the peak search 1,299. The pass-through takes 1,294, most of them its 512 data flops and the reset gate in
  front of each.

Nothing was added to the RTL or removed from it to move these counts. The flow adds 11,504 placed cells at the
top, among them 5,249 hold buffers and 334 buffers that carry the clock to the spare flops.

Floorplan
---------

The Quadrant floorplan and Top floorplan chapters give the placed layout object by object. Here we derive the main
sizes and say which run they come from.

Quadrant
~~~~~~~~

The eight banks stand along the north edge in four facing pairs. All ``fakeram`` pins are on the macro's left edge,
so the left bank of each pair is mirrored (MY) and both banks face a 12 um channel between them. The channel holds
the two bank slices (read register, write buffer and the registers that drive the bank inputs) and the pin escape.
A pair is 16.72 + 12 + 16.72 = 45.44 um wide, and the row of four is about 182 um wide and 84 um high, which is the
narrowest the quadrant can be. The logic band fills the south part of the core, with the ingress under the
``evt_in`` pins and X in the middle under the pairs. The output register sits at the north mouth of the bank
channel nearest the middle, right under the ``evt_out`` pins, which keeps the path across the bank row inside the
quadrant and the port path short.

The outline follows from the cell area. The core is sized at 53% utilization with the banks counted, from the
area that the floorplan database holds. The outline that is built comes from the synthesis at ``REGIONS`` = 16,
and the areas below are the floorplan column of the quadrant's census (run ``quad_13_make_signoff``):

.. code-block:: text

   synthesized cells, flops at DFFHQN area     4,163.4 um²
   scan swap of 6,477 flops                      472.2 um²
   tap and row end cells                         147.2 um²
   banks, 8 x 16.72 x 84                      11,235.8 um²
   total                                      16,018.6 um²
   core at 53%          16,018.6 / 0.53    =  30,224 um²

The ASAP7 row is 0.27 um high and its site 0.054 um wide, and the banks sit on the 0.048 um track pitch of M4 and
M5. The core width is 3,955 sites (213.57 um). It was set at an aspect of about 1.45 when ``REGIONS`` was 32 (run
``quad_04_outline``) and kept at 16, because the bank row takes 181.984 um of it (each channel rounds up to 12.032
um on the track pitch), and the strips beside the row, 15.91 um on the west and 15.67 um on the east, carry the
spare clusters and the ``clk`` and ``rst_n`` pins at mid height. The height then follows:

.. code-block:: text

   rows     30,224 / 213.57 / 0.27 = 524.1, so 524 rows (141.48 um)
   core     213.57 x 141.48 = 30,216 um², 53.0% in the floorplan database
   outline  a ring of 1.08 um (four rows, 20 sites) for the pins: 215.73 x 143.64 um, 30,987 um²

The banks' tops lie on the core's top edge at 142.56 um and their bottoms at 58.56 um, so the logic band below the
bank keep-outs is 56.4 um high. The quadrant has moved with its RTL: the estimate of 24,000 cells gave 200 x 138
um, the first synthesis (28,806 cells, run ``quad_01_first_place``) 211.302 x 146.88 um, and the last synthesis at
``REGIONS`` = 32 (35,160 cells, run ``quad_04_outline``) 215.73 x 150.12 um. A synthesis that moves the
utilization outside 53 +- 2% needs a new outline by the same formula.

Die
~~~

The die height is two quadrant heights, the channel between them and a strip of about 8 um at the south and north
edges. The width is 1.6 times the height unless the west strip would then be narrower than the 66 um that the
flow's setting ``TOP_WEST_MIN`` asks for. ``flow/scripts/top_geometry.tcl`` reads the quadrant outline from its
abstract and rounds every origin to the 0.048 um track, so that each quadrant pin lies on a top track, and the die
to whole rows and sites. On the 215.73 x 143.64 um quadrant:

.. code-block:: text

   south strip       8 rounded up to the track                     8.016 um
   channel           up to the last track within 12 um            11.976 um
   height            8.016 + 2 x 143.64 + 11.976 + 8, up to a row  315.36 um (1,168 rows)
   north strip       315.36 - 163.632 - 143.64                     8.088 um
   width at 1.6:1    1.6 x 315.36                                 504.576 um, a west strip of only 61.1 um
   width             66 + 0.048 + 2 x 215.73 + 12, up to a site   509.544 um (9,436 sites)
   east column       509.544 - 215.73, down to the track          293.808 um
   west column       293.808 - 215.73 - 12, up to the track        66.096 um
   vertical channel  293.808 - 66.096 - 215.73                     11.982 um
   aspect            509.544 / 315.36                               1.616

The north quadrants start at 163.632 um. The east quadrants end 6 nm inside the east edge, and the core is two rows
(0.54 um) inside the die on the west, south and north edges. The die is 160,690 um². The specification limits the
die area to 31,000 um² for the quadrant and 160,700 um² for the top, just above the two outlines.

The quadrants form a 2 x 2 block against the east edge with the two channels above between them, and all four
are placed unrotated (R0). The west strip holds the top's logic and its three SRAMs, next to the edge where AXI, clocks, reset
and scan enter. The SRAMs stand in a column on the west edge, mirrored so that their pins face the logic, with
histogram bank 0 at the south, the estimator state above it and histogram bank 1 at the north. The middle of the
west edge stays free for the port pins and the clock. The strip is wider than the top's cells need. Its core is
65.56 x 314.28 = 20,603 um², of which the SRAM column takes 3,511 um². The top's 37,656 placed cells take 5,208
um², or 9,469 um² at the placement density of 0.55, which would fill about 55% of the rest even if every one of them
stood in the strip. Each pass-through register is placed next to its own pin, stage one in the rows along the south
edge and stage two along the north edge. The channels carry soft placement blockages, so
the top's logic stays in the west strip while port, repair and clock buffers can still go into the channels.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
   * - top
     - south
     - ``evt_in_q{0..3}_*``, ``pt_in_*``
     - 522
   * - top
     - north
     - ``evt_out_q{0..3}_*``, ``pt_out_*``
     - 521
   * - top
     - west
     - ``s_axi_*``, ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``, scan
     - 160
   * - quadrant
     - south
     - ``evt_in_*``
     - 66
   * - quadrant
     - north
     - ``evt_out_*``, over the middle bank channel
     - 66
   * - quadrant
     - west
     - ``clk`` and ``rst_n`` at mid height, the other ports beside the logic band
     - 162

Each event pin of the top stands straight below or above the quadrant pin it serves. The pass-through pins lie over
the west strip, with bit i of both ends on one vertical. The clock enters the west edge at the height of the middle
channel, with the AXI write channels, ``axi_aclk`` and ``axi_aresetn`` below it and the read channels, ``rst_n`` and
scan above it.

Routing layers
~~~~~~~~~~~~~~

Quadrants route up to M6 and have their power pins on M6. The top routes up to M7, which is vertical, and top wires
cross the quadrants on M7 alone. The input buses of the north quadrants cross the south row and drop into the middle
channel at the north quadrants' south edges. The output buses of the south quadrants leave into the middle channel
and cross the north row. A top net can only be buffered in a strip or a channel, and an unbuffered M7 span is
therefore at most one quadrant height.

Over each quadrant column M7 has 215.73 / 0.064 = 3,370 tracks, and the two event buses that cross it take 132 of
them (4%). The rest is shared with the top's power straps. The pass-through's 258 wires run through the west strip,
whose 66.096 um give 1,377 tracks on M5 and 1,032 on M7. Broadcast, samples, configuration and scan for the east
quadrants run along the middle channel and up or down the vertical channel to their west edges. That is about 210
wires on M4 and M6 in the middle channel, which has 250 + 187 tracks, about half of them. Quadrants 0 and 2 take the
same signals straight from the west strip. A global route of ``top_05_quad_pin_slew`` outside the flow finished with
no overflow and 1.3% of M7 in use.

Power
~~~~~

The static IR-drop limit of 2.5% per rail is shared between the levels, because the drop inside a quadrant adds to
the drop on the top grid that feeds it. The quadrant gets 1.0% and the top grid 1.5%. The top's share is the larger
one because the top grid carries the current of all four quadrants down from its M7 straps, while a quadrant grid
only spreads the current of one quadrant over a short distance. The drop is computed with 3 mW for each active
``fakeram_256x128`` and 1 mW for the ``fakeram_256x64``, plus the logic power from the top bench's workload run.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 28% of the cells of each level are SLVT. Synthesis and repair may use LVT, RVT and SLVT, and the share is
counted on the routed netlist of each level. The X loop is where SLVT is expected to be needed. After placement the
share is 15.7% in the quadrant (``quad_04_outline``) and 16.8% at the top (``top_05_quad_pin_slew``), before the
clock tree and hold repair.

Spare cells
~~~~~~~~~~~

B0 must be built from spares alone. Each cell needs a spare flop and six spare gates within 20 um, and spares must
be at least 2% of the cell area of each level. A cluster holds one scan flop (SDFHx1), six gates (NAND2x2, NOR2x2,
INVx8, AOI22x1, OAI22x1 and XOR2x2) and a tie cell, about 1.30 um² in all.

Clusters are added after global placement and before the clock tree, which puts the spare flops on clock leaves and
scan chains. On a square grid of pitch p the farthest point from a grid node is p away in Manhattan distance. A
cluster spreads over about 3 um and legalization can move it about 3 um more, so a pitch of 14 um would just keep
every cell within 20 um. The bank channels repeat every 45.44 um and fall between grid lines, so they and the strips
beside the bank row get clusters of their own every 28 um of height first. The logic band then gets a 12 um grid,
which leaves margin for the clusters that legalization moves furthest. In ``quad_04_outline`` this gave 126
clusters, 158 um² or 2.9% of the placed cell area. The share will fall as the clock tree and the bank hold buffers
add cells, which is why we aim above 2.5% after placement. At the top, clusters go first into each channel and
along both strips, then on the same grid over the rows of the west strip that hold cells. Each cell's distance to a
spare flop and six spare gates is measured on the final placement of both levels. At the top, repair puts buffers
at the crossing of the channels, between the clusters of the middle strip and those of the vertical channel, so the
ECO's round of last fixes moves any cell beyond 19.5 um toward the nearest spare flop (the Constraints chapter).

Clock distribution
------------------

``clk`` enters on the west edge at the height of the middle channel. Each quadrant's clock pin is on its west edge
at mid height, 143.64 / 2 + 11.976 / 2 = 77.81 um above or below the channel's centre line. The two columns of pins are
one quadrant width and the vertical channel apart (about 228 um). The top's trunk runs east along the middle channel
to the point midway between the two columns and splits there into two arms of about 114 um. Each arm turns north
and south for the last 77.81 um, the west arm along the edge of the west strip and the east arm in the vertical
channel. All four pins are then reached over equal wire and the same number of buffers.

The top's registers are balanced to the mean arrival at the quadrants' flip-flops, which is the trunk delay plus the
quadrant's mean insertion delay, and not to the quadrants' clock pins. The quadrant's view flow writes that mean
beside each Liberty view (366.0 ps at SS from the pin for ``quad_12_signoff``), since the middle of the view's
earliest and latest insertion was 13.5 ps short of it. The tree step balances with placement estimates, and the
top's ECO balances again with the extracted wires, by delay buffers ahead of the register tree and ``axi_aclk``
(or of the trunk, if the registers come later). The routed trunk reached the quadrant pins 18 to 38 ps later than
its estimate in run ``top_18_make_signoff``. Port budgets are
counted from the mean arrival at the top's registers, and the event ports begin and end on quadrant flops, so the
two means must agree. With the top's registers balanced to the pins instead, quadrant flops lag them by the
quadrant's insertion delay (about 200 to 250 ps at SS) and the event output paths miss. ``axi_aclk`` has a separate
tree in the west strip, built to the same insertion delay as the ``clk`` branch that serves the register file.

Inside a quadrant each bank's clock pin is tapped from the tree ahead of the flops of its slice. The bank inputs
need 50 ps of hold at all corners, and a slice flop gives only about 30 ps from clock to output at FF. We size the
tap for at least 50 ps of lead at FF, which leaves a hold slack of about 30 + 50 - 50 - 8 = 22 ps. At SS the lead
grows with the buffer delay, which the short input paths from the slice registers can afford, and the read path
gains the same amount. Hold buffers that are still needed are counted in the cell budget.

Timing budgets
--------------

Ports
~~~~~

The top's budgets at its pins are 400 ps for the event inputs, 450 ps for the filtered outputs, 350 ps in and 500 ps
out for the pass-through and 1.1 ns for AXI4-Lite. Between a top pin and a quadrant pin an event signal passes a
port buffer and at most 170 um of wire (the strip, one quadrant height and the channel, on M7 for the far row). That
is about 26 ps of wire at SS, and with the buffer and one repeater we give the top 100 ps. The quadrants are
identical, so the far quadrant sets the budget of all four. Broadcast, configuration, sample and statistics ports
run between registers in the west strip and in the quadrants over up to 300 um, and the cycle is split evenly, 500
ps on each side. The Constraints chapter gives the resulting quadrant budget of every port. All delays count from the
mean clock arrival at the registers, and minimum delays are zero at both levels.

After placement with ideal clocks, the quadrant meets these budgets with 25.5 ps to spare and no failing endpoint
(``quad_04_outline``). The top misses by 3.2 ps (TNS -6.1 ps, ``top_05_quad_pin_slew``) at ``evt_out_ready`` of the
two south quadrants. That input crosses a north quadrant on M7 with no place for a buffer, and the quadrant's view
asks for 318 ps of setup at the pin. A register behind ``evt_out_ready`` inside the quadrant would free the path,
and the change is open.

X loop
~~~~~~

The next event to a group must see the entry written one cycle earlier. That loop runs from X's 16-bit entry
register through the age test, the window and burst compares and the count update, and back into the entry register
through the 2-input select of the repeat case, in one cycle. The updated entry also goes through the slot insert
into the previous-word register beside X, which is the only load of the X result. The write buffers and read
registers in the bank row take that register a cycle later, so their wires are not part of the loop. It must close
with at least 100 ps of slack at SS in A0, which is kept for the B0 change. After placement with ideal clocks
(``quad_04_outline``) every X loop path closes with 105 ps or more.

We keep the 12-bit subtract out of the loop. For each bound B (window bounds, burst window, the empty limit of
2,048) stage A forms t - B, and X compares the entry time against that value, steered by whether the entry time
wrapped past t. The result equals the compare of the age against B. For example, with t = 100 and B = 500 the limit
is 3,696 modulo 4,096, and an entry time of 3,600 (age 596) lies below it and has wrapped, so the age is at least
500. The figures below are allocations at SS with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
   * - entry register, clock to output
     - 70
   * - entry time against the limits from A, with the wrap steering
     - 190
   * - count update and suppress decision
     - 80
   * - new entry into the word and fan-out to the 128-bit previous-word register, or the repeat select
     - 100
   * - register setup
     - 30
   * - setup uncertainty
     - 30
   * - reserve for B0
     - 100
   * - placement and clock skew
     - 400
   * - total
     - 1,000

The compares are the long part and may take LVT or SLVT cells.

The read in R is a separate path. The SRAM gives its data 218 ps after its clock in its typical-only Liberty, and
sign-off adds a 10% derate for that, which makes 240 ps. The read register is placed within 20 um of the bank pins,
and the bank clock runs at least 50 ps ahead of the slice clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
   * - bank clock ahead of the slice clock
     - -50
   * - SRAM clock to read data, 218 plus 10%
     - 240
   * - wire to the read register
     - 10
   * - read register mux (previous-word register, buffer entries or SRAM data)
     - 50
   * - read register setup
     - 30
   * - setup uncertainty
     - 30
   * - total
     - 310

The SRAM figures rest on the kit's typical-only model and are estimates.

Integration notes
-----------------

The readout must send a time-base word at least once a tick in which it has no events. The quadrant's current tick
follows its input, and the scrub measures ages against it. If the readout went quiet from tick 100 to tick 4,696,
the scrub would still see tick 100, clear nothing, and an OFF event at 4,696 against an ON entry from tick 100 would
read an age of 500.

``pt_out`` has no back-pressure. The optical-flow block must take a word in each cycle in which ``pt_out_valid`` is
high, two cycles after it entered. ``pt_in_ready`` is low only while the pass-through stages are in reset.

Both clocks must run while their reset is asserted, because the resets are synchronous. The two resets may be
asserted and released in any order. After ``rst_n`` is released the readout may hold ``evt_in_*_valid`` high and
will be accepted once the memory clear is over, and AXI accesses wait for the same point.

The configuration registers (``BURST``, ``PHASE_TOL`` and ``LOCK``) are meant to be written while the filter is
disabled (``CTRL`` bit 0 at 0). They reach the quadrants as static levels, and an event that is in flight when a
value changes may be decided with the old value in D and the new one in X.

B0
--

B0 is a metal-only respin from the A0 routed database. Placement, the clock tree and all layers below M1 stay as
they are, and only spare cells are used. It carries one change in the quadrant and one at the top. Each is a patch
in ``eco/b0`` (RTL, reference model, benches and cases) that ``make b0-rtl`` applies to a copy of the frozen sources
under ``build/b0``, so the A0 sources still build A0.

Second match in the quadrant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In A0 one matching transition is enough for suppression. A pedestrian's or a car's edge that happens to fall into a
lamp's window and phase is lost with it. In B0 a group must match on two consecutive transitions before it is
suppressed, and the entry's two-bit count becomes the number of matches in a row. A transition that matches counts up
(saturating at 3) and is suppressed from a new count of 2. A transition that does not match clears the count, as in
A0. A repeat of the stored polarity inside the burst window is suppressed only from a count of 2. With A0's threshold
of 1 the other 15 pixels of the first matched edge would be suppressed while the edge's own transition passes
(design review C4). A repeat after the burst window clears the count. The Interface chapter (Filtering) gives the
exact rules.

Take the lamp of the example above, with windows of 469 to 531 ticks for both polarities, ON edges predicted at
1,250, 2,250 and 3,250, OFF edges at 1,750, 2,750 and 3,750, a phase tolerance of 20 ticks and a burst window of 8.
One group under the lamp sees these events:

.. list-table::
   :header-rows: 1

   * - Tick
     - Event
     - Decision
     - Entry after (polarity, count, time)
     - Outcome
   * - 752
     - OFF
     - empty entry
     - OFF, 0, 752
     - passes
   * - 1,252
     - ON, interval 500, 2 ticks from the edge
     - first match
     - ON, 1, 1,252
     - passes (A0 suppresses it)
   * - 1,253 to 1,260
     - the other 15 pixels, ON
     - repeats in the burst window with a count of 1
     - unchanged
     - pass (A0 suppresses them)
   * - 1,751
     - OFF, interval 499
     - second match
     - OFF, 2, 1,751
     - suppressed
   * - 1,755 and 1,756
     - three more pixels, OFF
     - repeats in the burst window with a count of 2
     - unchanged
     - suppressed
   * - 2,250
     - ON, interval 499
     - third match
     - ON, 3, 2,250
     - suppressed
   * - 2,300
     - ON, 50 ticks after the last change
     - repeat after the burst window
     - ON, 0, 2,250
     - passes
   * - 2,752
     - OFF, interval 502
     - match after a cleared count
     - OFF, 1, 2,752
     - passes
   * - 3,251
     - ON, interval 499
     - second match
     - ON, 2, 3,251
     - suppressed
   * - 3,600
     - OFF, interval 349, 150 ticks before the edge
     - no match
     - OFF, 0, 3,600
     - passes

On a steady lamp B0 therefore lets through each group's first matched edge, and from then on suppresses as A0
does. The change sits in X's decision (``aff_quad_decide``): the suppress term and the count field of the updated
entry. It adds no state, because the count is the entry's own two bits and every pixel event already writes its
entry back. The updated entry reaches the next event of the same word through the repeat select into X's entry
register, so the change lies on the X loop and uses its 100 ps reserve. Mapped onto generic gates by Yosys
(``synth`` and ``abc -g`` on the module alone, outside the flow), the B0 module has 16 gates more than A0's. The
change is held out of A0 until the customer approves its traffic-light results.

Lock-lost bit at the top
~~~~~~~~~~~~~~~~~~~~~~~~

A0 reserves bit 1 of ``STATUS`` and reads it as 0. In B0 it is a sticky lock-lost bit, so that software sees a lost
lock without keeping the last value of ``LOCK_LOSSES``. The register file sets it from the same registered pulse
that counts ``LOCK_LOSSES``, which the estimator's sweep gives when a locked region of any quadrant, or the global
estimate, times out. The bit and the counter therefore change at the same edge. Writing 1 to the bit clears it, and
reads and writes of 0 leave it. When a loss is counted at the very edge at which a clearing write is served, the set
wins and the bit stays 1, so a loss that came after software last looked is never cleared unseen. ``rst_n`` clears
the bit. It is one flop on the ungated ``clk`` and, by the same Yosys mapping, 9 gates. The Interface chapter
(Registers, and Requests that meet) gives the rules at the port.

Building and signing off B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The B0 reference model is the A0 model with both patches, and it writes the B0 cases of the quadrant testbench. The
ECO script reads the A0 routed database, maps the changed logic onto spare cells and reroutes only the nets it
touches. The B0 netlist is proved equivalent to the patched RTL, a layer comparison of the A0 and B0 GDS must show
no change below M1, and both levels are signed off under their own B0 configurations (``aff_quad_b0`` and
``aff_top_b0``), which include the A0 limits.

At the top the lock-lost bit takes a spare flop whose clock lies within the registers' spread (``spare_95_sdfhx1``,
2.7 ps before their mean at SS) and 16 spare gates: 15 for the bit, its clear and its read, and an inverter that
gives the write bit a driver of its own. The A0 write net is an INVx1 across 40 um, and the two B0 loads on it took
its slew from 182 to 355.7 ps at SS (``b0_02_top``), so the ECO's inverter reads the most lightly loaded net that
carries the bit's inverse instead (``b0_04_top``). The changed nets of the top's B0 are routed with seven router
passes, since after three one via spacing place stayed inside one of its own nets.
