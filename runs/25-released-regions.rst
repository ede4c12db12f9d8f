Run 25: regions released after global placement
===============================================

Runs 23 and 24 showed that the legalizer and the clock tree builder keep the
cells that join no group out of the regions. This run removes the regions
and groups once global placement ends (``flow/release_groups.tcl`` as
``POST_GLOBAL_PLACE_TCL``), so the regions only guide global placement.
Working tree on 393161a, channels of 120 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - Worst setup slack at placement (ns)
     - +0.54
     - +0.58 (clk_half)
   * - Setup and hold after the tree (ns)
     - +0.037, +0.150
     - +0.026, +0.150
   * - Global route
     - 611 tracks on 338 edges
     - 1,138 tracks on 866 edges

Global placement itself was as in run 23. The overflow grew at the same gap
of the RX row (1,056 tracks between x = 2,250 and 2,500 um) and appeared in
the band around the receive calendar. Tracing the nets across the rows
through the inserted buffers gave 184 signals across the RX row, 107 of them
between the descriptor array in the band and the read pipeline in the
channel, and 109 across the TX row, most between the hold registers and the
per-channel state. ``read_row_q`` drives the descriptor read multiplexer, so
its decoding, which joined the RX read group, spread 107 wires through the
gap. The hold registers' channel, sop, eop and size fields feed the
per-channel decode of the band in the same way.
