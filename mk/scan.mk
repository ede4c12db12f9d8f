# Scan shift simulation

PLACED_NETLIST ?= $(BUILD_DIR)/placed.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_FLUSH_DIR ?= $(BUILD_DIR)/scan_flush
SCAN_CLOCK_TREE_ROOTS ?= u_clock_reset.u_*_gate.u_cell u_clock_reset.u_*_mux.u_cell
SCAN_FLUSH_THREADS ?= 4
SCAN_SRAM_MODEL ?= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

include tools/scan_flush.mk

.PHONY: scan-flush

# Write the placed netlist, unless the four-state rules do
ifndef placed_netlist_rule
placed_netlist_rule := 1
$(PLACED_NETLIST): $(BUILD_DIR)/placed.odb scripts/scan_flush/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(pnr_command) scripts/scan_flush/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
endif

# Trace every chain of the netlist, then shift a pattern through each
scan-flush: $(filter $(PLACED_NETLIST),$(SCAN_NETLIST))
	@mkdir -p $(SCAN_FLUSH_DIR)
	@test -s $(SCAN_NETLIST) || { echo "Scan flush: missing $(SCAN_NETLIST)"; echo FAIL; exit 1; }
	@python3 scripts/scan_flush/trace_chains.py --netlist $(SCAN_NETLIST) \
	  $(addprefix --clock-root ,$(SCAN_CLOCK_TREE_ROOTS)) --args $(SCAN_FLUSH_DIR)/chains.args \
	  || { echo FAIL; exit 1; }
	$(scan_flush_run)
