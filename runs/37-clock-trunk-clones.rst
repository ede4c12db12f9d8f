Run 37: scripted trunk with cloned row gates
============================================

The tree builder's tree of release 1.0 reached 6.19 to 6.41 ns of insertion
at ss against 3.5 and 4.0 ns (run 34). The scripted trunk of run 19 met the
targets on placement estimates, but routed (run 33) it left the row gates'
output nets without trees: a calendar row's gate stood beside its enable
logic at x = 75 um with its registers 400 um east, and a transmit channel's
gate drove 21 registers spread over 1 mm, so the nets reached 1.4 ns of slew
at ss. This run brings the trunk back as the default clock structure
(``CLOCK_STRUCTURE = trunk``, settings in ``flow/clock.mk``), gives every
row gate a net it can drive, and balances the taps and leaves against each
other.

The trials below ran ``make cts`` and the clock report at ss on one
placement, and from trial J on ``make groute clock-report-groute`` on
global-route parasitics as well. Trials A to L used the placement of the RTL
of 10e47fc, M to P that of the merged RTL (e37056b, with the rx_word and
status pacing changes).

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - Trial
     - Change
     - Insertion at ss: lane, half, qtr, SRAM (ns)
     - What it showed
   * - A
     - trunk of run 19, every row gate amid its registers, a clkbuf_8 for
       each cluster of 16 registers within 150 um
     - 4.02, 4.80, 4.38, 4.58
     - a transmit channel gate took 1.1 ns to drive buffers 900 um apart
   * - B
     - a clkbuf_16 ahead of cluster buffers more than 200 um apart
     - 3.87, 4.39, 4.15, 4.34
     - the wide gate and its two buffer stages set the balance target
   * - C
     - clkinv_16 stems, clkbuf_16 taps, eight taps
     - 3.99, 4.59, 4.41, 4.39
     - a clkbuf_16 tap after a slow middle took 0.8 ns; slew 0.80 ns
   * - D
     - clusters of 8 registers within 120 um
     - 3.79, 4.33, 4.21, 4.34
     - clock pin slew 0.159 ns at tt with 8 registers over 120 um
   * - E
     - gates in the middle band above the mux
     - 3.92, 4.52, 4.22, 4.46
     - the mux took 0.65 ns to drive 1 mm, the south stem 0.72 ns
   * - F
     - tree builder with sink clustering and only clkbuf_8 and clkbuf_16
     - 3.89, 4.49, 4.09, 4.34
     - three clkbuf levels of 0.4 ns each below a tap
   * - G
     - a gate whose registers form more than one cluster of 8 within
       90 um is cloned for each cluster
     - 3.62, 4.34, 4.03, 4.20
     - the gate taps' trees set the target; lane to half skew 0.78 ns
   * - H to I
     - own two-level buffer trees below the gate taps
     - up to 4.97 for half
     - one tap inverter over a quarter of the band drove 0.69 pF of wire
   * - J
     - one middle for four taps, a buffer halfway on stems over 1,500 um
     - 3.77, 4.36, 4.03, 4.16 (global route)
     - slew 0.80 ns at ss at the far taps, half skew 0.62 ns
   * - K
     - a buffer ahead of two middles
     - 4.19, 4.67, 4.25, 4.45
     - slew met, 0.3 ns later
   * - L
     - a stem of its own for each two taps
     - 4.02, 4.29, 3.83, 4.02 (global route)
     - slew 0.56 ns
   * - M
     - L on the merged RTL's placement
     - 3.41, 3.98, 3.63, 3.81 (global route)
     - lane to half skew 0.70 ns at the exchanging registers
   * - N
     - lane 0.2 or 0.4 ns ahead, or taps rounded up within 0.1 ns
     - 3.54 to 3.59 lane, 3.96 to 4.05 half
     - lane to half skew 0.65 to 0.74 ns
   * - P (this commit)
     - after the rounded-down pass, three passes that give each leaf still
       more than 0.2 ns early one more buffer, measured again each time,
       lane 0.3 ns ahead
     - 3.60, 3.98, 3.87, 3.97 (global route)
     - every skew met, lane to half 0.48 ns, slew 0.51 ns

