build_stamps
============

Make decided by file dates, so a new clone, in which every file is newer than anything in ``build/``, started
both levels again from synthesis even when ``build/`` (a link to a folder that outlives the clone) already held
the results of the same inputs. A dry run at cb37bfa over the tree of ``quad_13_make_signoff`` and
``top_21_make_signoff`` (built at f9b6a2d), with the ORFS calls shortened::

   $ make -n quad-eco
   orfs clean_synth
   orfs synth
   orfs do-floorplan
   orfs do-place
   orfs do-cts
   ...

``make quad-eco`` also wrote the quadrant's views on every call, which made the top's copies of them newer and
so sent the top back to its clock tree.

The fix gives every stage a key file, the SHA-256 of each input and the settings that change the result
(``flow/scripts/stage_key.py``, called from ``flow/stages.mk``), which is rewritten only when its content
differs. The stage itself is a done file, a copy of the key taken as the stage starts and moved into place after
its last command. A stage runs when its key or the done file before it is newer than its own done file. The ORFS
results keep their names as targets, and ``make quad-eco`` now writes the views only when they are out of date.

Test tree
---------

The tree is a hard-linked copy of the ``quad_13_make_signoff`` and ``top_21_make_signoff`` build, with real
copies of the folders that a run writes (views, logs, reports, objects). That build predates the clock insertion
files that the top's clock tree now reads, so the quadrant's ECO views were written again by a real run of their
stage (``eco_7_views``, 1 min 50 s at 2 threads). The top's copies of the views were then refreshed and
``make stamps-adopt`` took all 23 stages as done.

That adoption is not true for this tree, which is why it was done only in a scratch copy. Keys computed with the
sources of f9b6a2d and its margins, against those of the branch, differ in six stages::

   build/aff_quad/stamps/7_views.key: changed flow/scripts/quad_views.tcl
   build/aff_quad/stamps/eco_5_route.key: changed flow/scripts/eco_common.tcl flow/scripts/quad_eco.tcl setting QUAD_ECO_HOLD_MARGIN
   build/aff_quad/stamps/eco_7_views.key: changed flow/scripts/quad_views.tcl
   build/aff_top/stamps/2_floorplan.key: changed flow/scripts/top_pdn.tcl
   build/aff_top/stamps/4_cts.key: changed flow/scripts/top_cts_post.tcl
   build/aff_top/stamps/eco_5_route.key: changed flow/scripts/eco_common.tcl flow/scripts/top_eco.tcl setting TOP_ECO_HOLD_MARGIN setting TOP_ECO_SETUP_MARGIN

So a correctly stamped tree of that build would restart the quadrant at its views and its ECO, and the top at
its floorplan. The quadrant's base stages that it keeps took about 1 h 45 min in that build by their ORFS logs.

Results
-------

In a new clone over the adopted tree, every stage target is up to date. ``make -n quad-place`` prints only
``quad-check-flow``, which is a check and always runs::

   $ make -n quad-final quad-views
   make: Nothing to be done for 'quad-final'.
   make: Nothing to be done for 'quad-views'.
   $ make -n quad-eco
   make: Nothing to be done for 'quad-eco'.
   $ make -n top-gds
   make: Nothing to be done for 'top-gds'.
   $ make -n top-eco
   make: Nothing to be done for 'top-eco'.

