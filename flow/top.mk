# Top flow through placement, with the quadrant as a hardened macro

FLOW_HOME ?= /opt/orfs/flow
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_WORK := build/aff_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/aff_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/aff_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := flow/aff_top/config.mk
# The top is built alone once the quadrant is done (make signoff): 14 of the 15 cores.
TOP_CORES ?= 14
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v
TOP_FLOORPLAN_ODB := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv)
TOP_SDC := constraints/aff_top.func.sdc
TOP_FLOORPLAN_HOOKS := $(addprefix flow/scripts/,top_geometry.tcl top_outline.tcl top_macros.tcl \
	top_pins.tcl top_pdn.tcl top_scan.tcl top_scan_swap.tcl top_test_paths.tcl)
TOP_PLACE_HOOKS := $(addprefix flow/scripts/,top_geometry.tcl top_keepouts.tcl top_passthrough.tcl \
	top_spares.tcl top_scan.tcl top_post_global_place.tcl top_repair.tcl top_scan_enable.tcl top_quadrants.tcl top_detour_buffers.tcl top_crossing_buffers.tcl \
	supply_connect.tcl)
TOP_CTS_ODB := $(TOP_RESULTS)/4_cts.odb
TOP_GRT_ODB := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED_ODB := $(TOP_RESULTS)/5_route.odb
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb
TOP_GDS := $(TOP_RESULTS)/6_final.gds
TOP_CTS_HOOKS := $(addprefix flow/scripts/,top_geometry.tcl top_cts_pre.tcl top_clock_trunk.tcl top_spare_clocks.tcl \
	top_clock_balance.tcl top_cts_post.tcl top_test_paths.tcl supply_connect.tcl)
TOP_GRT_HOOKS := flow/scripts/top_crossing_guides.tcl flow/scripts/top_quadrants.tcl
TOP_ROUTE_HOOKS :=
TOP_FINAL_HOOKS := flow/scripts/top_final_report.tcl

# Quadrant views
# Until the quadrant is routed, its abstract comes from its newest placed or floorplanned
# database (TOP_QUAD_STAGE), with one Liberty view per corner, each written in a session of its own.
TOP_QUAD_VIEWS ?= $(TOP_WORK)/quad_views
TOP_QUAD_LEF := $(TOP_QUAD_VIEWS)/aff_quad.lef
TOP_QUAD_LIB_SLOW := $(TOP_QUAD_VIEWS)/aff_quad_slow.lib
TOP_QUAD_LIB_FAST := $(TOP_QUAD_VIEWS)/aff_quad_fast.lib
TOP_QUAD_STAGE ?= 3_place
# The quadrant is built by its own flow. Its results and done files are named by absolute
# path, which no rule of the quadrant flow matches, so a top target never rebuilds the quadrant.
TOP_QUAD_SOURCE := $(abspath build/aff_quad/results/asap7/aff_quad/base)
TOP_QUAD_STAMPS := $(abspath build/aff_quad/stamps)
TOP_QUAD_ABSTRACT := $(TOP_WORK)/quad_abstract
TOP_QUAD_ABSTRACT_RESULTS := $(TOP_QUAD_ABSTRACT)/results/asap7/aff_quad/base

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	QUAD_LEF=$(abspath $(TOP_QUAD_LEF)) \
	QUAD_LIB_SLOW=$(abspath $(TOP_QUAD_LIB_SLOW)) QUAD_LIB_FAST=$(abspath $(TOP_QUAD_LIB_FAST))

# Routed quadrant views. The top's tree, routing and final report use those of the routed
# quadrant before its ECO (TOP_QUAD_BASE_SOURCE), so that they run beside the quadrant's
# ECO, and the top's ECO uses the ECO's views (TOP_QUAD_ROUTED_SOURCE), which sign-off
# reads too. Until a folder is written, the views before it stand in. Each corner's
# library gets its own name here too.
TOP_QUAD_BASE_SOURCE := $(abspath build/aff_quad/base_views)
TOP_QUAD_BASE_VIEWS := $(TOP_WORK)/quad_base_views
TOP_QUAD_ROUTED_SOURCE := $(abspath build/aff_quad/views)
TOP_QUAD_ROUTED_VIEWS := $(TOP_WORK)/quad_routed_views
ifneq ($(wildcard $(TOP_QUAD_BASE_SOURCE)/aff_quad_slow.lib $(TOP_QUAD_BASE_SOURCE)/aff_quad_fast.lib),)
BUILD_LIB_SLOW := $(TOP_QUAD_BASE_VIEWS)/aff_quad_slow.lib
BUILD_LIB_FAST := $(TOP_QUAD_BASE_VIEWS)/aff_quad_fast.lib
BUILD_INSERTION := $(TOP_QUAD_BASE_VIEWS)/aff_quad_slow.insertion $(TOP_QUAD_BASE_VIEWS)/aff_quad_fast.insertion
else
BUILD_LIB_SLOW := $(TOP_QUAD_LIB_SLOW)
BUILD_LIB_FAST := $(TOP_QUAD_LIB_FAST)
endif
ifneq ($(wildcard $(TOP_QUAD_ROUTED_SOURCE)/aff_quad_slow.lib $(TOP_QUAD_ROUTED_SOURCE)/aff_quad_fast.lib),)
LATE_LIB_SLOW := $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_slow.lib
LATE_LIB_FAST := $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_fast.lib
LATE_INSERTION := $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_slow.insertion $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_fast.insertion
else
LATE_LIB_SLOW := $(BUILD_LIB_SLOW)
LATE_LIB_FAST := $(BUILD_LIB_FAST)
LATE_INSERTION := $(BUILD_INSERTION)
endif