Three findings decided the structure. Cloning a wide gate removes a stage
from its registers' path, where a buffer for each cluster cost 0.4 to 1.2
ns. A clkbuf_16 takes 0.19 to 0.45 ns at ss as its load and input edge vary,
so a balance by a fixed step leaves up to 0.35 ns of spread, and the single
steps measured again after each pass bring the lane to half skew from 0.70
to 0.48 ns. And the far taps of a region need a middle inverter of their
own with its own stem, since one middle for four taps drove 3 mm of wire.

The layout of bc6fbc6 (trial P with one ring scan delay cell) was routed and
judged with ``signoff run --only parasitics,slack,clocks,electrical,routing,
antenna,corners``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      12 of 12 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       15 of 16 items passed
     fail port_skew/shift/ss_100C_1v60/scan_clk: 1.5053 ns (at most 1.2),
          u_reg_ring.request_word[1]$_DFFE_PP_/CLK at 3.228, mean 4.734

In shift mode the ring registers take scan_clk through the ring mux's scan
input and its delay cells. With the trunk the lane tree is 2.7 ns shorter
than the tree builder's, and one delay cell left the ring registers 1.5 ns
early, so commit fbdce48 puts three there. The project's clock report on
that layout's extracted parasitics passed at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Target
   * - Insertion, clk_lane
     - 3.484
     - (met)
     - 1.312
     - 3.5
   * - Insertion, clk_half, clk_qtr, SRAM pins
     - 3.849, 3.746, 3.834
     - (met)
     - 1.474, 1.411, 1.452
     - 4.0
   * - Skew within lane, half, qtr
     - 0.154, 0.450, 0.261
     - (met)
     - 0.066, 0.206, 0.099
     - 0.6
   * - Skew SRAM to half, lane to half, lane to qtr
     - 0.439, 0.419, 0.341
     - (met)
     - 0.197, 0.176, 0.130
     - 0.6
   * - Clock net slew, clock pin slew
     - 0.418, 0.246
     - -, 0.143
     - -
     - 0.75 at ss, 0.15 at tt

The latest clk_half register at ss, late and early arrival, against the
tree builder's of run 34:

.. code-block:: text

   run 34 (tree builder), latency 6.339 ns
   0.374  0.338  clkbuf_16  port buffer           0.792  0.716  mux2_2 lane mux
   1.104  0.996  clkbuf_16  1.438  1.299 clkbuf_8   (mux to gates)
   1.845  1.667  sdlclkp_4  half gate
   nine buffer levels, 1.845 to 5.512
   5.805  5.250  sdlclkp_1  u_status_engine.u_rx_calendar.g_entry[25].u_gate
   6.283  5.683  clkbuf_4   6.657  6.021  clkbuf_4, register

   this run (trunk), latency 3.849 ns
   0.344  0.312  mux2_8     u_clock_reset.u_lane_mux.u_cell/X
   0.779  0.703  sdlclkp_4  u_clock_reset.u_half_gate.u_cell/GCLK
   1.249  1.128  clkbuf_16  clock_trunk_half_band_1_stem/X
   1.800  1.626  clkbuf_16  clock_trunk_half_band_1_repeater/X
   2.191  1.980  clkinv_16  clock_trunk_half_band_1_middle/Y
   2.625  2.373  clkbuf_16  clock_tap_half_band_2_registers_balance_35/X
   2.837  2.565  clkinv_16  clock_tap_half_band_2_registers/Y
   3.611  3.265  three levels of the tap tree
   3.921  3.545  clkbuf_16  leaf balance buffer
   4.039  3.652  inv_16     clkbuf_leaf_48_clock_tap_half_band_2_registers_net/Y
   4.043  3.656  sdfrtp_1   u_tx_sched.last_grant[4]$_DFF_PN0_/CLK

Global route of this layout ended with 20 tracks over the adjusted capacity
on 18 gcell edges, all by one or two tracks, with free tracks, at the
receive calendar and the receive descriptor rows, as in run 34 (21 on 21).
Soft blockages beside the macro rows cleared the vertical overflow at the
rows' outer corners but left 18 at the calendars, and lower met1 and met2
adjustments (0.35 to 0.40 against 0.45 and 0.35) left 2 to 9, so neither was
adopted. Not checked on this layout: DRC and LVS decks, equivalence, the
testbench on the netlist, power and drop; the closing run (run 38) makes
them.