After a one-line edit of ``quad_cts.tcl`` (the clock wires' layer, M5 to M4), the quadrant restarts at its clock
tree and nothing before it. The top stays, because the quadrant's views have not been written again yet::

   $ make -n quad-final quad-views
   build/aff_quad/stamps/4_cts.key: changed flow/scripts/quad_cts.tcl
   rm -f build/aff_quad/stamps/4_cts.done && cp build/aff_quad/stamps/4_cts.key build/aff_quad/stamps/4_cts.done.part
   $(ORFS_QUAD) do-cts
   ...
   $(ORFS_QUAD) do-grt
   $(ORFS_QUAD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   $(ORFS_QUAD) do-finish
   $(ORFS_QUAD) do-gds
   ...
   $ make -n quad-eco
   ... (the same, then) $(ORFS_QUAD) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/quad_eco.tcl ...
   $(ORFS_QUAD) FLOW_VARIANT=eco do-finish
   $(ORFS_QUAD) FLOW_VARIANT=eco do-gds
   ...
   $ make -n top-eco
   make: Nothing to be done for 'top-eco'.

Once the views were written (the real ``eco_7_views`` run above, before the copies were refreshed), the top
restarted at its clock tree, with the copies first::

   sed '1s/^library (aff_quad)/library (aff_quad_slow)/' .../build/aff_quad/views/aff_quad_slow.lib > build/aff_top/quad_routed_views/...
   cp .../build/aff_quad/views/aff_quad_slow.insertion build/aff_top/quad_routed_views/aff_quad_slow.insertion
   $(ORFS_TOP_LATE) do-cts
   $(ORFS_TOP_LATE) do-grt
   ...

Undoing the edit (``git checkout flow/scripts/quad_cts.tcl``) puts the key back to its done file's content and
date, and ``make -n quad-eco top-eco`` has nothing to do again.

A whitespace edit (a trailing space on the first line of ``rtl/quad/aff_quad_map.sv``) restarts the quadrant at
synthesis, and ``make -n quad-eco`` lists all 11 ORFS calls from ``clean_synth`` to the ECO's GDS. The same edit
in ``rtl/common/aff_sync.sv`` also restarts the top at its synthesis. We keep it that way, because the keys hash
bytes and the netlist carries source lines (``(* src = "rtl/quad/aff_bank_slice.sv:309.3" *)``).

Recipes
-------

Until b8839b5 a key held a stage's inputs and settings but not its make recipe, so an edit of the recipe alone
reran nothing until the stage's done file was deleted. Each stage's recipe is now a variable of its own
(``recipe_quad_2_floorplan`` and so on), which the done file's rule runs and which ``stage_key.py`` takes into the
key as make expands it, one ``recipe N:`` line for each command, with the checkout's folder and ``NUM_CORES``
taken out. The scripts of ``flow/scripts`` that the recipe names, and those that they source or import, enter the
key as inputs too. The key of the quadrant's floorplan then ends::

   recipe 1: cp constraints/aff_quad.func.sdc build/aff_quad/results/asap7/aff_quad/base/1_synth.sdc
   recipe 2: make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/aff_quad/config.mk WORK_HOME=build/aff_quad NUM_CORES=N ...

We checked this with dry runs at 86f5eb3 over a copy of the stamps of the quadrant's first three stages of
``release_1_2_make_signoff``, which had built them from an empty ``build/`` at f02e2c9. Unchanged, ``make -n
quad-place`` lists only the flow checks, which always run, and with ``QUAD_CORES=3`` on the command line it lists
the same. A line added to the floorplan's recipe reruns the floorplan and the placement after it, and not
synthesis (ORFS call shortened)::

   $ make -n quad-place
   build/aff_quad/stamps/2_floorplan.key: changed recipe
   rm -f build/aff_quad/stamps/2_floorplan.done && cp build/aff_quad/stamps/2_floorplan.key build/aff_quad/stamps/2_floorplan.done.part
   test -s build/aff_quad/results/asap7/aff_quad/base/1_synth.odb
   cp constraints/aff_quad.func.sdc build/aff_quad/results/asap7/aff_quad/base/1_synth.sdc
   $(ORFS_QUAD) do-floorplan
   mv build/aff_quad/stamps/2_floorplan.done.part build/aff_quad/stamps/2_floorplan.done
   rm -f build/aff_quad/stamps/3_place.done && cp build/aff_quad/stamps/3_place.key build/aff_quad/stamps/3_place.done.part
   $(ORFS_QUAD) do-place
   mv build/aff_quad/stamps/3_place.done.part build/aff_quad/stamps/3_place.done

Undoing the edit put the key back to its done file's content, and ``make -n quad-place`` had nothing to do again
apart from the flow checks.

Real runs
---------

``make quad-floorplan QUAD_CORES=2`` in a clone with an empty ``build/`` took 3 min 6 s and wrote
``1_synth.done`` and ``2_floorplan.done``. Its ``1_2_yosys.v``, ``1_synth.odb`` and ``2_floorplan.odb`` are
byte for byte those of ``quad_13_make_signoff`` (SHA-1 ``30a9b207``, ``d858d3f6``, ``26cd5b96``), as the keys of
those stages predict.

With ``error "stop here"`` added to ``quad_keepouts.tcl``, the floorplan failed in macro placement
(``Error: macro_place.tcl, 8 stop here``). The old done file was gone and only ``2_floorplan.done.part`` was
left, so after the hook was restored ``make -n quad-floorplan`` still listed the floorplan. A stage list that
names a missing file stops make::

   stage_key.py: missing input flow/scripts/no_such_hook.tcl
   flow/stages.mk:15: *** build/aff_quad/stamps/4_cts.key failed.  Stop.

==========================================  ==================================  ==================================
Case                                        Date rules (cb37bfa)                Stage keys
==========================================  ==================================  ==================================
New clone over a built tree                 both levels from synthesis          nothing to do
``make quad-eco`` with nothing changed      views written, top from its CTS     nothing to do
One-line edit of ``quad_cts.tcl``           quadrant from its clock tree        quadrant from its clock tree
Edit undone                                 quadrant from its clock tree        nothing to do
Whitespace edit in quadrant RTL             quadrant from synthesis             quadrant from synthesis
Stage failed, input put back                runs again (input newer)            runs again (no done file)
==========================================  ==================================  ==================================

Each make run pays for the keys it visits. ``make -n quad-eco`` on the up-to-date tree took 1.0 s with
``PYTHON=/usr/bin/python3`` and 3.7 s through the machine's ``python3`` shim.

Not done: no stage after the floorplan ran with the new rules, and neither did ``make signoff``, CI, or the
top-place run that ``make signoff`` starts beside the quadrant. A change to a stage's recipe alone, and a design
setting given on make's command line, enter no key. ``make -n`` writes key files whose inputs have changed,
which is what lets it report them.

B0 stages
---------

The B0 rules rebuilt by file dates until 53a49de, so every new clone started both B0 levels again (about 40
minutes for the quadrant and 35 for the top in ``release_1_0_make_signoff``). They now have keys and done files
too: ``build/b0_stamps/patched`` for the patched copy, and ``b0_1_synth``, ``b0_5_eco``, ``b0_5_route``,
``b0_6_final`` and, at the quadrant, ``b0_7_views`` in each level's stamps. The A0 database enters through the
done file of the level's ECO finish (``eco_6_final``), and the quadrant's B0 enters the top's through the
quadrant's B0 done files. The top's B0 ECO now also waits for the quadrant's B0 views, because its session reads
the slow view. Dry runs on a hard-linked copy of the release tree, with the ORFS calls shortened::

   $ make stamps-adopt
   adopted build/b0_stamps/patched
   adopted build/aff_quad/stamps/b0_1_synth   (and b0_5_eco, b0_5_route, b0_6_final, b0_7_views)
   adopted build/aff_top/stamps/b0_1_synth    (and b0_5_eco, b0_5_route, b0_6_final)
   # a new clone over the same tree
   $ make -n b0-quad b0-top b0-eco b0-rtl
   make: Nothing to be done for 'b0-quad'.  ... 'b0-top'.  ... 'b0-eco'.  ... 'b0-rtl'.
   # a comment appended to top_b0_eco.tcl
   $ make -n b0-quad b0-top
   make: Nothing to be done for 'b0-quad'.
   build/aff_top/stamps/b0_5_eco.key: changed flow/scripts/top_b0_eco.tcl
   openroad -python -exit flow/scripts/b0_nets.py top --odb .../aff_top/eco/6_final.odb ...
   $(ORFS_TOP_B0) run RUN_SCRIPT=flow/scripts/top_b0_eco.tcl RUN_LOG_NAME_STEM=5_b0 ...
   for try in 1 2; do $(ORFS_TOP_B0) run RUN_SCRIPT=flow/scripts/eco_route_changed.tcl ...
   $(ORFS_TOP_B0) do-finish
   $(ORFS_TOP_B0) do-gds

A blank line appended to ``eco/b0/quad.patch`` restarts both levels at the patched copy and their synthesis, and
the ECOs stay, since they read only the A0 database. A new A0 ECO of the quadrant restarts the quadrant's B0 at
its ECO step, and the top's B0 follows once the quadrant's B0 views have been written again. Undoing each edit
left nothing to do. No B0 stage has yet run for real under these rules.
