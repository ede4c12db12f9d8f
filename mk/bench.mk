# Testbench

BENCH_TOP := kotka_spi4_tb
BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/$(BENCH_TOP)
BENCH_FILES := $(shell cat tb/files.f)
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_RUNS := test=workload test=workload_one_sided test=workload_short_tx test=workload_spaced_tx test=workload_full_tx test=spacing test=latency test=dip4 test=dip4_burst \
  test=errors test=status_phase \
  test=packets test=credit test=one_channel test=dip2 test=resets \
  test=ring_reset_read test=reset_lock
BENCH_RUNS += test=rx_missing_eop
BENCH_RUNS += test=tx_sop_split
BENCH_PERIOD_NS := 10.288

# The kit's functional cell models stand behind the clock gate and clock mux wrappers
KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_KIT := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY=\#0 --top-module $(BENCH_TOP) -j 0 \
  --output-split 4000 --output-split-cfuncs 4000

.PHONY: bench bench-one bench-build bench-cases model-test

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_RTL) tb/files.f
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_KIT) $(BENCH_RTL) -f tb/files.f > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every run as sign-off does, from the project root, and the one-sided workload, which sign-off's list lacks
bench: $(BENCH_BINARY)
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | sed 's/[ =+]/_/g').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  printf '%-24s %-11s %6d ms\n' "$$run" "$${verdict:-BENCH FAIL}" $$milliseconds; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +$(RUN) +period_ns=$(BENCH_PERIOD_NS)

model-test:
	python3 model/kotka_spi4.py --self-test

# Regenerate the directed streams and expectations from the model
bench-cases:
	python3 tests/cases/make_cases.py

include tools/sim.mk
