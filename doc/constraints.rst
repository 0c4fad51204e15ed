Constraints
===========

Each level has one SDC per mode in ``constraints/``: ``aff_quad.func.sdc``, ``aff_quad.shift.sdc``,
``aff_top.func.sdc`` and ``aff_top.shift.sdc``. Times are in ps and loads in fF, as the ASAP7 Liberty has them.
Every file is laid out the same way: clocks, mode, on-chip variation, the electrical view of the neighbours, and
then the ports interface by interface. Sign-off reads the files as they stand. The flow reads the functional file
of its level with the environment variable ``AFF_FLOW`` set, which is the only difference between the two.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - port ``clk``
     - 1,000
     - 10,000
     - 30
     - 8
   * - ``axi_aclk`` (top only)
     - generated on port ``axi_aclk`` from ``clk``
     - 2,000 (divide by 2)
     - 10,000 (divide by 1)
     - 60
     - 8

``axi_aclk`` comes from the chip's clock generator as ``clk`` divided by two and in phase with it, so we declare
it as a generated clock on its own port and time the two domains together. In shift the tester drives both
clocks at 100 MHz in phase, and the generated clock then divides by one.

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

Both test inputs are held by case analysis. In the flow (``AFF_FLOW`` set) they are left free and get an input
delay like any other port. Placement, buffering and later hold repair then see the shift paths (scan flop to
scan flop) as well as the functional ones, which is how one flow SDC closes both modes. In shift, ``scan_mode``
holds every memory's chip enable low.

At the top the flow adds one more constraint of its own (``flow/scripts/top_test_paths.tcl``), which the
committed SDCs do not have: paths from ``scan_en`` and ``scan_mode`` get ten ``clk`` cycles of setup, with hold
at the launch edge. Without it, repair treats the broadcast of these two pins to all four quadrants and every
top scan flop as a 1 ns path. The tester changes them only between shift and capture, at the 10 ns shift clock.
Sign-off never sees this multicycle, because it holds both pins by case analysis in each mode. It has no proof
and no testbench assertion yet, which the rule for a multicycle inside one clock asks for.

On-chip variation is 5% early and late on cells and nets. The ``fakeram_256x128`` and ``fakeram_256x64`` views
are typical only, so their cells get 10%. Any slack that goes through a bank therefore rests on a typical model
with a margin and is an estimate.

Ports
-----

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF, at both levels and in both modes,
because the neighbours are blocks on the same die. The timing views of the quadrant must be written from an SDC
without ``set_driving_cell``, since ``write_timing_model`` would otherwise count the driver into every arc.

Port delays are set with ``at_mean_arrival`` from the sign-off package, so that after the clock tree they count
from the mean clock arrival at the block's own registers. Before the tree they are plain ``-clock`` delays. Every
``-min`` is 0, which the limits allow and which leaves the hold budget to the receiving side.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``evt_in_q*_data``, ``_valid``, ``evt_in_q*_ready``
     - south
     - ``clk``
     - 400
     - 400
   * - ``pt_in_data``, ``pt_in_valid``, ``pt_in_ready``
     - south
     - ``clk``
     - 350
     - 350
   * - ``evt_out_q*_data``, ``_valid``, ``evt_out_q*_ready``
     - north
     - ``clk``
     - 450
     - 450
   * - ``pt_out_data``, ``pt_out_valid``
     - north
     - ``clk``
     - none
     - 500
   * - ``s_axi_*``
     - west
     - ``axi_aclk``
     - 1,100
     - 1,100
   * - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``
     - west
     - ``clk``
     - 100
     - 100
   * - ``rst_n``, ``axi_aresetn``
     - west
     - none
     - max delay 1,000 and 2,000
     - none