ORFS_TOP_BUILD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	QUAD_LEF=$(abspath $(TOP_QUAD_LEF)) \
	QUAD_LIB_SLOW=$(abspath $(BUILD_LIB_SLOW)) QUAD_LIB_FAST=$(abspath $(BUILD_LIB_FAST))

ORFS_TOP_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	QUAD_LEF=$(abspath $(TOP_QUAD_LEF)) \
	QUAD_LIB_SLOW=$(abspath $(LATE_LIB_SLOW)) QUAD_LIB_FAST=$(abspath $(LATE_LIB_FAST))

TOP_ORFS_QUAD_ABSTRACT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/aff_quad/config.mk WORK_HOME=$(TOP_QUAD_ABSTRACT) NUM_CORES=$(TOP_CORES) \
	ABSTRACT_SOURCE=$(TOP_QUAD_STAGE)

.PHONY: top-quad-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds \
	top-timing top-image

top-quad-views: $(TOP_STAMPS)/quad_views.done

# write_timing_model would count the driving cell of the clock port into every arc,
# so the views are written from the stage's SDC without set_driving_cell. Both views
# come out as library aff_quad, and OpenSTA then mixes them up between the corners,
# so each is renamed after its corner.
$(TOP_STAMPS)/quad_views.key: STAGE_INPUTS = flow/aff_quad/config.mk
$(TOP_STAMPS)/quad_views.key: STAGE_SETTINGS = TOP_QUAD_STAGE=$(TOP_QUAD_STAGE)

define recipe_top_quad_views
mkdir -p $(TOP_QUAD_ABSTRACT_RESULTS) $(TOP_QUAD_VIEWS)
cp $(TOP_QUAD_SOURCE)/$(TOP_QUAD_STAGE).odb $(TOP_QUAD_ABSTRACT_RESULTS)/
grep -v '^set_driving_cell' $(TOP_QUAD_SOURCE)/$(TOP_QUAD_STAGE).sdc > $(TOP_QUAD_ABSTRACT_RESULTS)/$(TOP_QUAD_STAGE).sdc
$(TOP_ORFS_QUAD_ABSTRACT) CORNERS=slow do-generate_abstract
$(TOP_ORFS_QUAD_ABSTRACT) CORNERS=fast do-generate_abstract
cp $(TOP_QUAD_ABSTRACT_RESULTS)/aff_quad.lef $(TOP_QUAD_VIEWS)/
for corner in slow fast; do \
  sed '1s/^library (aff_quad)/library (aff_quad_'$$corner')/' \
    $(TOP_QUAD_ABSTRACT_RESULTS)/aff_quad_$$corner.lib > $(TOP_QUAD_VIEWS)/aff_quad_$$corner.lib; \
done
endef
$(TOP_STAMPS)/quad_views.key: STAGE_RECIPE = recipe_top_quad_views

$(TOP_STAMPS)/quad_views.done: $(FLOW_KEY) $(TOP_QUAD_STAMPS)/$(TOP_QUAD_STAGE).done $(TOP_STAMPS)/quad_views.key
	$(stage_begin)
	$(recipe_top_quad_views)
	$(stage_end)

# A copy is replaced only when its content changes, so that a quadrant stage that runs
# again and writes the same views leaves the top's stages as they are. The copies of the
# base views, which the top's tree, routing and final report read, leave out the early
# clock-to-output arcs ($(3) = late), so that a change of those arcs alone reruns none of
# the top's build. The routed views' copies, which the top's ECO reads, keep both ($(3) = both).
define quad_view_copies
$(1)/aff_quad_%.lib: $(2)/aff_quad_%.lib flow/scripts/view_late_arcs.py
	mkdir -p $$(@D)
	$(if $(filter late,$(3)),$(PYTHON) flow/scripts/view_late_arcs.py $$< $$@.new --library aff_quad_$$*,sed '1s/^library (aff_quad)/library (aff_quad_$$*)/' $$< > $$@.new)
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/aff_quad_%.insertion: $(2)/aff_quad_%.insertion
	mkdir -p $$(@D)
	if ! cmp -s $$< $$@; then cp $$< $$@; fi
