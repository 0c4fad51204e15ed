Quadrant floorplan
==================

The quadrant is laid out around its eight banks. They stand in one row along the north edge, as four facing
pairs with a channel in each pair for the bank slices, and the logic band fills the south part of the core, with
the event input at the south pins and the output register at the north mouth of a bank channel. Everything here
is placed by scripts in ``flow/scripts`` that find the banks, pins and cells by query, so the floorplan follows
the RTL without a list of instance names.

Outline
-------

The core is sized at 53% utilization with the banks counted, from the standard cell area of a synthesis of the
quadrant RTL. The outline below comes from the synthesis at ``REGIONS`` = 16 of run ``quad_05_regions16``, which
gave 30,025 standard cells and 4,163 um² of standard cells, of which 6,477 are DFFHQNx1 flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - standard cells after synthesis
     - 4,163
   * - scan swap, 6,477 x (0.3645 - 0.2916)
     - 472
   * - tap and end cells
     - 153
   * - eight banks, 8 x 16.72 x 84
     - 11,236
   * - total
     - 16,024

At 53% this needs 16,024 / 0.53 = 30,234 um² of core. The width is set by the bank row (four pairs with their
channels, 182 um) and the strips beside it, so we keep the 3,955 sites (213.57 um) of the earlier outline and
take 524 rows (141.48 um), which is 30,216 um². With a 1.08 um ring for the pins the outline is
215.73 x 143.64 um (aspect 1.50). The quadrant has moved with its RTL: the plan estimated 24,000 cells and a
200 x 138 um outline, the first synthesis at ``REGIONS`` = 32 (28,806 cells, run ``quad_01_first_place``) gave
211.302 x 146.88 um, and the last one at 32 (35,160 cells, run ``quad_04_outline``) gave 215.73 x 150.12 um by
the same formula.

At the top this gives a die height of about 8 + 143.64 + 12 + 143.64 + 8 = 315.3 um, and at 1.6:1 a width of
about 504 um. The floorplan database of each run reports its utilization, and ``make quad-check-floorplan`` holds
it to 53 +- 2%. A synthesis that moves it further needs a new outline by the same formula.

.. list-table::
   :header-rows: 1

   * - Object
     - x (um)
     - y (um)
     - Size (um)
   * - die
     - 0
     - 0
     - 215.73 x 143.64
   * - core
     - 1.08
     - 1.08
     - 213.57 x 141.48
   * - bank row
     - 16.992
     - 64.992
     - 181.984 x 84
   * - logic band (below the bank keep-outs)
     - 1.08
     - 1.08
     - 213.57 x 62.83
   * - west and east strips beside the row
     - 1.08 and 200.056
     - 63.912
     - about 14.6 wide

Banks
-----

Bank pins are all on the left edge (M4), so the west bank of each pair is mirrored (MY) and both banks face the
channel between them. The pairs stand back to back. Each bank origin is rounded up to the 0.048 um track pitch
of M4 and M5, which puts every bank pin on a track and makes each channel 12.03 um wide. The banks are placed in
index order from west to east, and their tops lie on the core's top edge, so each channel opens north towards
the ``evt_out`` pins.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - x (um)
   * - 0, 2, 4, 6
     - MY
     - 16.992, 62.496, 108.000, 153.504
   * - 1, 3, 5, 7
     - R0
     - 45.744, 91.248, 136.752, 182.256

Every bank has a 1.08 um halo, a hard placement blockage over the bank and its halo, and rows cut back by the
same 1.08 um. This leaves 9.84 um of rows in each channel for the two bank slices. The blockages are added after
the macro placer step, because ``rtl_macro_placer`` refuses to run once blockages exist (MPL-0065) even when every
bank is already fixed.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - south
     - ``evt_in_*``
     - whole edge
   * - north
     - ``evt_out_*``
     - the bank channel nearest the middle
   * - west
     - ``clk``, ``rst_n``
     - mid-height +- 3 um, where the top's clock trunk arrives
   * - west
     - ``quad_id``, ``est_*``, ``smp_*``, ``cfg_*``, ``stat_*``, ``scan_*``
     - beside the logic band

Pins are on M4 (west) and M5 (south and north). The placer chooses the order within each span.

Power grid
----------

The grid ends on M6 and the supply pins are the M6 straps, so the top can join them from M7. M1 and M2 follow
the rows at 0.54 um, M5 straps (0.12 um) run at 5.4 um, and M6 straps (0.288 um) at 5.4 um. Over each bank the M5
straps run at 2.7 um to pick up the bank's M4 rails and join the M6 straps above. Note that the top's connection
from M7 to these M6 pins needs ``add_pdn_connect -cut_pitch``, since pdngen's default V6 arrays break the deck's
cut spacing. Cells that are added after the grid (buffers, spares) are joined by ``supply_connect.tcl`` at the
end of placement.

