# Top flow through placement, with the quadrant as a hardened macro

FLOW_HOME ?= /opt/orfs/flow
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_WORK := build/aff_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/aff_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/aff_top/base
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

# Quadrant views
# Until the quadrant is routed, its abstract comes from its newest placed or floorplanned
# database (TOP_QUAD_STAGE), with one Liberty view per corner, each written in a session of its own.
TOP_QUAD_VIEWS ?= $(TOP_WORK)/quad_views
TOP_QUAD_LEF := $(TOP_QUAD_VIEWS)/aff_quad.lef
TOP_QUAD_LIB_SLOW := $(TOP_QUAD_VIEWS)/aff_quad_slow.lib
TOP_QUAD_LIB_FAST := $(TOP_QUAD_VIEWS)/aff_quad_fast.lib
TOP_QUAD_STAGE ?= 3_place
# The quadrant is built by its own flow. Its results are named by absolute path, which no
# rule of the quadrant flow matches, so a top target never rebuilds the quadrant.
TOP_QUAD_SOURCE := $(abspath build/aff_quad/results/asap7/aff_quad/base)
TOP_QUAD_ABSTRACT := $(TOP_WORK)/quad_abstract
TOP_QUAD_ABSTRACT_RESULTS := $(TOP_QUAD_ABSTRACT)/results/asap7/aff_quad/base

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	QUAD_LEF=$(abspath $(TOP_QUAD_LEF)) \
	QUAD_LIB_SLOW=$(abspath $(TOP_QUAD_LIB_SLOW)) QUAD_LIB_FAST=$(abspath $(TOP_QUAD_LIB_FAST))

# Routed quadrant views, used from the clock tree on once the quadrant flow has written them.
# Each corner's library gets its own name here too.
TOP_QUAD_ROUTED_SOURCE := $(abspath build/aff_quad/views)
TOP_QUAD_ROUTED_VIEWS := $(TOP_WORK)/quad_routed_views
ifneq ($(wildcard $(TOP_QUAD_ROUTED_SOURCE)/aff_quad_slow.lib $(TOP_QUAD_ROUTED_SOURCE)/aff_quad_fast.lib),)
LATE_LIB_SLOW := $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_slow.lib
LATE_LIB_FAST := $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_fast.lib
LATE_INSERTION := $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_slow.insertion $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_fast.insertion
else
LATE_LIB_SLOW := $(TOP_QUAD_LIB_SLOW)
LATE_LIB_FAST := $(TOP_QUAD_LIB_FAST)
endif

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

top-quad-views: $(TOP_QUAD_LEF) $(TOP_QUAD_LIB_SLOW) $(TOP_QUAD_LIB_FAST)

# write_timing_model would count the driving cell of the clock port into every arc,
# so the views are written from the stage's SDC without set_driving_cell. Both views
# come out as library aff_quad, and OpenSTA then mixes them up between the corners,
# so each is renamed after its corner.
$(TOP_QUAD_LEF) $(TOP_QUAD_LIB_SLOW) $(TOP_QUAD_LIB_FAST) &: $(TOP_QUAD_SOURCE)/$(TOP_QUAD_STAGE).odb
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

$(TOP_QUAD_ROUTED_VIEWS)/aff_quad_%.lib: $(TOP_QUAD_ROUTED_SOURCE)/aff_quad_%.lib
	mkdir -p $(@D)
	sed '1s/^library (aff_quad)/library (aff_quad_$*)/' $< > $@

$(TOP_QUAD_ROUTED_VIEWS)/aff_quad_%.insertion: $(TOP_QUAD_ROUTED_SOURCE)/aff_quad_%.insertion
	mkdir -p $(@D)
	cp $< $@

top-synth: $(TOP_SYNTH_V)
top-floorplan: $(TOP_FLOORPLAN_ODB)
top-place: $(TOP_PLACED_ODB)

$(TOP_SYNTH_V): $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_QUAD_LEF) $(TOP_QUAD_LIB_SLOW) $(TOP_QUAD_LIB_FAST)
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) synth

# Each stage starts from the saved database of the one before, with the SDC copied in afresh
$(TOP_FLOORPLAN_ODB): $(TOP_SYNTH_V) $(TOP_SDC) $(TOP_FLOORPLAN_HOOKS) $(TOP_CONFIG)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_synth.sdc
	$(ORFS_TOP) do-floorplan

