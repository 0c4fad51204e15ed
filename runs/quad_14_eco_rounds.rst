quad_14_eco_rounds
==================

Trials of the ECO in rounds on the routed ECO database of ``quad_13_make_signoff`` (its ``eco/6_final.odb``, taken
as the base of a scratch tree), with the scripts of this commit's parent on 6 threads, beside other runs. Each round
is timed first at each corner in a session of its own (``eco_timing.tcl``), then repaired on that extraction and
routed again.

Timing against sign-off
-----------------------

The per-corner sessions on the unchanged database gave sign-off's own figures to the tenth of a ps::

   corner slow setup -2.0 ps (3 endpoints below 0) hold -1.7 ps (2 endpoints below 0)
   corner fast setup 179.1 ps (0 endpoints below 0) hold -4.4 ps (2 endpoints below 0)
   corner typical setup 121.9 ps (0 endpoints below 0) hold -2.5 ps (2 endpoints below 0)

=================  ==================================  =========================
Corner             ``signoff run`` (quad_13)           ECO timing session
=================  ==================================  =========================
SS setup / hold    -2.0 / -1.7 ps                      -2.0 / -1.7 ps
TT hold            -2.5 ps                             -2.5 ps
FF hold            -4.4 ps                             -4.4 ps
=================  ==================================  =========================

The first round's repair on that extraction changed 10 cells (one slew buffer, four resized, six hold buffers) and
22 nets and read setup +7.3 ps and hold +7.5 ps afterwards, against the 5 and 7 ps margins.

Routing
-------

Three things were found on the way, each with the router's own lines.

1. The first version extracted in the repair session and wrote that session's database. The router then saw about
   600,000 violations in its first pass (``Completing 30% with 601953 violations``), the same with or without the
   untouched nets' guides. ``extract_parasitics`` rewrites the wires of the database it measures (a known fault of
   OpenROAD's extraction), so no session that extracts writes its database any more, and the repair reads the SPEF
   that the timing session wrote.
2. The router routes every net that has guides, and every net of a routed database still has the base flow's.
3. With clean wires and only the 22 changed nets without wires, the router's passes cost about 20 minutes each at
   6 threads, 16 to 17 GB, and did not converge: 357 violations after the first pass and 262 after the second
   (guides cleared on the kept nets), 345 after the first with every net's guides kept. The run was stopped in the
   third pass. A full reroute of the data nets goes from 15,479 violations after its first pass to none
   (``quad_09_eco``).

Each round therefore routes every data net again, with the clock nets' wires kept and their guides cleared, so that
the tree is not rerouted. The second round, and the timing after it, are what the agreement with sign-off is judged
on; they run in ``make quad-eco`` and were not completed in this trial.

Not checked
-----------

The rounds were not run to the end here, and the violation types of the partial reroutes were not read. A scratch
``drt::check_drc`` of the database was started and stopped for memory.
