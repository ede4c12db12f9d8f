Run 19: scripted clock trunk
============================

This run built the clock tree of commit a30a243 on the placed database of
that commit (``make place cts clock-report NUM_CORES=4``), and again at
commit f019b26, which gave the same tree and figures, after trials
C1 to C15 on the way there, each from the placement of its own settings,
and measured it with the clock report on placement-estimated parasitics.
It keeps the source path of run 18.

From each of the three gates at the clk_lane pin, a stem buffer (clkbuf_16)
runs the trunk into each region that the gate's registers occupy: the
south channel, the middle band and the north channel. A clkinv_16 in the
middle of the region drives a clkinv_16 at each of at most four taps, which
split the region's registers into equal counts from west to east. The tree
builder then builds below the 32 tap nets alone. A tap has up to three tap
nets: row gates, wide row gates (more than 16 registers, or registers over
100 um apart, which get a clkbuf_16 of their own behind the gate), and the
other registers with the SRAM pins. Every row gate is taken back to
sdlclkp_4 and moved amid its registers. The builder does not balance one tap
net against another, so after the tree the flow measures the latest
register of each tap at ss and puts clkbuf_16 ahead of the early taps, then
ahead of the early leaves of the tap trees, towards the latest half or qtr
register, and towards 0.45 ns before it for the lane registers. The
balanced tree is then kept out of timing repair.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - Reference (393161a)
     - Run 18 (1455491)
     - Run 19 (a30a243)
     - Target
   * - Insertion clk_lane
     - 6.122 ns
     - 2.554 ns
     - 3.389 ns
     - 3.5 ns
   * - Insertion clk_half, clk_qtr
     - 6.550, 6.192 ns
     - 6.677, 3.944 ns
     - 3.858, 3.727 ns
     - 4.0 ns
   * - Insertion SRAM pins
     - 6.450 ns
     - 5.702 ns
     - 3.776 ns
     - 4.0 ns
   * - Skew within lane, half, qtr
     - 0.076, 0.418, 0.155 ns
     - 0.045, 1.411, 0.945 ns
     - 0.155, 0.588, 0.316 ns
     - 0.6 ns
   * - Skew SRAM pins to half registers
     - 0.440 ns
     - 1.400 ns
     - 0.567 ns
     - 0.6 ns
   * - Skew lane to half, lane to qtr at exchanging registers
     - 0.502, 0.102 ns
     - 3.204, 1.390 ns
     - 0.502, 0.454 ns
     - 0.6 ns

.. list-table::
   :header-rows: 1

   * - Figure at ff_n40C_1v95
     - Reference (393161a)
     - Run 18 (1455491)
     - Run 19 (a30a243)
   * - Insertion clk_lane, clk_half, clk_qtr, SRAM pins
     - 2.348, 2.539, 2.350, 2.480 ns
     - 1.016, 2.571, 1.525, 2.180 ns
     - 1.360, 1.531, 1.447, 1.525 ns
   * - Skew within lane, half, qtr
     - 0.036, 0.216, 0.085 ns
     - 0.032, 0.575, 0.370 ns
     - 0.069, 0.265, 0.122 ns
   * - Skew SRAM to half, lane to half, lane to qtr
     - 0.189, 0.227, 0.060 ns
     - 0.586, 1.185, 0.510 ns
     - 0.258, 0.205, 0.136 ns

