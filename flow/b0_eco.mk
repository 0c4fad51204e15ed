# B0 metal-only ECO of both levels, from the A0 routed databases of the timing ECOs
#
# Each level's B0 is the ORFS flow variant b0. The patched RTL (make b0-rtl) is synthesized
# there for the equivalence proof, the ECO script maps the changed logic onto spare cells
# of the A0 database and reroutes the nets that it touched, and the flow's own finish and
# GDS steps write the results. The A0 databases are named by absolute path, so that no
# rule of the A0 flow runs from here.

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

b0-eco: b0-quad b0-top

b0-quad-synth: $(B0_QUAD_RESULTS)/1_2_yosys.v
b0-top-synth: $(B0_TOP_RESULTS)/1_2_yosys.v

$(B0_QUAD_RESULTS)/1_2_yosys.v: build/b0/patched flow/aff_quad/config.mk
	$(ORFS_QUAD_B0) clean_synth
	$(ORFS_QUAD_B0) VERILOG_FILES='$(B0_QUAD_RTL)' synth

# Quadrant ECO: the nets that the change joins, found by function in A0, then the spare
# gates and the incremental global route of the changed nets
$(B0_QUAD_RESULTS)/5_b0_grt.odb: $(B0_QUAD_A0)/6_final.odb \
		flow/scripts/b0_nets.py flow/scripts/quad_b0_eco.tcl flow/scripts/b0_spares.tcl flow/scripts/eco_common.tcl
	mkdir -p $(B0_QUAD_LOGS) $(B0_QUAD_REPORTS)
	set -o pipefail; $(OPENROAD) -python -exit flow/scripts/b0_nets.py quad --odb $< --liberty $(B0_LIBERTY) \
	  --out $(B0_QUAD_RESULTS)/5_b0_nets.tcl 2>&1 | tee $(B0_QUAD_LOGS)/5_b0_nets.log
	$(ORFS_QUAD_B0) run RUN_SCRIPT=flow/scripts/quad_b0_eco.tcl RUN_LOG_NAME_STEM=5_b0 \
	  B0_SOURCE=$< B0_SOURCE_SPEF=$(B0_QUAD_A0)/6_final.spef B0_NETS=$(abspath $(B0_QUAD_RESULTS))/5_b0_nets.tcl

# Detailed routing of the changed nets alone (eco_route_changed.tcl). A second try also strips the
# nets on pins that the first one found without access (DRT-1231). Every other net keeps
# its wires.
# The router's last iteration for the changed nets of each level (eco_route_changed.tcl).
# At the top, three passes left a V4 cut spacing place inside a B0 net (run b0_04_top).
B0_QUAD_ROUTE_END_ITER ?= 2
B0_TOP_ROUTE_END_ITER ?= 6

define b0_route
	for try in 1 2; do \
	  $(1) run RUN_SCRIPT=flow/scripts/eco_route_changed.tcl RUN_LOG_NAME_STEM=5_b0_route_$$try \
	    ECO_ROUTE_SOURCE=$(abspath $(2))/5_b0_grt.odb ECO_ROUTE_NAME=5_b0_route ECO_ROUTE_TRY=$$try \
	    ECO_ROUTE_END_ITER=$(4) \
	    ECO_ROUTE_LAST_LOG=$(abspath $(3))/5_b0_route_$$((try - 1)).log && break; \
	  [ $$try -lt 2 ] || exit 1; \
	done
endef

$(B0_QUAD_RESULTS)/5_route.odb: $(B0_QUAD_RESULTS)/5_b0_grt.odb flow/scripts/eco_route_changed.tcl
	$(call b0_route,$(ORFS_QUAD_B0),$(B0_QUAD_RESULTS),$(B0_QUAD_LOGS),$(B0_QUAD_ROUTE_END_ITER))
	cp $(B0_QUAD_RESULTS)/5_b0_route.odb $@
	cp $(B0_QUAD_A0)/6_final.sdc $(B0_QUAD_RESULTS)/5_route.sdc

$(B0_QUAD_RESULTS)/6_final.gds: $(B0_QUAD_RESULTS)/5_route.odb
	$(ORFS_QUAD_B0) do-finish
	$(ORFS_QUAD_B0) do-gds

# Views of the B0 quadrant for the top's B0, as quad-views makes them for A0
B0_QUAD_VIEW_FILES := $(addprefix $(B0_QUAD_VIEWS)/aff_quad,.lef .v _slow.lib _typical.lib _fast.lib \
	_slow.spef _typical.spef _fast.spef)

