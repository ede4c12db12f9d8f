Run 17: hand-off views of the run 16 layout
===========================================

This run wrote the hand-off views of the routed layout of run 16 (commit
8a05e0c) with the views flow of commit 8e61389, and again from a clean
views folder at commit 11220e3, which wrote the same files and figures. The
layout was not rebuilt. The final database, DEF, GDS and netlist of run 16, its run-time SRAM views
and the ss and ff SPEF of its sign-off run were copied into
``build/kotka_spi4`` and ``build/signoff/full/parasitics``, and make was
told to take the final GDS as up to date:

.. code-block:: text

   make views NUM_CORES=4 -o $PWD/build/kotka_spi4/final.gds

Every session of the place-and-route tool ran on 4 threads
(``VIEWS_THREADS``), one after the other, and the whole target took 1 min
42 s (1 min 19 s at 11220e3). The timing models were written one corner to
a session, from the standalone functional SDC without its
``set_driving_cell`` line and with the SPEF of the same corner.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Bytes
   * - ``kotka_spi4.gds``
     - all
     - 155,456,930
   * - ``kotka_spi4.lef``
     - all
     - 156,973
   * - ``kotka_spi4.v``
     - all
     - 12,787,004
   * - ``kotka_spi4_ss_100C_1v60.lib``
     - ss_100C_1v60
     - 633,070
   * - ``kotka_spi4_ff_n40C_1v95.lib``
     - ff_n40C_1v95
     - 765,021
   * - ``kotka_spi4_ss_100C_1v60.spef``
     - ss_100C_1v60
     - 127,829,493
   * - ``kotka_spi4_ff_n40C_1v95.spef``
     - ff_n40C_1v95
     - 124,868,571
   * - ``kotka_spi4_func.sdc``
     - all
     - 6,683
   * - ``kotka_spi4_shift.sdc``
     - all
     - 2,561

Abstract and SDC
----------------

The router's ``write_abstract_lef`` either keeps every routed shape, bloated
(23 MB, 511,000 pwell rectangles), or with ``-bloat_occupied_layers``
obstructs every used layer over the whole die, the pins and met5 included.
The second form is written, and ``scripts/views/lef_obstructions.py`` then
cuts each routing layer's obstruction back by that layer's widest spacing
around each pin (0.28 um on met2, 0.4 um on met3) and removes the met5
obstruction. met1 to met4 stay obstructed over 99.995% or more of the die.
The GDS holds nothing on met5 outside the supply pins, which the view check
confirms. The abstract reads without warnings after the technology LEF (286
pins, 295 obstruction rectangles).

The standalone SDC of each mode was read back in a new session, and
``write_sdc`` of it was identical to ``write_sdc`` of the source (872 lines
in func). The reference pins were resolved with both corners and their
SPEF loaded, so they can differ from the ones that sign-off picks at each
corner alone.

Check of the views
------------------

.. code-block:: text

   pass  every view present
   pass  LEF macro name and outline
   pass  LEF pins against the DEF (286 pins)
   pass  LEF obstructions
   pass  GDS pins and free layers against the LEF
   pass  netlist view ports against the final netlist
   pass  ss_100C_1v60 model ports and clocks against the netlist (284 ports)
   pass  ss_100C_1v60 SPEF header
   pass  ff_n40C_1v95 model ports and clocks against the netlist (284 ports)
   pass  ff_n40C_1v95 SPEF header
   pass  func SDC stands alone
   pass  shift SDC stands alone
   pass  pin table doc/pin_order.rst against the DEF
   Views check: PASS

The check was seen to fail on four bad inputs, each in a copy of the views
folder. A LEF with the clk_lane pin moved 0.46 um east and the scan_out[7]
pin deleted failed three checks (pins against the DEF, the pin under an
obstruction, the pin against the GDS). A LEF with an added ``PROPERTY``
line failed as unparsed at its line, a folder without the ff model failed
as missing a view, and an ff model without ring_rst_n failed the port
comparison.

Models against flat timing
--------------------------

One port of each interface was timed from or to its clock pin at time 0,
flat in the routed block with the sign-off SPEF and through the model alone
in a wrapper, both in the place-and-route tool's timer, with no clock
uncertainty. The columns are
without derates and then with the constraints' derates on both sides.

