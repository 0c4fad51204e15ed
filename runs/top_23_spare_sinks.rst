top_23_spare_sinks
==================

A trial of the top's tree step with the spare flops left on the clock net as ordinary sinks, so that the tree
builder would place and balance them with the registers, in place of taking them off and hanging each on its
nearest leaf through a chain of BUFx12f afterwards. Tree step only, on the placement of ``top_23`` (the
RTL with four ``input_open`` copies and the scan enable tree) and the routed quadrant views of
``quad_13_make_signoff``, 3 threads, with ``top_cts_pre.tcl`` keeping the spare flops on the net and
``top_cts_post.tcl`` not moving them. The comparison is with the same step of ``top_22_scan_enable``, which took
them off. Arrivals are at SS with placement estimates, against the mean of the top's 4,786 ``clk`` registers.

==================  ==============================  ==============================
Group               spares taken off (``top_22``)    spares as sinks (this trial)
==================  ==============================  ==============================
spare flops (134)   -114.3 to +283.2 ps, mean +66.1  -58.3 to +271.5 ps, mean +79.6
``u_estimator``     -17.6 to +5.9 ps                 -64.6 to +39.8 ps
``u_passthrough``   -17.5 to +20.6 ps                -68.3 to +28.8 ps
``u_tick``          -31.1 to -3.0 ps                 -68.7 to -5.4 ps
``u_sample_arbiter``  -18.6 to +5.9 ps               -65.5 to +39.4 ps
late leaves         39, 93.3 ps late                 35, 90.0 ps late
==================  ==============================  ==============================

The builder did not bring the spare flops any closer to the registers' mean, and the registers themselves spread
from about 60 ps to about 110 ps, because the clusters that take in a far spare flop are built round it. The
change was not kept. The spare flops stay off the tree, and B0's lock-lost flop has to be a spare flop on a leaf
near the registers' mean, which the B0 ECO picks by its arrival.
