Chip integration
================

The chip sees the AFF as one hard macro, ``aff_top``, 509.544 x 315.36 um and routed up to M7. The four quadrants
(``aff_quad``, 215.73 x 143.64 um, routed up to M6) are placed inside it as a 2 x 2 block against the east edge,
and the top's own logic, its three SRAMs and both pass-through stages fill the west strip and the thin strips along
the south and north edges. The top's GDS already contains the quadrants' layout, and its netlist instantiates
``aff_quad`` as a cell, so the quadrant's views are handed over with the top's. The functional behaviour at the
ports, the register map and the reset edges are given in the Interface chapter, and the short notes on traffic at
the end of the Specification chapter (Integration notes) still apply. Here we cover what the chip floorplan, power
grid, clock tree, timing and test need.

Figures below come from the routed A0 databases of runs ``quad_13_make_signoff`` and ``top_21_make_signoff`` unless
another run is named. That build was not signed off. The signed-off build of release 1.0 is that of
``release_1_0_make_signoff`` (A0 and B0 at both levels), and its figures stand in the README.

Outline and pins
----------------

The die area of the top is one rectangle from (0, 0) to (509.544, 315.36) um. The quadrants stand at these origins,
all unrotated (R0):

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Origin (um)
   * - ``u_quad0``
     - SW
     - 66.096, 8.016
   * - ``u_quad1``
     - SE
     - 293.808, 8.016
   * - ``u_quad2``
     - NW
     - 66.096, 163.632
   * - ``u_quad3``
     - NE
     - 293.808, 163.632

Every signal pin is a rectangle on the die edge, 0.084 um deep on M4 and M5 and 0.068 um deep on M7. Pins for
the far quadrant row are on M7, the vertical layer that the top uses over the quadrants, and all others on M4
(west) or M5 (south and north).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Place
   * - south
     - M5
     - ``evt_in_q0_*``, ``evt_in_q1_*``, ``pt_in_data[255:0]``, ``pt_in_valid``, ``pt_in_ready``
     - 390
     - event pins straight below their quadrant's pins, pass-through from 18.336 to 65.016 um
   * - south
     - M7
     - ``evt_in_q2_*``, ``evt_in_q3_*``
     - 132
     - straight below their quadrant's pins in the north row
   * - north
     - M5
     - ``evt_out_q2_*``, ``evt_out_q3_*``, ``pt_out_data[255:0]``, ``pt_out_valid``
     - 389
     - event pins straight above their quadrant's pins, pass-through from 18.336 to 64.824 um
   * - north
     - M7
     - ``evt_out_q0_*``, ``evt_out_q1_*``
     - 132
     - straight above their quadrant's pins in the south row
   * - west
     - M4
     - ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``, ``s_axi_*``, ``scan_*``
     - 160
     - from 138.144 to 220.968 um, ``clk`` at 157.632 um

Each quadrant's event bus is 66 pins (64 data bits, valid and ready). The pass-through pins sit at a 0.192 um
pitch, bit 0 at the west, and bit i of ``pt_out_data`` is on the same vertical as bit i of ``pt_in_data`` to within
one M5 track (0.048 um). The readout below and the optical-flow block above can therefore run the bus straight
across the top. On the west edge the AXI write channels, ``axi_aclk`` and ``axi_aresetn`` lie below ``clk``, and
``rst_n``, the AXI read channels and scan above it. The Top floorplan chapter gives the pin placement in full.

The quadrant's own pins matter only to the top: 66 on the south edge and 66 on the north edge on M5, 162 on the
west edge on M4, and its supply pins on M6.

Keep-outs
---------

The top's LEF blocks M1 to M7 over the whole outline, so chip wires may cross it only on M8 and M9, and no chip
cell may be placed inside it. The top's rows stop two rows (0.54 um) inside the die on the west, south and north
edges. On the east edge the quadrants reach to within 6 nm of the die edge, and the quadrants' own rows start
1.08 um inside their outline. The top has no halo of its own, so the chip floorplan must give it one at least as
wide as its own rules need between a macro and neighbouring rows or wires.

