# Equivalence checker

EQUIVALENCE_CHECKER ?= eqcheck
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE_CHECKER) --version)
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_BUDGET_S ?= 300
EQUIVALENCE_LEFT_OUT_CELLS = sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*

# Resolve symbolic links, which the checker refuses in any path
equivalence_real_path = $(shell readlink -m $(1))
equivalence_libs = $(foreach lib,$(SLOW_LIB_FILES),$(call equivalence_real_path,$(lib)))
equivalence_hints = $(call equivalence_real_path,$(BUILD_DIR)/stages)

# Run the check in a folder of the build
# Arguments: the folder's name, 1 to plant a fault in the compared copy, and
# the checker's exit code that passes (0 proved equal, 1 a difference found).
# The inputs lie in inputs/ below the folder, because the checker refuses
# inputs in its working folder.
define equivalence_run
	$(eval equivalence_folder := $(call equivalence_real_path,$(BUILD_DIR)/$(1)))
	@test -f $(BUILD_DIR)/placed.odb || { echo "Equivalence: $(BUILD_DIR)/placed.odb is missing"; exit 1; }
	@test -f $(equivalence_hints)/hints.lec || { echo "Equivalence: the synthesis stages are missing"; exit 1; }
	@rm -rf $(equivalence_folder)
	@mkdir -p $(equivalence_folder)/inputs

	@echo "Equivalence: writing the placed netlist"
	@ODB_FILE=$(call equivalence_real_path,$(BUILD_DIR)/placed.odb) NETLIST_FILE=$(equivalence_folder)/placed.v \
	  COMPARE_FILE=$(equivalence_folder)/inputs/placed.v EQUIVALENCE_FAULT=$(2) \
	  EQUIVALENCE_LEFT_OUT_CELLS='$(EQUIVALENCE_LEFT_OUT_CELLS)' \
	  EQUIVALENCE_REMOVED_OUTPUTS='$(EQUIVALENCE_REMOVED_OUTPUTS)' \
	  $(PNR_EXE) -exit tools/equivalence_netlist.tcl > $(equivalence_folder)/netlist.log 2>&1 \
	  || { tail -20 $(equivalence_folder)/netlist.log; exit 1; }
	@grep '^Equivalence:' $(equivalence_folder)/netlist.log

	@echo "Equivalence: writing the RTL reference"
	@$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  $(addprefix --lib ,$(equivalence_libs)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_OUTPUTS)) \
	  --threads $(EQUIVALENCE_THREADS) --findings $(equivalence_folder)/reference.findings \
	  -o $(equivalence_folder)/inputs/reference.v $(abspath $(RTL_FILES)) > $(equivalence_folder)/reference.log 2>&1 \
	  || { tail -20 $(equivalence_folder)/reference.log; exit 1; }

	@JOB_FILE=$(equivalence_folder)/job.yaml DESIGN_NAME=$(DESIGN_NAME) \
	  EQUIVALENCE_REFERENCE=inputs/reference.v EQUIVALENCE_NETLIST=inputs/placed.v \
	  EQUIVALENCE_LIBS='$(equivalence_libs)' EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS)' \
	  EQUIVALENCE_HELD='$(EQUIVALENCE_HELD)' EQUIVALENCE_HINTS=$(equivalence_hints) \
	  EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	  tclsh tools/eqcheck_job.tcl

	@echo "Equivalence: $(EQUIVALENCE_VERSION), $(EQUIVALENCE_THREADS) threads, $(EQUIVALENCE_BUDGET_S) s at most"
	@cd $(equivalence_folder) && { /usr/bin/time -f 'Equivalence took %e s, %M kB' \
	  timeout -k 30 $$(($(EQUIVALENCE_BUDGET_S) + 120)) $(EQUIVALENCE_CHECKER) --config job.yaml; \
	  echo $$? > exit_code; } 2>&1 | tee checker.out

	@code=$$(cat $(equivalence_folder)/exit_code 2>/dev/null); \
	if [ "$$code" = "$(3)" ]; then \
	  echo "Equivalence: passed in $(1), checker exit $$code"; \
	else \
	  echo "Equivalence: FAILED in $(1), checker exit $${code:-missing} where $(3) passes, see $(equivalence_folder)/eqcheck.log"; \
	  exit 1; \
	fi
endef
