Run 27: data-path groups and routability-driven placement
=========================================================

Two changes against run 26, from the traces of run 25 and the congestion map
of run 26. Commit b0820da.

- The channel groups hold only the data-path registers next to the SRAM data
  pins: ``u_rx_buffer.u_output`` (client RX output and skid registers, 734
  cells, 10,737 um2) in the north channel, and the TX hold and skid data
  registers (262 cells, 4,559 um2) in the south channel. ``read_row_q`` joins
  the RX descriptors, and every control field stays in the band.
- Global placement is routability-driven (``GPL_ROUTABILITY_DRIVEN = 1``), so
  the placer swells cells where its global routes are crowded, such as the
  receive calendar.

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 26
     - Run 27
   * - Signals across the RX and TX rows at placement
     - 27, 138
     - -
     - 25, 9
   * - Worst setup slack at placement (ns)
     - +0.84
     - +0.93
     - +0.63 (clk_lane, ``u_tx_word.dip_acc``)
   * - Setup and hold after the tree (ns)
     - +0.053, +0.150
     - +0.307, +0.150
     - +0.286, +0.149
   * - Shift hold and setup after repair (ns)
     - +0.112, +14.004
     - +0.129, +12.860
     - +0.109, +13.906
   * - Global route
     - 89 tracks on 88 edges
     - 164 tracks on 146 edges
     - 60 tracks on 58 edges

A signal here is a net of the netlist followed through the buffers that
placement added, counted when it has cells on both sides of a row. At
393161a the TX descriptors in the south channel gave most of those across
the TX row.

The placement picture shows the band used from end to end, the receive
calendar at the west end with the lanes above it, the RX units in the middle
and the TX units at the east end. Every overfull edge but six lay at the west
end of the band (x = 0 to 500 um, y = 1,000 to 1,250 um), where the SERDES
wires cross the receive calendar to reach the lanes, and its value nets were
named 171 times. The worst placement slack fell by 0.21 ns against
393161a, and timing after the tree is better.
