# Simulator runs of the testbench

BENCH_SIMULATOR ?= poppy
BENCH_SIM_SEED ?= 1
BENCH_SIM_THREADS ?= 4
BENCH_SIM_DIR := $(BENCH_DIR)/sim

.PHONY: bench-sim

# Run every run in the four-state simulator; a run passes on its own verdict line
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_SIM_DIR)/$$(echo $$run | sed 's/[ =+]/_/g').log; \
	  start=$$(date +%s); \
	  $(BENCH_SIMULATOR) sim -DFUNCTIONAL '-DUNIT_DELAY=#0' --timescale 1ns/1ps --top $(BENCH_TOP) \
	    --seed $(BENCH_SIM_SEED) --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) \
	    --cache $(BENCH_SIM_DIR)/cache $(BENCH_KIT) $(BENCH_RTL) -f tb/files.f \
	    +$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  printf '%-20s %-11s %4d s\n' "$$run" "$${verdict:-BENCH FAIL}" $$(( $$(date +%s) - start )); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status
