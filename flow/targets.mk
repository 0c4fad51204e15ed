# Targets that sign-off does not measure, and flat timing across the levels

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
TARGETS_THREADS := 4
TARGETS_OUT := build/check

# Each level's final layout. TARGETS_STAGE=3_place checks the placed one while the flow is not finished.
TARGETS_STAGE ?= 6_final
# The final databases are those of the timing ECOs, earlier stages the base variant's
ifeq ($(TARGETS_STAGE),6_final)
TARGETS_VARIANT := eco
else
TARGETS_VARIANT := base
endif
TARGETS_QUAD_RESULTS := build/aff_quad/results/asap7/aff_quad/$(TARGETS_VARIANT)
TARGETS_QUAD_FLOORPLAN := build/aff_quad/results/asap7/aff_quad/base/2_floorplan.odb
TARGETS_TOP_RESULTS := build/aff_top/results/asap7/aff_top/$(TARGETS_VARIANT)

.PHONY: targets targets-quad targets-top flat-timing

targets: targets-quad targets-top flat-timing

targets-quad: $(TARGETS_QUAD_RESULTS)/$(TARGETS_STAGE).odb $(TARGETS_QUAD_FLOORPLAN)
	mkdir -p $(TARGETS_OUT)
	$(OPENROAD) -python -exit flow/scripts/targets.py quad --odb $< \
	  --floorplan $(TARGETS_QUAD_FLOORPLAN) \
	  --sdc constraints/aff_quad.func.sdc constraints/aff_quad.shift.sdc > $(TARGETS_OUT)/targets_quad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(TARGETS_OUT)/targets_quad.log; exit $$status

targets-top: $(TARGETS_TOP_RESULTS)/$(TARGETS_STAGE).odb
	mkdir -p $(TARGETS_OUT)
	$(OPENROAD) -python -exit flow/scripts/targets.py top --odb $< \
	  --sdc constraints/aff_top.func.sdc constraints/aff_top.shift.sdc > $(TARGETS_OUT)/targets_top.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(TARGETS_OUT)/targets_top.log; exit $$status

# Flat timing
# The quadrant's routed netlist and its SPEF of each corner come from its views. The top's SPEF is
# extracted here from its final database, with the kit's one set of extraction rules for both corners.
FLAT_OUT := $(TARGETS_OUT)/flat
FLAT_QUAD_VIEWS ?= build/aff_quad/views
FLAT_QUAD_NETLIST ?= $(FLAT_QUAD_VIEWS)/aff_quad.v
FLAT_QUAD_SPEF_PATTERN ?= $(FLAT_QUAD_VIEWS)/aff_quad_CORNER.spef
FLAT_TOP_NETLIST ?= $(TARGETS_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_OUT)/aff_top.spef
FLAT_RUNS ?= func:slow func:fast shift:slow shift:fast

# Liberty of each corner as the top's flow reads it, without the quadrant's own view. The kit's
# clock gates are read from copies in FLAT_OUT without the condition on their clock arc
# (flat_liberty.py says why), as the top's sign-off reads them.
flat_setting = $(shell make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/aff_top/config.mk \
	print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
FLAT_LIBERTY_slow = $(call flat_setting,WC_NLDM_LIB_FILES) $(call flat_setting,SRAM_LIBS)
FLAT_LIBERTY_fast = $(call flat_setting,BC_NLDM_LIB_FILES) $(call flat_setting,SRAM_LIBS)

$(FLAT_OUT)/aff_top.spef: $(TARGETS_TOP_RESULTS)/6_final.odb
	mkdir -p $(FLAT_OUT)
	printf '%s\n' 'read_db $<' 'define_process_corner -ext_model_index 0 X' \
	  'extract_parasitics -ext_model_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules' 'write_spef $@' \
	  | $(OPENROAD) -no_splash -threads $(TARGETS_THREADS) -exit > $(FLAT_OUT)/aff_top_spef.log 2>&1
	test -s $@

flat-timing: $(FLAT_TOP_SPEF) $(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST) \
		$(foreach corner,slow fast,$(subst CORNER,$(corner),$(FLAT_QUAD_SPEF_PATTERN)))
	mkdir -p $(FLAT_OUT)
	failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_OUT)/$${mode}_$${corner}.log; \
	  if [ $$corner = slow ]; then liberty='$(FLAT_LIBERTY_slow)'; else liberty='$(FLAT_LIBERTY_fast)'; fi; \
	  liberty=$$(python3 flow/scripts/flat_liberty.py $(FLAT_OUT)/liberty_$$corner $$liberty) || { failed=1; continue; }; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_SDC=constraints/aff_top.$$mode.sdc \
	  FLAT_QUAD_NETLIST=$(FLAT_QUAD_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_QUAD_SPEF=$$(echo $(FLAT_QUAD_SPEF_PATTERN) | sed "s/CORNER/$$corner/") \
	    $(STA) -no_splash -threads $(TARGETS_THREADS) -exit flow/scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -E '^(PASS|FAIL|note|flat timing)' $$log; \
	  grep -q "^flat timing $$mode $$corner: passed" $$log || failed=1; \
	done; \
	exit $$failed