endef
$(eval $(call quad_view_copies,$(TOP_QUAD_BASE_VIEWS),$(TOP_QUAD_BASE_SOURCE),late))
$(eval $(call quad_view_copies,$(TOP_QUAD_ROUTED_VIEWS),$(TOP_QUAD_ROUTED_SOURCE),both))

top-synth: $(TOP_STAMPS)/1_synth.done
top-floorplan: $(TOP_STAMPS)/2_floorplan.done
top-place: $(TOP_STAMPS)/3_place.done

$(TOP_STAMPS)/1_synth.key: STAGE_INPUTS = $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC)
$(TOP_STAMPS)/1_synth.key: STAGE_SETTINGS = 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

define recipe_top_1_synth
$(ORFS_TOP) clean_synth
$(ORFS_TOP) synth
endef
$(TOP_STAMPS)/1_synth.key: STAGE_RECIPE = recipe_top_1_synth

$(TOP_STAMPS)/1_synth.done: $(TOP_STAMPS)/quad_views.done $(TOP_STAMPS)/1_synth.key
	$(stage_begin)
	$(recipe_top_1_synth)
	$(stage_end)

# Each stage starts from the saved database of the one before, with the SDC copied in afresh
$(TOP_STAMPS)/2_floorplan.key: STAGE_INPUTS = $(TOP_SDC) $(TOP_FLOORPLAN_HOOKS) $(TOP_CONFIG)

define recipe_top_2_floorplan
cp $(TOP_SDC) $(TOP_RESULTS)/1_synth.sdc
$(ORFS_TOP) do-floorplan
endef
$(TOP_STAMPS)/2_floorplan.key: STAGE_RECIPE = recipe_top_2_floorplan

$(TOP_STAMPS)/2_floorplan.done: $(TOP_STAMPS)/1_synth.done $(TOP_STAMPS)/2_floorplan.key
	$(stage_begin)
	$(recipe_top_2_floorplan)
	$(stage_end)

$(TOP_STAMPS)/3_place.key: STAGE_INPUTS = $(TOP_PLACE_HOOKS) $(TOP_CONFIG)

define recipe_top_3_place
$(ORFS_TOP) do-place
endef
$(TOP_STAMPS)/3_place.key: STAGE_RECIPE = recipe_top_3_place

$(TOP_STAMPS)/3_place.done: $(TOP_STAMPS)/2_floorplan.done $(TOP_STAMPS)/3_place.key
	$(stage_begin)
	$(recipe_top_3_place)
	$(stage_end)

# From the tree on, the quadrant views should be those of the routed quadrant
top-cts: $(TOP_STAMPS)/4_cts.done
top-grt: $(TOP_STAMPS)/5_1_grt.done
top-route: $(TOP_STAMPS)/5_route.done
top-final: $(TOP_STAMPS)/6_final.done
top-gds: $(TOP_STAMPS)/6_gds.done

# The quadrant's views are copies in the top's own tree, which change only with their
# content, and enter by date. The choice between routed and abstract views is a setting.
TOP_BUILD_SETTINGS = QUAD_LIB_SLOW=$(BUILD_LIB_SLOW) QUAD_LIB_FAST=$(BUILD_LIB_FAST)
TOP_LATE_SETTINGS = QUAD_LIB_SLOW=$(LATE_LIB_SLOW) QUAD_LIB_FAST=$(LATE_LIB_FAST)

$(TOP_STAMPS)/4_cts.key: STAGE_INPUTS = $(TOP_CTS_HOOKS) $(TOP_SDC)
$(TOP_STAMPS)/4_cts.key: STAGE_SETTINGS = $(TOP_BUILD_SETTINGS)

define recipe_top_4_cts
$(ORFS_TOP_BUILD) do-cts
endef
$(TOP_STAMPS)/4_cts.key: STAGE_RECIPE = recipe_top_4_cts

$(TOP_STAMPS)/4_cts.done: $(TOP_STAMPS)/3_place.done $(TOP_STAMPS)/4_cts.key \
		$(BUILD_LIB_SLOW) $(BUILD_LIB_FAST) $(BUILD_INSERTION)
	$(stage_begin)
	$(recipe_top_4_cts)
	$(stage_end)

# Detailed routing starts only from a global route with no overflow, which the
# global router itself enforces, and with setup close to met, which is read by hand.
$(TOP_STAMPS)/5_1_grt.key: STAGE_INPUTS = $(TOP_GRT_HOOKS)

define recipe_top_5_1_grt
$(ORFS_TOP_BUILD) do-grt
endef
$(TOP_STAMPS)/5_1_grt.key: STAGE_RECIPE = recipe_top_5_1_grt

