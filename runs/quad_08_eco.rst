quad_08_eco
===========

A scripted ECO (``make quad-eco``, ``flow/scripts/quad_eco.tcl``) on the routed database of run
``quad_07_route2``, aimed at its sign-off misses. It did not finish: the first pass of detailed routing was stopped
6 minutes in, at 30% with 433 violations, when the router reached 20 GB next to the top's router. No routed ECO
database, GDS or view exists, and sign-off was not run on it.

The script reads the routed database with the sign-off extraction under each corner, times the functional mode
as sign-off does (test inputs held low), removes the fillers and starts an incremental global route. Reading the
paths changed the diagnosis of run ``quad_07_route2``. The gate enables behind ``evt_out_ready`` do not miss
because of the gates' early clock but because of the port's feed, which runs from the north pin down the
channel between banks 0 and 1 and back, about 180 um of wire for a 100 um drop::

   0.5500    1.0331 v input external delay
   0.0213    1.0680 v wire12912/Y (BUFx12f_ASAP7_75t_SL)
   0.0730    1.1410 v wire12911/Y (BUFx12f_ASAP7_75t_SL)

``repair_timing`` stalled at -46.9 ps on it, because it cannot add buffers on a net it has no estimate for. The
script moves the two repeaters onto a straight line down the channel between banks 2 and 3, under the port.
Delaying the gates' clock was checked and left out, because their registers have about 670 ps of setup slack
but only 4.6 to 8.4 ps of hold at FF.

The other setup misses are ``rst_n`` paths (``credit_count`` and the bank slices' port registers). Setup repair
runs with ``evt_out_ready`` held out, so that it works on those, and made four threshold swaps and five pin
swaps. ``repair_design`` added 22 buffers, hold repair 51, and a BUFx12 now drives the three ``d_bank`` clock
pins. The figures below are placement estimates at the slow corner against the same estimate of the base
database, so only the differences mean anything.

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off before
     - Change (estimate)
   * - gate enables behind ``evt_out_ready``
     - -47.8 ps
     - +53.5 ps
   * - ``evt_out_data`` registers
     - -31.5 ps
     - +54 ps
   * - ``rst_n`` paths
     - -28.6 ps
     - +33 ps
   * - hold at FF
     - -7.1 ps
     - +4.1 ps
   * - ``d_bank`` clock slew
     - 96.8 ps at TT
     - 66 to 15 ps at SS
   * - data pins over 320 ps
     - 3
     - 1 (``place5638/A``, 364 ps, on a long net behind an INVx3)

Next: give the ECO's detailed route fewer threads or a machine to itself, buffer the net of ``place5638``, run
``make quad-eco`` and point the quadrant's sign-off configuration at the ``eco`` variant. The ECO is not part of
``make signoff`` until it has completed once.
