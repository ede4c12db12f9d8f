# Routing, filler, GDS

ROUTE_SCRIPTS = flow/config.mk $(addprefix flow/,fastroute.tcl global_route.tcl antenna.tcl padding.tcl)
ECO_SCRIPTS = flow/config.mk flow/clock.mk $(addprefix flow/,eco.tcl load_corners.tcl fastroute.tcl global_route.tcl padding.tcl)
FINAL_SCRIPTS = flow/config.mk scripts/gds_pins.py

.PHONY: groute route eco final

export GROUTE_SPEF_DIR = $(abspath $(BUILD_DIR))/groute_spef

groute: $(BUILD_DIR)/groute.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.gds

# Global route, repair on its parasitics and antenna repair
$(BUILD_DIR)/groute.sum: input_sums $(BUILD_DIR)/cts.odb
	$(call input_sum,$(BUILD_DIR)/cts.odb $(ROUTE_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION))

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.sum
	@mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD_DIR)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	/usr/bin/time -f 'Global route took %e s, %M kB' $(orfs) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(BUILD_DIR)/groute.sdc
	cp $(ORFS_RESULTS)/route.guide $(BUILD_DIR)/groute.guide
	ODB_FILE=$@ DEF_FILE=$(BUILD_DIR)/groute.def $(pnr_command) flow/write_def.tcl > /dev/null

# Detailed route and filler cells
$(BUILD_DIR)/routed.sum: input_sums $(BUILD_DIR)/groute.odb
	$(call input_sum,$(BUILD_DIR)/groute.odb $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/routed.sum
	cp $(BUILD_DIR)/groute.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(BUILD_DIR)/groute.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	cp $(BUILD_DIR)/groute.guide $(ORFS_RESULTS)/route.guide
	/usr/bin/time -f 'Detailed route took %e s, %M kB' $(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(BUILD_DIR)/routed.sdc

# Scripted ECO on the routed database
$(BUILD_DIR)/eco.sum: input_sums $(BUILD_DIR)/routed.odb
	$(call input_sum,$(BUILD_DIR)/routed.odb $(ECO_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sum
	ODB_FILE=$(BUILD_DIR)/routed.odb OUTPUT_ODB=$@ ECO_DRC_REPORT=$(BUILD_DIR)/eco_drc.rpt \
	  /usr/bin/time -f 'ECO took %e s, %M kB' $(pnr_command) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	@grep -E '^ECO:|Number of violations|took' $(BUILD_DIR)/eco.log | tail -3

# Final database, netlist and GDS with pins on the drawing layers
$(BUILD_DIR)/final.sum: input_sums $(BUILD_DIR)/eco.odb
	$(call input_sum,$(BUILD_DIR)/eco.odb $(FINAL_SCRIPTS) $(ADDITIONAL_GDS),$(PNR_VERSION))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.sum
	cp $(BUILD_DIR)/eco.odb $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD_DIR)/routed.sdc $(ORFS_RESULTS)/5_route.sdc
	/usr/bin/time -f 'Finishing took %e s, %M kB' $(orfs) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(BUILD_DIR)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(BUILD_DIR)/final.v
	python3 scripts/gds_pins.py $(ORFS_RESULTS)/6_final.gds $@

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.gds
