# Whole sign-off and the project's own checks of the final layout

SIGNOFF_OUT ?= build/signoff/full
FINAL_DIR ?= $(BUILD_DIR)
# Give SIGNOFF_ARGS=--record for the run whose figures the README cites
SIGNOFF_ARGS ?=
FINAL_CHECKS = final-floorplan final-clocks final-scan-flush final-four-state

.PHONY: signoff final-checks $(FINAL_CHECKS)

# Rebuild to GDS, run every check, write the views, and fail on any failure
# The layout from the RTL is signed off first, then the functional ECO on it
# when eco/ holds a patch.
# Every check runs even after a failure, so that one run shows all misses.
# The views read the sign-off run's parasitics, so they come last.
signoff: $(BUILD_DIR)/final.gds $(if $(ECO_PATCHES),$(ECO_DIR)/final.gds)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(if $(ECO_PATCHES),$(MAKE) --no-print-directory signoff-eco || status=1;) \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

final-checks: $(FINAL_CHECKS)

# Utilization, outline, macros, pins and scan chains of the routed layout
final-floorplan: $(FINAL_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/final.def --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(ADDITIONAL_LEFS)

# Insertion, skew, hold buffers and clock slew on the extracted parasitics
final-clocks:
	@test -s $(SIGNOFF_OUT)/layout/final.def || { echo "Clocks: no $(SIGNOFF_OUT)/layout/final.def"; exit 1; }
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(SIGNOFF_OUT)/layout/final.def \
	  CLOCK_REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_REPORT_DIR=$(BUILD_DIR)/final_clock_report

final-scan-flush: $(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(BUILD_DIR)/final.v SCAN_FLUSH_DIR=$(BUILD_DIR)/final_scan_flush

final-four-state: $(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(BUILD_DIR)/final.v FOUR_STATE_DIR=$(BUILD_DIR)/final_four_state
