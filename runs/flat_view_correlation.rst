flat_view_correlation
=====================

The top's own timing, with each quadrant as its Liberty view, and flat timing disagreed by 44.4 ps of setup on the
path from ``input_open`` into ``u_quad3/evt_in_valid``, which ends on the enable of a clock gate inside the
quadrant. We took the path apart on the databases of ``quad_13_make_signoff`` and ``top_21_make_signoff`` (commit
f9b6a2d) in three kinds of session, one corner each: the top with the views, loaded as sign-off loads it (its
libraries, routed database, extraction and SDC, on-chip variation); the flat netlist, loaded as
``flat_timing.tcl`` loads it; and the routed quadrant alone, loaded as ``quad_views.tcl`` loads it. Every path was
read with ``report_checks -format full_clock_expanded -fields {slew cap input_pins}``. The top sessions give
sign-off's own slacks to 0.1 ps (16.5, 18.8, 348.3 and 204.3 ps at SS; 48.1, 6.3 and 166.5 ps at FF).

The path at SS
--------------

Times are in ps from the launching edge. The top's capture is at the quadrant pin, where the view's setup arc
(-106.9 ps for a rising input) stands for everything inside.

======================================  =======================  =======================  ==========
Stage                                   Top with the view        Flat                     Flat - top
======================================  =======================  =======================  ==========
Launch clock at ``input_open``          676.8                    676.8                    0.0
Top logic to ``place7301/Y``            1285.9                   1285.8                   -0.1
Wire into the quadrant                  57.1 to the pin,         60.0 to ``input175/A``,  +2.9
                                        slew 214.6               slew 220.2
Inside to the gate's ``ENA``            88.6 in the arc (2.3 of  118.4                    +29.8
                                        it the wire inside)
Capture clock, ``clk_trunk_u_quad3/Y``  1278.7                   1273.0                   -5.7
Clock at the gate's ``CLK``             1546.1 (pin 1282.7 and   1534.3                   -11.8
                                        263.4 in the arc)
Gate setup                              67.9 in the arc          67.9                     0.0
Setup arc, or its flat equivalent       -106.9                   -62.4                    +44.5
Slack                                   +16.5                    -27.9                    -44.4
======================================  =======================  =======================  ==========

The launch, the top's logic and its trunk are the same in both to 0.1 ps apart from the trunk buffer, whose load
the view lumps into its pin (28.9 ps against 23.3 ps plus a longer wire). The whole difference sits in the arc,
which we rebuilt step by step in the quadrant session:

=====================================================  ===========  ==========
Setup arc of ``evt_in_valid`` (rising), SS             Value (ps)   Step (ps)
=====================================================  ===========  ==========
As ``write_timing_model`` writes it                    -106.9
With the derates on (data 1.05, gate clock 0.95)       -89.3        +17.6
With 214.6 ps at the pin instead of an ideal edge      -61.4        +27.9
Flat equivalent                                        -62.4        -1.0
=====================================================  ===========  ==========

Cause
-----

There are two causes, and both are in how the view is written. ``write_timing_model`` sets the SDC's derates aside
while it times, so the arcs hold the quadrant's inside paths without on-chip variation, and the top does not derate
a check arc. Here that is 4.5 ps on the data and 13.2 ps on the gate's clock. The view's SDC also has no
``set_driving_cell``, so every input is timed from an ideal edge. The top drives ``evt_in_valid`` from a
``BUFx3_ASAP7_75t_L`` across the channel (32.7 fF) and delivers 214.6 ps, which makes the quadrant's first buffer
``input175`` take 59.3 ps in flat timing against 32.4 ps with the derates on and an ideal edge.

The clock gate's early clock was not lost. The arc is built against the gate's own arrival, 263.4 ps after the pin,
and not against the flops' mean of 366.0 ps, so an input that ends on a gate enable has about 100 ps less than one
that ends on a flop, at both levels. The clock pin itself is the one piece the view still gets from an ideal edge.
Flat timing puts the gate 1.4 ps later than the derated view does, which is the residual above.