$(TOP_STAMPS)/5_1_grt.done: $(TOP_STAMPS)/4_cts.done $(TOP_STAMPS)/5_1_grt.key
	$(stage_begin)
	$(recipe_top_5_1_grt)
	$(stage_end)

$(TOP_STAMPS)/5_route.key: STAGE_INPUTS = $(TOP_ROUTE_HOOKS)

define recipe_top_5_route
$(ROUTER_LOCK) $(ORFS_TOP_BUILD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef
$(TOP_STAMPS)/5_route.key: STAGE_RECIPE = recipe_top_5_route

$(TOP_STAMPS)/5_route.done: $(TOP_STAMPS)/5_1_grt.done $(TOP_STAMPS)/5_route.key
	$(stage_begin)
	$(recipe_top_5_route)
	$(stage_end)

$(TOP_STAMPS)/6_final.key: STAGE_INPUTS = $(TOP_FINAL_HOOKS)

define recipe_top_6_final
$(ORFS_TOP_BUILD) do-finish
endef
$(TOP_STAMPS)/6_final.key: STAGE_RECIPE = recipe_top_6_final

$(TOP_STAMPS)/6_final.done: $(TOP_STAMPS)/5_route.done $(TOP_STAMPS)/6_final.key
	$(stage_begin)
	$(recipe_top_6_final)
	$(stage_end)

# The GDS takes in the quadrant's, that of its ECO.
$(TOP_STAMPS)/6_gds.key: STAGE_INPUTS =
$(TOP_STAMPS)/6_gds.key: STAGE_COMMANDS = 'klayout -v'

define recipe_top_6_gds
$(ORFS_TOP_BUILD) do-gds
endef
$(TOP_STAMPS)/6_gds.key: STAGE_RECIPE = recipe_top_6_gds

$(TOP_STAMPS)/6_gds.done: $(TOP_STAMPS)/6_final.done $(TOP_STAMPS)/6_gds.key \
		$(TOP_QUAD_STAMPS)/eco_6_final.done
	$(stage_begin)
	$(recipe_top_6_gds)
	$(stage_end)

top-timing: $(TOP_STAMPS)/3_place.done
	$(ORFS_TOP) run RUN_SCRIPT=flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_timing

TOP_PICTURE ?= runs/top_place.png

top-image: $(TOP_STAMPS)/3_place.done
	openroad -python -exit flow/scripts/layout_picture.py --odb $(TOP_PLACED_ODB) \
	  --png $(TOP_PICTURE) --scale 1.5

# Timing ECO on the routed top, in its own flow variant, as for the quadrant: it starts
# from the base variant's final database and extraction.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/aff_top/eco
TOP_ECO_ROUTED_ODB := $(TOP_ECO_RESULTS)/5_route.odb
TOP_ECO_GDS := $(TOP_ECO_RESULTS)/6_final.gds
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/aff_top/eco
TOP_ECO_REPORTS := $(TOP_WORK)/reports/asap7/aff_top/eco
TOP_ECO_SLEW_MARGIN ?= 15
# Each round repairs on the extraction of the routed database that it starts from, and
# the second round repairs what the first one's reroute left, so the margins only cover
# the difference between the ECO's timing and sign-off's.
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 4
TOP_SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)
# The kit's typical libraries are named by the platform, so the flow's make expands them.
# Without them the typical timing session stopped on the first cell (STA-0453) in run
# top_24_make_signoff, and the ECO went on without it.
TOP_ECO_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(abspath $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib)

ORFS_TOP_ECO = $(ORFS_TOP_LATE) FLOW_VARIANT=eco
# The quadrant's files that every ECO stage reads: the routed views of each corner, through
# the flow's settings and the ECO's own timing sessions, and their insertion files. Each
# stage names them, so that a fresh build makes the copies (an empty build/ once stopped
# here, since the slow and fast copies were read but named by no rule).
TOP_ECO_QUAD_VIEWS = $(LATE_LIB_SLOW) $(LATE_LIB_FAST) $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib $(LATE_INSERTION)
TOP_ECO_HOOKS := $(addprefix flow/scripts/,top_eco.tcl eco_common.tcl eco_route.tcl eco_route_changed.tcl eco_timing.tcl \
	top_spare_clocks.tcl top_crossing_guides.tcl top_quadrants.tcl top_clock_balance.tcl \
	top_clock_sinks.tcl top_test_paths.tcl supply_connect.tcl)

.PHONY: top-eco

# Up to two rounds as in the quadrant's ECO, the second only where the first leaves a miss,
# each routing only the nets that it changed with every kept net's guides (run
# top_29_changed_nets). The clock steps run in the first one only.
TOP_ECO_ROUTE_END_ITER ?= 4
TOP_ECO_FIRST_ROUTE ?= changed
TOP_ECO_KEEP_GUIDES ?= all

