quad_06_route1
==============

The first pass of the quadrant from the placement of run ``quad_05_regions16`` through the clock tree, routing
and GDS, with a full ``signoff run``. The tree is built by the stock tree builder with the banks' clock pins taken
off the net. The post-CTS hook then balances the gated branches against the free ones, taps each bank's clock
pin about 50 ps ahead of its slice registers at the fast corner (design review R11), reads the SDC again and
repairs::

   [INFO FLW-0910] took 8 bank clock pins off the tree
   [INFO FLW-0911] balance pass 3: 87 branches, registers from 445.5 to 484.5 ps
   [INFO FLW-0914] g_bank\[0\].u_slice/u_sram/u_ram tapped ..., 56.5 ps ahead of its 268 slice registers at the fast corner

No hold buffer was needed on a bank input. Global routing had no overflow and detailed routing ended with no
violation (14,766 after the first iteration). Sign-off passed the bench on the netlists, coverage, mutants,
equivalence, the RTL proof, crossings, placement, macros, grid, routing, power, IR drop (0.72% on VSS), DRC and
LVS, and failed on::

   fail setup/func/SS: -0.000587 ns (at least 0), rst_n to u_previous_gate/u_icg/ENA; 1 of 14221 endpoints miss
   fail hold/func/FF: -0.028878 ns (at least 0), g_bank[2].u_slice/g_entry[1].stored_word[94]$_DFF_P_/QN to
        g_bank[2].u_slice/g_entry[0].stored_word[93]$_DFF_P_/SI; 21 of 14221 endpoints miss
   fail slew/func/TT: 252.44 ps (at most 60), g_bank[2].u_slice/g_entry[0].stored_word[78]$_DFF_P_/CLK; 41 of 6585 pins over
   fail slew/func/SS: 28 pins over; worst place5966/A 0.3441 ns (at most 0.32)

The clock slew misses are leaf buffers that the tree builder left far from the registers behind a gate. The
data slew misses are placement buffers in the bank slices that repair at global route left a few ps under the
limit, and that routing then pushed over. The hold misses are scan paths inside a bank slice at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func SS
     - -0.6 ps (1 endpoint)
   * - hold WNS, func FF
     - -28.9 ps (21 endpoints)
   * - clock insertion, mean SS / FF
     - 478 / 239 ps
   * - port skew SS / TT / FF (limit 50 ps)
     - 30 / 24 / 36 ps
   * - hold buffers
     - 5,887 (5,265 of them on scan inputs)
   * - cells, cell area, utilization
     - 39,062, 5,620 um², 56.3%
   * - runtime CTS / global route / detailed route / final
     - 5:27 / 11:53 / 50:48 / 3:24
