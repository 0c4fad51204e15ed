# Stage keys and done files

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# Every stage has a key file, the hashes of its inputs' content. The key is rewritten only
# when a hash changes, so its date moves with content and never with a checkout. The stage
# itself is a done file that depends on its key and on the done file of the stage before.
# The key script runs while make expands the recipe, so that make -n runs it too and prints nothing.
.PHONY: FORCE stamps-adopt
FORCE:

# A stage's recipe is a variable of its own (STAGE_RECIPE names it), which the done file's rule
# runs and which the key takes in expanded, with the project's scripts that it runs or that
# they source. So an edit of a recipe alone reruns its stage and those after it.
%.key: FORCE
	+@$(shell mkdir -p $(@D))$(file >$@.recipe,$(if $(STAGE_RECIPE),$(call $(STAGE_RECIPE))))$(shell \
	  $(PYTHON) flow/scripts/stage_key.py $@ --files $(STAGE_INPUTS) --settings $(STAGE_SETTINGS) \
	  --commands $(STAGE_COMMANDS) --recipe $@.recipe)$(if $(filter 0,$(.SHELLSTATUS)),,$(error $@ failed))

# A done file is the stage's key as the stage started. The old one is removed first and
# the new one is moved into place after the stage's last command has passed, so a failed
# or stopped stage leaves none and runs again, even when its inputs are put back.
stage_begin = rm -f $@ && cp $(basename $@).key $@.part
stage_end = mv $@.part $@

# One detailed router at a time, since each takes 17 to 24 GB of the machine's 47 and
# make signoff runs steps side by side. A step waits here for the lock.
ROUTER_LOCK = flock $(abspath build)/router.lock

# Installation
# The first stage of each level depends on it. The kit's cell libraries and GDS are
# left out for their size. They change only with a new installation, which shows in
# the tools' versions and the flow's scripts. KLayout's version is a setting of the
# GDS stages alone, since nothing before them needs KLayout.
FLOW_KEY := build/flow.key
SIGNOFF_SDC := /opt/signoff/sdc.tcl

$(FLOW_KEY): STAGE_INPUTS = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util \
	$(filter-out %/lib %/gds,$(wildcard $(FLOW_HOME)/platforms/asap7/*)) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib) \
	$(SIGNOFF_SDC)
$(FLOW_KEY): STAGE_COMMANDS = '$(OPENROAD) -version' 'yosys -V'

# Stamps for a tree that was built before stages had keys. Every stage whose result
# exists and that has no done file is taken as built from this checkout's inputs, so
# run it once, and only on a tree that was built from the same inputs.
STAGE_RESULTS :=

stamps-adopt:
	$(MAKE) --no-print-directory --silent $(FLOW_KEY) $(foreach pair,$(STAGE_RESULTS),$(firstword $(subst :, ,$(pair))).key)
	@for pair in $(STAGE_RESULTS); do \
	  stage=$${pair%%:*}; result=$${pair#*:}; \
	  if [ -e $$result ] && [ ! -e $$stage.done ]; then cp $$stage.key $$stage.done; echo "adopted $$stage"; fi; \
	done
