Run 02: floorplan and placement at 32 channels
==============================================

This run took commit 5b0cf4d through synthesis, the floorplan, the scan swap,
global placement, scan stitching and detailed placement on 4 threads
(``make place check-floorplan BUILD_DIR=... NUM_CORES=4``).

The floorplan hook sized the core from the netlist's area with every flop
counted as its scan flop: 675,258 um2 of cells and 2,276,308 um2 of SRAMs
give a core of 3,136.74 x 1,961.12 um at 48.0% and 1.599:1, in a die of
3,146.86 x 1,972.00 um. The SRAM rows stand unrotated with gaps of 80.5 to
81 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, registers
     - 51,237, 14,832
   * - Standard-cell area after synthesis
     - 581,521 um2
   * - Utilization after placement (cells, taps and SRAMs over the core)
     - 50.5%
   * - Setup slack at ss, ideal clocks: clk_lane, clk_half, clk_qtr, clk_ring
     - +0.62, +2.85, +2.23, +19.63 ns
   * - Hold slack at ff, ideal clocks, worst
     - +0.10 ns
   * - Scan chains
     - 5 on the half tree of 2,466 or 2,467 flops, lane 1,368, qtr 938, ring 194

The worst lane path is the comma-alignment multiplexer of rx_lane, from the
input register's window into the aligned symbol (``u_rx_lane1.aligned_symbol``).
The floorplan check passed every item: placement, utilization, aspect, SRAM
orientation, rows, order and gaps, halos, pin sides, routing layers and scan
balance.

The placer put nearly all logic into the middle band, and the north and
south channels hold little besides the client port registers. That departs
from the floorplan table of the plan and is left for the routing runs to
judge, since the channels are then free for the buses to the SRAMs' outer
ports.
