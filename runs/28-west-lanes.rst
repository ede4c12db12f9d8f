Run 28: lanes guided to the west end
====================================

The lanes, deskew and word units (3,701 cells, 36,324 um2) were guided into
the west tenth of the band, next to their SERDES pins, to move the receive
calendar out of the SERDES wires. Working tree on b0820da.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Worst setup slack at placement (ns)
     - +0.63
     - +0.40 (clk_lane, ``u_rx_lane2.aligned_symbol``)
   * - Setup and hold after the tree (ns)
     - +0.286, +0.149
     - +0.352, +0.150
   * - Global route
     - 60 tracks on 58 edges
     - 170 tracks on 152 edges

The calendars moved east of the lanes, and the overfull edges followed them
to x = 500 to 1,500 um, where the calendars, the status engine, the ring and
the RX control meet. The lane guide was dropped.
