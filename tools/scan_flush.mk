# Scan shift simulation

SCAN_FLUSH_SIMULATOR ?= poppy

# Shift the traced chains with the kit's functional cell models
# Every flop starts unknown, so a chain that passes has also flushed out the
# unknown state.
define scan_flush_run
	@echo "Scan flush: simulating $(SCAN_NETLIST) with $(SCAN_FLUSH_THREADS) threads"
	@start=$$(date +%s); \
	{ $(SCAN_FLUSH_SIMULATOR) sim -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#0' --timescale 1ns/1ps \
	    --threads $(SCAN_FLUSH_THREADS) --build-threads $(SCAN_FLUSH_THREADS) --top scan_flush_tb \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SCAN_SRAM_MODEL) $(SCAN_NETLIST) \
	    scripts/scan_flush/scan_flush_tb.sv $$(cat $(SCAN_FLUSH_DIR)/chains.args) 2>&1; \
	  echo $$? > $(SCAN_FLUSH_DIR)/status; } | tee $(SCAN_FLUSH_DIR)/run.log | grep '^Scan flush'; \
	status=$$(cat $(SCAN_FLUSH_DIR)/status); \
	echo "Scan flush: simulated in $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ "$$status" = 0 ] && grep -q '^Scan flush: shift passed$$' $(SCAN_FLUSH_DIR)/run.log; \
	then echo PASS; else echo FAIL; exit 1; fi
endef
