# Both testbenches at another region count, on copies of the RTL; outside sign-off and CI

PYTHON ?= python3
BENCH_REGIONS ?= 48
BENCH_REGIONS_JOBS ?= 3
BENCH_REGIONS_OUT := build/check/regions$(BENCH_REGIONS)_bench

.PHONY: bench-regions48

bench-regions48:
	$(PYTHON) flow/scripts/regions_bench.py --regions $(BENCH_REGIONS) --jobs $(BENCH_REGIONS_JOBS) \
	  --out $(BENCH_REGIONS_OUT)
