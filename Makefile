# kotka-spi4

DESIGN := kotka_spi4
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci signoff-ci signoff-early clean

all: place

include tools/tools.mk
include mk/flow.mk
include mk/cts.mk
include mk/route.mk
# The ECO's names come before sign-off, whose prerequisites name them
include mk/functional_eco.mk
include mk/signoff.mk
include mk/equivalence.mk
include mk/scan.mk
include mk/four_state.mk
-include mk/bench.mk
include mk/model.mk
include mk/views.mk

# Run what CI runs
ci:
	bash .ci/run

# Check the function, coverage and the lock
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

# Judge the placed design's constraints and taps
signoff-early: $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/placed.def --out build/signoff/early

clean:
	rm -rf $(BUILD_DIR) build/bench build/model build/signoff