Scan
----

All registers are swapped for scan flops right after the floorplan is made (``scan_swap.tcl``). Synthesis maps
every flop to DFFHQNx1 (DFFHQx4 is not used), and SDFHx1 has the same D and QN, so functional polarity is kept.
In shift a scan flop's QN is the inverse of its SI, so every chain inverts at each stage and the shift test has
to allow for it. The swap stitches four chains in name order, and after global placement they are stitched
again by location. The flops are sorted by height into four equal groups, and each group is walked as a
serpentine of 5 um bands with an even count, so that each chain starts and ends at the west edge near its scan
pins. The quadrant has one clock, so each chain is in one domain. A chain never ends on a synchronizer's first
stage.

Once the clock tree is built, the quadrant's chains are stitched a third time (``scan_order.tcl``), now leaf by
leaf. A hop between two flops on the same leaf net sees almost no skew, while a hop from a free register into one
behind a slice's gate can see 30 ps of it at FF, which hold repair then pays for with buffers. Whole leaves go to
the chains by the height of their centres, so the four chains stay within a few flops of each other in length,
and each chain walks its leaves as a serpentine of 20 um bands from the west edge and back. On the tree of
``quad_13_make_signoff`` this took the hops between leaves from 5,375 to 787. The 787 that remain are not
ordered by clock arrival.

Spares
------

A spare cluster is one tie cell, one SDFHx1 and six gates (NAND2x2, NOR2x2, INVx8, AOI22x1, OAI22x1, XOR2x2), about
1.30 um², with every input tied low. The gates and the tie are dont_touch, the flop is not, because the clock
tree builder stops on a dont_touch register. Clusters are added after global placement and before the clock
tree, so their flops join a clock leaf and a scan chain. They go first into every bank channel and each strip
beside the bank row, spread evenly at most 20 um apart with half a step at each end, and then on a 12 um grid
over the logic band wherever no cluster is within 6 um. The grid keeps every cell within about 9 um of a cluster,
against the specification's 20 um. In the strips a cell can sit half a step from a cluster and across the strip's
width from it. A 28 um step left 58 cells up to 22 um away (run ``quad_07_route2``), and a 20 um step counted from
the bank row's bottom left 11 cells at the north end of a channel up to 20.8 um away (run ``quad_10_signoff``).

The share is measured against the final cell area, which the clock tree and the hold buffers on the bank inputs
will still raise. We therefore aim above 2.5% after placement rather than at the bare 2%. On this outline the
rules give 126 clusters (158 um², 2.9% of the placed cell area, run ``quad_04_outline``), where the plan expected
about 80.

Checks
------

``make quad-check-flow`` stops the flow on an unconstrained endpoint, a constraint that matches nothing, a
misplaced or overlapping bank, or a supply pin off the grid, with each committed SDC. ``make
quad-check-floorplan`` holds the placed database to the targets above.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - utilization at floorplan
     - 53 +- 2%, banks counted
   * - banks
     - eight, west bank of each pair MY, 12 um channels, tops at the core edge
   * - keep-outs
     - halo and hard blockage of at least 1 um on every bank, no cell inside
   * - pins
     - on the edges above, ``clk`` and ``rst_n`` within 5 um of mid-height
   * - scan
     - every register a scan flop on ``scan_en``, four chains from ``scan_in[k]`` to ``scan_out[k]`` covering all
       of them, lengths within one, one clock each
   * - spares
     - at least 2% of the cell area, gates dont_touch, flops free
   * - layers
     - ``MAX_ROUTING_LAYER`` M6, supply pins on M6, no signal pin above M6

Top floorplan
=============

The top is mostly its four quadrants. They sit as a 2x2 block against the east edge, and the top's own logic
and its three SRAMs fill a strip along the west edge, where the AXI4-Lite port, the clocks, the resets and scan
enter. Two thin strips along the south and north edges carry the port buffers and the two pass-through stages,
and the channels between the quadrants carry the buses that cross to the far quadrants. Everything here is done
by the ``top_*`` scripts in ``flow/scripts``, which read the quadrant's outline from its abstract and find the
quadrants, SRAMs, pins and pass-through registers by query. A new quadrant outline therefore gives a new top
floorplan without edits. Until the quadrant is routed, ``make top-quad-views`` writes its abstract and its slow
and fast timing views from the quadrant's placed database, each view in a session of its own, so every slack
at a quadrant pin is an estimate.