Inside the top, the channels between the quadrants carry soft placement blockages, and every bank in a quadrant
has a hard one over itself and its halo. The chip does not see them. In the GDS they appear on layer 31/0, which
the kit's layer map does not name.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - ``clk``
     - 1,000 ps
     - 10,000 ps
     - the readout's event-word rate
   * - ``axi_aclk``
     - ``axi_aclk``
     - 2,000 ps
     - 10,000 ps
     - ``clk`` divided by two in the chip's clock generator, every rising edge on a rising edge of ``clk``.
       In shift it follows ``clk`` undivided.

The constraints declare ``axi_aclk`` as a clock generated from the ``clk`` pin, and paths between the two domains
are timed as synchronous (1 ns). The top sees no path between the two pins, so it assumes they arrive together.
Any skew that the chip's clock tree leaves between the ``clk`` and ``axi_aclk`` pins comes out of those 1 ns paths,
and the chip must balance the two pins to each other.

Inside the top, ``clk`` runs from its pin along the middle channel to one trunk that serves all four quadrants,
and the top balances its own registers to the mean arrival at the quadrants' flops. ``axi_aclk`` has its own tree
in the west strip, built to the same insertion delay. Sign-off reads these mean arrivals at the top's registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 625.4
     - 470.5
     - 381.1
   * - ``axi_aclk``
     - 625.3
     - 462.1
     - 365.2

The Liberty views carry this insertion in their arcs. The port budgets below count from the mean arrival at the
top's registers, so a neighbour gets its full budget only if its own registers are clocked that much after the
top's ``clk`` pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Active
     - Minimum length
     - Constraint at the pin
   * - ``rst_n``
     - ``clk``
     - low
     - 4 cycles of ``clk`` (4 ns)
     - ``set_max_delay -ignore_clock_latency`` 1,000 ps to the first synchronizer stage, no hold check
   * - ``axi_aresetn``
     - ``axi_aclk``
     - low
     - 4 cycles of ``axi_aclk`` (8 ns)
     - the same with 2,000 ps

Both resets are asynchronous at the pins. Each enters a two-flop synchronizer of its own clock, which synchronizes
assertion and release, so the chip needs no reset synchronizer of its own for the AFF and the two resets may
be asserted and released in any order. Every flop behind them has a synchronous reset, so both clocks must run
while their reset is asserted. A pulse shorter than the minimum length may be missed or reset only part of the
design. The edges at which each ready output falls and rises, and the memory clear of 256 cycles after ``rst_n``,
are tabled in the Interface chapter (Clocks and resets). In scan test mode (``scan_mode`` high) the synchronizers
are bypassed, and each reset follows its pin directly.

Scan
----

The AFF uses full scan with muxed-D scan flops and the kit's clock gates, whose test enable is ``scan_en``. There
are 20 chains, each on one clock. Shift runs both clocks at 100 MHz in phase. ``scan_mode`` high holds the chip
enable of every SRAM and bank low and bypasses the reset synchronizers.

A timer that reads the kit's stock Liberty for the clock gates with ``scan_en`` held at 1, as ``LEVEL_shift.sdc``
holds it, passes no rising clock edge through them, because of the condition on their clock arc, and leaves every
register behind a gate untimed in shift (24,046 of the design's 31,416 register clock pins in a flat OpenSTA run,
``top_35_flat_reading``). Read the gates without that condition, as the project's flat timing does
(``flow/scripts/flat_liberty.py``), and check that every register has a rising clock arrival.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

The tester must hold each of the two test inputs for at least ten ``clk`` cycles after it changes, and the
design's response is defined only after those ten cycles. The flow's own timing relies on that rule, and the top
testbench asserts it.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
     - Stages per chain
     - Output against input
   * - 4q to 4q+2 (quadrant q)
     - three in each quadrant
     - ``clk``
     - 1,649
     - inverted
   * - 4q+3 (quadrant q)
     - one in each quadrant
     - ``clk``
     - 1,650
     - not inverted
   * - 16, 17
     - top
     - ``clk``
     - 1,594
     - not inverted
   * - 18
     - top
     - ``clk``
     - 1,595
     - inverted
   * - 19
     - top
     - ``axi_aclk``
     - 163
     - inverted

