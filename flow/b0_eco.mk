# B0 metal-only ECO of both levels, from the A0 routed databases of the timing ECOs
#
# Each level's B0 is the ORFS flow variant b0. The patched RTL (make b0-rtl) is synthesized
# there for the equivalence proof, the ECO script maps the changed logic onto spare cells
# of the A0 database and reroutes the nets that it touched, and the flow's own finish and
# GDS steps write the results. The A0 databases enter through the done files of the A0
# stages that write them. Those done files, and the quadrant's B0 done files at the top,
# are named by absolute path, so that no rule of another flow runs from here.

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The router's pass over the whole block takes most of a B0 level's time, so B0 takes 12 threads.
B0_CORES ?= 12
B0_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,AO_RVT_SS_nldm_211120.lib.gz \
	INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
	SEQ_RVT_SS_nldm_220123.lib)

# Quadrant
B0_QUAD_A0 := $(abspath build/aff_quad/results/asap7/aff_quad/eco)
B0_QUAD_A0_STAMPS := $(abspath $(QUAD_STAMPS))
B0_QUAD_RESULTS := build/aff_quad/results/asap7/aff_quad/b0
B0_QUAD_LOGS := build/aff_quad/logs/asap7/aff_quad/b0
B0_QUAD_REPORTS := build/aff_quad/reports/asap7/aff_quad/b0
B0_QUAD_VIEWS := build/aff_quad/b0_views
B0_QUAD_RTL = $(sort $(wildcard $(abspath build/b0/rtl/common)/*.sv $(abspath build/b0/rtl/quad)/*.sv))
ORFS_QUAD_B0 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/aff_quad/config.mk WORK_HOME=build/aff_quad NUM_CORES=$(B0_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_VARIANT=b0

# Top
B0_TOP_A0 := $(abspath build/aff_top/results/asap7/aff_top/eco)
B0_TOP_A0_STAMPS := $(abspath $(TOP_STAMPS))
B0_TOP_RESULTS := build/aff_top/results/asap7/aff_top/b0
B0_TOP_LOGS := build/aff_top/logs/asap7/aff_top/b0
B0_TOP_REPORTS := build/aff_top/reports/asap7/aff_top/b0
B0_TOP_RTL = $(sort $(wildcard $(abspath build/b0/rtl/common)/*.sv $(abspath build/b0/rtl/top)/*.sv))
B0_TOP_SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
# The top is built against the B0 quadrant's views and GDS, and its placed abstract LEF
# as in A0, since the ECO changes nothing at the quadrant's pins.
ORFS_TOP_B0 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/aff_top/config.mk WORK_HOME=build/aff_top NUM_CORES=$(B0_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_VARIANT=b0 \
	QUAD_LEF=$(abspath build/aff_top/quad_views/aff_quad.lef) \
	QUAD_LIB_SLOW=$(abspath $(B0_QUAD_VIEWS))/aff_quad_slow.lib \
	QUAD_LIB_FAST=$(abspath $(B0_QUAD_VIEWS))/aff_quad_fast.lib \
	QUAD_GDS=$(abspath $(B0_QUAD_RESULTS))/6_final.gds

.PHONY: b0-eco b0-quad b0-top b0-quad-synth b0-top-synth b0-quad-views b0-timing

# The top's B0 names the quadrant's done files by absolute path, which no rule makes, so
# under make -j it must wait here for the quadrant.
b0-eco: b0-quad .WAIT b0-top

b0-quad-synth: $(QUAD_STAMPS)/b0_1_synth.done
b0-top-synth: $(TOP_STAMPS)/b0_1_synth.done

# Quadrant synthesis of the patched RTL
$(QUAD_STAMPS)/b0_1_synth.key: STAGE_INPUTS = flow/aff_quad/config.mk constraints/aff_quad.func.sdc
$(QUAD_STAMPS)/b0_1_synth.key: STAGE_SETTINGS = 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

define recipe_quad_b0_1_synth
$(ORFS_QUAD_B0) clean_synth
$(ORFS_QUAD_B0) VERILOG_FILES='$(B0_QUAD_RTL)' synth
endef
$(QUAD_STAMPS)/b0_1_synth.key: STAGE_RECIPE = recipe_quad_b0_1_synth

$(QUAD_STAMPS)/b0_1_synth.done: $(FLOW_KEY) $(B0_STAMPS)/patched.done $(QUAD_STAMPS)/b0_1_synth.key
	$(stage_begin)
	$(recipe_quad_b0_1_synth)
	$(stage_end)

# Quadrant ECO: the nets that the change joins, found by function in A0, then the spare
# gates and the incremental global route of the changed nets. The A0 database, its
# extraction and its SDC are written by the timing ECO's finish.
$(QUAD_STAMPS)/b0_5_eco.key: STAGE_INPUTS = $(addprefix flow/scripts/,b0_nets.py quad_b0_eco.tcl b0_spares.tcl \
	eco_common.tcl) flow/aff_quad/config.mk constraints/aff_quad.func.sdc
$(QUAD_STAMPS)/b0_5_eco.key: STAGE_SETTINGS = 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

define recipe_quad_b0_5_eco
mkdir -p $(B0_QUAD_LOGS) $(B0_QUAD_REPORTS)
set -o pipefail; $(OPENROAD) -python -exit flow/scripts/b0_nets.py quad --odb $(B0_QUAD_A0)/6_final.odb --liberty $(B0_LIBERTY) \
  --out $(B0_QUAD_RESULTS)/5_b0_nets.tcl 2>&1 | tee $(B0_QUAD_LOGS)/5_b0_nets.log
$(ORFS_QUAD_B0) run RUN_SCRIPT=flow/scripts/quad_b0_eco.tcl RUN_LOG_NAME_STEM=5_b0 \
  B0_SOURCE=$(B0_QUAD_A0)/6_final.odb B0_SOURCE_SPEF=$(B0_QUAD_A0)/6_final.spef B0_NETS=$(abspath $(B0_QUAD_RESULTS))/5_b0_nets.tcl
endef
$(QUAD_STAMPS)/b0_5_eco.key: STAGE_RECIPE = recipe_quad_b0_5_eco

$(QUAD_STAMPS)/b0_5_eco.done: $(FLOW_KEY) $(B0_QUAD_A0_STAMPS)/eco_6_final.done $(QUAD_STAMPS)/b0_5_eco.key
	$(stage_begin)
	$(recipe_quad_b0_5_eco)
	$(stage_end)

# Detailed routing of the changed nets alone (eco_route_changed.tcl). A second try also strips the
# nets on pins that the first one found without access (DRT-1231). Every other net keeps
# its wires.
# The router's last iteration and the guides kept for the changed nets of each level
# (eco_route_changed.tcl). At the top, three passes with every guide cleared left a V4 cut
# spacing place inside a B0 net (run b0_04_top), and seven routed it clean. At the quadrant,
# three passes with every guide cleared left one M2 short between a B0 net and a kept data
# net on the database of the changed-net ECO (quad_19_changed_nets); with the kept data
# nets' guides and five passes the same nets routed with clock double-spacing places only.
B0_QUAD_ROUTE_END_ITER ?= 4
B0_QUAD_KEEP_GUIDES ?= data
B0_TOP_ROUTE_END_ITER ?= 6
B0_TOP_KEEP_GUIDES ?= none

define b0_route
	for try in 1 2; do \
	  $(ROUTER_LOCK) $(1) run RUN_SCRIPT=flow/scripts/eco_route_changed.tcl RUN_LOG_NAME_STEM=5_b0_route_$$try \
	    ECO_ROUTE_SOURCE=$(abspath $(2))/5_b0_grt.odb ECO_ROUTE_NAME=5_b0_route ECO_ROUTE_TRY=$$try \
	    ECO_ROUTE_END_ITER=$(4) ECO_ROUTE_KEEP_GUIDES=$(5) \
	    ECO_ROUTE_LAST_LOG=$(abspath $(3))/5_b0_route_$$((try - 1)).log && break; \
	  [ $$try -lt 2 ] || exit 1; \
	done
endef

B0_ROUTE_SCRIPTS := $(addprefix flow/scripts/,eco_route_changed.tcl eco_common.tcl supply_connect.tcl)

$(QUAD_STAMPS)/b0_5_route.key: STAGE_INPUTS = $(B0_ROUTE_SCRIPTS)
$(QUAD_STAMPS)/b0_5_route.key: STAGE_SETTINGS = B0_QUAD_ROUTE_END_ITER=$(B0_QUAD_ROUTE_END_ITER) B0_QUAD_KEEP_GUIDES=$(B0_QUAD_KEEP_GUIDES)

define recipe_quad_b0_5_route
$(call b0_route,$(ORFS_QUAD_B0),$(B0_QUAD_RESULTS),$(B0_QUAD_LOGS),$(B0_QUAD_ROUTE_END_ITER),$(B0_QUAD_KEEP_GUIDES))
cp $(B0_QUAD_RESULTS)/5_b0_route.odb $(B0_QUAD_RESULTS)/5_route.odb
cp $(B0_QUAD_A0)/6_final.sdc $(B0_QUAD_RESULTS)/5_route.sdc
endef
$(QUAD_STAMPS)/b0_5_route.key: STAGE_RECIPE = recipe_quad_b0_5_route

$(QUAD_STAMPS)/b0_5_route.done: $(QUAD_STAMPS)/b0_5_eco.done $(QUAD_STAMPS)/b0_5_route.key
	$(stage_begin)
	$(recipe_quad_b0_5_route)
	$(stage_end)

$(QUAD_STAMPS)/b0_6_final.key: STAGE_INPUTS = $(QUAD_FINAL_HOOKS)
$(QUAD_STAMPS)/b0_6_final.key: STAGE_COMMANDS = 'klayout -v'

define recipe_quad_b0_6_final
$(ORFS_QUAD_B0) do-finish
$(ORFS_QUAD_B0) do-gds
endef
$(QUAD_STAMPS)/b0_6_final.key: STAGE_RECIPE = recipe_quad_b0_6_final

$(QUAD_STAMPS)/b0_6_final.done: $(QUAD_STAMPS)/b0_5_route.done $(QUAD_STAMPS)/b0_6_final.key
	$(stage_begin)
	$(recipe_quad_b0_6_final)
	$(stage_end)

# Views of the B0 quadrant for the top's B0, as quad-views makes them for A0
B0_QUAD_VIEW_FILES := $(addprefix $(B0_QUAD_VIEWS)/aff_quad,.lef .v _slow.lib _typical.lib _fast.lib \
	_slow.spef _typical.spef _fast.spef)

$(QUAD_STAMPS)/b0_7_views.key: STAGE_INPUTS = flow/scripts/quad_views.tcl

define recipe_quad_b0_7_views
mkdir -p $(B0_QUAD_VIEWS)
grep -v '^set_driving_cell' $(B0_QUAD_RESULTS)/6_final.sdc > $(B0_QUAD_VIEWS)/aff_quad_views.sdc
for corner in slow typical fast; do \
  cp $(B0_QUAD_RESULTS)/6_final.spef $(B0_QUAD_VIEWS)/aff_quad_$$corner.spef; \
  $(ORFS_QUAD_B0) run RUN_SCRIPT=flow/scripts/quad_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
    QUAD_VIEW_CORNER=$$corner QUAD_VIEWS=$(abspath $(B0_QUAD_VIEWS)) \
    QUAD_VIEW_SDC=$(abspath $(B0_QUAD_VIEWS))/aff_quad_views.sdc || exit 1; \
done
endef
$(QUAD_STAMPS)/b0_7_views.key: STAGE_RECIPE = recipe_quad_b0_7_views

$(QUAD_STAMPS)/b0_7_views.done: $(QUAD_STAMPS)/b0_6_final.done $(QUAD_STAMPS)/b0_7_views.key
	$(stage_begin)
	$(recipe_quad_b0_7_views)
	$(stage_end)

b0-quad: $(QUAD_STAMPS)/b0_1_synth.done $(QUAD_STAMPS)/b0_7_views.done
b0-quad-views: $(QUAD_STAMPS)/b0_7_views.done

# Top: the patched RTL against the B0 quadrant's views, then the ECO as for the quadrant.
# Synthesis also reads the placed abstract of the top's own quadrant views.
$(TOP_STAMPS)/b0_1_synth.key: STAGE_INPUTS = flow/aff_top/config.mk constraints/aff_top.func.sdc
$(TOP_STAMPS)/b0_1_synth.key: STAGE_SETTINGS = 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

define recipe_top_b0_1_synth
$(ORFS_TOP_B0) clean_synth
$(ORFS_TOP_B0) VERILOG_FILES='$(B0_TOP_RTL)' synth
endef
$(TOP_STAMPS)/b0_1_synth.key: STAGE_RECIPE = recipe_top_b0_1_synth

$(TOP_STAMPS)/b0_1_synth.done: $(FLOW_KEY) $(B0_STAMPS)/patched.done $(B0_TOP_A0_STAMPS)/quad_views.done \
		$(TOP_QUAD_STAMPS)/b0_7_views.done $(TOP_STAMPS)/b0_1_synth.key
	$(stage_begin)
	$(recipe_top_b0_1_synth)
	$(stage_end)

# The ECO session times the top with the B0 quadrant's slow view.
$(TOP_STAMPS)/b0_5_eco.key: STAGE_INPUTS = $(addprefix flow/scripts/,b0_nets.py top_b0_eco.tcl b0_spares.tcl \
	eco_common.tcl) flow/aff_top/config.mk constraints/aff_top.func.sdc
$(TOP_STAMPS)/b0_5_eco.key: STAGE_SETTINGS = 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

define recipe_top_b0_5_eco
mkdir -p $(B0_TOP_LOGS) $(B0_TOP_REPORTS)
set -o pipefail; $(OPENROAD) -python -exit flow/scripts/b0_nets.py top --odb $(B0_TOP_A0)/6_final.odb --liberty $(B0_LIBERTY) \
  --out $(B0_TOP_RESULTS)/5_b0_nets.tcl 2>&1 | tee $(B0_TOP_LOGS)/5_b0_nets.log
$(ORFS_TOP_B0) run RUN_SCRIPT=flow/scripts/top_b0_eco.tcl RUN_LOG_NAME_STEM=5_b0 \
  B0_SOURCE=$(B0_TOP_A0)/6_final.odb B0_SOURCE_SPEF=$(B0_TOP_A0)/6_final.spef B0_NETS=$(abspath $(B0_TOP_RESULTS))/5_b0_nets.tcl
endef
$(TOP_STAMPS)/b0_5_eco.key: STAGE_RECIPE = recipe_top_b0_5_eco

$(TOP_STAMPS)/b0_5_eco.done: $(FLOW_KEY) $(B0_TOP_A0_STAMPS)/eco_6_final.done $(TOP_QUAD_STAMPS)/b0_7_views.done \
		$(TOP_STAMPS)/b0_5_eco.key
	$(stage_begin)
	$(recipe_top_b0_5_eco)
	$(stage_end)

$(TOP_STAMPS)/b0_5_route.key: STAGE_INPUTS = $(B0_ROUTE_SCRIPTS)
$(TOP_STAMPS)/b0_5_route.key: STAGE_SETTINGS = B0_TOP_ROUTE_END_ITER=$(B0_TOP_ROUTE_END_ITER) B0_TOP_KEEP_GUIDES=$(B0_TOP_KEEP_GUIDES)

define recipe_top_b0_5_route
$(call b0_route,$(ORFS_TOP_B0),$(B0_TOP_RESULTS),$(B0_TOP_LOGS),$(B0_TOP_ROUTE_END_ITER),$(B0_TOP_KEEP_GUIDES))
cp $(B0_TOP_RESULTS)/5_b0_route.odb $(B0_TOP_RESULTS)/5_route.odb
cp $(B0_TOP_A0)/6_final.sdc $(B0_TOP_RESULTS)/5_route.sdc
endef
$(TOP_STAMPS)/b0_5_route.key: STAGE_RECIPE = recipe_top_b0_5_route

$(TOP_STAMPS)/b0_5_route.done: $(TOP_STAMPS)/b0_5_eco.done $(TOP_STAMPS)/b0_5_route.key
	$(stage_begin)
	$(recipe_top_b0_5_route)
	$(stage_end)

# The GDS takes in the B0 quadrant's
$(TOP_STAMPS)/b0_6_final.key: STAGE_INPUTS = $(TOP_FINAL_HOOKS)
$(TOP_STAMPS)/b0_6_final.key: STAGE_COMMANDS = 'klayout -v'

define recipe_top_b0_6_final
$(ORFS_TOP_B0) do-finish
$(ORFS_TOP_B0) do-gds
endef
$(TOP_STAMPS)/b0_6_final.key: STAGE_RECIPE = recipe_top_b0_6_final

$(TOP_STAMPS)/b0_6_final.done: $(TOP_STAMPS)/b0_5_route.done $(TOP_STAMPS)/b0_6_final.key \
		$(TOP_QUAD_STAMPS)/b0_6_final.done
	$(stage_begin)
	$(recipe_top_b0_6_final)
	$(stage_end)

b0-top: $(TOP_STAMPS)/b0_1_synth.done $(TOP_STAMPS)/b0_6_final.done

# Timing of both B0 levels at each corner, with the paths through the spare cells
B0_TIMING_TOP_TYPICAL := $(B0_TOP_SRAM_LIBS) $(abspath $(B0_QUAD_VIEWS))/aff_quad_typical.lib

b0-timing: $(QUAD_STAMPS)/b0_7_views.done $(TOP_STAMPS)/b0_6_final.done
	for corner in slow fast typical; do \
	  $(ORFS_QUAD_B0) run RUN_SCRIPT=flow/scripts/b0_timing.tcl RUN_LOG_NAME_STEM=6_b0_timing_$$corner \
	    B0_TIMING_CORNER=$$corner B0_TIMING_SDC=$(abspath constraints/aff_quad.func.sdc) > /dev/null || exit 1; \
	  $(ORFS_TOP_B0) run RUN_SCRIPT=flow/scripts/b0_timing.tcl RUN_LOG_NAME_STEM=6_b0_timing_$$corner \
	    B0_TIMING_CORNER=$$corner B0_TIMING_SDC=$(abspath constraints/aff_top.func.sdc) \
	    B0_TIMING_TYPICAL_LIBS='$(B0_TIMING_TOP_TYPICAL)' > /dev/null || exit 1; \
	done
	grep -h '^B0\|^clk at' $(B0_QUAD_LOGS)/6_b0_timing_*.log $(B0_TOP_LOGS)/6_b0_timing_*.log

# Stage results
# Other rules and the sign-off configurations name these files, and stamps-adopt takes a
# stage as built when its result is there.
B0_QUAD_STAGE_RESULTS := b0_1_synth:$(B0_QUAD_RESULTS)/1_2_yosys.v b0_5_eco:$(B0_QUAD_RESULTS)/5_b0_grt.odb \
	b0_5_route:$(B0_QUAD_RESULTS)/5_route.odb b0_6_final:$(B0_QUAD_RESULTS)/6_final.gds
B0_TOP_STAGE_RESULTS := b0_1_synth:$(B0_TOP_RESULTS)/1_2_yosys.v b0_5_eco:$(B0_TOP_RESULTS)/5_b0_grt.odb \
	b0_5_route:$(B0_TOP_RESULTS)/5_route.odb b0_6_final:$(B0_TOP_RESULTS)/6_final.gds
$(foreach pair,$(B0_QUAD_STAGE_RESULTS),$(eval $(lastword $(subst :, ,$(pair))): $(QUAD_STAMPS)/$(firstword $(subst :, ,$(pair))).done ;))
$(foreach pair,$(B0_TOP_STAGE_RESULTS),$(eval $(lastword $(subst :, ,$(pair))): $(TOP_STAMPS)/$(firstword $(subst :, ,$(pair))).done ;))
$(B0_QUAD_VIEW_FILES): $(QUAD_STAMPS)/b0_7_views.done ;

STAGE_RESULTS += $(addprefix $(QUAD_STAMPS)/,$(B0_QUAD_STAGE_RESULTS) b0_7_views:$(B0_QUAD_VIEWS)/aff_quad.lef) \
	$(addprefix $(TOP_STAMPS)/,$(B0_TOP_STAGE_RESULTS))