Outline
-------

All sizes follow from the quadrant abstract and four targets in ``flow/aff_top/config.mk``: the 1.6:1 aspect
of the specification, strips of about 8 um, channels of at most 12 um, and a west strip of at least 66 um.
Quadrant origins sit on the 0.048 um pitch of M4 and M5, so that every quadrant pin lies on a top-level track,
and the die is rounded to whole rows (0.27 um) and sites (0.054 um). With the quadrant of run
``quad_05_regions16`` (215.73 x 143.64 um) the height works out as follows.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height (um)
   * - south strip, rounded up to the track pitch
     - 8.016
   * - south quadrant row
     - 143.64
   * - middle channel, up to the last track at most 12 um above the south row
     - 11.976
   * - north quadrant row
     - 143.64
   * - north strip, 8 um rounded up to a whole row
     - 8.088
   * - die height (1,168 rows)
     - 315.36

At 1.6:1 the width would be 504.6 um, but two quadrants, the 11.98 um vertical channel and the 66 um west strip
need 509.5 um, so the west strip sets the width: 509.544 um (9,436 sites), an aspect of 1.616. The east column of
quadrants starts at 293.808 um and the west column at 66.096 um. The top's 30,000 cells took about 4,000 um² after
placement (taps aside), which at the 0.55 placement density is about 7,300 um², or 23 um of strip beside the
17.8 um SRAM column. The rest is left for the hold buffers on the SRAM inputs, the clock tree, scan and spares.

The core is two rows (0.54 um) inside the die on the west, south and north edges, and it reaches the east edge, where the
quadrants stand flush.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Origin (um)
   * - ``u_quad0`` (SW)
     - ``aff_quad``
     - R0
     - 66.096, 8.016
   * - ``u_quad1`` (SE)
     - ``aff_quad``
     - R0
     - 293.808, 8.016
   * - ``u_quad2`` (NW)
     - ``aff_quad``
     - R0
     - 66.096, 163.632
   * - ``u_quad3`` (NE)
     - ``aff_quad``
     - R0
     - 293.808, 163.632
   * - ``u_histogram0/u_sram/u_ram``
     - ``fakeram_256x128``
     - MY
     - 0.54, 8.016
   * - ``u_estimator/u_sram/u_ram``
     - ``fakeram_256x64``
     - MY
     - 0.54, 94.032
   * - ``u_histogram1/u_sram/u_ram``
     - ``fakeram_256x128``
     - MY
     - 0.54, 223.248

The estimator SRAM stands 2 um above histogram bank 0. Stacked directly on the bank, an M4 wire to its pins came
closer to the bank's pin shapes than the spacing rule allows, which left one routing violation in run
``top_09_route1``.

All quadrants are unmirrored, so each has its event input on its south edge, its event output on its north
edge and everything else on its west edge. The SRAMs form a column against the west edge and are mirrored so
that their pins, which the kit puts on the left edge, face the logic. Histogram bank 0 (quadrants 0 and 1) is at
the south, the estimator state above it, and bank 1 (quadrants 2 and 3) at the north. The column keeps to the
height of the quadrant rows and leaves the west edge free from 134 to 236 um, around the middle channel, for the
port pins.

Rows are cut 1 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), which is the halo of both the quadrants
and the SRAMs.

Strips and channels
-------------------

Each pass-through register sits next to its own pin. After global placement, ``top_passthrough.tcl`` finds the
registers of each ``pt_in_*`` port (the registers that the input reaches, or the flop behind ``pt_in_ready``)
and of each ``pt_out_*`` port (the register that drives it), and moves them to the pin's x in the rows next to
the edge. Neighbouring bits take five rows in turn, so that registers in one row stand 1.2 um apart, and each
stage's clock gate goes one row further in, at the middle of its registers. The port buffer and any gate between
a port and its register go with the register (for ``pt_out_data`` that is the inverter behind the flop's QN
output), so each bit stays within a few um of its pin. In run ``top_07_passthrough_cones`` that put the 258
registers of stage one, with 518 buffers and gates, in the rows from 0.81 um, and the 257 registers of stage
two, with 514, in the rows from 327.24 um downwards. The 256-bit bus then runs north through the west strip
between the stages, where its repeaters can go anywhere, and it never crosses the quadrants.

We first fenced the two stages into exclusive regions. The fences held, but together with the channel
blockages below they made the global placer diverge (GPL-0304, run ``top_03_fence_divergence``), because it
counts the blocked channel sites against each fence. Moving the registers after global placement gives the
same result without a fence.

