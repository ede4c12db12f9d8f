Run 30: swelling at 80% of the placer's capacity
================================================

Run 29's three overfull edges were horizontal, where the placer counts about
24 tracks a gcell and global route keeps about 20, a ratio of 0.83. This run
sets the swelling target just under that ratio
(``-routability_target_rc_metric 0.80``). Commit 158b0c5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 29
     - Run 30
   * - Worst setup slack at placement (ns)
     - +0.84 (clk_half)
     - +0.57
     - +0.51 (clk_lane, ``u_rx_lane3.aligned_symbol``)
   * - Setup and hold after the tree (ns)
     - +0.053, +0.150
     - +0.111, +0.150
     - +0.036, +0.150
   * - Shift hold and setup after repair (ns)
     - +0.112, +14.004
     - +0.126, +14.182
     - +0.115, +13.968
   * - Global route
     - 89 tracks on 88 edges
     - 3 tracks on 3 edges
     - 1 track on 1 edge

The one overfull edge is horizontal, at (186, 780) um in the transmit
calendar at the west end of the band (capacity 13, usage 14), and two of
its nets are calendar values (``u_tx_calendar.g_entry[10].value[7]`` and
``g_entry[15].value[7]``). The swelling spreads the lane logic and the FIFOs
too, and the worst placement slack fell again, by 0.06 ns.
