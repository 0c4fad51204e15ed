quad_10_signoff
===============

The quadrant half of the first ``make signoff`` run from a clean checkout (commit c22133d, 8 threads), with the
two changes of that commit that touch the quadrant: spare clusters every 20 um in the strips and channels (was 28),
and the top's fixes, which do not reach the quadrant. Synthesis to GDS took 110 minutes (detailed routing 62,
15,677 violations after the first iteration, none at the end), and ``signoff run`` 13 minutes.

Sign-off gives SIGNOFF OPEN: 24 checks pass, and everything that fails stands in ``signoff/pending``::

   setup/func/SS -0.013121 ns, evt_out_ready to u_output/g_entry[4].u_gate/u_icg/ENA; 5 of 14227 endpoints miss
   hold/func/FF -0.007762 ns, g_bank[3].u_slice/address_r[3]$_DFF_P_/QN to g_bank[2].u_slice/scrub_word_address[1]$_DFFE_PP_/SI; 6 endpoints
   port_skew/func/SS/clk 0.068983 ns (at most 0.05), g_bank[2].u_slice/entry_valid[0]$_SDFF_PP0_/CLK at 0.5229, mean 0.4539; 20 of 776 port registers over
   slew/func/TT 84.814 ps (at most 60), d_bank[2]$_DFF_P_/CLK; 3 of 6591 pins over
   slew/func/SS 10 pins over; worst clock_pad7240/A 0.3384 ns (at most 0.32)
   ir drop 0.988% (at most 1.0)

The gate enables behind ``evt_out_ready`` miss again, by 13 ps where ``quad_07_route2`` missed by 48: the feed
has one repeater here, not three, and runs straighter. Port skew is new. The balance pass of the tree sees 127
branches here against 100 in ``quad_07_route2``, because the denser spare clusters bring more leaves, and twenty
port registers of bank slice 2 end up 69 ps after the mean at SS. The slew misses at SS sit on the inputs of
balance pads (``clock_pad*``) whose nets sign-off does not count as clock. IR drop passes with little room.

Spare reach improved from 58 cells up to 22.0 um to 11 cells up to 20.8 um (``make targets-quad``). The
remaining ones sit at the north edge of a bank channel (``g_bank[2].u_slice/wire12691`` at 80.9, 142.4 um), above
the last cluster of the channel. Scan shift (4 chains, 6,591 flops) and the four-state reset check pass on the
routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_07_route2
     - quad_10_signoff
   * - setup WNS, func SS
     - -47.8 ps, 68 endpoints
     - -13.1 ps, 5 endpoints
   * - hold WNS, func FF
     - -7.1 ps, 7 endpoints
     - -7.8 ps, 6 endpoints
   * - port skew at SS (at most 50 ps)
     - pass
     - 69.0 ps, 20 registers
   * - clock pins over 60 ps at TT
     - 3 (96.8 ps)
     - 3 (84.8 ps)
   * - pins over 320 ps
     - 3 (448 ps)
     - 10 (338 ps)
   * - placed cells
     - 39,200
     - 39,503
   * - spares, share and reach
     - 2.41%, 58 cells up to 22.0 um
     - 2.53%, 11 cells up to 20.8 um
   * - IR drop
     - 0.72%
     - 0.99%
   * - DRC, LVS, routing check
     - pass
     - pass
