# Tools for each step

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)

# Place and route, run through OpenROAD-flow-scripts
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION = $(shell $(PNR_EXE) --version)
FLOW_HOME ?= /opt/orfs/flow

# Threads for synthesis and layout
NUM_CORES ?= 8

synth_command = $(SYNTH) $(SYNTH_SCRIPT)
flow_tool_args = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)
pnr_command = $(PNR_EXE) -exit
