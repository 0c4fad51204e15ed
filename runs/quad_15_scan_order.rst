quad_15_scan_order
==================

The quadrant from synthesis to its ECO with the changes after f9b6a2d: the one-hot copy of ``d_bank`` for each bank's
read request, the scan chains stitched again after the clock tree leaf by leaf, and the ECO in rounds timed as
sign-off times it. Scratch build at 8 threads to global routing and 14 after, beside other runs. Synthesis to
placement ran at 10a9666 and the tree step to the final report at 7bf2174 (their quadrant scripts and RTL are those
of 7538059), the ECO's first round at 7538059, and its second route with the ``eco_route.tcl`` of 5833192. The
first try of its detailed route was killed by the kernel at 62 minutes for memory, with two scratch routers running
beside it, and was run again alone. The output queue's change (entry gates without ``evt_out_ready``) came after
this build.

Scan order
----------

The tree step took the hops between clock leaves from 5,326 to 782 and its hold repair from 5,254 buffers to
1,277 (``quad_13_make_signoff`` in the second column)::

   [INFO FLW-0972] scan chains ordered by clock leaf: 786 leaves, 5326 hops between leaves before and 782 after,
                   chains of 1652, 1651, 1653, 1649 flops; 24 dead buffers removed
   [INFO FLW-0915] timing repair added 1283 cells, 0 of them on bank inputs

========================================  ==================  =====================
Routed base, before the ECO               ``quad_13``         this run
========================================  ==================  =====================
hold buffers at the tree step             5,254               1,277
hold buffers at global routing            186                 44
timing repair buffers (final report)      10,246              6,405
placed cells, fill and taps not counted   39,837              35,980
design area                               17,066 um²          16,835 um²
========================================  ==================  =====================

Routed base
-----------

The picture (``quad_15_base.png``, routed base) shows the logic band under the banks filled in its west half and
thin in the east, as in ``quad_13``.

The ECO's timing sessions on the routed base::

   corner slow setup -72.1 ps (104 endpoints below 0) hold 2.1 ps (0 endpoints below 0)
   corner fast setup 128.7 ps (0 endpoints below 0) hold -47.1 ps (26 endpoints below 0)
   corner typical setup 55.5 ps (0 endpoints below 0) hold 1.5 ps (0 endpoints below 0)

The setup miss is ``evt_out_ready`` into the enables of the output queue's entry gates, 550 ps of input budget
through five cells into a clock gate with 67 ps of setup (-35.2 ps already at the tree step, against -0.7 ps in
``quad_13``), which the RTL now takes off those enables. The ``d_bank`` path of ``quad_13`` no longer shows.

The hold miss is a scan hop into ``g_bank[1].u_slice/use_entry[1]``, whose leaf buffer ``clkbuf_leaf_32_clk_regs``
the tree step had moved to its registers: its input wire put 223.6 ps ahead of it at FF, where the placement
estimate had 97 ps, and its registers came 150 ps after the gated branch that launches into them. 108 clock
buffer inputs were over 55 ps at SS on this base, up to 533 ps, while every register clock pin was within the
limit. The ECO's first round now puts a buffer halfway along a clock buffer's input wire over 100 ps, which this
run's ECO did not yet have; the tree step itself is unchanged.

ECO
---

The first round, on the extraction that its timing sessions wrote (the repair session's own multi-corner reading
of the same database agreed: setup -71.6 ps, hold -47.1 ps before, TNS -1,486.9 ps), repaired slew on 22 nets and
with 6 midpoint buffers, resized 16 cells and put in 185 hold buffers, and then read::

   worst slack max -71.5
   worst slack min 7.0
   tns max -1171.2

Setup repair without new buffers could not touch the ``evt_out_ready`` paths, whose miss is the input budget into
a clock gate. In all, 228 cells changed and 452 nets.

The route of that round first ran with the clock nets' guides cleared, so that the router would leave the tree as
the round had timed it. It stalled: 21,454 violations after the first pass, 2,559, 1,908, 459, 402, 400 and 399
after the next ones, at about 5 to 12 minutes a pass on 14 threads, and it was stopped. A full reroute with the
clock nets' guides in place converged in earlier ECOs (``quad_09_eco``), so the clock nets keep them again, and
the route was started once more from the same global route. Its result, the timing after it and sign-off's figures
on it are not in this record: the run had not finished when this record was committed.

Tree step after this run
------------------------

The tree step now moves a far leaf buffer halfway between its registers and its driver. Run again on this build's
placement (tree step only, 3 threads), with the same timing session on placement estimates and the platform's
clock wire figures, it gave:

=========================================  ==============  ==========================
Tree step                                  this run        leaf buffers moved halfway
=========================================  ==============  ==========================
leaf buffers moved                         115             160
clock buffer inputs over 55 / 100 ps, SS   122 / 58        68 / 55
worst clock buffer input                   417.2 ps        213.9 ps (the clk port's)
setup after the step's repair              -35.2 ps        -24.1 ps
repair cells                               1,283           1,167
register clock arrival, SS (M5 figures)    440.1 to 505.6  412.9 to 477.7 ps
=========================================  ==============  ==========================

Not done
--------

The second ECO round, the GDS, views, sign-off, scan shift and four-state check of this build. The quadrant of
this record predates the output queue change, which removes the setup miss above, so the next build of the
quadrant is the one to judge.