The middle channel (11.976 um high, from 81.8 um to the east edge) and the vertical channel (11.982 um wide,
between the quadrant columns) have soft placement blockages. The global placer then keeps the top's logic in
the west strip, while port buffers, repair buffers and later clock buffers can still be legalized in the channels.
Without them the placer pulled registers that feed all four quadrants (``est_data``, for example) to the
middle of the channel cross, spread the logic behind them along the channel, and lost 520 ps (run
``top_02_fences``). The south and north strips east of the west strip are left open, because the gating of the
``evt_in_q*`` handshakes belongs next to its pins.

The quadrant abstract gives its input pins no slew limit, so the flow sets the kit's 320 ps on the whole
design before ``repair_design`` (``top_repair.tcl``). Without it the long wires to the east quadrants stayed
unbuffered, with 1.16 ns of slew at ``u_quad1/cfg_burst_ticks[0]`` (run ``top_04_channel_keepouts``).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
     - Layer
   * - south
     - ``evt_in_q0_*``, ``evt_in_q1_*``
     - straight below the pin of their quadrant
     - M5
   * - south
     - ``evt_in_q2_*``, ``evt_in_q3_*``
     - straight below the pin of their quadrant in the north row
     - M7
   * - north
     - ``evt_out_q2_*``, ``evt_out_q3_*``
     - straight above the pin of their quadrant
     - M5
   * - north
     - ``evt_out_q0_*``, ``evt_out_q1_*``
     - straight above the pin of their quadrant in the south row
     - M7
   * - south
     - ``pt_in_data[255:0]``, ``pt_in_valid``, ``pt_in_ready``
     - evenly over the west strip east of the SRAM column (18.3 to 64.6 um), bit 0 at the west
     - M5
   * - north
     - ``pt_out_data[255:0]``, ``pt_out_valid``
     - same pitch, bit i straight above ``pt_in_data[i]``
     - M5
   * - west
     - ``clk``
     - height of the middle channel (157.6 um)
     - M4
   * - west
     - AXI write channels, ``axi_aclk``, ``axi_aresetn``
     - evenly from 136 um up to 3 um below ``clk``
     - M4
   * - west
     - ``rst_n``, AXI read channels, ``scan_*``
     - evenly from 3 um above ``clk`` up to 221 um
     - M4

A bus for the far row enters on M7, the vertical layer above the quadrants, crosses the near quadrant and drops
into the middle channel onto the far quadrant's pins. The global router does not find this route by itself. Its
layer assignment keeps a net's vertical run on M3 or M5, next to its pins, even where the quadrant leaves those
layers no capacity, and the overflow iterations then take the net round the quadrants through the vertical
channel, about 370 um for a 160 um drop (run ``top_10_crossing_guides``). After global routing,
``top_crossing_guides.tcl`` therefore gives every net whose ends lie below and above one quadrant, within its
width, new guides: a via stack at each end, a jog on M6 outside the quadrant, and one M7 run over the quadrant.
A side with several cells within 30 um of each other shares one box of guides on M1 to M7. The detailed router
follows them. At a quadrant pin only the pin's own layer enters the gcell on the quadrant's edge, and the stack
and jog use a band of four gcell rows (2.28 um) outside it. Each M7 run takes the gcell column nearest to its
quadrant pin or port in which at most every other free M7 track is taken. With one column for each run, at the
pin, the router stalled at about 190 violations (runs ``top_11_signoff`` and ``top_12_guides_outside``): the M7
strap pairs fill whole 0.57 um gcell columns, and 102 of the 113 violations with a box lay within 0.3 um of one,
most where the south quadrants' evt_out bus (84.96 to 91.20 um from the quadrant's west side) meets the pairs at
x = 153.2 and 380.0 um. With the free columns (80 of 236 runs moved) and the bands, the same global route
routed with no violations in 7 iterations (run ``top_13_guides_free_columns``).

For example, in run ``top_07_passthrough_cones``, ``evt_in_q2_data[3]`` entered at x = 221.33 um
on M7, on the M7 track nearest to ``u_quad2/evt_in_data[3]`` (221.34 um), and ``evt_in_q0_data[3]`` entered at
221.34 um on M5 for ``u_quad0``. Every port is placed by ``top_pins.tcl``, so the flow's own pin placer finds
nothing left to do.

Buffers ahead of repair
~~~~~~~~~~~~~~~~~~~~~~~

