Run 10: reset muxes, a buffered test_mode and a delayed ring scan clock
=======================================================================

This run took commit 075a8bf from a clean checkout to GDS and repeated the
sign-off checks of run 09. Three changes answer run 09's failures:

- The four reset selects of clock_reset are kit muxes (reset_mux), which
  synthesis keeps, so that rst_n reaches only the synchronizers while
  test_mode is 0.
- The layout flow leaves test_mode free, as it already left scan_en, so
  that repair builds a buffer tree on it. It has no input delay and times
  nothing in the flow.
- Four clkdlybuf4s50_1 cells (0.82 ns each at ss, 0.32 ns at ff) sit on the
  ring clock mux's scan input. They delay the ring tree in shift mode only
  and leave clk_ring as it was.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 09
     - Run 10
   * - crossings
     - 12,014 unlisted
     - pass, 6 of 6
   * - electrical, slew at ss
     - 291 pins over
     - 1 pin over (a scan input, 0.797 ns against 0.75)
   * - slack, shift hold at ss
     - -2.878 ns, 2,311 endpoints
     - -0.682 ns, 234 endpoints
   * - clocks, shift port skew at ss
     - 3.293 ns against 1.2
     - pass
   * - setup slack, func, ss
     - +0.057 ns
     - +0.266 ns

The remaining shift-mode misses run from ring registers into clock-gated
half registers, which sit up to 1.6 ns later than the ungated ones. A longer
delay line would move the misses to the paths from the half domain into the
ring, so run 12 repairs hold in shift mode after the tree instead. The scan
input over the slew limit had met it at the flow's estimate, so repair now
aims 20% under the limits.

Global route still ended 458 tracks over the adjusted capacity on 395 edges,
with the tightest area in the middle band at x = 676 um, and the detailed
router finished with no violation.
