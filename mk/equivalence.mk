# Equivalence of the placed design with the RTL

include tools/equivalence.mk

# Compare in functional mode
# Every clock of design.json is listed. Scan is held off, and the scan
# outputs, which the RTL ties low, are left out of both designs.
EQUIVALENCE_CLOCKS ?= $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIVALENCE_HELD ?= scan_en=0
EQUIVALENCE_REMOVED_OUTPUTS ?= scan_out

# Set to 1 to change one gate of the compared copy, which must then fail
EQUIVALENCE_FAULT ?= 0

.PHONY: equivalence equivalence-fault

# Prove the placed netlist equal to the RTL
equivalence: $(BUILD_DIR)/placed.odb
	$(call equivalence_run,equivalence,$(EQUIVALENCE_FAULT),0)

# Show that the check finds one changed gate
equivalence-fault: $(BUILD_DIR)/placed.odb
	$(call equivalence_run,equivalence_fault,1,1)
