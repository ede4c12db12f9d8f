# Clock tree and clock report

CTS_SCRIPTS = flow/config.mk flow/clock.mk $(addprefix flow/,clock_tree.tcl clock_trunk.tcl clock_balance.tcl cts.tcl padding.tcl shift_hold.tcl load_corners.tcl)
CLOCK_REPORT_CORNERS = slow fast typical
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
CLOCK_REPORT_DIR = $(BUILD_DIR)/clock_report
OPENROAD ?= openroad

.PHONY: cts clock-report clock-report-groute

cts: $(BUILD_DIR)/cts.odb

# Clock trees, timing repair after them and legalization
$(BUILD_DIR)/cts.sum: input_sums $(BUILD_DIR)/placed.odb
	$(call input_sum,$(BUILD_DIR)/placed.odb $(CTS_SCRIPTS) $(CONSTRAINTS),$(PNR_VERSION) $(CLOCK_STRUCTURE))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sum
	@mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/placed.odb $(ORFS_RESULTS)/3_place.odb
	cp $(BUILD_DIR)/placed.sdc $(ORFS_RESULTS)/3_place.sdc
	/usr/bin/time -f 'Clock tree took %e s, %M kB' $(orfs) do-cts
	ODB_FILE=$(ORFS_RESULTS)/4_cts.odb OUTPUT_ODB=$@ $(pnr_command) flow/shift_hold.tcl \
	  > $(BUILD_DIR)/shift_hold.log 2>&1 || { tail -20 $(BUILD_DIR)/shift_hold.log; exit 1; }
	@grep -A2 -E '^Shift hold' $(BUILD_DIR)/shift_hold.log
	cp $(ORFS_RESULTS)/4_cts.sdc $(BUILD_DIR)/cts.sdc
	ODB_FILE=$@ DEF_FILE=$(BUILD_DIR)/cts.def $(pnr_command) flow/write_def.tcl > /dev/null

$(BUILD_DIR)/cts.def: $(BUILD_DIR)/cts.odb

# Measure the trees against their targets, one corner to a session
# Every corner is reported before the verdict, so that a miss at one corner
# still shows the figures of the other.
# With CLOCK_REPORT_SPEF_DIR, each corner reads the extracted parasitics of
# its own name there, and estimates them from the placement otherwise.
CLOCK_REPORT_DEF ?= $(BUILD_DIR)/cts.def
CLOCK_REPORT_SPEF_DIR ?=
spef_slow = ss_100C_1v60.spef
spef_fast = ff_n40C_1v95.spef
spef_typical = tt_025C_1v80.spef

clock-report: $(CLOCK_REPORT_DEF)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@failed=0; for corner in $(CLOCK_REPORT_CORNERS); do \
	  echo "Clock report at the $$corner corner"; \
	  spef=""; \
	  case $$corner in slow) name=$(spef_slow);; fast) name=$(spef_fast);; *) name=$(spef_typical);; esac; \
	  if [ -n "$(CLOCK_REPORT_SPEF_DIR)" ] && [ -f "$(CLOCK_REPORT_SPEF_DIR)/$$name" ]; then \
	    spef=$(CLOCK_REPORT_SPEF_DIR)/$$name; fi; \
	  CLOCK_REPORT_CORNER=$$corner DEF_FILE=$(CLOCK_REPORT_DEF) CLOCK_REPORT_SPEF=$$spef \
	    $(OPENROAD) -exit -no_splash scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Clock report/,$$p' $(CLOCK_REPORT_DIR)/$$corner.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "Clock report at the $$corner corner: exit $$status (log in $(CLOCK_REPORT_DIR)/$$corner.log)"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "Clocks: FAIL"; exit 1; fi; \
	echo "Clocks: PASS"

# Measure the trees on the global route's parasitics
# The global route writes them for the slow and fast corners only, so the
# typical corner is estimated from the placement.
clock-report-groute: $(BUILD_DIR)/groute.def
	ln -sfn groute_slow.spef $(GROUTE_SPEF_DIR)/$(spef_slow)
	ln -sfn groute_fast.spef $(GROUTE_SPEF_DIR)/$(spef_fast)
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(BUILD_DIR)/groute.def \
	  CLOCK_REPORT_SPEF_DIR=$(GROUTE_SPEF_DIR) CLOCK_REPORT_DIR=$(BUILD_DIR)/groute_clock_report
