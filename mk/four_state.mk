# Four-state reset check

KIT_VERILOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
PLACED_NETLIST ?= $(BUILD_DIR)/placed.v
FOUR_STATE_NETLIST ?= $(PLACED_NETLIST)
FOUR_STATE_DIR ?= $(BUILD_DIR)/four_state

include tools/four_state.mk

.PHONY: four-state

# Write the placed netlist, unless the scan flush rules do
ifndef placed_netlist_rule
placed_netlist_rule := 1
$(PLACED_NETLIST): $(BUILD_DIR)/placed.odb scripts/scan_flush/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(pnr_command) scripts/scan_flush/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
endif

# Run the final netlist from the unknown state through reset
four-state: $(filter $(PLACED_NETLIST),$(FOUR_STATE_NETLIST))
	$(four_state_run)
