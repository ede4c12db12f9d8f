Run 26: channels of 230 um again
================================

With the narrow channels the only gaps near the channel groups were
overfull, so this run put the macro rows back where run 16 had them
(``MACRO_CHANNELS = 230 230`` gives the same rows) and kept the released
guides of run 25. Working tree on 393161a.

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 26
   * - Worst setup slack at placement (ns)
     - +0.84 (clk_half)
     - +0.93 (clk_lane)
   * - Setup and hold after the tree (ns)
     - +0.053, +0.150
     - +0.307, +0.150
   * - Global route
     - 89 tracks on 88 edges
     - 164 tracks on 146 edges

The south channel and the gaps were clear, and every overfull edge lay in the
band between x = 250 and 1,250 um and y = 750 and 1,000 um. The receive
calendar's value nets (``u_status_engine.u_rx_calendar.g_entry[*].value[*]``)
were named 297 times there. With the TX descriptors kept out of the south
channel, the band held all of them and was packed from end to end at the
placement density.