$(TOP_PLACED_ODB): $(TOP_FLOORPLAN_ODB) $(TOP_PLACE_HOOKS) $(TOP_CONFIG)
	$(ORFS_TOP) do-place

# From the tree on, the quadrant views should be those of the routed quadrant
top-cts: $(TOP_CTS_ODB)
top-grt: $(TOP_GRT_ODB)
top-route: $(TOP_ROUTED_ODB)
top-final: $(TOP_FINAL_ODB)
top-gds: $(TOP_GDS)

$(TOP_CTS_ODB): $(TOP_PLACED_ODB) $(TOP_CTS_HOOKS) $(TOP_SDC) $(LATE_LIB_SLOW) $(LATE_LIB_FAST) $(LATE_INSERTION)
	$(ORFS_TOP_LATE) do-cts

# Detailed routing starts only from a global route with no overflow, which the
# global router itself enforces, and with setup close to met, which is read by hand.
$(TOP_GRT_ODB): $(TOP_CTS_ODB) flow/scripts/top_crossing_guides.tcl flow/scripts/top_quadrants.tcl
	$(ORFS_TOP_LATE) do-grt

$(TOP_ROUTED_ODB): $(TOP_GRT_ODB)
	$(ORFS_TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_FINAL_ODB): $(TOP_ROUTED_ODB) flow/scripts/top_final_report.tcl
	$(ORFS_TOP_LATE) do-finish

$(TOP_GDS): $(TOP_FINAL_ODB)
	$(ORFS_TOP_LATE) do-gds

top-timing: $(TOP_PLACED_ODB)
	$(ORFS_TOP) run RUN_SCRIPT=flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_timing

TOP_PICTURE ?= runs/top_place.png

top-image: $(TOP_PLACED_ODB)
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
TOP_ECO_TYPICAL_LIBS = $(TOP_SRAM_LIBS) $(abspath $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib)

ORFS_TOP_ECO = $(ORFS_TOP_LATE) FLOW_VARIANT=eco
TOP_ECO_HOOKS := $(addprefix flow/scripts/,top_eco.tcl eco_common.tcl eco_route.tcl eco_timing.tcl \
	top_spare_clocks.tcl top_crossing_guides.tcl top_quadrants.tcl top_clock_balance.tcl \
	top_clock_sinks.tcl top_test_paths.tcl supply_connect.tcl)

.PHONY: top-eco

# Two rounds as in the quadrant's ECO; the clock steps run in the first one only.
$(TOP_ECO_ROUTED_ODB): $(TOP_FINAL_ODB) $(TOP_ECO_HOOKS) $(TOP_SDC) \
		$(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib $(LATE_INSERTION)
	source=$(abspath $(TOP_FINAL_ODB)); \
	for round in 1 2; do \
	  $(ORFS_TOP_ECO) run RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_eco_$$round \
	    ECO_ROUND=$$round TOP_ECO_SOURCE=$$source TOP_ECO_SRAM_LIBS='$(TOP_SRAM_LIBS)' \
	    TOP_ECO_QUAD_LIB_TYPICAL=$(abspath $(TOP_QUAD_ROUTED_VIEWS)/aff_quad_typical.lib) \
	    TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) || exit 1; \
	  $(call eco_route,$(ORFS_TOP_ECO),$(TOP_ECO_RESULTS),$${round},$(TOP_ECO_LOGS)) || exit 1; \
	  $(call eco_timing,$(ORFS_TOP_ECO) ECO_TIMING_TYPICAL_LIBS='$(TOP_ECO_TYPICAL_LIBS)',$(TOP_ECO_RESULTS),$${round},$(TOP_SDC),$(TOP_ECO_REPORTS)) || exit 1; \
	  source=$(abspath $(TOP_ECO_RESULTS))/5_eco_$${round}_route.odb; \
	done
	cp $(TOP_ECO_RESULTS)/5_eco_2_route.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_ECO_RESULTS)/5_eco_2.sdc $(TOP_ECO_RESULTS)/5_route.sdc

$(TOP_ECO_GDS): $(TOP_ECO_ROUTED_ODB) flow/scripts/top_final_report.tcl
	$(ORFS_TOP_ECO) do-finish
	$(ORFS_TOP_ECO) do-gds

top-eco: $(TOP_ECO_GDS)
