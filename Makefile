# kotka-spi4

DESIGN := kotka_spi4
BUILD := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci signoff signoff-early check-floorplan clean

all: place

include tools/tools.mk
include mk/flow.mk
-include mk/cts.mk
include mk/equivalence.mk
include mk/bench.mk
-include mk/model.mk
include mk/scan.mk
include mk/four_state.mk

# Run what CI runs
ci:
	bash .ci/run

# Judge the placed design's constraints and taps
signoff-early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/placed.def --out build/signoff/early

clean:
	rm -rf $(BUILD) build/bench build/model build/signoff

# Sign-off checks that CI runs on every landing
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 8

.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci
