kotka-spi4 integration notes
============================

kotka_spi4 is a flat hard block of about 3.11 mm by 1.94 mm (the outline is
fixed at RTL freeze) with eight SRAM macros inside. It connects four SERDES
lanes on the west edge to the framer's channel datapath on the east edge.
You instantiate it once in the framer. The ports and the behaviour seen at
them are specified in the kotka-spi4 interface document, and the sizes and
budgets in the kotka-spi4 plan. The hand-off contains the GDS, the LEF, ss
and ff Liberty models, the scan-inserted netlist, the SPEF, the SDC of each
mode and the pin order, as listed in the section Hand-off views.

Clocks
------

=========  ==========  =================================================
Clock      Frequency   What you supply
=========  ==========  =================================================
clk_lane   97.2 MHz    the framer synthesizer's lane clock, the same one
                       that retimes the SERDES symbols
clk_ring   20 MHz      the register ring clock, asynchronous to clk_lane
scan_clk   25 MHz      the scan shift clock, used only in shift mode
=========  ==========  =================================================

You do not supply clk_half or clk_qtr. The block divides clk_lane by 2 and
by 4 with clock gates, and the divided clocks start with the first lane
cycle after rst_n is released. The targets for insertion delay from the
clk_lane pin are 3.5 ns to the lane registers and 4.0 ns to the divided
registers and the SRAM clock pins, and 0.6 ns of skew within each clock and
between the lane and divided registers that exchange data. The layout meets
every insertion and skew target at ss, tt and ff. Balance the chip's
clk_lane tree against these measured figures (the latest register of each
clock, from the clk_lane pin, on the extracted parasitics of release 2.2's
layout, run 51):

