kotka-spi4 integration notes
============================

kotka_spi4 is a flat hard block of about 3.11 mm by 1.94 mm (the outline is
fixed at RTL freeze) with eight SRAM macros inside. It connects four SERDES
lanes on the west edge to the framer's channel datapath on the east edge.
You instantiate it once in the framer. The ports and the behaviour seen at
them are specified in the kotka-spi4 interface document, and the sizes and
budgets in the kotka-spi4 plan. The hand-off contains the GDS, the LEF, ss
and ff Liberty models, the scan-inserted netlist, the SDC and the pin order
below.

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
cycle after rst_n is released. Insertion delay from the clk_lane pin is at
most 3.5 ns to the lane registers and 4.0 ns to the divided registers. The
Liberty models include it. The current layout meets this at the typical and
fast corners but not at ss, where the trees reach 5.8 ns (lane) and 6.1 ns
(half), so budget your side of the ports with the models' figures.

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
  that channel at the three clk_half edges up to and including the edge of
  that report, and at every edge since.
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

The release of rst_n is synchronized on clk_lane, and the half and qtr
domains leave reset two of their own cycles after the lane domain. After
rst_n the buffers are empty, every credit is zero and status sync is lost.
The receive status rule counts one whole region as outstanding for every
channel after rst_n, because the far end may still send blocks on grants
from before the reset. The block therefore reports every channel SATISFIED
for the first 2,040 lane cycles (five periods at the reset LOOPMAX) unless
those blocks arrive sooner, so the far end sends nothing for about 21 us
after a reset of this block alone.
The block sends an alignment cycle and idle pairs, with framing only until
its receiver has deskew lock, and it sends no data until it has received
DIP2_REGAIN good status frames from the far end. The far end sees code errors while
serdes_tx_symbols is 0, loses lock and sends framing only, which it stops on
its own once the link is back.

A ring request that is in progress when ring_rst_n falls is lost without a
response. Your ring master must time out and send it again.

LOOPMAX
-------

LOOPMAX (register 0x0003, lane cycles, default 1,536, at most 4,095) must
be at least the loop delay: from a status byte leaving serdes_tx_symbols to
the last block that it grants reaching serdes_rx_symbols, the far end's
turnaround included. The receive status rule that uses it is in the section
Receive status rule of the kotka-spi4 interface document.

Add up these parts of the loop:

- the rest of the status frame after the slot, up to 32 status bytes,
  because the far end applies a frame only after its last byte;
- one more frame of 33 bytes, because the far end keeps a credit until the
  next good frame replaces it;
- the far end's pipelines from its receive pins to its credits and from its
  scheduler to its transmit pins, and the length of its longest burst;
- the SERDES and the link in both directions.

A status byte takes one burst on the line, since each burst carries one
marker. With a far end that sends 64-byte bursts at full load, a byte takes
17 lane cycles, so the first two parts alone are 65 x 17 = 1,105 lane
cycles. The default of 1,536 covers them with room for the other parts.
Measure the loop in the loopback testbench before you lower it.

If LOOPMAX is too small, a region can overflow. The excess bursts are
dropped, counted in RX_REGION_FULL, and their packets end with err.

If LOOPMAX is larger than it needs to be, a grant that the far end never
spends stays counted longer, up to five periods of a quarter window (2,040
lane cycles at the reset value) after it was made. Grants that are spent
are retired as their blocks arrive, so LOOPMAX sets only the floor of one
channel's rate: one region per window of LOOPMAX + 96 lane cycles, 256 bytes
per 1,632 lane cycles or 122 Mb/s at 32 channels and the reset value. A drained channel is
granted MaxBurst1 blocks once a frame, 177 Mb/s with the reset value of 8 and
frames of 561 lane cycles at full load, so the full link rate is reached over
17 or more channels, never over one.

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
for other nodes pass through with one clk_ring cycle of delay, also while the
node is answering. A response with status 01 means that the lane, half and
qtr domains were in reset and nothing was written.

Pin order
---------

The pins are grouped by edge to follow the data flow. Exact coordinates are
in the LEF that the flow writes.

West edge, north to south:

==========================================  =========  ===================
Pins                                        Direction  Clock
==========================================  =========  ===================
serdes_rx_symbols[9:0], lane 0              in         clk_lane
serdes_tx_symbols[9:0], lane 0              out        clk_lane
serdes_rx_symbols[19:10], lane 1            in         clk_lane
serdes_tx_symbols[19:10], lane 1            out        clk_lane
serdes_rx_symbols[29:20], lane 2            in         clk_lane
serdes_tx_symbols[29:20], lane 2            out        clk_lane
serdes_rx_symbols[39:30], lane 3            in         clk_lane
serdes_tx_symbols[39:30], lane 3            out        clk_lane
==========================================  =========  ===================

East edge, north to south:

==========================================  =========  ===================
Pins                                        Direction  Clock
==========================================  =========  ===================
client_rx_data[63:0]                        out        clk_half
client_rx_header[13:0]                      out        clk_half
client_rx_valid                             out        clk_half
client_rx_ready                             in         clk_half
client_half_phase                           out        clk_lane
client_tx_data[63:0]                        in         clk_half
client_tx_header[13:0]                      in         clk_half
client_tx_valid                             in         clk_half
client_tx_ready                             out        clk_half
client_tx_space_channel[7:0]                out        clk_half
client_tx_space_blocks[4:0]                 out        clk_half
==========================================  =========  ===================

The client RX pins fill the north half of the east edge, client_half_phase
sits at its middle, and the client TX pins fill the south half.

North edge:

==========================================  =========  ===================
Pins                                        Direction  Clock
==========================================  =========  ===================
clk_ring                                    in
ring_rst_n                                  in         asynchronous
ring_in_valid, ring_in_start,               in         clk_ring
ring_in_data[7:0]
ring_out_valid, ring_out_start,             out        clk_ring
ring_out_data[7:0]
==========================================  =========  ===================

South edge, centre:

==========================================  =========  ===================
Pins                                        Direction  Clock
==========================================  =========  ===================
clk_lane                                    in
rst_n                                       in         asynchronous
scan_clk                                    in
test_mode, scan_en                          in         static in a mode
scan_in[7:0]                                in         scan_clk
scan_out[7:0]                               out        scan_clk
==========================================  =========  ===================

Power
-----

Supplies are on met5. Connect the chip's met5 rails at both ends of each of
the block's met5 straps, on the west and east edges. The block keeps its own
static drop within 2% per rail from those points, with 4 mW for each SRAM.
Your grid's drop up to those points adds to it, so budget it as a separate
share of the chip's limit. The block's signals use met1 to met4 and its grid
covers the core on met5, so plan no chip routing across it.
