Benches at REGIONS = 48
=======================

The design is built at ``REGIONS`` = 16, and the specification accepts 16 to 48 with the throughput unchanged. At
48 the top's histogram keeps two words (16 bins) per region instead of four, so the two ``fakeram_256x128`` still
hold every region (design review R6). This run puts both testbenches on the design at 48 to see whether the
throughput holds and whether the 16-bin histogram works.

How it was run
--------------

``make bench-regions48`` builds each testbench with Verilator 5.046 on copies of ``aff_quad.sv`` and ``aff_top.sv``
whose ``REGIONS`` default is 48, and on a copy of the top testbench whose ``REGIONS`` is 48. Nothing in ``rtl/`` or
``tb/`` changes. Both defaults are changed because ``aff_top`` instantiates its quadrants without an override, as a
hardened block must be, so they do not follow its parameter. The quadrant cases are written again by the reference
model (``python3 model/aff_model.py --regions 48``) into the build folder, and the quadrant bench runs from there.
Every one of the eleven cases changes at 48, because the global entry moves from index 16 to 48 and most groups
change region. ``directed`` grows from 1,779 to 3,827 records and ``routing`` from 1,033 to 1,929. The runs are
those of the two design files, with the first clock's period and Verilator seed 1.

The same script at ``REGIONS`` = 16 gave the same verdicts and figures as sign-off's bench check on the committed
sources, on both levels. Given the committed 16-region cases at 48, it failed all eleven quadrant runs, the first
with::

   BENCH FAIL workload: sample 0301604e37 dropped where the model sends it (sent 1501604e37 instead) (edge 516, record 247)

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Run
     - 16
     - 48
   * - quadrant
     - all 11 runs (``workload`` to ``directed``)
     - pass
     - pass
   * - top
     - ``workload``, ``single_bank``
     - pass
     - pass
   * - top
     - ``filter``
     - pass
     - fail
   * - top
     - ``flicker``
     - pass
     - fail
   * - top
     - ``round_robin``, ``histogram``
     - pass
     - pass
   * - top
     - ``axi``
     - pass
     - fail
   * - top
     - ``resets``, ``reset_transfer``, ``random_start``
     - pass
     - pass

.. code-block:: text

   FAIL top  test=filter    BENCH FAIL edge 9746 tick 4255: q0 region 26 transition 010109e3932648b1 (interval 251) passed, expected suppressed
   FAIL top  test=flicker   BENCH FAIL edge 22312 tick 5673: lamp 0: only 768 of 896 events suppressed
   FAIL top  test=axi       BENCH FAIL edge 7735 tick 2480: state word beside the estimator at 6340 reads 21b23000, expected 21b23040
   18 of 21 runs passed

The throughput holds. The 16 figures are from sign-off's bench check, and the script printed the same ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16
     - 48
   * - quadrant ``events_per_kcycle``
     - 1,000
     - 1,000
   * - quadrant ``single_bank_events_per_kcycle``
     - 500
     - 500
   * - quadrant ``event_latency_cycles`` (to the ``evt_out`` register)
     - 6
     - 6
   * - top ``events_per_kcycle`` (slowest quadrant)
     - 1,000
     - 1,000
   * - top ``single_bank_events_per_kcycle``
     - 500
     - 500
   * - top ``event_latency_cycles``
     - 7
     - 7
   * - top ``passthrough_latency_cycles``
     - 2
     - 2
   * - edge sweep round, cycles (diagnostic probe, all runs listed below)
     - 520 to 804
     - 1,544 to 1,982

The top's ``histogram`` run passes at 48, so halving, acquisition and the clear on lock loss work with two words
a region. ``round_robin`` passes too, with every quadrant sampling at the full rate.

The three misses
----------------

As far as we traced them, the three misses come from the testbench, which was written for 16 regions, and not
from the design. One part of ``filter`` is not explained. They stay in as misses, and the bench is unchanged.

``filter`` and ``flicker`` run the tick every 5 and 6 cycles to keep the runs short. The edge sweep visits
``4 * REGIONS + 1`` words about eight cycles apart, so a round takes 520 cycles at 16 and 1,544 at 48, or 309 ticks
in ``filter``. A predicted edge is advanced once the tick is half a period past it, which for region B of
``filter`` (period 501) leaves 254 ticks before the event at the next edge. At 16 the sweep gets there in time, and
at 48 it often does not, so the event is compared with the old edge and passes. In ``flicker``, lamp 0 has half a
period of 250 ticks against a round of 257 to 281 ticks. At the real tick of 10,000 cycles a round of 1,982 cycles
is a fifth of one tick, so the region table still holds the nearest edge at 48.

``filter`` reports nine errors in all. Six are late edges, four in region 26 (region B) and two in region 10 of
quadrants 0 and 1, whose periods of 600 and 640 ticks give half periods of 1,500 and 1,600 cycles against a round
of 1,544. The other three come in the long-gap part at tick 14,645. There the top sent one sample more than the
bench expects (``SAMPLES reads 1512, expected 1511``), and an ON bin of quadrant 0, region 39 has one more count.
The copy with a slower tick described below has no late edges and passes these checks as well. We did not trace
which event the extra sample came from.

``axi`` writes and reads back state word ``64 + 40`` as a word that belongs to no region, which holds up to
``REGIONS`` = 32. At 48 it is region 40 of quadrant 1, and the peak search writes its peak fields, as the Top
chapter (Peak results) says it does for an unlocked region. Bit 6 (``peak_on``) was cleared in that case.

Diagnostics
-----------

These used copies of the top testbench in the build folder and are not part of the target. A probe on the
estimator's sweep counter measured the rounds in the table above over ``workload``, ``single_bank``, ``filter``,
``flicker``, ``round_robin``, ``histogram`` and ``axi``. The longest rounds came in ``round_robin``, where samples
arrive at the full rate. Note that 804 cycles at 16 is more than the Top chapter's "up to about 650".

With the tick three times slower in ``filter`` (15 cycles) and state words 48 to 63 in ``axi``, both pass at 48.
With an 18-cycle tick in ``flicker``, tracking then passes for all four lamps. The frozen-estimate part of that
run misses 64 of 704 events of lamp 1, while the same copy at 16 passes. The bench's own model agreed with every
decision there. Four groups met the lamp's ON edge at tick 5,935 with an interval of 1,120 ticks, because they
had seen no edge since the estimate was frozen. We did not trace why that happens with the slower tick.

We also elaborated the design at 48 with Yosys (``read_slang``, ``proc``, ``opt_clean``). With ``-G REGIONS=48``
on ``aff_top`` alone, as ``flow/scripts/regions48_elaborate.sh`` sets it, the quadrants stay at 16 and the design
has 16,798 cells (16,826 at 16). With the quadrant's default also at 48 it has 18,254, with 128 more flip-flop
cells, one per region entry. Both have 34 ``fakeram_256x128`` and one ``fakeram_256x64``.

Not run
-------

Coverage, mutants and gate-level simulation were not run at 48, and neither were synthesis, timing or layout,
so the region table's lookup into stage A is not timed at 48. Each run used seed 1 only. The three failing runs
were not rewritten for 48.