$(TOP_STAMPS)/eco_5_route.key: STAGE_INPUTS = $(TOP_ECO_HOOKS) $(TOP_SDC) $(TOP_SRAM_LIBS)
$(TOP_STAMPS)/eco_5_route.key: STAGE_SETTINGS = $(TOP_LATE_SETTINGS) \
	TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) \
	TOP_ECO_FIRST_ROUTE=$(TOP_ECO_FIRST_ROUTE) TOP_ECO_KEEP_GUIDES=$(TOP_ECO_KEEP_GUIDES)

define recipe_top_eco_5_route
rm -f $(TOP_ECO_RESULTS)/5_eco_2_skipped
source=$(abspath $(TOP_FINAL_ODB)); \
for round in 1 2; do \
  $(call eco_timing,$(ORFS_TOP_ECO) ECO_TIMING_TYPICAL_LIBS='$(TOP_ECO_TYPICAL_LIBS)',$$source,5_eco_$${round}_before,$(TOP_SDC),$(TOP_ECO_REPORTS)) || exit 1; \
  if [ $$round -eq 2 ] && ! $(call eco_round_two_needed,$(TOP_ECO_REPORTS)); then \
    $(call eco_skip_round_two,$(TOP_ECO_RESULTS),$(TOP_ECO_REPORTS)); \
    break; \
  fi; \
  $(ORFS_TOP_ECO) run RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_eco_$$round \
    ECO_ROUND=$$round TOP_ECO_SOURCE=$$source TOP_ECO_SRAM_LIBS='$(TOP_SRAM_LIBS)' \
    ECO_SPEF=$(abspath $(TOP_ECO_RESULTS))/5_eco_$${round}_before_slow.spef \
    TOP_ECO_QUAD_LIB_TYPICAL=$(abspath $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib) \
    TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
    TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) || exit 1; \
  $(call eco_route,$(ORFS_TOP_ECO),$(TOP_ECO_RESULTS),$${round},$(TOP_ECO_LOGS),$(TOP_ECO_ROUTE_END_ITER),$(TOP_ECO_KEEP_GUIDES),$(TOP_ECO_FIRST_ROUTE)) || exit 1; \
  source=$(abspath $(TOP_ECO_RESULTS))/5_eco_$${round}_route.odb; \
done; \
if [ ! -e $(TOP_ECO_RESULTS)/5_eco_2_skipped ]; then \
  $(call eco_timing,$(ORFS_TOP_ECO) ECO_TIMING_TYPICAL_LIBS='$(TOP_ECO_TYPICAL_LIBS)',$$source,5_eco_after,$(TOP_SDC),$(TOP_ECO_REPORTS)); \
fi
cp $(TOP_ECO_RESULTS)/5_eco_2_route.odb $(TOP_ECO_RESULTS)/5_route.odb
cp $(TOP_ECO_RESULTS)/5_eco_2.sdc $(TOP_ECO_RESULTS)/5_route.sdc
endef
$(TOP_STAMPS)/eco_5_route.key: STAGE_RECIPE = recipe_top_eco_5_route

$(TOP_STAMPS)/eco_5_route.done: $(TOP_STAMPS)/6_final.done $(TOP_STAMPS)/eco_5_route.key \
		$(TOP_ECO_QUAD_VIEWS)
	$(stage_begin)
	$(recipe_top_eco_5_route)
	$(stage_end)

# Last fixes on the routed top: clock and data pins over the slew limits and hold misses
# that the second round's reroute left, with only the nets that they change routed again
TOP_ECO_FIX_HOLD_MARGIN ?= 2
# A late branch's registers, after the mean of all registers at FF (ps)
TOP_ECO_FIX_LATE_BRANCH ?= 30
# Setup slack that B0 needs at the quadrants' cfg_enable in A0 (ps)
TOP_ECO_FIX_B0_MARGIN ?= 70

$(TOP_STAMPS)/eco_5_fix.key: STAGE_INPUTS = $(addprefix flow/scripts/,top_eco_fix.tcl eco_common.tcl \
	eco_route_changed.tcl eco_timing.tcl top_clock_sinks.tcl top_spare_clocks.tcl top_crossing_guides.tcl \
	supply_connect.tcl top_spare_reach.tcl top_late_branches.tcl) $(TOP_SDC)
$(TOP_STAMPS)/eco_5_fix.key: STAGE_SETTINGS = $(TOP_LATE_SETTINGS) TOP_ECO_FIX_HOLD_MARGIN=$(TOP_ECO_FIX_HOLD_MARGIN) \
	TOP_ECO_FIX_LATE_BRANCH=$(TOP_ECO_FIX_LATE_BRANCH) \
	TOP_ECO_FIX_B0_MARGIN=$(TOP_ECO_FIX_B0_MARGIN) TOP_ECO_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) \
	TOP_ECO_KEEP_GUIDES=$(TOP_ECO_KEEP_GUIDES)

