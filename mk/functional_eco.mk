# Release 1.2: functional ECO on the routed layout of release 1.1

include flow/patch.mk

ECO_DIR = build/$(DESIGN_NAME)_eco
ECO_TREE = $(ECO_DIR)/tree
ECO_SYNTH_DIR = $(abspath $(ECO_DIR))/synth
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
# Give ECO_SIGNOFF_ARGS=--record for the run whose figures the README cites
ECO_SIGNOFF_ARGS ?=
ECO_PATCH_SCRIPTS = flow/config.mk flow/patch.mk $(addprefix flow/,patch_eco.tcl patch_route.tcl patch_finish.tcl \
  load_corners.tcl fastroute.tcl global_route.tcl padding.tcl) $(wildcard scripts/eco/*.py)
ECO_CHECKS = eco-floorplan eco-clocks eco-scan-flush eco-four-state

eco_files = ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl ECO_ROUTE_LIST=$(ECO_DIR)/route_nets.txt \
  ECO_CELL_LIST=$(ECO_DIR)/new_cells.txt ECO_START_SPEF=$(ECO_DIR)/start.spef \
  ECO_PATCHED_ODB=$(ECO_DIR)/patched.odb ECO_PATCHED_DEF=$(ECO_DIR)/patched.def \
  ECO_ROUTED_DEF=$(ECO_DIR)/routed_nets.def ECO_SPLICED_DEF=$(ECO_DIR)/spliced.def \
  ECO_SPEF=$(ECO_DIR)/eco.spef ECO_DRC_REPORT=$(ECO_DIR)/eco_drc.rpt \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
ECO_ORFS_RESULTS = $(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

.PHONY: eco-tree eco-synth eco-layout signoff-eco eco-checks eco-views $(ECO_CHECKS)

eco-tree: $(ECO_DIR)/tree.sum
eco-synth: $(ECO_SYNTH_DIR)/synth.v
eco-layout: $(ECO_DIR)/final.gds

# Copy the committed tree and apply the patches
$(ECO_DIR)/tree.sum: input_sums
	$(call input_sum,$(ECO_PATCHES),$(shell git rev-parse HEAD^{tree}))

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; patch -d $(ECO_TREE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco/design_json.py $(ECO_TREE) $(ECO_DIR)/design.json
	touch $@

# Synthesize the patched RTL with the release's script
$(ECO_SYNTH_DIR)/synth.v: $(ECO_DIR)/tree.done
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth BUILD_DIR=$(ECO_SYNTH_DIR) NUM_CORES=$(NUM_CORES)

# Find the patch: changed registers, their new cones and the gates left dead
$(ECO_DIR)/patch.tcl: $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def $(ECO_SYNTH_DIR)/synth.v $(ECO_SIGNOFF_CONFIG) \
  $(wildcard scripts/eco/*.py)
	python3 scripts/eco/find_patch.py --old $(BUILD_DIR)/final.v --new $(ECO_SYNTH_DIR)/synth.v \
	  --def $(BUILD_DIR)/final.def --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS) \
	  --work $(ECO_DIR)/prove --out $(ECO_DIR)/patch.json --tcl $@ | tee $(ECO_DIR)/patch.log | grep -v '^  changed'
	python3 scripts/eco/check_except.py $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/patch.json

# The released database comes with the release's GDS
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.gds

# Edit, place and size on the released database, then route the changed nets
# around the released wiring and finish the layout
$(ECO_DIR)/eco.sum: input_sums $(BUILD_DIR)/final.odb $(ECO_DIR)/patch.tcl
	$(call input_sum,$(BUILD_DIR)/final.odb $(ECO_DIR)/patch.tcl $(ECO_PATCH_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	ODB_FILE=$(BUILD_DIR)/final.odb $(eco_files) \
	  /usr/bin/time -f 'ECO edits took %e s, %M kB' $(pnr_command) flow/patch_eco.tcl > $(ECO_DIR)/edit.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/edit.log; exit 1; }
	@grep -E '^ECO|took' $(ECO_DIR)/edit.log
	$(eco_files) /usr/bin/time -f 'ECO routing took %e s, %M kB' $(pnr_command) flow/patch_route.tcl \
	  > $(ECO_DIR)/route.log 2>&1 || { grep -E 'ERROR|Error' $(ECO_DIR)/route.log | head; exit 1; }
	@grep -E '^ECO|took' $(ECO_DIR)/route.log
	python3 scripts/eco/splice_routes.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_nets.def \
	  $(ECO_DIR)/route_nets.txt.routed $(ECO_DIR)/spliced.def
	$(eco_files) OUTPUT_ODB=$@ /usr/bin/time -f 'ECO finish took %e s, %M kB' $(pnr_command) flow/patch_finish.tcl \
	  > $(ECO_DIR)/finish.log 2>&1 || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	@grep -E '^ECO|DRT-0199|ANT-000|worst slack|took' $(ECO_DIR)/finish.log

# Final database, netlist and GDS, as the release's were made
$(ECO_DIR)/final.gds: $(ECO_DIR)/eco.odb $(BUILD_DIR)/routed.sdc
	@mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_DIR)/eco.odb $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(BUILD_DIR)/routed.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	/usr/bin/time -f 'ECO finishing took %e s, %M kB' $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_DIR))/orfs $(flow_tool_args) do-finish do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_ORFS_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_DIR)/final.v
	python3 scripts/gds_pins.py $(ECO_ORFS_RESULTS)/6_final.gds $@
	python3 scripts/eco/compare_routes.py $(BUILD_DIR)/final.def $(ECO_DIR)/final.def \
	  --list $(ECO_DIR)/rerouted_nets.txt | tee $(ECO_DIR)/rerouted.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.odb: $(ECO_DIR)/final.gds

# Sign off the ECO and run the own checks on its layout
signoff-eco: $(ECO_DIR)/final.gds
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-eco: FAIL"; exit 1; fi; \
	echo "make signoff-eco: PASS"

eco-checks: $(ECO_CHECKS)

eco-floorplan: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory final-floorplan FINAL_DIR=$(ECO_DIR)

eco-clocks:
	@test -s $(ECO_SIGNOFF_OUT)/layout/final.def || { echo "Clocks: no $(ECO_SIGNOFF_OUT)/layout/final.def"; exit 1; }
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(ECO_SIGNOFF_OUT)/layout/final.def \
	  CLOCK_REPORT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CLOCK_REPORT_DIR=$(ECO_DIR)/clock_report

eco-scan-flush: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_FLUSH_DIR=$(ECO_DIR)/scan_flush

eco-four-state: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(ECO_DIR)/final.v FOUR_STATE_DIR=$(ECO_DIR)/four_state

eco-views: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views FINAL_DIR=$(ECO_DIR) VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics
