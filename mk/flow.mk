# Synthesis and layout through placement

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
include flow/config.mk

# Take the RTL files in the order that design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILELIST ?= $(BUILD_DIR)/rtl.f
SYNTH_PARAMETERS ?=
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) $(flow_tool_args)

SRAM_SOURCE_LEF = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_SOURCE_LIB = $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
CONSTRAINTS = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
FLOORPLAN_SCRIPTS = flow/config.mk doc/pin_order.rst $(addprefix flow/,clock_roots.tcl floorplan.tcl scan_swap.tcl macro_place.tcl tapcell.tcl pdn.tcl fastroute.tcl)
PLACE_SCRIPTS = flow/config.mk doc/pin_order.rst $(addprefix flow/,global_place.tcl groups.tcl release_groups.tcl scan_stitch.tcl pins.tcl padding.tcl)

.PHONY: synth floorplan place check-floorplan

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb

# Check the placed design on every call
place: $(BUILD_DIR)/placed.odb
	@ODB_FILE=$< CHECK_REPORT=$(BUILD_DIR)/placed_check_setup.txt $(pnr_command) flow/check_place.tcl \
	  > $(BUILD_DIR)/placed_check.log 2>&1 || { cat $(BUILD_DIR)/placed_check.log; exit 1; }
	@grep -E '^(Constraints|Placement|Macros|Supplies):' $(BUILD_DIR)/placed_check.log

# Rebuild a stage when the content of its inputs changes
# Each sum file is rewritten only when the digest of the stage's inputs and
# settings differs, so a stage reruns on content and not on dates.
define input_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Recompute the sums on every run
.PHONY: input_sums
input_sums:

# Make the run-time SRAM views
$(SRAM_VIEW_DIR)/$(SRAM_MASTER).lef: $(SRAM_SOURCE_LEF)
	@mkdir -p $(@D)
	awk '/DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

$(SRAM_VIEW_DIR)/$(SRAM_MASTER).lib: $(SRAM_SOURCE_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# List the RTL
$(RTL_FILELIST): input_sums
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD_DIR)/synth.sum: input_sums $(RTL_FILELIST) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	$(call input_sum,$(RTL_FILELIST) $(shell cat $(RTL_FILELIST) 2>/dev/null) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS),$(SYNTH_VERSION) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE_CELLS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	@echo "Synthesis of $(DESIGN_NAME) with $(NUM_CORES) threads"
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILELIST=$(RTL_FILELIST) SYNTH_DIR=$(BUILD_DIR) \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SDC_FILE=constraints/func.sdc \
	SYNTH_LIB_FILES='$(SLOW_LIB_FILES)' TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' \
	SYNTH_DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) \
	/usr/bin/time -f 'Synthesis took %e s, %M kB' $(synth_command) > $(BUILD_DIR)/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@grep -A7 '^cells' $(BUILD_DIR)/synth.log

# Read the functional constraints with scan_en free
$(FLOW_SDC_FILE): input_sums
	@mkdir -p $(@D)
	@printf 'set ::scan_enable_free 1\nsource constraints/func.sdc\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Floorplan, macros, taps, power grid and scan swap
$(BUILD_DIR)/floorplan.sum: input_sums $(BUILD_DIR)/synth.v $(FLOW_SDC_FILE)
	$(call input_sum,$(BUILD_DIR)/synth.v $(FLOW_SDC_FILE) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS),$(PNR_VERSION))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sum
	@mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	/usr/bin/time -f 'Floorplan took %e s, %M kB' $(orfs) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	ODB_FILE=$@ DEF_FILE=$(BUILD_DIR)/floorplan.def $(pnr_command) flow/write_def.tcl > /dev/null

# Global placement, scan stitch, pins, repair and detailed placement
$(BUILD_DIR)/placed.sum: input_sums $(BUILD_DIR)/floorplan.odb
	$(call input_sum,$(BUILD_DIR)/floorplan.odb $(PLACE_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.sum
	/usr/bin/time -f 'Placement took %e s, %M kB' $(orfs) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.sdc $(BUILD_DIR)/placed.sdc
	ODB_FILE=$@ DEF_FILE=$(BUILD_DIR)/placed.def $(pnr_command) flow/write_def.tcl > /dev/null
	ODB_FILE=$@ SDC_FILE=$(BUILD_DIR)/placed.sdc $(pnr_command) flow/report_timing.tcl > $(BUILD_DIR)/placed_timing.txt 2>&1
	-@sed -n '/^Setup at the slow corner/,/^Hold at the fast corner/p' $(BUILD_DIR)/placed_timing.txt | grep -E 'group|MET|VIOLATED|^wns|^tns'

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/placed.def --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(ADDITIONAL_LEFS)
