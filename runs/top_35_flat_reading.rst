top_35_flat_reading
===================

Why flat timing read 0.2 ps of hold short in shift mode at FF on the layout of ``top_34_make_signoff``, where the
top's own sign-off read +2.5 ps on the same path, and the mend. Every session below is an OpenSTA session of
``flow/scripts/flat_timing.tcl`` or a copy of it with extra reports, on that run's databases (the top's
``eco/6_final``, the quadrant's routed views and SPEF), at 3 or 4 threads. Nothing in the layout changed.

The path
--------

``pt_in_valid`` to ``u_passthrough/stage1_valid``, shift mode, FF. Data and capture clock were the same in both
analyses (70.5 ps of data from the input delay, capture clock 440.8 ps). The input delay counts from a reference
register's clock arrival, and that differed::

   top's sign-off   reference u_histogram0/w_data[112]$_SDFF_PP0_/CLK   early arrival 385.2 ps   hold +2.5 ps
   flat timing      reference u_registers/counter[551]$_SDFFE_PP0P_/CLK  early arrival 382.6 ps   hold -0.2 ps

The sign-off package's ``at_mean_arrival`` takes the register nearest the mean clock arrival at the registers
that the session sees. The two sessions saw different registers, for two reasons.

Clock gates in shift mode
-------------------------

The kit's clock gates (``ICGx*``) carry ``when : "(ENA) + (!ENA * SE)"`` on the timing group of their CLK to GCLK
arc. With ``scan_en`` held at 1 by the shift SDC, OpenSTA reports the gates' CLK to GCLK arcs disabled by the
constant (``report_disabled_edges``: ``u_histogram0/u_write_gate/u_icg CLK GCLK constant SE=1``), and no rising
clock edge reaches a register behind a gate. Counted at FF (register clock pins with a rising clock arrival)::

   shift, stock Liberty              31,416 register clock pins, 24,046 without a rising arrival
                                     (22,940 in the quadrants, 1,106 of the top's)
   func, stock Liberty               31,416, none without
   shift, clock gates without the
   condition (flat_liberty.py)       31,416, none without

So in every flat shift run so far, the registers behind clock gates were untimed and out of the mean. The top's
sign-off reads the kit's clock gates without this condition (its Liberty copies differ from the kit's in those 10
lines per file, blank where the condition was); ``flat_liberty.py`` writes the same change into copies under
``build/check/flat``.

Quadrants and memories in the mean
----------------------------------

In the top's sign-off each quadrant and each memory is a macro, and the package leaves macros out of the mean.
Read as netlists in the flat run, the quadrants' flops and the memories' clock pins joined it. ``flat_timing.tcl``
now narrows the package's register list to the top's own registers each time the SDC sources the package.

With both changes, at each mode and corner the flat run's register set (4,961 clock pins of ``clk`` and
``axi_aclk``) equals the sign-off run's ``sink`` lines, and its reference registers equal sign-off's ``nearest``
lines: ``u_sample_arbiter/smp_ready[2]`` and ``u_axi_slave/s_axi_rdata[4]`` at SS,
``u_histogram0/w_data[112]`` and ``u_axi_slave/s_axi_rdata[10]`` at FF.

Flat timing on the top_34 layout
--------------------------------

::

   before (top_34_make_signoff)              after (this record)
   func  slow  setup +5.3   hold +12.7       setup +5.3    hold +17.5
   func  fast  setup +204.8 hold +2.4        setup +209.5  hold +2.4
   shift slow  setup +160.4 hold +20.1       setup +160.4  hold +17.5
   shift fast  setup +465.5 hold -0.2        setup +465.5  hold +2.4
   quadrant flops against the top's registers: -24.2 to +17.0 ps, unchanged

Seen to fail
------------

* A copy of the shift SDC with the pass-through inputs' hold budget at -5 ps: ``FAIL hold shift fast: WNS -2.5 ps``.
* A copy of the shift SDC that does not source the package: the session stops, ``the SDC did not source
  /opt/signoff/sdc.tcl, so its port budgets were not narrowed to the top's registers``.
* ``flat_liberty.py`` on a Liberty file whose clock gates have no condition left: exit 1, ``has 10 clock gates and
  no condition on GCLK to remove``.

Not changed
-----------

The flat run still extracts the top's SPEF itself and reads the quadrant's SPEF from its views. A run with the
sign-off runs' netlists and SPEF of both levels gave the same hold at FF in both modes (+4.0 ps in shift and
+2.4 ps in func, before the Liberty change) and func setup +209.6 ps against +204.8 ps at FF.