The lengths and polarities are those that the scan shift simulation traced on the final netlists (31,334 scan
flops in all, no wrong bit, run ``top_21_make_signoff``). They follow the stitching of each build, so test
patterns must be generated from the delivered netlist and not from this table. The scan ports have 100 ps of
input and output delay at the top's pins, against the 10 ns shift period.

Power
-----

The AFF has one supply, ``VDD`` (0.7 V at TT, 0.63 V at SS, 0.77 V at FF) with ``VSS``. Its supply pins are the
top's M7 straps, which run north to south over the whole die, the quadrants included, from y = 0.531 to 314.829
um. There are 47 pairs at a 10.8 um pitch, each strap 0.544 um wide with 0.096 um between ``VSS`` and ``VDD``. The
first ``VSS`` strap starts at x = 2.268 um and the first ``VDD`` strap at 2.908 um. The LEF also lists the ends
of the M1, M2 and M6 supply wires on the east edge, but the chip should join the grid on M7 only.

The chip's grid joins the straps from M8, which runs east to west, with V7 vias where its straps cross each M7
strap. The top uses neither M8 nor M9. Inside the top, the M7 straps meet every quadrant's M6 supply pins through
V6 arrays, whose cuts we set 0.078 um apart because the kit's DRC deck wants 45 nm between V6 cuts and pdngen's
default array puts them 34 nm apart. The quadrants' grid ends on M6 and is reached only through the top.

The static drop limit of 2.5% on each rail is shared between the levels, because a quadrant's drop adds to the
drop on the top grid that feeds it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the limit
     - Measured
     - Run
   * - quadrant, from its M6 pins
     - 1.0%
     - 0.92% (6.45 mV)
     - ``quad_13_make_signoff``
   * - top grid, from its M7 straps
     - 1.5%
     - 1.43% (10.02 mV)
     - ``top_21_make_signoff``

Sign-off feeds each level at its own supply pins, so the drop in the chip's grid down to the top's M7 straps is
not part of these figures, and the chip must budget it separately. The analysis assumes 3 mW for each active
``fakeram_256x128`` and 1 mW for the ``fakeram_256x64``, plus the logic power of the top testbench's workload.

Port budgets
------------

Every input is constrained as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF. Delays count
from the mean clock arrival at the top's registers (the table under Clocks), and every minimum delay is zero, so
hold at the boundary is left to the receiving side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``evt_in_q*_data``, ``evt_in_q*_valid``, ``evt_in_q*_ready``
     - ``clk``
     - 400
     - 400
   * - ``evt_out_q*_data``, ``evt_out_q*_valid``, ``evt_out_q*_ready``
     - ``clk``
     - 450
     - 450
   * - ``pt_in_data``, ``pt_in_valid``, ``pt_in_ready``
     - ``clk``
     - 350
     - 350
   * - ``pt_out_data``, ``pt_out_valid``
     - ``clk``
     - none
     - 500
   * - ``s_axi_*``
     - ``axi_aclk``
     - 1,100
     - 1,100
   * - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``
     - ``clk``
     - 100
     - 100

For example, a readout register that launches ``evt_in_q0_data`` on the same clock arrival as the top's registers
must get its data to the pin within 400 ps. The top then has the other 600 ps, less setup and uncertainty, to reach
the quadrant's flop. For an output the budget is the receiver's share. With 450 ps on ``evt_out_q0_data`` the
event formatter may spend 450 ps from the pin to its register, and the top has the first 550 ps less uncertainty.
The quadrants' own budgets are internal to the top and are derived in the Constraints chapter.

Pass-through bus
----------------

The 256-bit bus from the readout to the optical-flow block crosses the top through two register stages that the
AFF owns. Stage one sits in the rows along the south edge next to the ``pt_in`` pins and stage two along the north
edge next to the ``pt_out`` pins, and the bus runs north between them through the west strip, never over a
quadrant. A word accepted at a ``clk`` edge (``pt_in_valid`` and ``pt_in_ready`` high) leaves on ``pt_out_data``
with ``pt_out_valid`` high two cycles later, exactly.

