Run 23: TX write pointers in the middle band
============================================

This run kept the per-channel TX write state with the read side in the
middle band (``write_*``, ``packet_open``, ``block_sop``, ``g_channel``), so
that the TX write group in the south channel held only the hold and skid
registers and ``client_tx_ready``: 493 cells, 6,817 um2. Working tree on
393161a, channels of 120 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Nets with cells on both sides of the TX row at placement
     - 225
     - 140
   * - Worst setup slack at placement (ns)
     - +0.07
     - +0.54 (clk_half)
   * - Setup and hold after the tree (ns)
     - +0.030, +0.150
     - +0.037, +0.150
   * - Global route
     - stopped
     - 611 tracks on 338 edges

Most overfull edges (285 of 342 tracks in the first pass) lay upright in the
gap between the third and fourth RX macros, from y = 1,250 to 1,863 um, and
the nets named there were clock leaves (``clknet_leaf_*``). The port buffers
of the client TX inputs stood just outside the south fence (``input733`` at
y = 125.2 um, one row above it, and ``input779`` at y = 549 um in the band,
for a pin at y = 90 um). The legalizer keeps buffers that join no group out
of a fence, so the clock tree's leaf buffers for the north channel's flops
also stood in the band and every leaf net crossed the row.
