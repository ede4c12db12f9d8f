Run 09: first route to GDS and first sign-off of the layout
===========================================================

This run took commit 582e89a from a clean checkout through every stage to
GDS (``make final NUM_CORES=8``), and then ran the sign-off checks that read
the layout (``signoff run --only structure,crossings,placement,macros,grid,
routing,antenna,sdc,constrained,exceptions,corners,parasitics,slack,clocks,
electrical``). The whole flow took about six minutes: placement 45 s, the
tree 58 s, global route 26 s, detailed route 25 s and the finish with the
GDS merge 45 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route, over the adjusted capacity
     - 1,261 tracks on 1,041 gcell edges, all with free tracks
   * - Detailed route violations
     - 0 after 8 iterations (3,488 after the first)
   * - Antenna violations after repair
     - 0 (200 found and repaired after global route)
   * - Setup slack at sign-off, func, ss
     - +0.057 ns
   * - Cell area
     - 867,270 um2

Nine of the thirteen checks passed, with routing, antenna, grid, macros and
the timing set-up among them. Four failed:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 12014 crossings with no [[crossing]] entry:
                      rst_n (asynchronous) to u_tx_word.fifo_write_pointer[3] (clk_lane) ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 291 pins over;
                      worst u_rx_buffer.u_descriptors.g_row[252].u_gate.u_cell/SCE 1.252 ns (at most 0.75)
   FAIL  slack        fail hold/shift/ss_100C_1v60: -2.8776 ns, u_reg_ring.request_word[10]$_DFFE_PP_/Q
                      to u_reg_ring.cfg_loopmax[10]$_DFF_PP1_/D; 2311 of 33241 endpoints miss
   FAIL  clocks       fail port_skew/shift/ss_100C_1v60/scan_clk: 3.293 ns (at most 1.2),
                      u_reg_ring.pass_entry[6][0]$_DFFE_PP_/CLK at 2.714, mean 6.007

The causes:

- rst_n reached 4,888 lane-domain registers in functional mode. Synthesis
  merges the test-mode reset bypass into gates with a consensus term, as run
  06 found, so the raw reset stays in the cone of every reset pin.
- test_mode drives the test enables of 1,448 clock gates and the reset
  selects. The flow held it at 0 by case analysis, so repair never buffered
  the net.
- In shift mode every register runs on scan_clk. The ring tree was 2.6 ns
  long at ss against 5.5 to 6.4 ns for the lane trees, and every functional
  path between the ring and half domains (register writes, the handshake)
  missed hold at its D pin, which the flip-flops' Liberty checks whatever
  the scan enable. The same gap put the ring's port registers 3.3 ns off the
  mean arrival.

The overflow is against the capacity left by the layer adjustments of
global route (met1 0.45, met2 0.35), and the detailed router finished clean,
but the flow is meant to reach detailed routing with none. The tightest area
lay over the status engine's receive calendar.