The event, pass-through and AXI figures are the specification's. The resets are asynchronous at the pins and go
straight into two-flop synchronizers, which synchronize both assertion and release. Each therefore has no input
delay, a ``set_max_delay -ignore_clock_latency`` of one functional period of its own clock into the first stage,
and no hold check. The AXI response valids are also gated by the ``axi_aresetn`` pin, and that path from the pin
to ``s_axi_bvalid`` and ``s_axi_rvalid`` has its own ``set_max_delay`` of 2,000 ps. The ports' 1,100 ps output
budget counts in it, which leaves 900 ps inside the AFF, so the valids are seen low at every ``axi_aclk`` edge
that comes one period or more after the pin falls. The scan ports get 100 ps so that the top keeps about 200 ps for the wire to a quadrant's
scan pins (the quadrant's own budget is 300 ps, see below). The functional scan path is exercised only in shift,
where the period is ten times longer.

Quadrant
~~~~~~~~

A quadrant port sees the top's budget plus whatever the top spends between its die edge and the quadrant's pin.
The longest such route is the one to a far quadrant: ``evt_in`` of ``u_quad2`` and ``u_quad3`` crosses the
south strip, a south quadrant and the middle channel (8 + 150 + 12 = 170 um on M7), and ``evt_out`` of the south
quadrants crosses the north row the same way. On M7 (12.5 ohm/um, 0.147 fF/um) 170 um is 2.1 kohm and 25 fF, about
26 ps of wire, and with the port buffer and one repeater at the slow corner we allow 100 ps. Because the four
quadrants are the same macro, the far quadrant sets the budget for all of them.

For the broadcast, configuration, sample and statistics ports both ends are registers, one in the top's west strip
and one in the quadrant. The longest route runs from the west strip along the middle channel and up to the east
quadrants' west edge, about 300 um. We split the cycle evenly, 500 ps outside the quadrant and the rest inside,
which leaves the top about 60 ps of clock to output, two repeaters and 300 um of wire (about 250 ps at the slow
corner) with margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Top budget
     - Top wire and buffers
     - Quadrant budget
   * - ``evt_in_data``, ``evt_in_valid``
     - in
     - 400
     - 100
     - 500
   * - ``evt_in_ready``
     - out
     - 400
     - 100
     - 500
   * - ``evt_out_data``, ``evt_out_valid``
     - out
     - 450
     - 100
     - 550
   * - ``evt_out_ready``
     - in
     - 450
     - 100
     - 550
   * - ``est_*``, ``cfg_*``, ``quad_id``
     - in
     - register
     - up to 300 um
     - 500
   * - ``smp_*``, ``stat_*``
     - out (``smp_ready`` in)
     - register
     - up to 300 um
     - 500
   * - ``rst_n``
     - in
     - synchronizer output
     - up to 300 um
     - 500
   * - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``
     - in, out
     - 100
     - 200
     - 300

``rst_n`` of a quadrant is already synchronous to ``clk``, so inside the quadrant it is an ordinary input. It
should be registered once at the west edge before it fans out, since its 500 ps leave too little of the cycle to
reach the whole quadrant. The top must balance its own registers to the mean arrival at the quadrants' flip-flops, taken
from the quadrant's timing view, for these budgets to add up.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, ``scan_mode``
     - all four files
     - the mode's values
   * - 10% ``set_timing_derate`` on the fakeram cells
     - all four files
     - typical-only views
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``axi_aresetn``
     - top
     - asynchronous pins into synchronizers
   * - ``set_max_delay -ignore_clock_latency`` from ``axi_aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid``
     - top
     - the pin's gate on the response valids

The sign-off constraints have no multicycle path and no false path between or inside clocks. The flow's own
timing of the top (``top_test_paths.tcl``) leaves ``scan_en`` and ``scan_mode`` free, so that the shift paths get
hold repair, and gives them a setup multicycle of ten ``clk`` cycles with hold at the launch edge. This rests on
the rule in the Interface chapter that the tester holds each test input for ten cycles after a change. The top
testbench asserts the rule on every edge, and its scan test mode run waits ten cycles after each change before
it checks anything. The flow
fails when a committed SDC names an object that does not exist or leaves an endpoint unconstrained
(``make quad-check-flow``). In shift only port delays and loops are checked there, because OpenSTA passes no
edge through a clock gate whose test enable is held at 1 and so reports every register behind one as
unclocked. Sign-off times those registers, and its early run covers shift in full.

The port budgets of both levels also stand in the sign-off configurations as ``[[timing.port]]`` entries, for
``func`` and ``shift`` alike, so that ``signoff run --early`` holds each SDC to them.

Timing ECOs
-----------

The last misses of each routed level are repaired by a scripted ECO on its final database (``make quad-eco``,
``make top-eco``), in the flow variant ``eco``, which ``make signoff`` runs after each level's build. The ECO runs in
up to two rounds. Each round starts from a routed database: the level's final one, then the first round's result.
The second round runs only where the first one's routed result has an endpoint below 0 at some corner. Otherwise
the first round's database, SDC and timing stand for the second's, and ``5_eco_2_skipped`` says so.

The top's tree, routing and final report take the quadrant's views of its routed database before its ECO
(``build/aff_quad/base_views``), so that they run beside the quadrant's ECO, and the top's ECO, sign-off and flat
timing take the views that the quadrant's ECO writes (``build/aff_quad/views``). On the databases of
``release_1_0_make_signoff``, ``quad_views.tcl`` read the quadrant flops' mean clock insertion at 351.7 ps at SS and
224.3 ps at FF before the ECO, and at 348.6 and 219.9 ps after it, so the top's tree clocks its registers about 3 to
4 ps late against the final quadrant. The top's first ECO round balances its trees again on the ECO's views, and
every repair of the top's ECO times on them (``top_30_make_signoff``). The copies that the top's build reads
leave out the views' early clock-to-output arcs (``view_late_arcs.py``), because the build balances its tree on
the insertion files and repairs setup and slew, and hold is repaired in the ECO on the routed quadrant's views,
which carry both arcs. A change of the early arcs alone therefore reruns the top from its ECO on (ECO rounds, fix
round, last step, final report and GDS, then sign-off and the top's B0), and none of its tree or routing.

1. The database is timed at each corner in an OpenROAD session of its own (``eco_timing.tcl``), on its own
   extraction, in functional mode with both test inputs held low, with on-chip variation, clock gating checks and
   recovery and removal checks, as sign-off times it. On the database of ``quad_13_make_signoff`` these sessions
   gave sign-off's figures exactly (setup -2.0 ps at SS, hold -1.7, -2.5 and -4.4 ps at SS, TT and FF).
2. The repair session reads that extraction for every corner and repairs slew, setup without new buffers and hold,
   with margins that only cover the difference between the ECO's timing and sign-off's (setup 5 ps at both levels,
   hold 7 ps at the quadrant and 4 ps at the top).
3. Only new and resized cells are legalized, and a round routes only the nets that it changed
   (``eco_route_changed.tcl``), from the incremental global route's guides. Every other net keeps its wires, so
   the parasitics that the repair was timed on stay as they were, and its guides, so that the router's later
   passes may tear up a kept wire where a new pin needs the room. The router makes five passes. A second try also
   strips the nets on pins that the first one found without access, and should that fail too, every data net is
   routed again from its guides. A round that changed no net is not routed. The quadrant's first round, which puts
   clock buffers on long leaf wires among the banks, routes every data net again instead, and in its second round
   the kept clock nets lose their guides, so that the tree keeps the wires that it was timed with
   (``QUAD_ECO_FIRST_ROUTE``, ``QUAD_ECO_KEEP_GUIDES``).

At the top a round of last fixes follows the second round (``top_eco_fix.tcl``). The second round times the
nets that it adds without wire, and its reroute moves hold by a few ps, so in ``top_25_make_signoff`` it left two
data pins at 344 ps behind a BUFx2 that drives 150 um, five spare clock pins at 75 ps at TT on a leaf whose wire
runs 101 um to an SRAM, and hold at -6.8 ps at one tick input. The fix round works on the extraction of the second
round's routed database. On each clock net with a pin over 55 ps at TT, the loads more than 40 um from the driver
hang on a chain of BUFx12f along the way round the macros, the first 2 um from the driver and then one every
50 um. Data pins over the slew limit less 5% get a buffer halfway, and hold is repaired with a margin of 2 ps.
Hold from a quadrant output is repaired on the view's early arc (the Integration chapter, Views). Until
release 1.1 the view had only the late path's arc, which ``write_timing_model`` writes without derates, so the
top timed hold from a quadrant output as if the late clock path had launched it. On ``u_quad2/stat_misroute`` at
FF the late path takes 268.2 ps from ``clk`` and the early path 260.8 ps (its clock reaches the flop 5.3 ps
sooner). Flat timing uses the early path and read hold -1.2 ps into ``u_registers/count_pulse[10]``, where the
top's own timing read +6.9 ps (``top_27_fix_round``). Release 1.1 covered this in the fix round's hold repair
with an early derate of 0.92 on the quadrants in place of 0.95, about 8 ps. With early arcs in the view that
derate is gone.

Before the clock pins' chains, the fix round looks for late branches of the register tree at FF
(``top_late_branches.tcl``). A clock net whose loads are all buffers, at least two of them, none nearer its driver
than 40 um, and whose registers below come more than 30 ps after the mean of all registers at FF (spare flops left
out of both) gets a BUFx24 of the SLVT flavour at the centre of its loads, which then hang on it. Such a net is
wire-dominated: the tree step balances it at SS with buffer delay elsewhere, and at FF, where cell delays shrink
and wire delays do not, its flops come late. In ``top_30_make_signoff`` the tick unit's leaves in the south strip
hung on ``net9494``, which runs from a repeater at (142.0, 6.5) um to eight leaf buffers 62 to 110 um east of it,
and sign-off read 54.9 ps of port skew at FF on ``u_tick/seen_tick[46]`` after the last step had already given
the four latest leaf buffers the SLVT flavour. On that database, with global-route parasitics, the branch buffer
takes those flops 20.5 ps earlier at FF and 6 ps earlier at SS. Only that net matches, at 20 ps as at 30 ps.
The cause lies in the tree step, which leaves the repeater halfway along the wire and the leaf buffers spread
along 50 um at its far end; the fix round mends it on the routed top because a change of the tree step rebuilds
the top from its tree. A change to the tree step itself (repeater chains on long tree wires, and spare flops on a
tap buffer of their own) was tried on the tree step alone and not kept, because the tree's balance of the
histogram's gated branches then moved by about 115 ps. In ``top_31_make_signoff`` the rule put ``net9494_branch``
at (228.5, 3.5) um, the last step then found no late leaf, and sign-off read port skew 38.6 ps at FF (28.0 ps at
SS).

The fix round also keeps the setup that B0 needs at the quadrants' ``cfg_enable``. B0 can change no cell, and the
B0 quadrant's view asks up to 60.8 ps more setup at ``cfg_enable`` than the A0 view at SS (31.8 ps at FF), because
B0's patch of the decision logic rebuilds the suppress term, which ``cfg_enable`` gates, from spare gates. In ``top_30_make_signoff`` the path from ``u_registers/cfg_enable``
into ``u_quad1/cfg_enable`` kept 33.9 ps in A0, and the top's B0 missed setup by 26.3 ps on it. The cells of the
worst path into each quadrant's ``cfg_enable``, from the endpoint back, get the SLVT flavour until A0 keeps 70 ps
(``TOP_ECO_FIX_B0_MARGIN``), and a swap that leaves a path through its cell under the hold margin goes back.
Flops and clock gates keep their flavour. In ``top_31_make_signoff`` one cell took ``u_quad1/cfg_enable`` from
33.9 to 76.5 ps, the other quadrants kept 267 to 532 ps, and the top's B0 signed off with setup +5.6 ps.

A cell that lies more than 19.5 um from a spare flop and six spare gates (the Specification's spare cells) then
moves straight toward the nearest spare flop until it lies within that distance, before legalization
(``top_spare_reach.tcl``). Repair puts buffers at the crossing of the channels, which lies between the clusters of
the middle strip and those of the vertical channel, and two of them lay 22.5 and 23.2 um away in
``top_27_fix_round``.
Only the nets that the round changes are routed (``eco_route_changed.tcl``), and every other net keeps its wires.
The router makes three passes, and the route counts as clean when no place that its own check reports names a net
that it routed and every place names a clock net (see below). The result is timed at each corner as before.

Hold rounds follow the fix round at the top (``top_eco_hold.tcl``). The fix round repairs hold before its route,
on nets that it adds without wire, and where it splits a clock net the new half is timed on a wire-load estimate,
so two neighbours on a scan chain can end on two leaves whose routed arrivals differ by much more than the round
saw. While the routed result has an endpoint below 0 ps of hold at some
corner, a hold round repairs hold alone, with a margin of 2 ps, on that result's extraction, changes no clock net,
pulls new cells into the spares' reach, routes the nets that it changed as the fix round does and is timed again,
up to three rounds (``TOP_ECO_HOLD_ROUNDS``). A fix round whose routed result has no such endpoint is followed by
none. The runs that led to this rule, and their figures, are in the records ``top_32_axi_port`` and
``top_33_hold_rounds``.

After the second round (at the top, after the fix and hold rounds) the result is timed once more in the same way. A last
step then changes no wire
(``eco_vt_hold.tcl``). The kit's LVT, SLVT and RVT flavours of a cell share footprint and pins, so a swap between
them keeps the routing and its extraction. On the fast corner's extraction, every endpoint under the hold target
(6 ps at the quadrant, the 5 ps goal and 1 ps for the agreement with sign-off, and 1 ps at the top) gets the RVT
flavour of the cells on its worst path, from the endpoint back to the launching register, until it reaches the
target. On the slow corner's extraction a swap goes back where a path through the cell keeps less than 1 ps of
setup, and a leaf buffer whose flops arrive more than 40 ps before the mean of all flops takes the RVT flavour,
which makes it about 8 ps later. The tree step balances branches only within about 45 ps, and such a leaf can
hold port registers more than the 50 ps of port skew that sign-off allows. Every endpoint still under 1 ps of
setup then gets the SLVT flavour of the cells on its worst path, from the endpoint back, leaving out the cells that
the hold rule slowed, and a third session at the fast corner takes back any such swap that leaves a path through
the cell under the hold target. At the top, before the hold rule, a leaf whose flops arrive more than 40 ps after
the registers' mean at FF gets the SLVT flavour, with every buffer above it that clocks only such leaves, unless a
path into its flops then falls under the setup target or a path from them under the hold target. The tick unit's
leaves in the south strip come about 40 to 50 ps late at FF, because the tree step balances their long wires with
delay stages at SS, and the stages shrink more than the wires at FF. In ``top_26_vt_setup`` the setup rule took
the top's two setup misses from -23.2 and -7.5 ps to +20.7 and +10.6 ps with five swaps, and the late-leaf rule
took the worst hold from -6.8 to -2.3 ps. The result is timed once more at each corner, and those figures stand in
the run record beside sign-off's. At the top the step runs twice on the hold rounds' extraction, which its
swaps leave valid, because the first pass's leaf and setup swaps can take a path at FF under the hold target
again, and the second pass's hold rule then gives that path's cells the RVT flavour. In ``quad_16_make_signoff`` the second
round's reroute still moved hold at FF by 3.5 ps, to +3.6 ps, and sign-off read +3.578 ps. On that database the
step swapped five data cells and four leaf buffers (FF hold +6.5 ps, SS setup +1.8 ps, run
``quad_16_vt_trial``). The clock steps run in the first round only, so the second round leaves the tree as it was
timed. The quadrant's first round moves the repeaters of the ``evt_out_ready`` feed onto a straight line under its
pin and gives register clock pins over 55 ps a driver of their own. The spare flops' clock chains are built in the
top's clock-tree step (a BUFx12f 2 um from the leaf and then one every 60 um along a way round the macros), and the
top's first round adds a chain only to a spare clock pin more than 90 um from its driver, balances the trees again
on the extracted wires and writes the crossing guides again after its incremental global route.

Several findings shaped this. The first three come from run ``quad_14_eco_rounds``. extract_parasitics rewrites the wires of the database in
its session, and a database written after it came back with about 600,000 shorts in the router's first pass, so the
sessions that extract never write their database, and the repair reads the SPEF that the timing session wrote.
The router routes every net that has guides, whether or not it has wires. And routing only the changed nets (22 of
them, with all other nets keeping their wires) left 357 violations after the router's first pass and 262 after its
second, at about 20 minutes a pass on 6 threads, and with the other nets' guides kept, 345 after the first. A full
reroute of the data nets went from 15,479 violations after its first pass to none (run ``quad_09_eco``), so the
rounds routed every data net until the cause was found (below). With the clock nets' guides cleared, so that their wires could not move, a full
reroute stalled at about 400 violations after its fourth pass (``quad_15_scan_order``), so they keep them. Before
that, routing only the touched nets had also stopped on pins of untouched nets without access (DRT-1231, run
``quad_09_eco``). The violations that routing only the changed nets leaves were read later, in B0
(``b0_01_quad``): every one of the 165 after two passes was Metal Spacing on M1 to M3 between a clock net and a
neighbour, where the clock nets' non-default rule asks for double spacing, in wires that the router had not
touched and that pass sign-off's DRC. The router does not tear up kept nets in its first passes, so it cannot
mend them and runs on for 8 to 10 minutes a pass. So a route of only the changed nets stops after three passes and
is judged by the places that name its own nets, as above. The quadrant's B0 keeps the kept data nets' guides
and makes five passes (``B0_QUAD_KEEP_GUIDES``, ``B0_QUAD_ROUTE_END_ITER``): with every guide cleared, its 16 nets
on the database of the changed-net ECO kept one M2 short against the kept net ``x_data[39]`` after three passes,
and with the data nets' guides kept and five passes they routed with clock double-spacing places only
(``quad_19_changed_nets``). The top's B0 clears every guide and takes seven passes
(``B0_TOP_ROUTE_END_ITER``): after three, one V4 cut spacing place stayed between two vias of one of its own nets,
and the fourth pass removed it (``b0_04_top``). The later passes took about a minute each.

The timing rounds routed every data net again up to release 1.0, about 52 minutes a round at the quadrant and 27
to 36 at the top, and each reroute moved every wire, so the second round was always needed. In
``quad_19_changed_nets`` the quadrant's first round changed 160 nets. Routed alone with the kept nets' guides
cleared, as B0 does, they left nine shorts on M2 against kept nets after five passes (28 minutes), because the
router cannot tear up a net that has no guides. With the guides kept, the same five passes ended with no violation
in 25 minutes, and the clock nets' double-spacing places were mended on the way. That route moved hold at FF to
-42.9 ps, through the clock buffers that the first round adds on slow leaves (``clock_slew10565`` behind
``clkbuf_leaf_36_clk_regs``), so the second round ran. Its 130 changed nets routed clean in 21 minutes, and its
result read +6.9 ps of hold at FF against the 7 ps that its repair aimed at. The whole ECO took 62 minutes of its
own (76 with the waits for the router lock), against 119 for the two full reroutes, but sign-off failed on setup
(-1.0 ps from ``quad_id[1]`` to ``d_address[5]``) and on port skew at SS (53.0 ps). The leaf behind
``clock_wire10574``, a buffer that the first round puts halfway along a long leaf wire, came 21.8 ps later than
in the release, because its input net, which the round had changed and which was routed alone among the kept
wires, had 5,277 ohms against 4,062. So the quadrant's first round routes every data net again, and only its
second round routes its changed nets alone, with the kept clock nets' guides cleared. The second trial of
``quad_19_changed_nets`` ran that second round on the release's first-round database and passed sign-off with
setup +1.7 ps and hold +6.2 ps. At the top every round routed only its changed nets, with every
kept net's guides, and the ECO passed sign-off (``top_29_changed_nets``).
