# Clock structure settings

# trunk: a scripted trunk from the gates at the clk_lane pin to taps in the
# south channel, the middle band and the north channel, with trees below the
# taps. builder: the tree builder's tree from the three gates (release 1.0).
export CLOCK_STRUCTURE ?= trunk
ifeq ($(CLOCK_STRUCTURE),trunk)
# Three delay cells, since with one the ring registers reached scan_clk
# 1.5 ns ahead of the mean of the shift port registers at ss (limit 1.2).
export RING_SCAN_DELAY_CELLS = 3
export CLOCK_MUX_CELL = sky130_fd_sc_hd__mux2_8
# A clkbuf_16 stem from each gate to each two taps of a region, with a
# clkbuf_16 halfway along stems over 1,500 um, a clkinv_16 in the middle of
# the two taps and a clkinv_16 for each kind of sink at each tap, at most
# four taps to a region.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_REPEAT_SPAN = 1500
export CLOCK_TAP_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TAPS = 4
export CLOCK_TAP_SINKS = 200
export CLOCK_MIDDLE_TAPS = 2
# Row gates are kept at sdlclkp_4 amid their registers. A gate whose
# registers are more than 8 or lie over 90 um apart is cloned for each
# cluster, since one sdlclkp_4 reaches 0.15 ns of slew at tt at 0.05 pF.
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_CLUSTER_SIZE = 8
export CLOCK_GATE_CLUSTER_SPAN = 90
# Early taps and tree leaves get clkbuf_16 of about 0.35 ns at ss ahead of
# them, and then leaves still more than 0.2 ns early get one more in each of
# three passes. The lane registers aim 0.15 ns ahead of the divided ones.
export CLOCK_BALANCE_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_BALANCE_STEP = 0.35
export CLOCK_LANE_LEAD = 0.15
# The divided registers aim no later than this at placement. With the taps
# split by register count, the row gate trees' leaves extract about 0.25 ns
# later than their placement estimate and the lane leaves about as estimated,
# so the cap sits 0.4 ns under the clk_half limit and the lane aims 0.05 ns
# under its limit (run 46).
export CLOCK_BALANCE_LIMIT = 3.60
export CLOCK_LEAF_WINDOW = 0.20
export CLOCK_LANE_LEAF_WINDOW = 0.30
export CLOCK_LEAF_PASSES = 3
# Clock nets longer than 400 um get twice the width and spacing.
export CLOCK_TRUNK_SPAN = 400
export CLOCK_TRUNK_WIDTH = *2
export CLOCK_TRUNK_SPACING = *2
export CTS_ARGS = -no_timing -max_skew 0.25 -apply_ndr none
else
# Four delay cells make up the 3.5 ns by which the ring tree is shorter.
export RING_SCAN_DELAY_CELLS = 4
export CTS_ARGS = -no_timing -max_skew 0.25 -apply_ndr none
endif

# SRAM clock pin buffers in the routed ECO
# The trunk's SRAM pins get buffers only where they extract early.
ifeq ($(CLOCK_STRUCTURE),trunk)
export ECO_SRAM_CLOCK_PINS =
export ECO_SRAM_CLOCK_LEAD = 0.45
export ECO_SRAM_CLOCK_STEP = 0.20
export ECO_LEAF_LEAD = 0.60
else
export ECO_SRAM_CLOCK_LEAD =
export ECO_SRAM_CLOCK_PINS = clk0 clk1
endif
