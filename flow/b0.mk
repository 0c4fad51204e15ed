# B0 respin: the frozen A0 sources with the patches of eco/b0, in a copy under build/b0

PYTHON ?= python3
B0_DIR := build/b0
B0_PATCHES := eco/b0/quad.patch eco/b0/quad_cases.patch eco/b0/top.patch
B0_SOURCES := $(wildcard rtl/*/*.sv tb/*.sv model/*.py tests/cases/*)
B0_PATCH := patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch
# The copy's key and done file stay outside build/b0, which the copy's rule removes first.
B0_STAMPS := build/b0_stamps

.PHONY: b0-rtl b0-cases b0-bench b0-bench-quad b0-bench-top b0-mutants-quad b0-mutants-top

b0-rtl: $(B0_STAMPS)/patched.done

# The patches go on in this order and must match exactly. The patched model then writes the cases again, and
# they must equal the patched ones.
$(B0_STAMPS)/patched.key: STAGE_INPUTS = $(B0_PATCHES) $(B0_SOURCES) flow/b0.mk

define recipe_b0_patched
rm -rf $(B0_DIR)
mkdir -p $(B0_DIR)
cp -r rtl tb model tests $(B0_DIR)/
for file in $(abspath $(B0_PATCHES)); do \
	echo "applying $$file"; \
	$(B0_PATCH) -d $(B0_DIR) -i $$file || exit 1; \
done
$(PYTHON) $(B0_DIR)/model/aff_model.py --folder $(B0_DIR)/written > /dev/null
for file in $(B0_DIR)/written/*; do cmp $$file $(B0_DIR)/tests/cases/$${file##*/} || exit 1; done
rm -rf $(B0_DIR)/written
touch $(B0_DIR)/patched
endef
$(B0_STAMPS)/patched.key: STAGE_RECIPE = recipe_b0_patched

$(B0_STAMPS)/patched.done: $(B0_STAMPS)/patched.key
	$(stage_begin)
	$(recipe_b0_patched)
	$(stage_end)

$(B0_DIR)/patched: $(B0_STAMPS)/patched.done ;

STAGE_RESULTS += $(B0_STAMPS)/patched:$(B0_DIR)/patched

# Writes eco/b0/quad_cases.patch again: the cases of the model in quad.patch against the A0 cases
b0-cases:
	rm -rf build/b0_cases
	mkdir -p build/b0_cases/a build/b0_cases/b
	cp -r tests build/b0_cases/a/
	cp -r rtl tb model tests build/b0_cases/b/
	$(B0_PATCH) -d build/b0_cases/b -i $(CURDIR)/eco/b0/quad.patch
	$(PYTHON) build/b0_cases/b/model/aff_model.py --folder build/b0_cases/b/tests/cases
	cd build/b0_cases && { diff -ruN a/tests b/tests > cases.diff; test $$? -le 1; }
	{ echo "Quadrant bench cases written by the model of quad.patch (make b0-cases); do not edit"; \
		sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' build/b0_cases/cases.diff; } > eco/b0/quad_cases.patch

# Bench checks of B0, on the patched copy
b0-bench: b0-bench-quad b0-bench-top

b0-bench-quad: b0-rtl
	$(SIGNOFF) run signoff/aff_quad_b0.toml --only lock,design,bench,coverage --out $(CHECK_OUT)/b0_bench_quad

b0-bench-top: b0-rtl
	$(SIGNOFF) run signoff/aff_top_b0.toml --only lock,design,bench,coverage --out $(CHECK_OUT)/b0_bench_top

b0-mutants-quad: b0-rtl
	$(SIGNOFF) run signoff/aff_quad_b0.toml --only mutants --out $(CHECK_OUT)/b0_mutants_quad

b0-mutants-top: b0-rtl
	$(SIGNOFF) run signoff/aff_top_b0.toml --only mutants --out $(CHECK_OUT)/b0_mutants_top