.. code-block:: text

   interface         port                  arc                   corner          model    flat    diff model-d  flat-d  diff-d
   lane input        serdes_rx_symbols[0]  setup                 ff_n40C_1v95   -0.283  -0.450  +0.167  -0.283  -0.283  +0.000
   lane input        serdes_rx_symbols[0]  setup                 ss_100C_1v60   -0.113  -0.604  +0.491  -0.113  -0.113  +0.000
   lane input        serdes_rx_symbols[0]  hold                  ff_n40C_1v95    1.512   1.388  +0.124   1.512   1.512  +0.000
   lane input        serdes_rx_symbols[0]  hold                  ss_100C_1v60    4.046   3.696  +0.350   4.046   4.046  +0.000
   lane output       serdes_tx_symbols[0]  clock to output, max  ff_n40C_1v95    2.469   2.469  +0.001   2.593   2.592  +0.001
   lane output       serdes_tx_symbols[0]  clock to output, max  ss_100C_1v60    6.952   6.950  +0.002   7.300   7.298  +0.002
   lane output       serdes_tx_symbols[0]  clock to output, min  ff_n40C_1v95    2.455   2.455  -0.000   2.332   2.332  +0.000
   lane output       serdes_tx_symbols[0]  clock to output, min  ss_100C_1v60    6.945   6.947  -0.001   6.598   6.599  -0.001
   client TX input   client_tx_data[0]     setup                 ff_n40C_1v95   -1.357  -1.480  +0.123  -1.357  -1.357  +0.000
   client TX input   client_tx_data[0]     setup                 ss_100C_1v60   -3.439  -3.791  +0.352  -3.439  -3.439  +0.000
   client TX input   client_tx_data[0]     hold                  ff_n40C_1v95    1.737   1.618  +0.119   1.737   1.737  +0.000
   client TX input   client_tx_data[0]     hold                  ss_100C_1v60    4.638   4.300  +0.338   4.638   4.638  +0.000
   client RX output  client_rx_data[0]     clock to output, max  ff_n40C_1v95    2.581   2.580  +0.001   2.710   2.709  +0.001
   client RX output  client_rx_data[0]     clock to output, max  ss_100C_1v60    7.325   7.320  +0.005   7.692   7.686  +0.005
   client RX output  client_rx_data[0]     clock to output, min  ff_n40C_1v95    2.501   2.502  -0.000   2.376   2.377  -0.000
   client RX output  client_rx_data[0]     clock to output, min  ss_100C_1v60    7.075   7.080  -0.005   6.722   6.726  -0.005
   ring input        ring_in_data[0]       setup                 ff_n40C_1v95    1.300   1.188  +0.112   1.300   1.300  +0.000
   ring input        ring_in_data[0]       setup                 ss_100C_1v60    4.757   4.412  +0.345   4.757   4.757  +0.000
   ring input        ring_in_data[0]       hold                  ff_n40C_1v95    0.169   0.116  +0.053   0.169   0.169  +0.000
   ring input        ring_in_data[0]       hold                  ss_100C_1v60    0.254   0.107  +0.147   0.254   0.254  +0.000
   ring output       ring_out_data[0]      clock to output, max  ff_n40C_1v95    1.326   1.326  +0.000   1.392   1.392  +0.000
   ring output       ring_out_data[0]      clock to output, max  ss_100C_1v60    3.725   3.725  +0.000   3.911   3.911  +0.000
   ring output       ring_out_data[0]      clock to output, min  ff_n40C_1v95    1.322   1.323  -0.001   1.256   1.257  -0.001
   ring output       ring_out_data[0]      clock to output, min  ss_100C_1v60    3.719   3.721  -0.002   3.533   3.535  -0.002
   compare_models: 24 arcs, largest difference 0.491 ns without derates and 0.005 ns with them

With the derates on both sides the models agree within 5 ps. The
comparison now fails above 20 ps (``VIEWS_COMPARE_TOLERANCE``), and it was
seen to fail with the tolerance set to 1 ps. The models'
setup and hold arcs already carry the derates and do not change under the
top's, while their clock-to-output arcs carry none, so a top that does not
derate the block reads the latest output arrival 5% early and the earliest
5% late. The client TX
setup figures count from the next clk_lane edge, as the models do: the
models fold the lane cycle by which clk_half captures later into the arc, so
the integration notes now ask for single-cycle timing of those inputs with
the models.

The place-and-route tool's timer agrees with sign-off's on the whole block.
With the source SDC, the sign-off SPEF and one corner loaded it read worst
slacks of +0.116 ns setup and +0.474 ns hold at ss, and +3.871 and +0.126 ns
at ff, against sign-off's +0.115, +0.475, +3.904 and +0.126 ns.

In the model sessions the block's own worst slack was +0.18 ns setup at ss
and +0.06 ns hold at ff, against sign-off's +0.115 and +0.126 ns. The models
are written without the buf_4 driving cell, which the sign-off puts on every
input, and the worst hold path at ff without it starts at client_tx_data[27].

What failed and what was not checked
------------------------------------

The first ``make views`` of this work called make again for the check and
the comparison, and the ``-o`` option did not reach the inner make, which
rebuilt the layout from synthesis into the views build folder on 8 threads
(about 7 minutes). Those files were deleted, the run 16 files copied again,
and ``mk/views.mk`` no longer calls make again. The figures above come from
a clean run after that.

The hand-written pin order of the integration notes did not match the
layout: the west edge carries all of serdes_rx_symbols and then all of
serdes_tx_symbols, from bit 39 down, not the lanes in turn, and
client_rx_ready is the northmost pin of the east edge. The notes now include
the table written from the DEF.

Not checked: routing a top against the abstract, the antenna figures that
the abstract carries, the models at tt and in shift mode (none are
written), ports other than one of each interface in the comparison, the
port figures in a second timer, and whether the models hold the
latency-free bounds of rst_n and ring_rst_n. The model writer leaves out
path exceptions given with ``-through`` or ``-to``. In the functional SDC
these are the bounds between clk_ring and clk_half, which no port path
crosses.
