# Hand-off views and the A0 to B0 layer comparison

FLOW_HOME ?= /opt/orfs/flow
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PYTHON_EXE ?= python3

# Revisions
# A0 is the timing ECO's variant of each level and B0 the metal-only respin's. make handoff
# writes A0, make handoff-b0 writes B0. The databases are named by absolute path, so that
# no rule of the flow rebuilds them from here.
HANDOFF_REVISION ?= a0
HANDOFF_VARIANT_a0 := eco
HANDOFF_VARIANT_b0 := b0
HANDOFF_VARIANT = $(HANDOFF_VARIANT_$(HANDOFF_REVISION))
HANDOFF_QUAD_RESULTS ?= build/aff_quad/results/asap7/aff_quad/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS ?= build/aff_top/results/asap7/aff_top/$(HANDOFF_VARIANT)
HANDOFF_QUAD_SOURCE := $(abspath $(HANDOFF_QUAD_RESULTS))
HANDOFF_TOP_SOURCE := $(abspath $(HANDOFF_TOP_RESULTS))

HANDOFF_CORES ?= 4
HANDOFF_OUT := build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_QUAD := $(HANDOFF_OUT)/aff_quad_$(HANDOFF_REVISION)
HANDOFF_TOP := $(HANDOFF_OUT)/aff_top_$(HANDOFF_REVISION)
HANDOFF_CORNERS := slow typical fast
HANDOFF_SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)

handoff_files = $(addprefix $(1)/$(2),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
	_$(corner).spef) _func.sdc _shift.sdc)
HANDOFF_QUAD_FILES := $(call handoff_files,$(HANDOFF_QUAD),aff_quad)
HANDOFF_TOP_FILES := $(call handoff_files,$(HANDOFF_TOP),aff_top)