$(B0_QUAD_VIEW_FILES) &: $(B0_QUAD_RESULTS)/6_final.gds flow/scripts/quad_views.tcl
	mkdir -p $(B0_QUAD_VIEWS)
	grep -v '^set_driving_cell' $(B0_QUAD_RESULTS)/6_final.sdc > $(B0_QUAD_VIEWS)/aff_quad_views.sdc
	for corner in slow typical fast; do \
	  cp $(B0_QUAD_RESULTS)/6_final.spef $(B0_QUAD_VIEWS)/aff_quad_$$corner.spef; \
	  $(ORFS_QUAD_B0) run RUN_SCRIPT=flow/scripts/quad_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    QUAD_VIEW_CORNER=$$corner QUAD_VIEWS=$(abspath $(B0_QUAD_VIEWS)) \
	    QUAD_VIEW_SDC=$(abspath $(B0_QUAD_VIEWS))/aff_quad_views.sdc || exit 1; \
	done

b0-quad: $(B0_QUAD_RESULTS)/1_2_yosys.v $(B0_QUAD_VIEW_FILES)
b0-quad-views: $(B0_QUAD_VIEW_FILES)

# Top: the patched RTL against the B0 quadrant's views, then the ECO as for the quadrant
$(B0_TOP_RESULTS)/1_2_yosys.v: build/b0/patched flow/aff_top/config.mk $(B0_QUAD_VIEWS)/aff_quad_slow.lib
	$(ORFS_TOP_B0) clean_synth
	$(ORFS_TOP_B0) VERILOG_FILES='$(B0_TOP_RTL)' synth

$(B0_TOP_RESULTS)/5_b0_grt.odb: $(B0_TOP_A0)/6_final.odb \
		flow/scripts/b0_nets.py flow/scripts/top_b0_eco.tcl flow/scripts/b0_spares.tcl flow/scripts/eco_common.tcl
	mkdir -p $(B0_TOP_LOGS) $(B0_TOP_REPORTS)
	set -o pipefail; $(OPENROAD) -python -exit flow/scripts/b0_nets.py top --odb $< --liberty $(B0_LIBERTY) \
	  --out $(B0_TOP_RESULTS)/5_b0_nets.tcl 2>&1 | tee $(B0_TOP_LOGS)/5_b0_nets.log
	$(ORFS_TOP_B0) run RUN_SCRIPT=flow/scripts/top_b0_eco.tcl RUN_LOG_NAME_STEM=5_b0 \
	  B0_SOURCE=$< B0_SOURCE_SPEF=$(B0_TOP_A0)/6_final.spef B0_NETS=$(abspath $(B0_TOP_RESULTS))/5_b0_nets.tcl

$(B0_TOP_RESULTS)/5_route.odb: $(B0_TOP_RESULTS)/5_b0_grt.odb flow/scripts/eco_route_changed.tcl
	$(call b0_route,$(ORFS_TOP_B0),$(B0_TOP_RESULTS),$(B0_TOP_LOGS),$(B0_TOP_ROUTE_END_ITER))
	cp $(B0_TOP_RESULTS)/5_b0_route.odb $@
	cp $(B0_TOP_A0)/6_final.sdc $(B0_TOP_RESULTS)/5_route.sdc

# The GDS takes in the B0 quadrant's
$(B0_TOP_RESULTS)/6_final.gds: $(B0_TOP_RESULTS)/5_route.odb $(B0_QUAD_RESULTS)/6_final.gds
	$(ORFS_TOP_B0) do-finish
	$(ORFS_TOP_B0) do-gds

b0-top: $(B0_TOP_RESULTS)/1_2_yosys.v $(B0_TOP_RESULTS)/6_final.gds

# Timing of both B0 levels at each corner, with the paths through the spare cells
B0_TIMING_TOP_TYPICAL := $(B0_TOP_SRAM_LIBS) $(abspath $(B0_QUAD_VIEWS))/aff_quad_typical.lib

b0-timing: $(B0_QUAD_RESULTS)/6_final.gds $(B0_TOP_RESULTS)/6_final.gds
	for corner in slow fast typical; do \
	  $(ORFS_QUAD_B0) run RUN_SCRIPT=flow/scripts/b0_timing.tcl RUN_LOG_NAME_STEM=6_b0_timing_$$corner \
	    B0_TIMING_CORNER=$$corner B0_TIMING_SDC=$(abspath constraints/aff_quad.func.sdc) > /dev/null || exit 1; \
	  $(ORFS_TOP_B0) run RUN_SCRIPT=flow/scripts/b0_timing.tcl RUN_LOG_NAME_STEM=6_b0_timing_$$corner \
	    B0_TIMING_CORNER=$$corner B0_TIMING_SDC=$(abspath constraints/aff_top.func.sdc) \
	    B0_TIMING_TYPICAL_LIBS='$(B0_TIMING_TOP_TYPICAL)' > /dev/null || exit 1; \
	done
	grep -h '^B0\|^clk at' $(B0_QUAD_LOGS)/6_b0_timing_*.log $(B0_TOP_LOGS)/6_b0_timing_*.log