define recipe_top_eco_5_fix
$(ORFS_TOP_ECO) run RUN_SCRIPT=flow/scripts/top_eco_fix.tcl RUN_LOG_NAME_STEM=5_eco_fix \
  TOP_ECO_SOURCE=$(abspath $(TOP_ECO_RESULTS))/5_eco_2_route.odb \
  ECO_SPEF_PREFIX=$(abspath $(TOP_ECO_RESULTS))/5_eco_after TOP_ECO_SRAM_LIBS='$(TOP_SRAM_LIBS)' \
  TOP_ECO_QUAD_LIB_TYPICAL=$(abspath $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib) \
  TOP_ECO_FIX_HOLD_MARGIN=$(TOP_ECO_FIX_HOLD_MARGIN) \
  TOP_ECO_FIX_LATE_BRANCH=$(TOP_ECO_FIX_LATE_BRANCH) TOP_ECO_FIX_B0_MARGIN=$(TOP_ECO_FIX_B0_MARGIN)
if [ "$$(cat $(TOP_ECO_RESULTS)/5_eco_fix_touched)" -eq 0 ]; then \
  cp $(TOP_ECO_RESULTS)/5_eco_fix_grt.odb $(TOP_ECO_RESULTS)/5_eco_fix_route.odb; \
else for try in 1 2; do \
  $(ROUTER_LOCK) $(ORFS_TOP_ECO) run RUN_SCRIPT=flow/scripts/eco_route_changed.tcl RUN_LOG_NAME_STEM=5_eco_fix_route_$$try \
    ECO_ROUTE_SOURCE=$(abspath $(TOP_ECO_RESULTS))/5_eco_fix_grt.odb ECO_ROUTE_NAME=5_eco_fix_route \
    ECO_ROUTE_TRY=$$try ECO_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) ECO_ROUTE_KEEP_GUIDES=$(TOP_ECO_KEEP_GUIDES) \
    ECO_ROUTE_LAST_LOG=$(abspath $(TOP_ECO_LOGS))/5_eco_fix_route_$$((try - 1)).log && break; \
  [ $$try -lt 2 ] || exit 1; \
done; fi
$(call eco_timing,$(ORFS_TOP_ECO) ECO_TIMING_TYPICAL_LIBS='$(TOP_ECO_TYPICAL_LIBS)',$(abspath $(TOP_ECO_RESULTS))/5_eco_fix_route.odb,5_eco_fixed,$(TOP_SDC),$(TOP_ECO_REPORTS))
endef
$(TOP_STAMPS)/eco_5_fix.key: STAGE_RECIPE = recipe_top_eco_5_fix

$(TOP_STAMPS)/eco_5_fix.done: $(TOP_STAMPS)/eco_5_route.done $(TOP_STAMPS)/eco_5_fix.key $(TOP_ECO_QUAD_VIEWS)
	$(stage_begin)
	$(recipe_top_eco_5_fix)
	$(stage_end)

# Hold rounds on the fix round's routed database. The fix round repairs hold before its
# route, on nets that it adds without wire, and in run top_32_axi_port its route took the
# spare flops' scan chain from +2.1 to -6.8 ps at FF. While the routed result has an
# endpoint below 0 ps of hold at some corner, a round repairs hold alone with a margin of
# 2 ps on that result's extraction, routes the nets that it changed and is timed again, up
# to TOP_ECO_HOLD_ROUNDS rounds. A routed result without such an endpoint skips them.
TOP_ECO_HOLD_ROUNDS ?= 3
TOP_ECO_HOLD_ROUND_MARGIN ?= 2
eco_hold_needed = grep -q 'hold -*[0-9.]* ps ([1-9][0-9]* endpoints below 0)' $(1)_slow.txt $(1)_fast.txt $(1)_typical.txt

$(TOP_STAMPS)/eco_5_hold.key: STAGE_INPUTS = $(addprefix flow/scripts/,top_eco_hold.tcl eco_common.tcl \
	eco_route_changed.tcl eco_timing.tcl top_spare_reach.tcl top_crossing_guides.tcl supply_connect.tcl) $(TOP_SDC)
$(TOP_STAMPS)/eco_5_hold.key: STAGE_SETTINGS = $(TOP_LATE_SETTINGS) TOP_ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS) \
	TOP_ECO_HOLD_ROUND_MARGIN=$(TOP_ECO_HOLD_ROUND_MARGIN) TOP_ECO_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) \
	TOP_ECO_KEEP_GUIDES=$(TOP_ECO_KEEP_GUIDES)

