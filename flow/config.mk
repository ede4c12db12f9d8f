# kotka_spi4 layout settings

export DESIGN_NAME = kotka_spi4
export DESIGN_NICKNAME = kotka_spi4
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build/kotka_spi4

# Netlist and constraints
# The flow reads the functional constraints with scan_en left free, so that
# the shift paths keep their timing and get hold repair.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export FLOW_SDC_FILE = $(BUILD_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

# Libraries
# The SRAM views are run-time copies. The LEF gains antenna gate areas and the
# Liberty loses the 0.04 ns slew limit of the address and mask pins.
export SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_VIEW_DIR = $(BUILD_DIR)/views
export ADDITIONAL_LEFS = $(SRAM_VIEW_DIR)/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(SRAM_VIEW_DIR)/$(SRAM_MASTER).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Cells for synthesis
# Flops are limited to those with a scan twin, and the scan, enable and delay
# cells are left to the flow.
export SYNTH_DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
  sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfbb* \
  sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dly*

# Keep enable flops out of layout repair too
export DONT_USE_CELLS = sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*

# Clock roots
export CLOCK_ROOT_CELLS = *u_lane_mux.u_cell *u_ring_mux.u_cell *u_lane_gate.u_cell *u_half_gate.u_cell \
  *u_qtr_gate.u_cell
export POST_SYNTH_TCL = $(FLOW_DIR)/clock_roots.tcl

# Floorplan
# The core is sized from the netlist's cell area, with flops counted as their
# scan twins. Utilization counts cells and macros over the core, and the
# aspect ratio is height over width (1.6:1 wider than tall).
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 5

# Outline frozen at RTL freeze
# Measured on the scan netlist of the frozen RTL: 739,922 um2 of cells with
# flops as scan twins and 2,276,308 um2 of macros give a core of
# 3,170.78 x 1,982.88 um at 48.0% and 1.6:1, in a die of 3,180.90 x 1,993.76 um.
export FROZEN_CORE_AREA = 5.060 5.440 3175.840 1988.320
export FROZEN_DIE_AREA = 0 0 3180.900 1993.760
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# Heights of the north and south channels in um
export MACRO_CHANNELS = 230 230
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Scan
# Flops become their scan twins after the floorplan and are stitched by
# location after the first global placement, one clock tree to a chain.
export SCAN_CHAINS = 8
export SCAN_TWINS = sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp \
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
export SCAN_CLOCK_ROOTS = lane *u_lane_gate.u_cell half *u_half_gate.u_cell qtr *u_qtr_gate.u_cell \
  ring *u_ring_mux.u_cell lane *u_lane_mux.u_cell
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export SCAN_OUT_GATE = sky130_fd_sc_hd__and2_1
export SCAN_OUT_BUFFER = sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Electrical repair
# Sign-off's extracted slews ran up to 6% over the placement estimates, so
# repair aims 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# The released layout's pin table holds every signal pin in place.
export PIN_POSITIONS = $(PROJECT_DIR)/doc/pin_order.rst
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# The regions guide global placement only and are released after it, because
# the legalizer and the tree builder keep the cells that join no group out of
# them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_groups.tcl
export PLACE_DENSITY = 0.50

# Placement groups
# Each group names a unit by module path and its place, and the first matching
# pattern wins. A region is the north or south channel over a stretch of the
# core width in fractions. Groups of the middle band get no region, so that
# the cells that join no group keep the band. Logic that synthesis left
# unnamed joins the group of the cells it connects to, through nets of up to
# PLACE_GROUP_MAX_PINS pins.
export PLACE_REGIONS = north north 0 1 south south 0 1
export PLACE_GROUPS = \
  rx_read north u_rx_buffer.u_output.* \
  rx_desc band u_rx_buffer.u_descriptors.* \
  rx_desc band u_rx_buffer.read_row_q* \
  rx_write band u_rx_buffer.* \
  tx_write south u_tx_buffer.hold_data* \
  tx_write south u_tx_buffer.skid_data* \
  tx_desc band u_tx_buffer.g_descriptor* \
  tx_read band u_tx_buffer.* \
  tx_read band u_tx_sched.* \
  tx_read band u_tx_word.* \
  lane band u_rx_lane* \
  lane band u_tx_lane* \
  lane band u_rx_deskew.* \
  lane band u_rx_word.* \
  calendar band u_status_engine.u_*_calendar.* \
  status band u_status_engine.* \
  ring band u_reg_ring.*
export PLACE_GROUP_MAX_PINS = 40
export PLACE_REGION_TYPE = SUGGESTED
export GPL_ROUTABILITY_DRIVEN = 1
# The placer judges routes with the even 0.2 adjustment of the routing layer
# settings, and global route keeps 0.45 and 0.35 of met1 and met2, so cells
# swell once demand reaches 80% of what the placer counts.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.80
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# Clock tree
# The lane, half and qtr trees are built as one, so that the lane registers
# meet the divided ones. Timing-driven clustering groups registers by their
# data paths across the die and made the half tree 0.6 ns later, and the skew
# bound keeps the builder from spending skew on setup. The port budgets follow
# the built tree, so the constraints are read again after it and timing is
# repaired there.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Delay cells of 0.82 ns at ss and 0.32 ns at ff on the ring mux's scan input
# make up the time by which the ring tree is shorter in shift.
export RING_MUX_INSTANCE = u_clock_reset.u_ring_mux.u_cell
export RING_SCAN_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s50_1
export CLOCK_PORT = clk_lane

include $(FLOW_DIR)/clock.mk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# Placement estimates gave the ring input ports' shift hold 0.1 ns more
# than extraction at ff (run 47), so shift hold is repaired with 0.2 ns.
export SHIFT_HOLD_MARGIN = 0.20

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl

# ECO on the routed design
export ECO_SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_2
export ECO_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_2
export ECO_EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_SCAN_IN_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd3_1
# A scan input net longer than this, in um, gets a buffer halfway
export ECO_SCAN_IN_SPAN = 600
export ECO_SCAN_IN_BUFFER = sky130_fd_sc_hd__buf_8
# A signal net whose extracted slew at ss exceeds this, in ns, is split; the
# limit is 0.75 ns, and the router's extraction may differ from sign-off's
export ECO_SLEW_SPLIT = 0.70
export ECO_SLEW_BUFFER = sky130_fd_sc_hd__buf_8
export ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_8