``pt_out`` has no ready. The optical-flow block must take a word in every cycle in which ``pt_out_valid`` is high.
``pt_in_ready`` is low only while the ``clk`` domain is in reset, from edge 3 of an ``rst_n`` assertion to edge 7
of its release. The bus has its own budgets of 350 ps in and 500 ps out (above), and it takes no part in the
filter.

Views
-----

``make handoff`` writes the views of both levels for A0 into ``build/handoff/aff_quad_a0`` and
``build/handoff/aff_top_a0``, from the final databases of each level's timing ECO. ``make handoff-b0`` writes
``aff_quad_b0`` and ``aff_top_b0`` from the B0 databases once they exist. Each folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions on every used layer
   * - ``LEVEL.v``
     - netlist without fillers and tap cells
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views, library ``LEVEL_CORNER`` with cell ``LEVEL``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``aff_quad_CORNER.insertion`` (quadrant only)
     - mean ``clk`` insertion at the quadrant's flops, to which the top balances its registers

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit libraries
     - Conditions
     - Used for
   * - slow
     - SS NLDM
     - 0.63 V, 100 C
     - setup and hold
   * - typical
     - TT NLDM
     - 0.7 V, 25 C
     - clock slew, power and static drop
   * - fast
     - FF NLDM
     - 0.77 V, 0 C
     - hold

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with one corner loaded. With several
corners loaded, every view came out with the slow corner's clock to output. The view is written from the routed
database's functional SDC without ``set_driving_cell``, because the tool would otherwise add the driver of the
clock port to every arc. That SDC leaves ``scan_en`` and ``scan_mode`` free, so the views also hold the arcs of
the scan paths at the functional period. The top's views are timed against the quadrant's views of the same
corner and revision.

The kit has one set of extraction rules, so the three SPEF files of a level are copies of the one extraction. The
SDC of each mode is the committed constraint file of the level, read on the routed database as sign-off reads it
and written out again by ``write_sdc``. Its port delays name the register nearest the mean clock arrival at all
three corners as their reference pin, so it needs nothing outside the file. Note that the SDC describes the
level as a block. At the chip the same budgets are met by the chip's own constraints on the neighbouring blocks.

SRAM models
-----------

The ``fakeram_256x128`` and ``fakeram_256x64`` macros of the kit come with one Liberty view at typical conditions,
an abstract LEF and no layout. The same typical view is read at all three corners, and the constraints derate
its cells by 10% early and late in place of the 5% of other cells. The following therefore rest on that model and
are estimates:

* every timing arc of either level that passes through a bank or SRAM, which includes the quadrant's bank read
  path, the hold of the bank inputs and the top's histogram and estimator paths,
* the slacks of those paths in sign-off and in the Liberty views,
* the static drop and power, which take the assumed 3 mW and 1 mW for the memories instead of their own.

In the GDS of both levels the ``fakeram_256x128`` and ``fakeram_256x64`` cells are empty, because the kit has no
layout for them. The chip's own memory layout must be merged under those cell names before chip DRC and LVS. The
AFF's own DRC and LVS in sign-off ran on GDS with these cells empty.

B0
--

B0 is a metal-only respin from the A0 routed database, described in the Specification chapter (B0). It changes the
quadrant's suppression rule (a match must repeat on two consecutive transitions, and a repeated polarity clears
the count) and makes bit 1 of ``STATUS`` a sticky lock-lost bit that is cleared by writing 1. In A0 that bit is
reserved and reads 0.

For the chip, the outline, pins, supply pins, placement, clock tree and every layer below M1 stay as in A0, and
only spare cells are used. The GDS, netlist, SPEF, Liberty and SDC are written again from the B0 databases with
``make handoff-b0``. ``make layer-compare`` then XORs the A0 and B0 GDS of each level layer by layer and fails if
any layer below M1 differs, or any marker or unnamed layer, since placement and outline are frozen. On 3 threads
it took about 1 minute for the quadrant and 9 minutes for the top when we ran it on the A0 GDS of
``quad_13_make_signoff`` and ``top_21_make_signoff`` against themselves. B0 has not been built, so no B0 view
exists yet.
