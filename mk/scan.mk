# Scan shift simulation

PLACED_NETLIST ?= $(BUILD_DIR)/placed.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_FLUSH_DIR ?= $(BUILD_DIR)/scan_flush
SCAN_CLOCK_TREE_ROOTS ?= u_clock_reset.u_*_gate.u_cell u_clock_reset.u_*_mux.u_cell
SCAN_FLUSH_THREADS ?= 4

.PHONY: scan-flush

# Write the placed netlist, unless the four-state rules do
ifndef placed_netlist_rule
placed_netlist_rule := 1
$(PLACED_NETLIST): $(BUILD_DIR)/placed.odb scripts/scan_flush/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(pnr_command) scripts/scan_flush/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
endif

# Shift a pattern through every chain of the netlist
scan-flush: $(filter $(PLACED_NETLIST),$(SCAN_NETLIST))
	@SCAN_FLUSH_THREADS=$(SCAN_FLUSH_THREADS) SCAN_CLOCK_TREE_ROOTS='$(SCAN_CLOCK_TREE_ROOTS)' \
	  scripts/scan_flush/scan_flush.sh $(SCAN_NETLIST) $(SCAN_FLUSH_DIR)
