# Four-state reset simulation

FOUR_STATE_SIMULATOR ?= poppy
FOUR_STATE_THREADS ?= 4

# Run the netlist from the unknown state with the kit's functional cell models
# The specify blocks are left out, so that every cell switches at once and
# the result depends on the logic alone.
define four_state_run
	@mkdir -p $(FOUR_STATE_DIR)
	@test -s $(FOUR_STATE_NETLIST) || { echo "Four-state: missing $(FOUR_STATE_NETLIST)"; echo FAIL; exit 1; }
	@echo "Four-state: simulating $(FOUR_STATE_NETLIST) with $(FOUR_STATE_THREADS) threads"
	@start=$$(date +%s); \
	{ $(FOUR_STATE_SIMULATOR) sim -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#0' --timescale 1ns/1ps \
	    --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) --top four_state_tb \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(FOUR_STATE_NETLIST) \
	    -f tests/four_state/files.f 2>&1; \
	  echo $$? > $(FOUR_STATE_DIR)/status; } | tee $(FOUR_STATE_DIR)/sim.log | grep -v -x -E 'PASS|FAIL'; \
	status=$$(cat $(FOUR_STATE_DIR)/status); \
	echo "Four-state: simulated in $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ "$$status" = 0 ] && grep -q -x PASS $(FOUR_STATE_DIR)/sim.log && ! grep -q -x FAIL $(FOUR_STATE_DIR)/sim.log; \
	then echo PASS; else echo FAIL; exit 1; fi
endef