The expanded paths at ss (late and early arrival with the 5% derates; the
report's latency is their midpoint):

.. code-block:: text

   clk_half latest register, latency 3.858 ns
   late     early          cell
   0.344    0.311   rise   mux2_8       u_clock_reset.u_lane_mux.u_cell/X
   0.752    0.677   rise   sdlclkp_4    u_clock_reset.u_half_gate.u_cell/GCLK
   1.354    1.222   rise   clkbuf_16    clock_trunk_half_band_stem/X
   1.916    1.730   fall   clkinv_16    clock_trunk_half_band_middle/Y
   2.392    2.161   rise   clkinv_16    clock_tap_half_band_0_wide/Y
   3.172    2.866   rise   four levels of the tap tree
   3.666    3.313   rise   sdlclkp_4    u_status_engine.u_tx_calendar.g_entry[116].u_gate.u_cell/GCLK
   4.050    3.661   rise   clkbuf_16    clock_gate_buffer_186/X
   4.053    3.663   rise   sdfrtp_1     u_status_engine.u_tx_calendar.g_entry[116].value[0]$_DFF_PN0_/CLK

   clk_half earliest register, latency 3.270 ns
   0.752    0.677   rise   sdlclkp_4    u_clock_reset.u_half_gate.u_cell/GCLK
   1.162    1.048   rise   clkbuf_16    clock_trunk_half_south_stem/X
   1.684    1.520   fall   clkinv_16    clock_trunk_half_south_middle/Y
   2.471    2.233   fall   two balance clkbuf_16
   2.709    2.448   rise   clkinv_16    clock_tap_half_south_0_gates/Y
   3.040    2.747   rise   two levels of the tap tree
   3.435    3.105   rise   sdlclkp_4    u_tx_buffer.g_descriptor[420].u_descriptor_gate.u_cell/GCLK
   3.436    3.105   rise   sdfxtp_1     u_tx_buffer.g_descriptor[420].row[3]$_DFF_P_/CLK

   clk_lane latest register, latency 3.389 ns
   0.675    0.608   rise   sdlclkp_4    u_clock_reset.u_lane_gate.u_cell/GCLK
   1.327    1.197   rise   clkbuf_16    clock_trunk_lane_band_stem/X
   1.923    1.737   fall   clkinv_16    clock_trunk_lane_band_middle/Y
   2.874    2.597   fall   three balance clkbuf_16
   3.187    2.880   rise   clkinv_16    clock_tap_lane_band_3_registers/Y
   3.558    3.216   rise   two levels of the tap tree
   3.560    3.218   rise   sdfxtp_1     u_rx_buffer.u_fifo.storage[0][72]$_DFFE_PP_/CLK

   clk_lane earliest register, latency 3.234 ns: the same stem and middle,
   two balance buffers, clock_tap_lane_band_0_registers and three levels,
   u_rx_lane2.aligned_symbol[9] at 3.397 and 3.070 ns.

Against the budget of the plan (midpoint figures, about 0.95 of the late
ones), the source path, the stem and the middle inverter of the half tree
come within it: 0.33, 0.39, 0.57 and 0.54 ns against 0.35, 0.45, 0.60 and
0.60. The tap driver (0.45 against 0.40), the tap tree of the wide row gates
(0.74 against 0.50) and the wide row gate with its buffer (0.84 against 0.75)
take more, and the 0.35 ns of balance margin pays for them. On the lane the
balance buffers take 0.90 ns, because the lane taps are held 0.45 ns before
the latest half register for the exchange with the half registers. The
held-on lane gate (0.33 ns at ss) therefore stays: without it the balance
would put the same delay back ahead of the lane taps, and the lane to half
skew at the exchanging registers (0.50 ns) leaves no room for the lane tree
to come earlier.

Trials on the way, all at ss on placement-estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion lane, half, qtr, SRAM (ns)
     - Half skew, worst crossing (ns)
     - What it showed
   * - C1: four clkinv_16 per path, no balance
     - 2.70, 4.20, 3.16, 4.03
     - 1.34, 1.39
     - tap nets are not balanced against each other; the builder gives 21-register row gates four inverter levels
   * - C2: two clkbuf_16 ahead of every register tap
     - 3.13, 4.10, 2.93, 4.27
     - 1.16, 1.18
     - a fixed delay cannot follow tap trees of 0.3 to 1.1 ns
   * - C3: repair_clock_tree on the tap trees
     - 2.70, 3.94, 2.92, 3.83
     - 1.28, 1.27
     - it changed no cell
   * - C7: tap balance by the latest register
     - 3.38, 4.05, 3.79, 4.05
     - 0.61, 0.67
     - slew at tt 0.266 ns behind row gates whose registers lie apart
   * - C8: row gates amid their registers, tree kept out of repair
     - 3.61, 4.24, 3.88, 4.05
     - 0.73, 0.71
     - 360 wide gates load the gate taps
   * - C9: clkbuf_16 stem and no branch inverter
     - 3.39, 3.86, 3.73, 3.78
     - 0.71, 0.76 (SRAM)
     - insertion met; spread inside the tap trees left
   * - C11: leaf balance rounded to the nearest buffer
     - 3.61, 4.53, 3.98, 4.02
     - 1.32, 0.84 (SRAM)
     - a buffer ahead of a leaf takes up to 0.5 ns; it overshot
   * - C12 (this commit): leaf balance rounded down
     - 3.39, 3.86, 3.73, 3.78
     - 0.59, 0.57 (SRAM)
     - every figure at ss and ff met; slew at tt 0.240 ns
   * - C13: one gate buffer for each 200 um of span
     - 3.52, 4.05, 3.82, 4.01
     - 0.54, 0.57
     - slew at tt 0.154 ns, insertion missed
   * - C14: clkinv_8 taps, clkbuf_8 gate buffers
     - tap target 4.66 ns late
     - -
     - weaker taps gave deeper tap trees; no report
   * - C15: one gate buffer for each 8 registers
     - 3.50, 4.11, 3.89, 4.03
     - 0.56, 0.60
     - slew at tt 0.163 ns, insertion missed

C4 to C6 measured the taps in the flow with test_mode open, so that the
arrival at a gate output took in the path from test_mode through the latch,
and C6 also followed data pins; their balance was wrong and is not
reported. C10 balanced only the leaves that the builder names as leaves.

After the tree the flow's report gives setup +0.383 and hold +0.487 ns at
the slow corner, and setup +3.556 and hold +0.150 ns at the fast corner
(``Slack after the tree`` in the tree step's log), with 675 hold
buffers (0.48% of cell area). Shift-mode hold after its repair is +0.105 ns.
The trunk takes 42 cells and the wide row gates 360 buffers, the balance 174
buffers, and 2,738 cells drive clock nets in all, gates and mux included.
The cell area after the tree is 904,242 um2 against 865,795 um2 for the
reference, and the flow's vectorless power estimate at ss is 76.7 mW
(clock 13.2) against 73.7 mW (clock 11.1).

What is open: the worst clock pin slew at tt is 0.240 ns against 0.15 ns,
behind the single buffer of a channel gate of the transmit buffer, whose 22
registers lie far apart. C13 and C15 brought it to 0.154 and 0.163 ns with
more gate buffers, at 0.2 ns more insertion at ss. A builder tree on those
64 nets, or placing each channel's registers together, is the next step.
The ring mux's four scan delay cells were sized for a lane tree 3.5 ns
longer than the ring tree and now overshoot by about 2 ns in shift mode;
the flow's shift hold repair absorbs it. Not checked: routing of the trunk
rule, extracted parasitics, the scan chains and equivalence after the
tree.