define recipe_top_eco_5_hold
rm -f $(TOP_ECO_RESULTS)/5_eco_hold_skipped $(TOP_ECO_RESULTS)/5_eco_hold_*_grt.odb $(TOP_ECO_RESULTS)/5_eco_hold_*_route.odb
source=$(abspath $(TOP_ECO_RESULTS))/5_eco_fix_route.odb; timing=5_eco_fixed; round=0; \
while $(call eco_hold_needed,$(TOP_ECO_REPORTS)/$${timing}); do \
  if [ $$round -ge $(TOP_ECO_HOLD_ROUNDS) ]; then \
    echo "hold rounds: $$round rounds leave an endpoint below 0 ps of hold, which sign-off will show"; \
    break; \
  fi; \
  round=$$((round + 1)); \
  $(ORFS_TOP_ECO) run RUN_SCRIPT=flow/scripts/top_eco_hold.tcl RUN_LOG_NAME_STEM=5_eco_hold_$$round \
    TOP_ECO_HOLD_ROUND=$$round TOP_ECO_SOURCE=$$source \
    ECO_SPEF_PREFIX=$(abspath $(TOP_ECO_RESULTS))/$${timing} TOP_ECO_SRAM_LIBS='$(TOP_SRAM_LIBS)' \
    TOP_ECO_QUAD_LIB_TYPICAL=$(abspath $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib) \
    TOP_ECO_HOLD_ROUND_MARGIN=$(TOP_ECO_HOLD_ROUND_MARGIN) || exit 1; \
  if [ "$$(cat $(TOP_ECO_RESULTS)/5_eco_hold_$${round}_touched)" -eq 0 ]; then \
    echo "hold round $$round changed no net"; \
    break; \
  fi; \
  for try in 1 2; do \
    $(ROUTER_LOCK) $(ORFS_TOP_ECO) run RUN_SCRIPT=flow/scripts/eco_route_changed.tcl RUN_LOG_NAME_STEM=5_eco_hold_$${round}_route_$$try \
      ECO_ROUTE_SOURCE=$(abspath $(TOP_ECO_RESULTS))/5_eco_hold_$${round}_grt.odb ECO_ROUTE_NAME=5_eco_hold_$${round}_route \
      ECO_ROUTE_TRY=$$try ECO_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER) ECO_ROUTE_KEEP_GUIDES=$(TOP_ECO_KEEP_GUIDES) \
      ECO_ROUTE_LAST_LOG=$(abspath $(TOP_ECO_LOGS))/5_eco_hold_$${round}_route_$$((try - 1)).log && break; \
    [ $$try -lt 2 ] || exit 1; \
  done; \
  source=$(abspath $(TOP_ECO_RESULTS))/5_eco_hold_$${round}_route.odb; timing=5_eco_held_$$round; \
  $(call eco_timing,$(ORFS_TOP_ECO) ECO_TIMING_TYPICAL_LIBS='$(TOP_ECO_TYPICAL_LIBS)',$$source,$${timing},$(TOP_SDC),$(TOP_ECO_REPORTS)) || exit 1; \
done; \
[ $$round -gt 0 ] || echo "the fix round's routed result has no endpoint below 0 ps of hold, so no hold round ran" > $(TOP_ECO_RESULTS)/5_eco_hold_skipped; \
cp $$source $(TOP_ECO_RESULTS)/5_eco_hold_route.odb; \
for corner in slow fast typical; do \
  cp $(TOP_ECO_RESULTS)/$${timing}_$$corner.spef $(TOP_ECO_RESULTS)/5_eco_held_$$corner.spef; \
  cp $(TOP_ECO_REPORTS)/$${timing}_$$corner.txt $(TOP_ECO_REPORTS)/5_eco_held_$$corner.txt; \
done
endef
$(TOP_STAMPS)/eco_5_hold.key: STAGE_RECIPE = recipe_top_eco_5_hold

$(TOP_STAMPS)/eco_5_hold.done: $(TOP_STAMPS)/eco_5_fix.done $(TOP_STAMPS)/eco_5_hold.key $(TOP_ECO_QUAD_VIEWS)
	$(stage_begin)
	$(recipe_top_eco_5_hold)
	$(stage_end)

# The quadrant's last step, on the top's hold misses under 1 ps and its early leaves, after
# the hold rounds
TOP_ECO_VT_HOLD_TARGET ?= 1.0
TOP_ECO_VT_SETUP_TARGET ?= 1.0
TOP_ECO_VT_EARLY_LEAF ?= 40
TOP_ECO_VT_LATE_LEAF ?= 40

$(TOP_STAMPS)/eco_5_vt.key: STAGE_INPUTS = flow/scripts/eco_vt_hold.tcl flow/scripts/eco_timing.tcl $(TOP_SDC)
$(TOP_STAMPS)/eco_5_vt.key: STAGE_SETTINGS = $(TOP_LATE_SETTINGS) TOP_ECO_VT_HOLD_TARGET=$(TOP_ECO_VT_HOLD_TARGET) \
	TOP_ECO_VT_SETUP_TARGET=$(TOP_ECO_VT_SETUP_TARGET) TOP_ECO_VT_EARLY_LEAF=$(TOP_ECO_VT_EARLY_LEAF) \
	TOP_ECO_VT_LATE_LEAF=$(TOP_ECO_VT_LATE_LEAF)

