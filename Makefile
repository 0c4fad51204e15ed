# AFF build and check targets

SIGNOFF ?= signoff
CHECK_OUT := build/check

.PHONY: all help bench bench-quad bench-top check-regions mutants-quad mutants-top early-quad early-top ci signoff

all: help

help:
	@echo "make bench         sign-off bench checks (lock, design, bench) at both levels"
	@echo "make model         Murphi models of the bank pipeline and the AXI handshake"
	@echo "make check-regions one REGIONS in the quadrant, the top and the top bench"
	@echo "make prove-mutants proofs and checks for the top's mutants 90, 91, 101 and 109 (90, 91, 102 and 110 of the current draw)"
	@echo "make quad-place    quadrant: synthesis, floorplan and placement"
	@echo "make top-place     top: synthesis, floorplan and placement"
	@echo "make ci            what CI runs"
	@echo "make signoff       both levels to GDS, sign-off and the project's own checks (hours)"

# Bench checks

bench: bench-quad bench-top

bench-quad:
	$(SIGNOFF) run signoff/aff_quad.toml --only lock,design,bench,coverage --out $(CHECK_OUT)/bench_quad

bench-top:
	$(SIGNOFF) run signoff/aff_top.toml --only lock,design,bench,coverage --out $(CHECK_OUT)/bench_top

check-regions:
	python3 flow/scripts/check_regions.py

mutants-quad:
	$(SIGNOFF) run signoff/aff_quad.toml --only mutants --out $(CHECK_OUT)/mutants_quad

mutants-top:
	$(SIGNOFF) run signoff/aff_top.toml --only mutants --out $(CHECK_OUT)/mutants_top

# Early constraint checks

early-quad: quad-place
	$(SIGNOFF) run signoff/aff_quad.toml --early $(QUAD_PLACED_ODB) --out $(CHECK_OUT)/early_quad

early-top: top-synth
	$(SIGNOFF) run signoff/aff_top.toml --early $(TOP_SYNTH_V) --out $(CHECK_OUT)/early_top

ci:
	bash flow/scripts/ci_steps.sh

# Outside CI: rebuilds both levels to GDS and runs sign-off and the project checks
signoff:
	bash flow/scripts/signoff_steps.sh

include model/Makefile.inc
include flow/stages.mk
include flow/Makefile.inc
include flow/top.mk
include flow/checks.mk
include flow/targets.mk
include flow/handoff.mk
include flow/regions.mk
include flow/b0.mk
include flow/proofs.mk
include flow/b0_eco.mk
