Run 14: clock tree trials against the insertion target
======================================================

These trials rebuilt the clock tree of commit 582e89a, and one of commit
075a8bf, with other tree settings given on the make command line
(``make cts clock-report NUM_CORES=4 CTS_ARGS=...``), each from a clean
checkout with its own placement, and measured it with the clock report at
placement-estimated parasitics. They follow the fourteen trials of run 04.

.. list-table::
   :header-rows: 1

   * - Trial
     - lane, half, qtr, SRAM insertion at ss (ns)
     - half skew at ss (ns)
     - worst clock-pin slew at tt (ns)
   * - Run 09's tree (``-no_timing -max_skew 0.25 -apply_ndr none``)
     - 5.75, 5.93, 5.75, 5.88
     - 0.40
     - 0.129
   * - Leaf slew aim raised to 0.22 ns (``-max_slew 0.22``)
     - 4.88, 5.04, 4.92, 5.06
     - 0.41
     - 0.144
   * - Only clkbuf_8, clkbuf_16, clkinv_8, clkinv_16, clkbuf_16 root
     - 5.14, 5.27, 5.18, 5.19
     - 0.41
     - 0.128
   * - Both of the above
     - 5.38, 5.61, 5.40, 5.49
     - 0.45
     - -
   * - Slew aim 0.22 ns and clusters of at most 32 sinks within 150 um
     - 5.61, 5.92, 5.65, 6.10
     - 0.57
     - 0.144
   * - Slew aim 0.22 ns and a mux2_8 clock mux (RTL edited in the trial only)
     - 5.64, 5.79, 5.67, 5.81
     - -
     - -

At the fast and typical corners every trial met every target. The best tree
at ss came from the looser leaf slew, but it left the clock-pin slew at tt
6 ps under sign-off's 150 ps limit, and the same setting on another
placement gave 5.6 ns, so the trials differ by about as much as placement
alone moves the tree. None was adopted.

The expanded clock path of the latest register shows where the time goes
at ss:

.. code-block:: text

   0.58  clkbuf_0_clk_lane/X             port buffer and the wire to the mux
   1.24  u_clock_reset.u_lane_mux.u_cell/X   mux2_2, 0.66
   1.77  u_clock_reset.u_half_gate.u_cell/GCLK   divider gate, 0.53
   5.37  clkbuf_leaf_73__000514_/X       seven levels of clkbuf_16 and clkinv_16
   5.89  u_tx_buffer.g_descriptor[276].u_descriptor_gate.u_cell/GCLK   row gate, 0.52

About 1.8 ns goes to the port buffer, the clock mux and the divider gate
before the tree starts, and another 0.5 ns to the 1,448 register-row clock
gates at its leaves, which the tree balances every other register against.
That leaves about 1.7 ns against the 3.5 ns target for the lane registers,
for a tree that must reach 15,500 sinks across the 3.1 mm middle band, and
no setting brought the seven or more buffer levels that this needs at ss
under 3 ns. The target stays missed at ss with the figures of run 16; it is
met at ff and tt.