# The step runs twice on the hold rounds' extraction, since its swaps keep every wire: in
# run top_33_hold_rounds the first pass's leaf and setup swaps left 2.3 ps of hold missing
# at FF into u_passthrough, and the second pass's three slower cells mended it.
define recipe_top_eco_5_vt
$(call eco_vt_hold,$(ORFS_TOP_ECO),$(abspath $(TOP_ECO_RESULTS))/5_eco_hold_route.odb,$(abspath $(TOP_ECO_RESULTS))/5_eco_held,$(abspath $(TOP_ECO_RESULTS))/5_eco_vt1,$(TOP_SDC),$(TOP_ECO_VT_HOLD_TARGET),$(TOP_ECO_VT_SETUP_TARGET),$(TOP_ECO_VT_EARLY_LEAF),$(TOP_ECO_VT_LATE_LEAF))
for corner in fast slow check; do mv $(TOP_ECO_LOGS)/5_eco_vt_$$corner.log $(TOP_ECO_LOGS)/5_eco_vt1_$$corner.log; done
$(call eco_vt_hold,$(ORFS_TOP_ECO),$(abspath $(TOP_ECO_RESULTS))/5_eco_vt1.odb,$(abspath $(TOP_ECO_RESULTS))/5_eco_held,$(abspath $(TOP_ECO_RESULTS))/5_eco_vt,$(TOP_SDC),$(TOP_ECO_VT_HOLD_TARGET),$(TOP_ECO_VT_SETUP_TARGET),$(TOP_ECO_VT_EARLY_LEAF),$(TOP_ECO_VT_LATE_LEAF))
$(call eco_timing,$(ORFS_TOP_ECO) ECO_TIMING_TYPICAL_LIBS='$(TOP_ECO_TYPICAL_LIBS)',$(abspath $(TOP_ECO_RESULTS))/5_eco_vt.odb,5_eco_final,$(TOP_SDC),$(TOP_ECO_REPORTS))
cp $(TOP_ECO_RESULTS)/5_eco_vt.odb $(TOP_ECO_RESULTS)/5_route.odb
endef
$(TOP_STAMPS)/eco_5_vt.key: STAGE_RECIPE = recipe_top_eco_5_vt

$(TOP_STAMPS)/eco_5_vt.done: $(TOP_STAMPS)/eco_5_hold.done $(TOP_STAMPS)/eco_5_vt.key $(TOP_ECO_QUAD_VIEWS)
	$(stage_begin)
	$(recipe_top_eco_5_vt)
	$(stage_end)

$(TOP_STAMPS)/eco_6_final.key: STAGE_INPUTS = $(TOP_FINAL_HOOKS)
$(TOP_STAMPS)/eco_6_final.key: STAGE_COMMANDS = 'klayout -v'

define recipe_top_eco_6_final
$(ORFS_TOP_ECO) do-finish
$(ORFS_TOP_ECO) do-gds
endef
$(TOP_STAMPS)/eco_6_final.key: STAGE_RECIPE = recipe_top_eco_6_final

$(TOP_STAMPS)/eco_6_final.done: $(TOP_STAMPS)/eco_5_vt.done $(TOP_STAMPS)/eco_6_final.key $(TOP_ECO_QUAD_VIEWS) \
		$(TOP_QUAD_STAMPS)/eco_6_final.done
	$(stage_begin)
	$(recipe_top_eco_6_final)
	$(stage_end)

top-eco: $(TOP_STAMPS)/eco_6_final.done

# Stage results
# Other rules may name a result in place of its stage, and stamps-adopt takes a stage
# as built when its result is there.
TOP_STAGE_RESULTS := quad_views:$(TOP_QUAD_LEF) 1_synth:$(TOP_SYNTH_V) 2_floorplan:$(TOP_FLOORPLAN_ODB) \
	3_place:$(TOP_PLACED_ODB) 4_cts:$(TOP_CTS_ODB) 5_1_grt:$(TOP_GRT_ODB) 5_route:$(TOP_ROUTED_ODB) \
	6_final:$(TOP_FINAL_ODB) 6_gds:$(TOP_GDS) eco_5_route:$(TOP_ECO_ROUTED_ODB) eco_6_final:$(TOP_ECO_GDS)
$(foreach pair,$(TOP_STAGE_RESULTS),$(eval $(lastword $(subst :, ,$(pair))): $(TOP_STAMPS)/$(firstword $(subst :, ,$(pair))).done ;))
$(TOP_QUAD_LIB_SLOW) $(TOP_QUAD_LIB_FAST): $(TOP_STAMPS)/quad_views.done ;

STAGE_RESULTS += $(addprefix $(TOP_STAMPS)/,$(TOP_STAGE_RESULTS))