Paths launched from a top input port differ for one more reason, which is not in the view. ``at_mean_arrival`` picks
the register nearest the mean clock arrival as the reference of the port delays. In the top's sign-off the quadrants
are blocks and only the top's own 4,783 ``clk`` registers count, so it picks ``u_registers/counter[239]`` (667.1 ps
late at SS). In flat timing the 26,388 quadrant flops count as well and it picks a quadrant flop (714.2 ps at SS,
389.8 ps at FF). Every such path moves by 47 to 50 ps of setup at SS and 36 ps of hold at FF. That is the same gap
that flat timing reports between the quadrants' flops and the top's registers (44 to 64 ps), which comes from the
top's balance to the middle of the view's insertion (339.4 ps, against the flops' mean of 366.0 ps) and from 19.2 ps
between the quadrant pins plus 339.4 ps (641.6 ps) and the top's registers (622.4 ps) on the routed database, where
the tree step had estimated 8.2 ps. To compare these paths we also ran flat timing with the reference that sign-off
chose at each corner.

Fix
---

``quad_views.tcl`` now times every input check again after ``write_timing_model``, with the derates on and the
input given each of seven transitions (5 to 320 ps) in turn. It takes the margin from the input's own slack,
with a zero input delay and no uncertainty, and writes a table over the pin's transition in place of each single
value. The view rule of ``flow/Makefile.inc`` leaves the port delays out of the view's SDC, so that the new input
delays replace none with a reference pin. With the derates off and an ideal edge, the slack-based margins match
all 716 of ``write_timing_model``'s values to 0.0003 ps, and the LEF and netlist come out unchanged::

   [INFO FLW-0984] 716 input checks of .../aff_quad_slow.lib written as tables over 7 transitions

The views of ``quad_13_make_signoff`` were written again this way in scratch (45 s a corner) and the top re-timed
with them. The flat column uses the reference register that sign-off chose:

==============================================  ======  =========  =========  ========
Path, check                                     Top     Top        Flat       Flat -
                                                before  after                 top after
==============================================  ======  =========  =========  ========
``input_open`` to ``u_quad3/evt_in_valid``, SS  +16.5   -28.9      -27.9      +1.0
``u_quad3/evt_in_data[17]``, setup SS           +348.3  +304.2     +305.3     +1.1
``u_quad2/evt_in_data[47]``, setup SS           +18.8   -11.1      -9.9       +1.2
``u_quad1/cfg_phase_tol[2]``, setup SS          +64.0   -3.8       -2.3       +1.5
``u_quad3/evt_in_valid``, hold FF               +48.1   +47.8      +47.7      -0.1
``u_quad3/evt_in_data[17]``, hold FF            +6.3    +6.2       +5.7       -0.5
``u_quad2/evt_in_data[47]``, hold FF            +166.5  +156.5     +156.9     +0.4
``u_quad1/evt_in_data[25]``, hold FF            +4.9    -6.7       -7.5       -0.8
``u_quad3/smp_valid`` to the arbiter, setup SS  +204.3  +204.3     +201.2     -3.1
``u_quad3/smp_valid`` to the arbiter, hold FF   +253.3  +253.3     +246.0     -7.3
==============================================  ======  =========  =========  ========

Hold at FF agreed before by chance, since the missing derates (13.9 ps) and the missing transition (-12.2 ps)
cancel on ``evt_in_valid``, but not on ``evt_in_data[25]`` (12.4 ps). With the new views the top's timing of the
same database reads setup -28.9 ps (TNS -47.3 ps, 5 endpoints) at SS and hold -16.5 ps (41 endpoints, 39 of them
quadrant inputs down to -6.7 ps, 38 ``evt_in_data`` bits and one ``evt_out_ready``) at FF, against -2.1 ps and
-16.5 ps (2 endpoints each) before. These misses are real, since flat timing sees them, and the top's repair
only sees them once it reads the new views.

Not checked
-----------

* Everything ran on the f9b6a2d databases, not on the current RTL with one ``input_open`` for each quadrant.
* No build of the top ran with the new views, so neither its repair nor ``signoff`` has read the tables. Our
  sessions load the views as sign-off does, and the typical view was written but not timed.
* The outputs still read 3.1 ps of setup and 7.3 ps of hold better at the top than in flat timing. We put this
  down to the clock pin, which the view times from an ideal edge while the top lumps the view's clock load into
  the trunk buffer, but did not try it out (for example with a table over the clock pin's transition).
* The shift mode was not re-timed, and the placed quadrant's views that the top uses before the quadrant is routed
  (``do-generate_abstract`` in ``flow/top.mk``) still have single values.
* The guard against a second clock (FLW-0985) failed as it should on a view SDC with an inverted generated clock.
  The three consistency errors between ``write_timing_model``'s file and the timed margins (FLW-0981 to 0983) were
  never triggered, and no input was found that triggers them.

Recommendations outside the view flow: flat timing should count the port delays from the same reference register
as the top's sign-off, or the balance should hold the quadrants' flops within a few ps of the top's registers, or
every path from a top input port keeps the balance gap. The top's drivers of the quadrant inputs (``place7301``
here) are worth upsizing where the pin sees more than about 100 ps, a cost that the top's repair can only see
once it reads the tables.
