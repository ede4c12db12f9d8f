Run 33: rehearsals of the closing layout
========================================

Before the closing run, the changed RTL (the period counts and the transmit
space report, run 32) was taken through the flow with the placement groups
of run 31, once with the scripted clock trunk of run 19 and once with the
tree builder's tree, each to GDS with ``make final NUM_CORES=8``, and judged
with ``signoff run --only slack,clocks,electrical,routing,antenna``.

Global route
------------

With the new RTL the placement groups of run 31 ended global route with 21
tracks over the adjusted capacity on 21 gcell edges (run 31 had 1 on the old
RTL), all over by one track, at the receive calendar (x 407 to 441 um, y 766
to 979 um) and at the receive descriptor rows (x 2,035 to 2,125 um). The
status sender grew by its period counts beside the calendars. A trial that
padded the calendars by 10 sites and the descriptor rows by 4 moved the
congestion to the lane logic at the west edge (x 83 to 90 um, y 628 to 649
um) and ended with 176 tracks on 115 edges, so it was dropped.

Scripted trunk, routed
----------------------

Commit a3e4d55 with the clock branch merged (the trunk of run 19):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
     fail slew/func/ss_100C_1v60: 23 pins over; worst clock_gate_buffer_163/A 1.409 ns (at most 0.75),
          u_status_engine.u_rx_calendar.g_entry[64].u_gate.u_cell/GCLK 1.396 ns (at most 0.75)
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
     fail slew/func/tt_025C_1v80: 279.4 ps (at most 150), u_tx_buffer.schedule_block[3][1]$_DFFE_PN0P_/CLK;
          567 of 16155 pins over
   figures: setup_slack_ns=0.26242 hold_slack_ns=0.06081

The trunk leaves each row gate's output net without a tree of its own, so
the nets of gates whose registers the placement groups spread (the receive
calendar rows, the transmit per-channel state) reach 1.4 ns of slew at ss and
push 567 clock pins over the 0.15 ns limit at tt. The fix is a tree under
every row gate net, which was not tried for lack of time, so the closing
layout keeps the tree builder's tree and misses the insertion targets at ss.

Tree builder's tree, routed
---------------------------

Commit 0831d68 (the tree builder's tree, the placement groups and the new
RTL) first failed one item:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
     fail hold/shift/ff_n40C_1v95: -0.015438 ns (at least 0), scan_in[5] to
          u_tx_buffer.skid_data[30]$_DFFE_PP_/SCD; 1 of 34130 endpoints miss
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed

The shift hold repair after the tree sees placement estimates only, and the
routed port path came 15 ps short. The ECO on the routed database now puts a
dlygate4sd3_1 before the first flop of each chain, found by tracing the
scan_in nets through their buffers (commit a7cdfa4, 8 cells). With it, slack
passed 48 of 48 items, electrical 19 of 19, antenna and routing all items.
The project's clock report on that run's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Target
   * - Insertion, clk_lane
     - 6.19 (missed)
     - 3.37
     - 2.21
     - 3.5
   * - Insertion, clk_half, clk_qtr, SRAM pins
     - 6.34, 6.18, 6.41 (missed)
     - 3.42, 3.35, 3.47
     - 2.24, 2.20, 2.26
     - 4.0
   * - Skew within lane, half, qtr
     - 0.12, 0.39, 0.17
     - 0.07, 0.17, 0.11
     - 0.06, 0.11, 0.08
     - 0.6
   * - Skew SRAM pins to half, lane to half, lane to qtr
     - 0.46, 0.18, 0.08
     - 0.21, 0.10, 0.06
     - 0.12, 0.08, 0.05
     - 0.6
   * - Worst clock pin slew
     - -
     - 0.106
     - -
     - 0.15

Hold buffers are 0.57% of the cell area. The closing run (run 34) is made
from this flow.
