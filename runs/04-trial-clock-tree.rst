Run 04: trial clock tree
========================

This run built the trial clock tree on the placed design of commit 05b3bf3
from a clean checkout (``make place cts clock-report NUM_CORES=4``), and
measured it with the clock report at each corner in a session of its own,
with placement-estimated parasitics.

The lane, half and qtr trees are built as one tree, so that the lane
registers land near the divided ones, with ``-no_timing -max_skew 0.25
-apply_ndr none`` and the three clock gates moved to the middle of their
sinks before the tree. After the tree the constraints are read again with the
tree built, and setup and hold are repaired at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Target
   * - clk_lane insertion from the pin, max
     - 5.473 ns
     - 3.069 ns
     - 2.101 ns
     - 3.5 ns
   * - clk_half insertion from the clk_lane pin, max
     - 5.688 ns
     - 3.179 ns
     - 2.156 ns
     - 4.0 ns
   * - clk_qtr insertion from the clk_lane pin, max
     - 5.473 ns
     - 3.025 ns
     - 2.043 ns
     - 4.0 ns
   * - SRAM clock pins, max
     - 5.649 ns
     - 3.166 ns
     - 2.147 ns
     - 4.0 ns
   * - Skew within lane, half, qtr
     - 0.099, 0.271, 0.181 ns
     - 0.073, 0.185, 0.105 ns
     - 0.066, 0.143, 0.074 ns
     - 0.6 ns
   * - Skew lane to half, lane to qtr, at exchanging registers
     - 0.268, 0.113 ns
     -
     - 0.091, 0.093 ns
     - 0.6 ns
   * - Hold buffers
     - 545 cells, 0.29% of cell area
     -
     -
     - 8%

After repair the setup slack was +0.201 ns and the hold slack +0.150 ns, with
no negative slack. The worst clock-pin slew at the typical corner was
0.131 ns against 0.150.

Every target is met at the typical and fast corners, and every skew target
at ss, but the insertion delay at ss misses by 1.5 to 2.0 ns. The tree
builder balances every register to the latest half register, and after the
half gate it builds about nine buffer stages of about 0.3 ns each at ss,
about 3 ns against the 1.8 ns that the architecture's budget gives to
distribution and leaves. The tree's own report gives 4.88 to 5.06 ns of
latency below the root and 290 mm of clock wire for about 14,800 sinks
spread over the 3.1 mm width of the middle band. Balancing the lane tree
to the divided ones is what keeps the crossing skew at 0.27 ns, so lowering
the lane tree alone would trade the insertion miss for a skew miss.

Fourteen trials before this run (stock tree, skew bounds, buffer lists,
cluster sizes, separate trees per gate, moved gates) gave a half tree between
4.6 and 9.6 ns at ss. None met 4.0 ns, and the result moved by up to 1 ns
with the placement alone. The next attempt is a structural one: a hand-built
trunk from the gates to the middle band with strong buffers, and a placement
that keeps the register arrays closer together, so that the tree needs fewer
stages.
