Run 03: scan outputs after a functional reset
=============================================

The four-state simulation of the placed netlist resets the block from the
unknown state and checks every control output. On the placement of the scan
stitch as first written it failed: seven of the eight scan_out bits stayed
unknown for all 507 samples after reset. Each chain ended on a flop without
reset (for example ``u_tx_buffer.g_descriptor[180].row[4]``), and the stitch
connected that flop's Q straight to scan_out, while the RTL ties scan_out low.

The stitch now drives each scan_out through an AND gate with scan_en, placed
at the chain's last flop, so scan_out is 0 outside shift. The scan flush had
to learn to pass that gate, whose scan_en input arrives through the buffer
tree that placement builds on scan_en (inverter pairs included).

This run took the stitch of commit 53f5254 through synthesis and placement on
4 threads and ran both checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Four-state, control outputs known after reset
     - FAIL, scan_out[7:0] except bit 5 unknown
     - PASS, 0 failures in 400 lane cycles
   * - Scan flush, 8 chains, 7,446 shift cycles
     - PASS
     - PASS, every chain bit for bit after its length

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, registers
     - 54,414, 14,832
   * - Utilization after placement
     - 50%
   * - Setup slack at ss, ideal clocks: lane, half, qtr, ring
     - +0.87, +2.78, +2.49, +18.98 ns
   * - Hold slack at ff, ideal clocks, worst
     - +0.07 ns
   * - Chains (flops)
     - half 2,466, 2,466, 2,467, 2,466, 2,467, lane 1,368, qtr 938, ring 194

The cell count grew by 3,177 from run 02. Two RTL changes came in between:
the clock gates of gated registers with a reset stay open in reset, and the
array reads of the lane alignment, the deskew and the register read-back are
decoded. How the growth splits between them was not measured.

Not checked here: the netlist after the clock tree and routing.
