Run 46: release 2.0, clock taps by register count, held pins and the routed ECO
=================================================================================

Run 44 left release 2.0's layout with three clock misses at ss, two slew
misses and moved pins (design review E55). This run found the cause of each
on run 44's layout, rebuilt from commit 62fefa2 (identical figures: setup
+0.806 ns at ss, lane 3.572, half 4.062 ns, SRAM to half skew 0.720 ns), and
mended it in the layout scripts. Each trial ran ``make final`` at 4 threads
from the same synthesis and placement in a folder of its own, and was judged
by ``make clock-report-groute`` on the global route's parasitics, then by
``signoff run signoff/kotka_spi4.toml --only parasitics,slack,electrical``
with its own ``--out`` and ``-D layout=FOLDER``, and by the clock report on
those parasitics.

Late row gate tap
-----------------

The latest clk_half register hung on ``clock_tap_half_band_3_gates``. The
trunk splits each region's sinks among its taps by count from west to east,
and a row gate counted as one sink. The transmit descriptors' gates are the
densest in the band, so the east tap took 917 gates and 4,340 registers
behind them, against 707 to 2,061 for the others, and the tree builder's
tree under it took 1.59 to 1.74 ns where the others took 1.0 to 1.4:

::

   [INFO CTS-0010]  Clock net "clock_tap_half_band_3_gates_net" has 4340 sinks.
   [INFO CTS-0901]  Latency 1592.6 - 1738.7 ps, skew 146.2 ps, largest slew at a register 195.1 ps, wire 81255 um

Counting each gate for the registers behind it gave the four gate taps 2,057
to 3,036 registers and trees of 1.27 to 1.42 ns. Two trials that tightened
the builder's slew aim instead (``-max_slew`` 0.3 and 0.2 ns) made clk_half
later (4.170 and 4.231 ns at global route) and were not taken.

With the taps even, the balance target set the divided clocks. At the cap of
3.80 ns the row gate leaves ended about 0.25 ns after their placement
estimate and the lane leaves about at theirs, so clk_half reached 4.033 ns
and the lane to half skew 0.709 ns at global route. A cap of 3.65 ns with the
lane 0.15 ns ahead (in place of 0.30) met every target; a cap of 3.60 ns with
a lead of 0.20 ns also did, with the lane to half skew at 0.581 ns at global
route, so the first was taken.

Slew, pins, channels and SRAM pins
----------------------------------

- Slew. Both pins over the limit in run 44 sat on the net from scan_in[7]
  to the first flop of its chain, over 1,100 um away. The flow's repairs
  never see these nets' slew, because the scan inputs arrive in no mode that
  they time: a trial that repaired the scan input nets in the routed ECO
  with a 50% margin added no buffer. The routed ECO now puts a buf_8 halfway
  along every scan input wire longer than 600 um, on every net from the pin
  to the first flop, antenna buffers included; a later layout showed the
  same fault behind an antenna buffer on scan_in[2] (0.774 ns).
- Pins. Every signal pin is now placed, fixed, at its position in the pin
  table of the released layout before the pin placer runs; the layout writes
  a pin table identical to the committed one.
- Overflow (K5). Of the 52 overfull edges of the first layout (60 tracks),
  41 were vertical, at x = 20 to 83 um and y = 628 to 641 um: the channel between
  the die's west edge and the south SRAM row, where 129 transmit calendar
  cells had been placed. Soft placement blockages at both ends of each SRAM
  row, as between its SRAMs, took global route from 60 tracks on 52 edges to
  3 on 3 on the same RTL.
- SRAM clock pins. On the layout with those blockages the SRAM to clk_half
  skew at ss was 0.636 ns: u_tx_buffer.u_bank0_lo.u_macro/clk0 extracted at
  3.086 ns against 3.506 at the placement estimate, while the registers
  extracted near theirs. The routed ECO now extracts the wiring at ss with
  the kit's rules and puts a clkbuf_2 ahead of each SRAM clock pin more than
  0.45 ns ahead of the latest clk_half register; it buffered 6 pins with 8
  cells, and the skew fell to 0.428 ns with every other figure unchanged.

Figures
-------

On the RTL of commit 62fefa2, extracted parasitics, ss unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 44's layout
     - Taps by register count (6c975ae)
     - With row end blockages and SRAM pins (83c1279)
   * - clk_lane, clk_half, clk_qtr insertion (ns)
     - 3.572, 4.062, 3.783
     - 3.451, 3.712, 3.583
     - 3.357, 3.722, 3.526
   * - SRAM to clk_half skew, lane to half skew (ns)
     - 0.720, 0.460
     - 0.477, 0.430
     - 0.428, 0.463
   * - Clock net slew (ns)
     - 0.704
     - 0.718
     - 0.434
   * - Pins over the slew limit
     - 2
     - 0
     - 0
   * - Setup WNS, hold WNS (ns)
     - +0.806, +0.001
     - +0.511, +0.073
     - +0.656, +0.088
   * - Global route overflow
     - 60 tracks on 52 edges
     - 60 on 52
     - 3 on 3

Not checked in the trials: DRC and LVS decks, equivalence, the testbench on
the netlist, power and drop. The layout of release 2.0's final RTL and its
sign-off are in the release record.