Two hooks run ahead of ``repair_design`` at placement, since its buffers for a net over a quadrant are legalized
at the net's ends. ``top_crossing_buffers.tcl`` puts a BUFx8 1 um outside the driving pin of every quadrant
output whose loads all lie beyond the other quadrant of its column (108 nets: evt_out of the south quadrants,
evt_in_ready of the north quadrants, the ready nets into the south strip). The quadrant's own output buffer
drove the 160 um M7 run to slews up to 0.93 ns in run ``top_11_signoff``. ``top_detour_buffers.tcl`` handles the
nets that cross a quadrant sideways, whose ends both lie within the quadrant's height: M7 runs only north to
south, so the route goes round the quadrant through the middle channel or an edge strip. Each such load gets two
BUFx4, one beside each side of the quadrant at the height of the nearest channel or strip, and repair then
buffers the middle segment along the channel (60 loads; a 220 um wire between two buffers at the ends read 893
ps of slew and -25 ps at global route in run ``top_14_crossing_buffers``).

Spares and their clocks
~~~~~~~~~~~~~~~~~~~~~~~

The top's spare clusters (as in the quadrant: a tie, an SDFHx1 and six gates) go every 24 um along the middle of
each edge strip, the middle channel and the vertical channel, then on an 18 um grid over the west strip, and then
on a 6 um lattice wherever the grid left no cluster within 9 um. The grid's places under the SRAM column are
skipped, and the lattice pass covers the rows beside the column's ends, where the port and hold buffers of the
west pins stood up to 24.6 um from a full set in run ``top_17_routed`` (the lattice pass has not run yet).

The top's registers all sit in the strips, so a spare flop in a channel can be 300 um from the nearest register
leaf. The clock-tree step joins each spare flop to its nearest leaf through a chain of BUFx12f: the first 2 um from
the leaf's driver, then one every 60 um along the shortest way round the macros on a 4 um grid, the last beside the
flop. Chains laid along the straight line over a quadrant had their buffers legalized in heaps at its edges (the
spare clocks came 540 ps after the registers', run ``top_15_detour_buffers``), and chains laid from the flop back
left long first wires on the leaf (158 fF on one leaf, 638 ps of slew, an SRAM on it missed hold by 186 ps, run
``top_16_spare_ways``). The spare flops' clocks still arrive up to 229 ps after the registers' mean at TT (run
``top_17_routed``), which the hold repair covers on their scan inputs and which a B0 change that uses a far spare
flop has to allow for. No scan chain starts or ends on a spare flop, since the chain's end registers face the scan
ports and are held to the port skew.

The top's ECO mends what the tree step cannot see with placement estimates. Every register or SRAM clock pin over
50 ps of slew at TT (sign-off allows 60) is looked at on the routed wires. Pins more than 20 um from their driver
get a BUFx12f beside them, one for each group that lies within 20 um, and a leaf whose own output is over 37.5 ps is
split in two, each half driven from the leaf's input by a copy of its buffer placed among its loads. In run
``top_18_make_signoff`` this was an SRAM that the tree step hung on the nearest ungated leaf 102 um away, with five
spare flops on the same wire, the pass-through output register 118 um from its level-4 driver, and a leaf in the
south strip that also drives 26 of the spare chains' first buffers. The ECO then balances the trees again with the
extracted wires (see the specification's clock distribution section).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical, outside the quadrants
     - 0.12
     - 5.4
   * - M6
     - horizontal, outside the quadrants
     - 0.288
     - 5.4
   * - M7
     - vertical, over the whole die
     - 0.544
     - 10.8

The M7 straps cross every quadrant and join its M6 supply pins in a macro grid. The quadrants block M1 to M6,
so the lower straps stop at the grid's halo around them. That halo is 0.5 um, half the rows' halo, so that the M5
straps of a strip reach past the rails of the row next to the quadrant. With both at 1 um, the VSS rail of the
first row above the north quadrants got no via, and its cells dropped 18 mV (2.58%) through the rail alone in run
``top_09_route1``. The lattice puts a pair at x = 60.18 um and the next one in the halo of the west quadrant
column, so one more pair stands at 64.50/64.69 um, 0.25 um short of the rows' end. Without it the rails of that
5 um column were fed from the west only, and a BUFx24 of the register tree there dropped 2.55% (run
``top_18_make_signoff``; 1.09% with the pair in run ``top_19_ir_strap``). Over each SRAM the M5 straps run at 2.7 um
to pick up the SRAM's M4 rails. Every M6 to M7 connection sets ``-cut_pitch`` to 0.078 um, since pdngen's default V6 arrays put cuts 34
nm apart and the DRC deck wants 45 nm. The M7 straps take about 11% of the M7 tracks over the quadrants, which
leaves room for the 132 crossing bits of each quadrant column. Port and repair buffers come after the grid,
and ``supply_connect.tcl`` joins their supply pins at the end of placement.
