Run 18: clock source path
=========================

This run rebuilt the placed database of commit 393161a in the clock
worktree (``make place cts clock-report NUM_CORES=4``) as the reference, and
then the clock tree of commit 1455491 on the same inputs, which changes only
the source path. Both were measured with the clock report on
placement-estimated parasitics.

The reference tree reaches the half gate 2.35 ns after the pin at ss. The
tree builder buffers the long wire from the pin to the mux, which placement
left in the south channel, and the mux2_2 then drives 1 mm to the gates in
the band. It also pads the lane path ahead of the lane gate with ten
buffers (2.9 ns), because the lane registers are balanced against the half
tree, whose own depth is 13 to 20 levels.

Commit 1455491 takes the mux to mux2_8 in the layout and puts it and the
three gates at the clk_lane pin, where the trunk starts. The tree builder
is given the three gate nets, the ring nets and the 66 row gate nets of more
than 16 registers (``-clk_nets``), so the pin and mux nets stay unbuffered
and no tree waits for another. Clock nets that span more than 400 um are
routed on met3 and met4 at twice the width and spacing.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - Reference (393161a)
     - Run 18 (1455491)
   * - Pin to half gate output
     - 2.354 ns
     - 0.787 ns
   * - Insertion clk_lane, clk_half, clk_qtr, SRAM pins
     - 6.122, 6.550, 6.192, 6.450 ns
     - 2.554, 6.677, 3.944, 5.702 ns
   * - Skew within lane, half, qtr
     - 0.076, 0.418, 0.155 ns
     - 0.045, 1.411, 0.945 ns
   * - Skew SRAM pins to half registers
     - 0.440 ns
     - 1.400 ns
   * - Skew lane to half, lane to qtr at exchanging registers
     - 0.502, 0.102 ns
     - 3.204, 1.390 ns
   * - Setup and hold slack after the tree (both corners)
     - +0.053, +0.150 ns
     - +0.020, +0.150 ns

.. list-table::
   :header-rows: 1

   * - Figure at ff_n40C_1v95
     - Reference (393161a)
     - Run 18 (1455491)
   * - Insertion clk_lane, clk_half, clk_qtr, SRAM pins
     - 2.348, 2.539, 2.350, 2.480 ns
     - 1.016, 2.571, 1.525, 2.180 ns
   * - Skew within lane, half, qtr
     - 0.036, 0.216, 0.085 ns
     - 0.032, 0.575, 0.370 ns
   * - Skew SRAM pins to half registers
     - 0.189 ns
     - 0.586 ns
   * - Skew lane to half, lane to qtr at exchanging registers
     - 0.227, 0.060 ns
     - 1.185, 0.510 ns

The latest half register of the reference at ss:

.. code-block:: text

   late     early          cell
   0.806    0.729   rise   mux2_2       u_clock_reset.u_lane_mux.u_cell/X
   1.398    1.263   rise   clkbuf_16    clkbuf_0__001961_/X
   1.870    1.690   rise   clkbuf_2     clkbuf_leaf_0__001961_/X
   2.354    2.128   rise   sdlclkp_4    u_clock_reset.u_half_gate.u_cell/GCLK
   3.941    3.564   rise   six inverters, inv_6 to inv_16
   6.877    6.221   rise   seven buffers, clkbuf_1 to clkbuf_16
   6.878    6.221   rise   sdfrtp_2     u_rx_buffer.arrived_blocks[6][5]$_DFFE_PN0P_/CLK

and its earliest half register, u_tx_buffer.skid_header[5], at 6.438 and
5.824 ns through the same gate, six inverters and eight buffers. The lane
registers (6.046 to 6.122 ns) reach their gate only at 5.100 ns.

The same registers of run 18 at ss:

.. code-block:: text

   late     early          cell
   0.344    0.311   rise   mux2_8       u_clock_reset.u_lane_mux.u_cell/X
   0.787    0.709   rise   sdlclkp_4    u_clock_reset.u_half_gate.u_cell/GCLK
   3.390    3.064   rise   eight inverters
   5.936    5.368   rise   five buffers
   6.321    5.715   rise   sdlclkp_4    u_tx_buffer.g_channel[26].u_channel_gate.u_cell/GCLK
   7.012    6.341   rise   four inverters behind the row gate
   7.012    6.341   rise   sdfrtp_1     u_tx_buffer.complete_count[26][4]$_DFF_PN0_/CLK

   0.344    0.311   rise   mux2_8       u_clock_reset.u_lane_mux.u_cell/X
   0.685    0.616   rise   sdlclkp_4    u_clock_reset.u_lane_gate.u_cell/GCLK
   2.677    2.419   rise   nine levels  clkbuf_0 to clkbuf_leaf_41 of the lane tree
   2.683    2.424   rise   sdfrtp_1     u_tx_word.status_taken_toggle$_DFFE_PN0P_/CLK

The source path meets its budget of 0.35 ns for the pin and mux and 0.5 to
0.75 ns for the gate, and the lane tree alone meets 3.5 ns. The half tree
does not: the builder still makes it 4.4 to 4.6 ns deep from the gate
(1,118 cells, 286 mm of wire for 12,252 sinks spread from the south channel
to the north channel), and the row gate nets that it was given get trees of
four inverters for 21 registers, 0.6 to 0.9 ns behind the gate. Built apart,
the three trees no longer meet each other, so every skew figure that links
them fails. The source path is kept and the trunk is taken up in run 19.

The scan clock was not moved onto the clk_lane pin. With mux2_8 at the pin
the mux costs 0.2 ns of the path, and taking it out would change the port
list, the shift constraints, the sign-off limits of scan_clk and the chip's
test connection, none of which are clock files. The held-on lane gate stays,
for the reason given in run 19.

Not checked in this run: the typical corner, routing of the wider trunk
rule, and the shift-mode trees beyond the flow's shift hold repair (+0.136
ns after repair).