.. list-table::
   :header-rows: 1

   * - Insertion (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_lane registers
     - 3.28
     - 1.83
     - 1.24
   * - clk_half registers
     - 3.72
     - 2.06
     - 1.39
   * - clk_qtr registers
     - 3.56
     - 1.98
     - 1.34
   * - SRAM clock pins
     - 3.67
     - 2.07
     - 1.39

The earliest registers come 0.16 (lane), 0.42 (half) and 0.26 ns (qtr)
before these at ss. The clock enters through the clock mux and three clock
gates beside the clk_lane pin on the south edge, and a scripted trunk takes
it to taps in the south channel, the middle band and the north channel, so
the chip's tree ends at that one pin.

The Liberty models hold the insertion of each corner in their arcs. The
lane inputs must so be held about 2.0 ns after the clk_lane edge at ss and
0.8 ns at ff, as the section Hand-off views gives. clk_ring reaches only the
ring node, and scan_clk every register in shift mode.

In functional mode, hold test_mode and scan_en at 0. In scan shift, set both
to 1, every flop shifts on scan_clk through eight chains (scan_in[7:0] to
scan_out[7:0]), and the port budget is 12 ns against the 40 ns period.

With test_mode at 1 and scan_en at 0 (scan capture), every register runs on
scan_clk, the resets bypass their synchronizers, and every clock gate is
held open. Registers that the design loads through a clock gate (the ring
registers, the calendars and the per-channel rows) then load their data
inputs at every scan_clk edge, so the block does not work as in functional
mode, and register reads return what the last edge loaded. The register
ring's node still passes frames for other nodes one scan_clk cycle later.

Client ports and client_half_phase
----------------------------------

The client RX and TX ports run on clk_half, which exists only inside the
block. client_half_phase gives you its phase on clk_lane. It is high in the
lane cycle that ends with a rising edge of clk_half, and its output delay
budget is 5.15 ns.

Run the framer's side of the client ports on clk_lane with an enable taken
from client_half_phase:

- Sample client_rx_data, client_rx_header, client_rx_valid and
  client_tx_ready at the clk_lane edge that ends a cycle in which
  client_half_phase is high. That edge is the clk_half edge.
- Launch client_tx_data, client_tx_header, client_tx_valid and
  client_rx_ready from that same edge and hold them for two lane cycles.
- Time these paths over two lane cycles (20.576 ns), with 10.3 ns of
  external delay on each side of the boundary. A generated clock with -edges
  {1 2 5} on your side of the boundary is an equivalent way to say this.

client_half_phase itself is a single-cycle path on clk_lane. Your logic has
5.15 ns from its pin to the enable of the registers above.

A word is taken on a clk_half edge at which valid and ready are both high.
Valid may not depend on ready, and once the block raises client_rx_valid it
holds the word until you take it.

Transmit space report
---------------------

The client TX port has a single client_tx_ready for all channels, and a word
for a channel whose transmit region is full waits at the port and holds
every other channel behind it. To avoid that, the block reports the free
blocks of each channel's region in turn: at every clk_half edge,
client_tx_space_channel names a channel (0 to CHANNELS - 1, then 0 again)
and client_tx_space_blocks gives its free 16-byte blocks, at most
floor(512 / CHANNELS), 16 at 32 channels. A full turn takes CHANNELS clk_half
cycles.

Keep a table of the last report of each channel, and offer a channel a word
only while it fits:

- A packet's first word takes a new block, and so does every second word
  after it. A word that does not take a block always fits.
- Subtract from the channel's last report every block that you started on
  that channel at the clk_half edge at which you sampled the report, at the
  two edges before it, and at every edge since. For each word with sop on a
  channel whose packet was still open and had filled half a block, subtract
  one edge more, in every report that you sample until an edge at which
  client_tx_ready is high and you offer no word.
- Start a block only while that difference is at least 1.

A channel whose region stays full, because the far end gives it no credit,
then waits at the framer alone, and the other channels keep their rate.
Sample the two outputs with the client RX outputs, at the clk_lane edge that
ends a cycle in which client_half_phase is high. They are 0 while rst_n is
low.

Resets
------

Each reset acts on its own domains and may be asserted alone, at any time.

=============  ==============================  ==================================
Reset          While it is low                 First access after release
=============  ==============================  ==================================
rst_n          client_tx_ready and             A word offered at the first
               client_rx_valid low,            clk_half edge after
               serdes_tx_symbols 0, the ring   client_tx_ready rises is taken.
               node answers every access with  Ring accesses are answered with
               status 01 and writes nothing    status 00 once the half domain
                                               is out of reset
ring_rst_n     ring_out_valid low, nothing     The first request after the
               taken from the ring, the data   release is answered normally
               path, buffers, credits and
               registers carry on
=============  ==============================  ==================================

The release of rst_n is synchronized on clk_lane, so the receiver takes the
symbols whose last bit it samples from the third rising edge of clk_lane
after rst_n rises, and the half and qtr domains leave reset two of their own
cycles after the lane domain. After
rst_n the buffers are empty, every credit is zero and status sync is lost.
The receive status rule counts one whole region as outstanding for every
channel after rst_n, because the far end may still send blocks on grants
from before the reset. The block therefore reports every channel SATISFIED
until the first complete status frame after the reset and a generation's
time more have passed (about 500 lane cycles after lock at the reset
values), unless those blocks arrive sooner.

rst_n also returns LOOPMAX, MAXBURST, SYNC and both calendars to their reset
values, while the far end keeps its own. With settings other than the reset
values, a reset of this block alone can then let a region overflow, because
the two ends no longer agree on MaxBurst or on the calendar, and rewriting
128 calendar entries over the ring takes about 90 us, longer than the hold
above. Reset such a pair of blocks in this order: clear CONTROL.tx_enable of
the far end, reset this block, write its settings again, and set the far
end's tx_enable again.
The block sends an alignment cycle and idle pairs, with framing only until
its receiver has deskew lock, and it sends no data until it has received
DIP2_REGAIN good status frames from the far end. The far end sees code errors while
serdes_tx_symbols is 0, loses lock and sends framing only, which it stops on
its own once the link is back.

A ring request that is in progress when ring_rst_n falls is lost without a
response. Your ring master must time out and send it again.

LOOPMAX
-------

LOOPMAX (register 0x0003, lane cycles, default 256, at most 4,095) must be
at least the loop delay: from the last byte of a status frame leaving
serdes_tx_symbols to the last block that the far end sent on a credit that
the frame replaced reaching serdes_rx_symbols. The receive status rule that
uses it is in the section Receive status rule of the kotka-spi4 interface
document.

Add up these parts of the loop:

- the far end's pipeline from its receive pins to its credits, including
  the time it takes to apply a frame's slots;
- the rest of a burst that the far end has started, up to MaxBurst1 blocks;
- the far end's pipeline from its scheduler to its transmit pins;
- the SERDES and the link in both directions.

The frame lengths are not part of the loop, because the block counts a grant
in full until the frame that replaces it has been sent. For a far end built
like this block, the parts on its side are about 220 lane cycles: 128 to
apply the 128 slots at four per clk_qtr cycle, 33 for a burst of 8 blocks,
and about 60 for its receive and transmit pipelines. The default of 256
leaves about 36 lane cycles for the SERDES and the link. Measure the loop
before you lower it, and raise LOOPMAX by the SERDES latency and the line
delay of both directions.

If LOOPMAX is too small, a region can overflow. The excess bursts are
dropped, counted in RX_REGION_FULL, and their packets end with err.

If LOOPMAX is larger than it needs to be, a grant that the far end never
spends stays counted longer, for LOOPMAX + 4 x MaxBurst1 + 52 lane cycles
after the frame that replaced it (340 at the reset values). Above a LOOPMAX
of 444 (at MaxBurst1 = 8), frames of 132 lane cycles, which this block
sends with its transmit side idle, keep four generations running, and
unspent grants then stay counted longer still, which lowers the receive
rate. Grants that are spent are retired as their blocks arrive. The full
link rate was measured with traffic on all 32 channels, and never comes
from one.

Calendars
---------

Each direction has a calendar of 128 slots (RX_CALENDAR at 0x0100 and
TX_CALENDAR at 0x0180). The RX calendar of this block must match the TX
calendar of the far end, and the TX calendar of this block the RX calendar
of the far end. Both reset to slot i naming channel i mod CHANNELS, so at 32
channels every channel has four slots in each frame. A channel's status is
decided at its first slot in a frame and repeated in its later ones, so extra
slots add no credit. A slot set to CHANNELS or more is reported SATISFIED and
refreshes no credit.

Write the calendars while CONTROL.tx_enable is 0, so that the block sends
only idle pairs, and change the far end's calendar to match before you set
tx_enable again.

Register ring
-------------

The ring frame, node number and registers are in the section Register ring
of the kotka-spi4 interface document. This block is node 0. Send one request
for node 0 at a time, and wait for its response before the next one. Frames
for other nodes pass through with one clk_ring cycle of delay while the node
is not answering. Bytes that arrive while the node is answering leave after
the response, in order and unchanged. A response with status 01 means that the lane, half and
qtr domains were in reset and nothing was written.

Pin order
---------

The pins are grouped by edge to follow the data flow. Every signal pin is
0.8 um deep on met3 at the west and east edges, and 0.14 um wide on met2 at
the north and south edges.

- West edge: serdes_rx_symbols[39:0] from north to south, starting at the
  top of the middle band, then serdes_tx_symbols[39:0] below them. Each bus
  runs from bit 39 in the north to bit 0 in the south, so lane 3 is the
  northmost lane of each bus.
- East edge: client_rx_ready, client_rx_data[63:0], client_rx_header[13:0]
  and client_rx_valid at the north end, client_half_phase in the middle band,
  and the client TX pins (client_tx_valid, client_tx_ready,
  client_tx_data[63:0], client_tx_header[13:0], client_tx_space_channel[7:0]
  and client_tx_space_blocks[4:0]) at the south end, in the order of the
  table below.
- North edge, in the west part of its middle third: ring_in_data[7:0], ring_out_data[7:0],
  ring_in_start, ring_in_valid, ring_out_start, ring_out_valid, ring_rst_n
  and clk_ring, from west to east.
- South edge, at the centre: scan_in[7:0], scan_clk, clk_lane, rst_n,
  scan_out[7:0], scan_en and test_mode, from west to east.

The tables below are written from the final DEF by
``scripts/views/pin_order.py`` (``make pin-order``), and ``make views``
fails when they no longer match the layout. Positions are pin centres in
um from the block's lower left corner.

.. include:: pin_order.rst

Hand-off views
--------------

The views of release 2.2 are written by ``make views`` into
``build/kotka_spi4/views_out`` from the final layout and the parasitics of
its sign-off run, and ``make signoff`` runs it after that sign-off. The
sizes below are those of the views of release 2.2, run 51 (commit 0a3c9c3).
The pins keep release 1.2's positions, layers and shapes, so the pin tables
are unchanged; the other views were not compared with earlier releases'.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
     - Corner
     - Size
   * - ``kotka_spi4.gds``
     - Layout with the SRAMs merged and the pin shapes on the drawing
       datatype, copied from the final GDS
     - all
     - 166.9 MB
   * - ``kotka_spi4.lef``
     - Abstract: outline, every pin with its layer and shape, met1 to met4
       obstructed over the whole outline except for a clearance of the
       layer's widest spacing around each pin, and the met5 supply straps as
       the VDD and VSS pins (written by ``write_abstract_lef``, then
       ``scripts/views/lef_obstructions.py``)
     - all
     - 170 kB
   * - ``kotka_spi4.v``
     - Scan-inserted netlist of the final layout, with the eight chains, no
       supply pins and no filler or tap cells
     - all
     - 15.5 MB
   * - ``kotka_spi4_ss_100C_1v60.lib``
     - Timing model written by ``write_timing_model`` from the routed design,
       the standalone functional SDC without its driving cell, and the SPEF
       of the same corner, with only that corner loaded
     - ss_100C_1v60
     - 654 kB
   * - ``kotka_spi4_ff_n40C_1v95.lib``
     - Timing model, as above
     - ff_n40C_1v95
     - 763 kB
   * - ``kotka_spi4_ss_100C_1v60.spef``
     - Extracted parasitics of the sign-off run
       (``build/signoff/full/parasitics/ss_100C_1v60.spef``, OpenRCX with the
       PDK's maximum rules), copied
     - ss_100C_1v60
     - 140.8 MB
   * - ``kotka_spi4_ff_n40C_1v95.spef``
     - Extracted parasitics of the sign-off run (minimum rules), copied
     - ff_n40C_1v95
     - 137.6 MB
   * - ``kotka_spi4_func.sdc``
     - Functional constraints with every helper, variable and condition
       resolved, the generated clocks and every exception with its reason
     - all
     - 6.8 kB
   * - ``kotka_spi4_shift.sdc``
     - Scan shift constraints, resolved in the same way
     - all
     - 2.6 kB

The port budgets in the standalone SDC count from a reference register, the
one nearest the mean clock arrival of its clock at both corners. The SDC
files are read back by the timer and must give it exactly the constraints of
their sources, and the LEF pins, the models' ports and the pin tables are
checked against the DEF, the GDS and the netlist
(``scripts/views/check_views.py``).

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Route over the block on met5 only, between its supply straps. met1 to met4
are obstructed over the whole outline, because the block's signals use all
four and its met4 grid runs between the SRAMs. On met5 the block has nothing
but its straps, 1.6 um wide, one every 13.6 um with VSS and VDD in turn,
which leaves gaps of 12.0 um. Wires in these gaps couple to the
block's met4 signals, and the block's SPEF does not include that, so keep
clocks and long parallel runs out of them.

Using the models
~~~~~~~~~~~~~~~~

Time the block's clock pins with propagated clocks, so that the models'
clock tree arcs count. From the clk_lane pin to the registers' rising edge
they give 3.0 to 4.5 ns at ss and 1.1 to 1.8 ns at ff over the models'
range of input slews.
Derate the models' cells and nets as the block's constraints do, with
``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell and net
delays. The setup and hold arcs of the models already include these derates,
and the top's derates do not change them, but the clock-to-output arcs do
not. Without the derates at the top, the clock-to-output arcs are 5% short
of the block's own timing (0.26 ns at ss on serdes_tx_symbols).

The models count setup at the client TX inputs and at client_rx_ready from
the next clk_lane edge, although clk_half captures them one lane cycle later,
so the arcs are a lane cycle (10.288 ns) smaller than the flat figures
measured from the clk_half edge. With the models, time these inputs as
single-cycle paths on clk_lane. Give only the client RX outputs the two lane
cycles of the section Client ports and client_half_phase. With the netlist
and SPEF instead of the models, time both directions over two lane cycles.

The lane inputs need data held 2.03 ns after the clk_lane edge at the pin at
ss and 0.83 ns at ff (serdes_rx_symbols[0], below), because the lane registers are clocked that much later
through the tree. Balance the SERDES clock to the models' clock tree arcs, or
the hold budget of the SERDES symbols is missed.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each interface was timed through one port, from or to its clock pin at time
0, in the routed block with the sign-off SPEF and in the model alone, at the
same corner, with no clock uncertainty. Each arc is given without and with
the block's 5% derate. Setup and hold are the time the data must arrive before the
next clock pin edge and stay after the edge, and the clock-to-output figures
are arrival times at the pin. The figures come from the views of release
2.2's layout, run 51 (commit 0a3c9c3), written by ``make views``.

.. list-table:: Port arcs in ns, model against flat timing with the same SPEF
   :header-rows: 1

   * - Interface
     - Port
     - Arc
     - Corner
     - Model
     - Flat
     - Model less flat
     - Model, derated
     - Flat, derated
     - Model less flat, derated
   * - lane input
     - ``serdes_rx_symbols[0]``
     - setup
     - ff_n40C_1v95
     - 0.317
     - 0.194
     - +0.123
     - 0.317
     - 0.317
     - +0.000
   * - lane input
     - ``serdes_rx_symbols[0]``
     - setup
     - ss_100C_1v60
     - 1.562
     - 1.210
     - +0.352
     - 1.562
     - 1.562
     - +0.000
   * - lane input
     - ``serdes_rx_symbols[0]``
     - hold
     - ff_n40C_1v95
     - 0.825
     - 0.747
     - +0.078
     - 0.825
     - 0.825
     - +0.000
   * - lane input
     - ``serdes_rx_symbols[0]``
     - hold
     - ss_100C_1v60
     - 2.030
     - 1.817
     - +0.213
     - 2.030
     - 2.030
     - +0.000
   * - lane output
     - ``serdes_tx_symbols[0]``
     - clock to output, max
     - ff_n40C_1v95
     - 1.871
     - 1.870
     - +0.000
     - 1.964
     - 1.964
     - +0.000
   * - lane output
     - ``serdes_tx_symbols[0]``
     - clock to output, max
     - ss_100C_1v60
     - 5.170
     - 5.166
     - +0.003
     - 5.428
     - 5.425
     - +0.004
   * - lane output
     - ``serdes_tx_symbols[0]``
     - clock to output, min
     - ff_n40C_1v95
     - 1.858
     - 1.860
     - -0.002
     - 1.765
     - 1.767
     - -0.002
   * - lane output
     - ``serdes_tx_symbols[0]``
     - clock to output, min
     - ss_100C_1v60
     - 5.110
     - 5.112
     - -0.002
     - 4.855
     - 4.856
     - -0.001
   * - client TX input
     - ``client_tx_data[0]``
     - setup
     - ff_n40C_1v95
     - -0.663
     - -0.740
     - +0.077
     - -0.663
     - -0.663
     - +0.000
   * - client TX input
     - ``client_tx_data[0]``
     - setup
     - ss_100C_1v60
     - -1.441
     - -1.660
     - +0.219
     - -1.441
     - -1.441
     - +0.000
   * - client TX input
     - ``client_tx_data[0]``
     - hold
     - ff_n40C_1v95
     - 1.023
     - 0.952
     - +0.071
     - 1.023
     - 1.023
     - +0.000
   * - client TX input
     - ``client_tx_data[0]``
     - hold
     - ss_100C_1v60
     - 2.618
     - 2.423
     - +0.194
     - 2.618
     - 2.618
     - +0.000
   * - client RX output
     - ``client_rx_data[0]``
     - clock to output, max
     - ff_n40C_1v95
     - 1.822
     - 1.823
     - -0.001
     - 1.913
     - 1.914
     - -0.001
   * - client RX output
     - ``client_rx_data[0]``
     - clock to output, max
     - ss_100C_1v60
     - 4.962
     - 4.958
     - +0.004
     - 5.210
     - 5.206
     - +0.004
   * - client RX output
     - ``client_rx_data[0]``
     - clock to output, min
     - ff_n40C_1v95
     - 1.757
     - 1.758
     - -0.002
     - 1.669
     - 1.671
     - -0.002
   * - client RX output
     - ``client_rx_data[0]``
     - clock to output, min
     - ss_100C_1v60
     - 4.789
     - 4.789
     - +0.000
     - 4.550
     - 4.550
     - -0.000
   * - ring input
     - ``ring_in_data[0]``
     - setup
     - ff_n40C_1v95
     - 1.056
     - 0.940
     - +0.116
     - 1.056
     - 1.056
     - +0.000
   * - ring input
     - ``ring_in_data[0]``
     - setup
     - ss_100C_1v60
     - 4.036
     - 3.682
     - +0.355
     - 4.036
     - 4.036
     - +0.000
   * - ring input
     - ``ring_in_data[0]``
     - hold
     - ff_n40C_1v95
     - 0.425
     - 0.367
     - +0.058
     - 0.425
     - 0.425
     - +0.000
   * - ring input
     - ``ring_in_data[0]``
     - hold
     - ss_100C_1v60
     - 0.938
     - 0.782
     - +0.157
     - 0.938
     - 0.938
     - +0.000
   * - ring output
     - ``ring_out_data[0]``
     - clock to output, max
     - ff_n40C_1v95
     - 1.290
     - 1.289
     - +0.001
     - 1.355
     - 1.354
     - +0.001
   * - ring output
     - ``ring_out_data[0]``
     - clock to output, max
     - ss_100C_1v60
     - 3.553
     - 3.554
     - -0.000
     - 3.731
     - 3.731
     - -0.000
   * - ring output
     - ``ring_out_data[0]``
     - clock to output, min
     - ff_n40C_1v95
     - 1.254
     - 1.255
     - -0.000
     - 1.192
     - 1.192
     - -0.000
   * - ring output
     - ``ring_out_data[0]``
     - clock to output, min
     - ss_100C_1v60
     - 3.409
     - 3.411
     - -0.002
     - 3.238
     - 3.240
     - -0.002

The models agree with the block's own timing within 4 ps on every arc, and
``make views`` fails when any compared arc differs by more than 20 ps.
Without any derate on either side, the clock-to-output arcs still agree
within 3 ps, and the setup and hold arcs of the models are 0.06 to 0.36 ns
more pessimistic than the flat figures, since they keep the derates.

Scan chains
-----------

The block has eight scan chains, from scan_in[n] to scan_out[n]. Each chain
holds the flops of one clock tree, so that no chain changes clock, and none
ends on the first stage of a synchronizer. The chains are stitched by
location after a first global placement, so their order is the layout's.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - 0 (half tree)
     - 2,593
   * - 1 (half tree)
     - 2,594
   * - 2 (lane tree)
     - 1,411
   * - 3 (qtr tree)
     - 1,889
   * - 4 (ring tree)
     - 223
   * - 5 (half tree)
     - 2,593
   * - 6 (half tree)
     - 2,594
   * - 7 (half tree)
     - 2,594

To shift, set test_mode and scan_en to 1 and clock scan_clk (25 MHz). Every
flop then shifts on scan_clk, and scan_out[n] follows the last flop of chain
n. With scan_en at 0 the scan outputs are held at 0. Shift the longest chain
to load a pattern, 2,594 scan_clk cycles. The chains were flushed on the
final netlist in the simulator (release 2.2's netlist in run 51, 7,828
shift cycles).

In capture (test_mode 1, scan_en 0) every register runs on scan_clk, the
resets pass their pins straight through, and every clock gate is open, as
the section Clocks describes. The block has no test compression and no
boundary scan, and the patterns for it were not generated.

Metal fill and density
----------------------

The block has no metal fill. Fill is left to the chip, because the chip's
fill step runs over the merged GDS with the chip's own density windows,
which overlap the block's edges, and because fill inside the block would
add coupling that the block's SPEF does not hold. The block's own density
per layer was not checked against the kit's density rules. When you fill
over the block, keep met5 fill out of the gaps between its straps if you
route there, and give the block's extracted parasitics a margin for the
fill that you add on met1 to met4 inside its outline.

Known limits
------------

These are the limits and misses of the release that you must know:

- The insertion and skew targets are met at every corner. The tightest
  figure is the skew between clk_lane and clk_half registers that exchange
  data at ss, 0.509 ns against 0.6.
- The payload rate of 2,900 Mb/s each way is met at every one of 40 load
  start times once the load has run for a window, 2,909 Mb/s or more with
  traffic on all 32 channels and any transmit load. Over the first window,
  which starts 2,000 lane cycles after the load, it misses at a few start
  times: the workload sends 2,890 to 2,906 Mb/s (1 under 2,900), and the
  block receives 2,898 to 2,916 with its transmit side idle (1 under) and
  2,892 to 2,917 at full transmit load (3 under) (design review E60, E65).
  The plan gives the rates with fewer channels loaded (Rate by loaded
  channels). The figures hold at CHANNELS = 32 only.
- The receive latency limit of 12 clk_half cycles is met with no margin by a
  7-word burst ended by an idle pair and followed at once by a payload pair,
  with one lane 4 lane cycles late (design review E58).
- A word for a full transmit region holds the client TX port for every
  channel. Follow the counting rule of the section Transmit space report.
- A reset of this block alone with settings other than the reset values
  needs the order given in the section Resets (design review E10).
- A grant that the far end leaves unspent can stay counted while the
  channel's later grants are spent in full, and it is renewed in each
  generation of replaced grants, so one channel alone can receive about 300
  Mb/s instead of 600 (design review E19). A status byte corrupted into the
  pattern of a frame start fails two frames (E11).
- The receive status rule asks of the far end what this block's own
  transmit side does with status frames: it applies a frame after its last
  byte and sets every credit to zero after a bad frame or framing only
  (interface document, Receive status rule and Transmit credits). Set
  LOOPMAX from the measured loop (section LOOPMAX).
- In scan capture, registers behind clock gates load at every scan_clk
  edge, as the section Clocks describes. No test patterns were generated.
- Release 2.0 drops a zero-word burst whole and contains every write FIFO
  drop, so a far end that sends zero-word bursts sees other counters and
  packets than with release 1.2 (interface document, Format breaks). It
  also ends a packet cut by the next sop on its last stored word, splits
  the bursts of a packet cut by a sop on the transmit side, and takes
  symbols from the third clk_lane edge after rst_n rises (interface
  document, Errors, Sending data, Resets).
- Release 2.2 keeps a packet's last word and its end where a control word
  that fails DIP-4 follows zero-word bursts right after the packet's burst.
  Release 2.1 lost that word in some placements of the failing control
  word, and the packet ended with err at its channel's next burst (design
  review E72). Release 2.0 writes a close alone in the same way and was not
  run with that stream.
- Release 2.1 measures LOOPMAX from a frame's last byte and resets it to
  256, where release 2.0 measured it from a status slot and reset it to
  1,536. A LOOPMAX written for release 2.0 is safe with release 2.1 but
  keeps unspent grants counted for longer and lowers the receive rate.
- The models of release 2.2 give clk_lane a minimum period of 8.98 ns at ss,
  against the 10.288 ns period.
- The Liberty models' setup and hold arcs hold the block's 5% derate, and
  their clock-to-output arcs do not, as the section Hand-off views says.
- The SRAM timing views are typical only, so paths through the SRAMs are
  estimates at ss and ff.
- The block has no metal fill, and its density was not checked.

Power
-----

The block has one supply pair, VDD and VSS, at 1.8 V, for the cells and the
SRAMs alike. Its grid has met1 rails on every row, met4 straps of 1.6 um
between the SRAMs, and 145 horizontal met5 straps of 1.6 um over the whole
core, one every 13.6 um, VSS and VDD in turn, centred from y = 19.04 um (VSS)
to y = 1,977.44 um above the die's lower edge. The met5 straps run to the
west and east edges of the die, and the LEF gives them as the VDD and VSS
pins. Connect the chip's met5 rails to both ends of every strap.

In the workload run, with the activity that the testbench gives, the block
draws 111.8 mW at the typical corner, 53.7 mW of it in the eight SRAMs and
30.1 mW in the clock network. Fed at both ends of every met5 strap and
nowhere else, the block's own static drop is 6.16 mV on VDD and 6.06 mV on
VSS, 0.342% and 0.337% of 1.8 V, most of it along the straps to the middle
of the core, so the block takes under a fifth of a 2% drop budget (release
2.2, run 51).

Budget your grid's drop up to the strap ends as a separate share of the
chip's limit: the block's own drop, from the strap ends, adds to it. The
block's signals use met1 to met4 and its grid covers the core on met5, so
the chip can route over it only on met5, between the straps (see Routing
over the block).
