Run 22: fences on the channel groups, channels of 120 um
========================================================

This run fenced only the two channel groups and left the units of the middle
band free, so that the cells that join no group have the band. It also made
the channel heights a setting (``MACRO_CHANNELS``), sized for what the
channels hold (section Floorplan of the plan), and lowered them from 230 um
to 120 um each, which widened the middle band from 687.5 um to 908.3 um.
The macro columns stayed as they were, with each top edge 0.8 um above the
6.9 um grid. Working tree on 393161a.

The RX read group was ``u_rx_buffer.u_output`` and the read pipeline
registers (``u_rx_buffer.read_*_q``), 941 cells and 12,538 um2. The TX write
group was the hold and skid registers, ``client_tx_ready`` and the
per-channel write pointers, packet and block flags, 1,438 cells and 18,145
um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 22
   * - Worst setup slack at placement (ns)
     - +0.84
     - +0.07 (reset recovery)
   * - Setup and hold after the tree (ns)
     - +0.053, +0.150
     - +0.030, +0.150
   * - Global route
     - 89 tracks on 88 edges
     - stopped (GRT-0116)

Global route reported ``511 nets must cross the edge of the area from
(869.4, 124.2) to (1794.0, 531.3) um``, against 446 tracks, at the gap
between the second and third TX macros. At placement 225 nets joined cells
on both sides of the TX row. The per-channel state of ``u_tx_buffer`` shares
one clock gate a channel (``g_channel[c].u_channel_gate``) between the write
flags, now in the channel, and the fill counts, still in the band, and the
write pointers feed the read side's counts. Splitting that state across the
row put its nets through the gaps.