# Every session reads the routed database from its variant's results and logs into the
# hand-off work folder.
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(HANDOFF_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
HANDOFF_ORFS_QUAD = $(HANDOFF_ORFS) DESIGN_CONFIG=flow/aff_quad/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/aff_quad_$(HANDOFF_REVISION) RESULTS_DIR=$(HANDOFF_QUAD_SOURCE)
HANDOFF_ORFS_TOP = $(HANDOFF_ORFS) DESIGN_CONFIG=flow/aff_top/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/aff_top_$(HANDOFF_REVISION) RESULTS_DIR=$(HANDOFF_TOP_SOURCE) \
	QUAD_LEF=$(abspath $(HANDOFF_QUAD)/aff_quad.lef) \
	QUAD_LIB_SLOW=$(abspath $(HANDOFF_QUAD)/aff_quad_slow.lib) \
	QUAD_LIB_FAST=$(abspath $(HANDOFF_QUAD)/aff_quad_fast.lib)

.PHONY: handoff handoff-b0 handoff-quad handoff-top

handoff: handoff-quad handoff-top

handoff-b0:
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b0

handoff-quad: $(HANDOFF_QUAD_FILES)
handoff-top: $(HANDOFF_TOP_FILES)

# Quadrant
# The Liberty views, the LEF and the netlist come from quad_views.tcl, as for the top's flow.
# The kit has one set of extraction rules, so each corner's SPEF is a copy of the one extraction.
$(HANDOFF_QUAD_FILES) &: $(HANDOFF_QUAD_SOURCE)/6_final.odb flow/scripts/quad_views.tcl \
		flow/scripts/handoff_sdc.tcl $(QUAD_SDC)
	mkdir -p $(HANDOFF_QUAD) $(HANDOFF_WORK)
	cp $(HANDOFF_QUAD_SOURCE)/6_final.gds $(HANDOFF_QUAD)/aff_quad.gds
	grep -v '^set_driving_cell' $(HANDOFF_QUAD_SOURCE)/6_final.sdc > $(HANDOFF_WORK)/aff_quad_$(HANDOFF_REVISION)_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s); \
	  cp $(HANDOFF_QUAD_SOURCE)/6_final.spef $(HANDOFF_QUAD)/aff_quad_$$corner.spef; \
	  $(HANDOFF_ORFS_QUAD) run RUN_SCRIPT=flow/scripts/quad_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    QUAD_VIEW_CORNER=$$corner QUAD_VIEWS=$(abspath $(HANDOFF_QUAD)) \
	    QUAD_VIEW_SDC=$(abspath $(HANDOFF_WORK))/aff_quad_$(HANDOFF_REVISION)_views.sdc > /dev/null || exit 1; \
	  echo "aff_quad_$(HANDOFF_REVISION) $$corner view: $$(( $$(date +%s) - start )) s"; \
	done
	for mode in func shift; do \
	  start=$$(date +%s); \
	  $(HANDOFF_ORFS_QUAD) run RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MACRO_LIBS='$(word 1,$(HANDOFF_SRAM_LIBS))' HANDOFF_SDC=$(abspath constraints/aff_quad.$$mode.sdc) \
	    HANDOFF_SDC_OUT=$(abspath $(HANDOFF_QUAD))/aff_quad_$$mode.sdc > /dev/null || exit 1; \
	  echo "aff_quad_$(HANDOFF_REVISION) $$mode SDC: $$(( $$(date +%s) - start )) s"; \
	done
	for file in $(HANDOFF_QUAD_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# Top
# The top is timed against the quadrant's views of the same revision.
$(HANDOFF_TOP_FILES) &: $(HANDOFF_TOP_SOURCE)/6_final.odb $(HANDOFF_QUAD_FILES) flow/scripts/top_views.tcl \
		flow/scripts/handoff_sdc.tcl constraints/aff_top.func.sdc constraints/aff_top.shift.sdc
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	cp $(HANDOFF_TOP_SOURCE)/6_final.gds $(HANDOFF_TOP)/aff_top.gds
	grep -v '^set_driving_cell' $(HANDOFF_TOP_SOURCE)/6_final.sdc > $(HANDOFF_WORK)/aff_top_$(HANDOFF_REVISION)_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s); \
	  cp $(HANDOFF_TOP_SOURCE)/6_final.spef $(HANDOFF_TOP)/aff_top_$$corner.spef; \
	  $(HANDOFF_ORFS_TOP) run RUN_SCRIPT=flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TOP_VIEW_CORNER=$$corner TOP_VIEWS=$(abspath $(HANDOFF_TOP)) \
	    VIEW_MACRO_LIBS='$(HANDOFF_SRAM_LIBS) $(abspath $(HANDOFF_QUAD))/aff_quad_CORNER.lib' \
	    TOP_VIEW_SDC=$(abspath $(HANDOFF_WORK))/aff_top_$(HANDOFF_REVISION)_views.sdc > /dev/null || exit 1; \
	  echo "aff_top_$(HANDOFF_REVISION) $$corner view: $$(( $$(date +%s) - start )) s"; \
	done
	for mode in func shift; do \
	  start=$$(date +%s); \
	  $(HANDOFF_ORFS_TOP) run RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    VIEW_MACRO_LIBS='$(HANDOFF_SRAM_LIBS) $(abspath $(HANDOFF_QUAD))/aff_quad_CORNER.lib' \
	    HANDOFF_SDC=$(abspath constraints/aff_top.$$mode.sdc) \
	    HANDOFF_SDC_OUT=$(abspath $(HANDOFF_TOP))/aff_top_$$mode.sdc > /dev/null || exit 1; \
	  echo "aff_top_$(HANDOFF_REVISION) $$mode SDC: $$(( $$(date +%s) - start )) s"; \
	done
	for file in $(HANDOFF_TOP_FILES); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# Layer comparison
# Every layer below M1 must be the same in A0 and B0. On 3 threads the XOR takes about
# a minute for the quadrant and 9 minutes for the top, at 1.4 GB.
LAYER_COMPARE_OUT := build/check
LAYER_COMPARE_THREADS ?= 3
LAYER_COMPARE_QUAD_A0 ?= build/aff_quad/results/asap7/aff_quad/eco/6_final.gds
LAYER_COMPARE_QUAD_B0 ?= build/aff_quad/results/asap7/aff_quad/b0/6_final.gds
LAYER_COMPARE_TOP_A0 ?= build/aff_top/results/asap7/aff_top/eco/6_final.gds
LAYER_COMPARE_TOP_B0 ?= build/aff_top/results/asap7/aff_top/b0/6_final.gds

.PHONY: layer-compare layer-compare-quad layer-compare-top

layer-compare: layer-compare-quad layer-compare-top

layer-compare-quad:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/scripts/layer_compare.py --a $(LAYER_COMPARE_QUAD_A0) \
	  --b $(LAYER_COMPARE_QUAD_B0) --threads $(LAYER_COMPARE_THREADS) --report $(LAYER_COMPARE_OUT)/layer_compare_quad.txt

layer-compare-top:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/scripts/layer_compare.py --a $(LAYER_COMPARE_TOP_A0) \
	  --b $(LAYER_COMPARE_TOP_B0) --threads $(LAYER_COMPARE_THREADS) --report $(LAYER_COMPARE_OUT)/layer_compare_top.txt
