Run 20: enable registers in place of the descriptor row gates
==============================================================

This run took the 1,024 descriptor row gates out of the RTL, each of which
clocks the seven registers of one buffer block, and built the clock tree of
run 19 on the result, with the scripts that became commit a30a243 (their
run on the committed RTL gave the same tree as that commit). The RTL change
is a trial and is not committed. It was built from copies of the
three changed files in the build folder, with
``make place cts clock-report NUM_CORES=2 BUILD_DIR=... RTL_FILES=...``,
and measured with the clock report on placement-estimated parasitics.

The change, in the receive descriptors (and the same in the transmit
buffer's ``g_descriptor`` loop, which also drops ``descriptor_clk``):

.. code-block:: text

   -  // Clock each row through its own gate
   +  // Store a row when it is written
      for (genvar row = 0; row < ROWS; row++) begin : g_row
   -    clock_gate u_gate (
   -      .clk        (clk_half),
   -      .enable     (select_high[row/16] && select_low[row%16]),
   -      .test_enable(test_mode),
   -      .gated_clk  (row_clock[row])
   -    );
   -
        logic [6:0] value;
   -    always_ff @(posedge row_clock[row]) begin
   -      value <= write_value;
   +    always_ff @(posedge clk_half) begin
   +      if (select_high[row/16] && select_low[row%16]) begin
   +        value <= write_value;
   +      end
        end

The receive descriptors lose their ``test_mode`` port and ``row_clock``, and
the receive buffer no longer connects ``test_mode`` to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (row gates)
     - Run 20 (enable registers)
   * - Cells and area after synthesis (SRAMs included)
     - 57,609, 2,917,079 um2
     - 68,056, 2,964,568 um2 (+7.4% of the standard cells)
   * - Clock gates after synthesis
     - 1,448
     - 424
   * - Cell area after the tree
     - 904,242 um2
     - 926,396 um2
   * - Insertion lane, half, qtr, SRAM pins at ss
     - 3.389, 3.858, 3.727, 3.776 ns
     - 3.684, 4.193, 4.047, 4.092 ns
   * - Skew within lane, half, qtr at ss
     - 0.155, 0.588, 0.316 ns
     - 0.331, 0.447, 0.366 ns
   * - Skew SRAM to half, lane to half, lane to qtr at ss
     - 0.567, 0.502, 0.454 ns
     - 0.491, 0.711, 0.498 ns
   * - Insertion lane, half, qtr, SRAM pins at ff
     - 1.360, 1.531, 1.447, 1.525 ns
     - 1.468, 1.647, 1.574, 1.646 ns
   * - Skew within lane, half, qtr at ff
     - 0.069, 0.265, 0.122 ns
     - 0.125, 0.227, 0.160 ns
   * - Skew SRAM to half, lane to half, lane to qtr at ff
     - 0.258, 0.205, 0.136 ns
     - 0.242, 0.302, 0.167 ns
   * - Worst clock pin slew at tt
     - 0.240 ns
     - 0.223 ns
   * - Setup and hold slack after the tree, ss and ff
     - +0.383, +0.487; +3.556, +0.150 ns
     - +0.224, +0.464; +3.972, +0.150 ns
   * - Power at ss, the flow's vectorless estimate
     - 76.7 mW (clock 13.2, registers 16.9)
     - 85.2 mW (clock 15.0, registers 25.2)

The trial failed. With 1,024 fewer gates the row gate taps are shallower,
and the half skew falls from 0.59 to 0.45 ns, but the remaining 421 gates
(status calendars and receiver, sender, channel, credit and the register
ring) still set the latest registers, so the trunk still waits for a row
gate. The new netlist also placed differently, with 3,980 of the half sinks in
the north channel, and the half insertion rose to 4.19 ns. The latest path
at ss:

.. code-block:: text

   late     early          cell
   0.347    0.314   rise   mux2_8       u_clock_reset.u_lane_mux.u_cell/X
   0.754    0.680   rise   sdlclkp_4    u_clock_reset.u_half_gate.u_cell/GCLK
   1.409    1.272   rise   clkbuf_16    clock_trunk_half_band_stem/X
   2.082    1.881   fall   clkinv_16    clock_trunk_half_band_middle/Y
   2.587    2.338   rise   clkinv_16    clock_tap_half_band_0_wide/Y
   3.368    3.045   rise   four levels of the tap tree
   3.955    3.576   rise   sdlclkp_4    u_status_engine.u_rx_calendar.g_entry[103].u_gate.u_cell/GCLK
   4.399    3.978   rise   clkbuf_16    clock_gate_buffer_7/X
   4.404    3.982   rise   sdfstp_1     u_status_engine.u_rx_calendar.g_entry[103].value[0]$_DFF_PN1_/CLK

The 7,168 descriptor registers now load their multiplexers and take a
clock edge every clk_half cycle instead of one on each block write. The
vectorless estimate counts a gated clock as free-running, so it cannot show
what the gates save, and the workload power was not measured (sign-off
measures it only on the routed layout). Taking all 1,445 row gates out
would remove the row gate from every path (0.4 to 0.75 ns), but it changes
the status logic, which is outside the clock files, and costs about 16,000
multiplexers. Neither is recommended, and the RTL stays as it is.

Not checked: equivalence and the testbench on the changed RTL, scan flush of
the new netlist, and the shift-mode trees.
