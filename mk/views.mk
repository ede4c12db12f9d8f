# Hand-off views for chip integration

VIEWS_DIR ?= $(FINAL_DIR)/views_out
VIEWS_WORK ?= $(FINAL_DIR)/views_work
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_THREADS ?= 4
VIEWS_CORNERS = ss_100C_1v60 ff_n40C_1v95
VIEWS_MODES = func shift
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

# Libraries of each model corner
views_libs_ss_100C_1v60 = $(SLOW_LIB_FILES)
views_libs_ff_n40C_1v95 = $(FAST_LIB_FILES)
views_title_func = functional mode
views_title_shift = scan shift mode

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_LOAD = FLOW_DIR=$(FLOW_DIR) ODB_FILE=$(FINAL_DIR)/final.odb VIEWS_THREADS=$(VIEWS_THREADS) \
  SLOW_SPEF=$(VIEWS_SPEF_DIR)/$(spef_slow) FAST_SPEF=$(VIEWS_SPEF_DIR)/$(spef_fast)

.PHONY: views views-check views-compare views-test pin-order

# Write every view, then check them and compare the models with the block
views: views-check views-compare
	@echo "Views in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | awk '{printf "  %-36s %12d bytes\n", $$9, $$5}'

# GDS and netlist as the layout wrote them
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(FINAL_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract with the obstructions cut back around the pins
# met5 carries only the power straps, which are the supply pins, so it gets no
# obstruction and the chip can route between the straps.
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(FINAL_DIR)/final.def scripts/views/abstract_lef.tcl scripts/views/lef_obstructions.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_LOAD) ABSTRACT_LEF=$(VIEWS_WORK)/abstract.lef $(pnr_command) scripts/views/abstract_lef.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 scripts/views/lef_obstructions.py $(VIEWS_WORK)/abstract.lef $@ --tech-lef $(TECH_LEF) --free-layer met5

# Standalone constraints of each mode
# The file is read back and must give the timer exactly the constraints that
# the source gives it.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(CONSTRAINTS) $(FINAL_DIR)/final.def \
  $(VIEWS_SPEF_DIR)/$(spef_slow) $(VIEWS_SPEF_DIR)/$(spef_fast) scripts/views/standalone_sdc.tcl scripts/views/read_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_LOAD) SDC_SOURCE=$< SDC_OUTPUT=$@.new SDC_HELPER=/opt/signoff/sdc.tcl \
	  SDC_TITLE="$(DESIGN_NAME) constraints, $(views_title_$*)" VIEWS_CORNER_NAMES="$(VIEWS_CORNERS)" \
	  EFFECTIVE_SDC=$(VIEWS_WORK)/$*_source_effective.sdc $(pnr_command) scripts/views/standalone_sdc.tcl \
	  > $(VIEWS_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_sdc.log; exit 1; }
	$(VIEWS_LOAD) SDC_FILE=$@.new EFFECTIVE_SDC=$(VIEWS_WORK)/$*_standalone_effective.sdc \
	  $(pnr_command) scripts/views/read_sdc.tcl > $(VIEWS_WORK)/$*_sdc_read.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$*_sdc_read.log; exit 1; }
	@diff $(VIEWS_WORK)/$*_source_effective.sdc $(VIEWS_WORK)/$*_standalone_effective.sdc > $(VIEWS_WORK)/$*_sdc.diff \
	  || { echo "Standalone SDC: $* differs from its source as the timer reads it"; head -20 $(VIEWS_WORK)/$*_sdc.diff; exit 1; }
	@echo "Standalone SDC: $* gives the timer the same constraints as $<"
	mv $@.new $@

# Functional constraints without the driving cell, for the models
# A driving cell on the ports would add its own delay to every arc.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "Model SDC: a driving cell is left in $@"; exit 1; }

# Timing model of one corner, in a session of its own
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_WORK)/model.sdc $(VIEWS_SPEF_DIR)/%.spef $(FINAL_DIR)/final.def \
  scripts/views/timing_model.tcl
	@mkdir -p $(@D)
	$(VIEWS_LOAD) MODEL_CORNER=$* MODEL_LIB_FILES='$(views_libs_$*)' MODEL_SPEF=$(VIEWS_SPEF_DIR)/$*.spef \
	  MODEL_SDC=$< MODEL_FILE=$@ $(pnr_command) scripts/views/timing_model.tcl \
	  > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/model_$*.log | sed 's/^/Timing model $*: /'

# Extracted parasitics of the sign-off run
$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Compare the pins, ports and pin table with the layout and netlist
views-check: $(VIEWS_FILES)
	python3 scripts/views/check_views.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) \
	  --def $(FINAL_DIR)/final.def --netlist $(FINAL_DIR)/final.v --corner $(word 1,$(VIEWS_CORNERS)) \
	  --corner $(word 2,$(VIEWS_CORNERS)) --pin-table doc/pin_order.rst

# Time one port of each interface flat and through the model at each corner
# The models must agree with the flat timing within the tolerance, in ns, once
# both carry the constraints' derates.
VIEWS_COMPARE_TOLERANCE ?= 0.020
VIEWS_COMPARED_PORTS ?= serdes_rx_symbols[0] serdes_tx_symbols[0] client_tx_data[0] client_rx_data[0] \
  ring_in_data[0] ring_out_data[0]
VIEWS_TIMING = $(VIEWS_LOAD) MODEL_CORNER=$* MODEL_SDC=$(VIEWS_WORK)/model.sdc TIMING_PORTS='$(VIEWS_COMPARED_PORTS)'

views-compare: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(corner).tsv $(VIEWS_WORK)/model_$(corner).tsv)
	python3 scripts/views/compare_models.py table --work $(VIEWS_WORK) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner)) --output $(VIEWS_WORK)/comparison.rst \
	  --tolerance $(VIEWS_COMPARE_TOLERANCE)

$(VIEWS_WORK)/flat_%.tsv: $(VIEWS_WORK)/model.sdc $(VIEWS_SPEF_DIR)/%.spef $(FINAL_DIR)/final.def \
  scripts/views/port_timing.tcl
	$(VIEWS_TIMING) TIMING_SOURCE=flat MODEL_LIB_FILES='$(views_libs_$*)' MODEL_SPEF=$(VIEWS_SPEF_DIR)/$*.spef \
	  TIMING_TABLE=$@ $(pnr_command) scripts/views/port_timing.tcl > $(VIEWS_WORK)/flat_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/flat_$*.log; exit 1; }

$(VIEWS_WORK)/model_%.tsv: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_WORK)/wrapper.v scripts/views/port_timing.tcl
	$(VIEWS_TIMING) TIMING_SOURCE=model MODEL_FILE=$< WRAPPER_FILE=$(VIEWS_WORK)/wrapper.v \
	  WRAPPER_TOP=$(DESIGN_NAME)_wrapper TIMING_TABLE=$@ $(pnr_command) scripts/views/port_timing.tcl \
	  > $(VIEWS_WORK)/model_$*_timing.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*_timing.log; exit 1; }

# Instantiate the model alone, with the block's ports
$(VIEWS_WORK)/wrapper.v: $(FINAL_DIR)/final.v scripts/views/compare_models.py
	@mkdir -p $(@D)
	python3 scripts/views/compare_models.py wrapper --netlist $< --design $(DESIGN_NAME) --output $@

# Write the pin table of the integration notes from the final DEF
pin-order: $(FINAL_DIR)/final.def
	python3 scripts/views/pin_order.py --def $< --output doc/pin_order.rst

# Run the view check on small made-up views, good and spoiled
views-test:
	python3 scripts/views/test_check_views.py
