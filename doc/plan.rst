kotka-spi4 plan
===============

kotka-spi4 is the SPI-4.2-over-serial system interface of the OC-48 framer.
It is one flat block in sky130hd of about 57,600 cells and eight 512x32 SRAMs.
On the west edge it connects to four SERDES lanes that carry 10-bit 8b/10b
symbols on clk_lane (97.2 MHz). On the east edge it connects to the framer's
channel datapath, which moves 64-bit words with a 14-bit header on clk_half
(48.6 MHz). A register ring on the north edge configures the block and reads
its error counters.

What you see at the ports and in the registers is specified in the kotka-spi4
interface document, which is authoritative for behaviour. The units and the
signals between them are in the kotka-spi4 microarchitecture document. This
plan gives the sizes, clocks, floorplan and budgets, with the arithmetic
behind them.

Data flow
---------

Receive data enters on serdes_rx_symbols. Each lane is aligned on commas,
decoded and deskewed on the alignment cycles (rx_lane, rx_deskew, clk_lane).
rx_word destripes two 16-bit words per lane cycle, decodes control pairs,
checks DIP-4, realigns the payload and packs 64-bit words. The words cross
to clk_half through a write FIFO and are stored per channel in four SRAMs
(rx_buffer). They leave on the client RX port as soon as their end flag is
known.

Transmit data enters on the client TX port and is stored per channel in four
more SRAMs (tx_buffer), which reports the free blocks of each channel's
region in turn on the port, so that the framer offers a channel only what
fits. tx_sched picks a channel with credit and complete
blocks every clk_half cycle. tx_word builds control pairs, computes DIP-4,
inserts status bytes and alignment cycles and stripes the words onto four
lanes, and tx_lane encodes them.

status_engine (clk_qtr) forms the status frames that report the receive
regions to the far end, and turns the frames that the far end sends into
transmit credits. A frame-start byte inside a received frame fails that
frame and starts the next. reg_ring holds the ring node, the configuration registers
and the counters.

Line format
-----------

The line format is specified in the section Line format of the kotka-spi4
interface document. In short, a lane cycle carries four bytes, or two 16-bit
words. A burst is a control pair (a marker word and a control word) followed
by at most 32 payload words. A status marker (K28.2) carries one status byte,
a plain marker (K28.4) carries none. An alignment cycle (K28.5 on all lanes)
comes every 1,024 lane cycles and is deleted by the receiver.

The two spacing rules of that section bound what the receiver must absorb.

Rule A (from R1). A burst of n payload words takes at least 4 x ceil(n/4)
words from the start of its pair to the start of the next pair. Without it,
back-to-back 9-byte bursts need two SRAM writes in 1.75 clk_half cycles each,
and the write port falls behind. With it, a burst of k 64-bit words takes at
least 4k line words, which is k clk_half cycles, and the write port (one word
per clk_half cycle) keeps up. The rule costs at most one pad word, and only
for a burst with n mod 4 = 1.

Rule B (from R2). Status markers are at least 4 lane cycles apart. Without
it, two status bytes can reach the receiver within one clk_qtr cycle, and
the status engine, which takes one byte per clk_qtr cycle, loses one. The
frame then fails DIP-2 and credits go to zero. With it, at most one status
byte arrives per clk_qtr cycle, and a four-entry FIFO on clk_lane absorbs the
phase.

Buffers
-------

Each direction uses four sky130_sram_2kbyte_1rw1r_32x512_8 macros as 1,024
words of 64 bits. Bank 0 holds words 0 to 511 and bank 1 words 512 to 1023,
and each bank is a low and a high macro side by side. Port 0 only writes and
port 1 only reads, so one write and one read are issued every clk_half cycle.
A word becomes readable in the cycle after its write, so a read never meets
a write of the same word.

The buffer is split into equal regions of whole 16-byte blocks (two words),
one region per channel.

======================  =====================  ===========================
CHANNELS                blocks per region      bytes per region
======================  =====================  ===========================
32                      16                     256
48                      10 (32 blocks unused)  160
64                      8                      128
96                      5 (32 blocks unused)   80
======================  =====================  ===========================

A region is a circular queue of blocks, with its read pointer, write pointer
and fill count in flops. The SRAM word carries data only, so every block has
a 7-bit descriptor in flops:

==========  ==============================================
Bits        Meaning
==========  ==============================================
1           start of packet at the block's first word
1           end of packet in the block
1           which of the two words holds the end
3           valid bytes of the end word (0 means 8)
1           error
==========  ==============================================

The 512 blocks of a direction hold 512 x 7 = 3,584 descriptor flops, which is
most of the 5,000 flops of each buffer unit. Descriptors are written rarely,
so they are clocked through clock gates and need no recirculating
multiplexer.

Write FIFO depth
~~~~~~~~~~~~~~~~

rx_word writes at most one entry per lane cycle into a FIFO that the receive
write side empties on clk_half, one entry per clk_half cycle. An entry
carries a packed word, a close and an open, applied in that order.

Rule A sets the rate. A burst of n payload words makes ceil(n/4) packed words,
and rule A gives it at least 4 x ceil(n/4) line words, which is ceil(n/4)
clk_half cycles. rx_word keeps the entry count at the data rate by holding
each finished word until the next word of the stream shows whether the burst
goes on, so that a burst's last word, its close and the next burst's open
travel in one entry. Without that, a 64-byte burst would make nine entries in
8.5 clk_half cycles, and back-to-back bursts would fill the FIFO. The hold
costs at most one lane cycle on the first word of a burst.

The depth is four entries. One clk_half cycle can see two entries arrive,
because the first word of a burst can finish in either lane cycle of a
clk_half cycle, and the read pointer moves only on clk_half edges. A deleted
alignment cycle only widens a gap. A full FIFO drops the entry and counts a
spacing error.

Flow control
------------

Credits follow the sections Receive status rule and Transmit credits of the
kotka-spi4 interface document. A received status replaces the channel's
transmit credit: STARVING gives MaxBurst1 blocks, HUNGRY gives MaxBurst2 and
SATISFIED gives none. A grant that the far end never uses cannot be seen, so
the loop needs a bound. LOOPMAX, a register in lane cycles, bounds the delay
from the last byte of a status frame leaving the block to the last block
that the far end sent on a credit that the frame replaced arriving, the far
end's turnaround included.

A channel's status is decided once per frame, at its first slot, and its
later slots in the frame repeat it, because the far end keeps only the last
slot of a channel. A grant counts as outstanding until the blocks that it
allows have arrived in the buffer. It is new until its frame's last byte has
been sent, then it stands as the far end's credit until the next frame that
decides the channel has been sent, and what is left of it then is dropped
LOOPMAX + 4 x MaxBurst1 + 52 lane cycles later. Each channel keeps its new grant, its
standing grant and four generations of replaced grants, and arrivals come
off the oldest count first. After reset the standing grant of every channel
holds one whole region. The receive side reports STARVING or HUNGRY only
when the region's free blocks cover that grant and every outstanding one.
Because the far end applies a frame only after its last byte, and every
frame replaces the credits of the channels it carries, blocks sent on a
replaced credit left the far end before the replacing byte reached it and
arrive within LOOPMAX of that byte leaving. Taking arrived blocks off the
count is what lets a drained channel be granted again in the next frame.
The 4 x MaxBurst1 + 52 cycles cover what lies on this side of the loop once
the last byte is on the line:

=============================================  ==========================
Part                                           lane cycles
=============================================  ==========================
next status byte, which shows a far end that   4 x MaxBurst1 + 2 (a burst,
lost a byte of the frame that it is bad        its control word and an
                                               alignment cycle), or 18 in
                                               idle pairs
status marker to serdes_tx_symbols             2
handover from tx_word to clk_qtr               up to 4
pins to the buffer's arrival count             up to 24 (the receive
                                               latency, 12 clk_half
                                               cycles)
arrival count to clk_qtr                       up to 4
total                                          4 x MaxBurst1 + 52 at most
=============================================  ==========================

The message model checks that no region overflows while the loop stays within
LOOPMAX, and shows the overflow beyond it. The pipeline model checks the
timing of the replacement against the fill count pipeline.

The loop no longer contains the frame length. A rule that counted every
grant for a fixed time after its slot left would have to cover the rest of
the frame and the next frame as well, 1,105 lane cycles at full load, and
a frame that replaces a grant unspent would leave it counted for that long.
With this side at part load, frames of about 165 lane cycles replace most
grants before the far end reaches their channels, and such a rule held
those channels at SATISFIED (design review E22). The reset value of LOOPMAX
is 256, which covers a far end built like this block with a short link. Set
LOOPMAX from the loop that is actually measured, as the section LOOPMAX of
the kotka-spi4 integration notes describes.

One channel
~~~~~~~~~~~

One channel is granted at most once per frame and holds at most one region,
floor(512 / CHANNELS) blocks, in flight. At full load a frame takes 33 bursts
of 17 lane cycles, 561 lane cycles or 5.77 us. With MaxBurst1 = 8 blocks, the
reset value, a drained channel can take 8 x 16 = 128 bytes a frame, 177 Mb/s.
At 32 channels the grants of one frame can cover 64 bursts, twice what the
line carries in that frame, so the link stays busy when the traffic is
spread over every channel. The 2,900 Mb/s goal is measured with traffic on
all 32 channels. With fewer channels a channel often still holds an older
grant's credit when its next one is decided, so the bound of 17 channels
that 177 Mb/s suggests does not hold (see Rate by loaded channels). The rate
figures hold at CHANNELS = 32 only.

A grant that the far end never uses is retired a generation's time after the
frame that replaced it, 340 lane cycles at the reset values, so one
channel's grants are all retired at most two frames and that time after
they were made. A loaded channel that is granted nothing for that long and
one more frame is then STARVING, which is the floor of one channel's rate.
Blocks of a channel arrive as the far end spends its standing grant, and
they come off the oldest generation first, so after one unspent grant a
standing grant that the far end has spent still counts when the next frame
replaces it. The channel is then STARVING about every second frame, and one
channel alone receives about 300 Mb/s instead of about 600 at some start
times (design review E19, run 49).

Rate by loaded channels
~~~~~~~~~~~~~~~~~~~~~~~

The receive rate depends on how many channels the far end loads and on what
this block sends, because this block's own transmit load sets the length of
its status frames. The table gives the client RX payload rate that the block
sustains with the testbench's far end at full load on the first 1, 4 or 32
channels, once with this block's transmit side idle (the one-sided workload)
and once with it sending nearly all 64-byte bursts on all 32 channels at
2,914 Mb/s (the full transmit load run). Each rate is taken over the
workload's window of 9,720 lane cycles, and the window's last four fifths
are given as well. The rate depends on when the load starts, so each row
gives the least and the most over 40 start times, 0 to 1,443 lane cycles
after link up in steps of 37 (run 49). You can repeat them with
``scripts/start_times.py`` and ``+load_channels=N``.

========  =========  ==============  ================  ==============
Channels  This side  Mb/s            Last four fifths  Mb/s a channel
========  =========  ==============  ================  ==============
1         idle       333 to 628      301 to 664        333 to 628
4         idle       1,054 to 1,700  1,016 to 1,736    264 to 425
32        idle       2,898 to 2,916  2,897 to 2,922    91
1         full load  172 to 183      148 to 205        172 to 183
4         full load  624 to 705      528 to 815        156 to 176
32        full load  2,892 to 2,917  2,889 to 2,924    90 to 91
========  =========  ==============  ================  ==============

With this block's transmit side idle, the far end's idle pairs release the
held status bytes, so frames are short with one or four channels loaded, and
a loaded channel is granted MaxBurst1 blocks in most frames. With this block
sending at full load, frames last about 550 lane cycles, and one channel
then receives at most 183 Mb/s, about the 8 blocks that a frame can grant.

With all 32 channels loaded, the block sustains the 2,900 Mb/s goal over the
two windows that follow the first at every start time and every transmit
load: 2,913 to 2,914 Mb/s with its transmit side idle, 2,912 to 2,916 while
it sends 16-byte bursts back to back, 2,909 to 2,916 while it sends a 64-byte
packet every 18 to 40 lane cycles and 2,910 to 2,914 at full transmit load.
Over the first window, which starts 2,000 lane cycles after the load, the
part-load runs receive 2,912 to 2,918 and 2,913 to 2,917 Mb/s, the one-sided
workload 2,898 to 2,916 (1 start time of 40 under the goal) and the full
transmit load run 2,892 to 2,917 (3 under). The workload run, in which the
block is its own far end, sends 2,890 to 2,906 Mb/s (1 under) and receives
2,901 to 2,915 (design review E60, E65).

Scheduler
~~~~~~~~~

Every clk_half cycle tx_sched forms the eligible set (a credit of at least
one block and at least one complete block), picks the next channel after the
last one in round-robin order and debits the burst's blocks in the same
cycle. A burst ends after the first block that holds an end of packet (R3).
A refresh and a debit of one channel in the same cycle are resolved in favour
of the refresh, as the interface document states, and the pipeline model
checks it.

Status framing
--------------

A status frame is three framing values (11), the 128 slots of the calendar
and DIP-2 over the 128 slots. That is 132 two-bit values, or exactly 33
bytes, so every frame starts on a byte boundary (C5). One framing value
would give 130 values, 32.5 bytes, and the frame alignment would drift by a
half byte each frame. The frame format is in the section Status channel of
the kotka-spi4 interface document.

The status engine produces at most one byte per clk_qtr cycle and hands each
byte to tx_word once. A frame on an idle link takes 33 x 4 = 132 lane cycles,
and at full load with 64-byte bursts 33 x 17 = 561 lane cycles.

With this block's transmit side idle and the far end at full load, frames of
132 lane cycles replace each grant long before the far end reaches its
channel, since the far end sends only about 8 bursts a frame (E21). Once the block has sent no
payload pair for 31 lane cycles, tx_word therefore holds a frame byte of an
idle pair until a marker has been received from the far end since the last
status byte, or 17 lane cycles after that byte. A frame then lasts about
one round of the far end's bursts, as with both directions loaded, and never
longer than at full load. Framing only,
the markers of payload pairs and the idle pairs of a shorter pause are not
held back.

A frame's statuses are applied only after its DIP-2 passes (C3). After a bad
frame, a byte of framing only, or a loss of deskew lock, every credit is held
at zero until the next good frame. Status sync is lost after DIP2_LOSE
consecutive bad frames and regained after DIP2_REGAIN good ones, and every
credit is zero meanwhile.

The block sends framing only (bytes of 0xFF) while its own receiver has no
deskew lock or its DIP-4 error run is at or over DIP4_LIMIT, as SPI-4.2 does.
The frames it sends never depend on its own status sync, and a received
framing-only stream zeroes credits but is not echoed (R7). If a block sent
framing only on losing status sync, the far end would lose sync in turn, and
both ends would send framing only forever.

Errors
~~~~~~

The receive error cases are listed in the section Errors of the kotka-spi4
interface document. Two of them came out of the review of this plan. A packet
whose end is lost to a DIP-4 error or a dropped burst ends with err on its
last stored word, and a packet that must end with no stored word left ends
with an error word that needs no SRAM block (C1). A new sop on an open
channel ends the open packet with err.

Resets
------

Each reset acts on its own domains, as the section Resets of the kotka-spi4
interface document specifies.

=============  ===========================  ====================================
Reset          Domains                      Ports meanwhile
=============  ===========================  ====================================
rst_n          clk_lane, clk_half, clk_qtr  client_tx_ready, client_rx_valid
                                            and the transmit space report 0,
                                            serdes_tx_symbols 0, ring answers
                                            with status 01
ring_rst_n     clk_ring                     ring_out_valid low, nothing taken,
                                            data path carries on
=============  ===========================  ====================================

The release of rst_n is synchronized on clk_lane, so the receiver takes the
symbols whose last bit it samples from the third rising edge of clk_lane
after rst_n rises. The phase counter starts
first, so clk_half and clk_qtr start with the first lane cycle after reset,
and the half and qtr domains leave reset two of their own cycles later. The
release of ring_rst_n is synchronized on clk_ring. The testbench must reset each
domain alone in mid-traffic and make an access in the first cycle after
each reset ends.

Clocks
------

=========  ======================================  ==========  ============
Clock      Source                                  Period      Insertion
                                                               target
=========  ======================================  ==========  ============
clk_lane   pin, clock_mux, clock gate held on      10.288 ns   3.5 ns
clk_half   pin, clock_mux, gate open every 2nd     20.576 ns   4.0 ns from
           lane edge                                           clk_lane pin
clk_qtr    pin, clock_mux, gate open every 4th     41.152 ns   4.0 ns from
           lane edge                                           clk_lane pin
clk_ring   pin, clock_mux                          50 ns       none
scan_clk   pin, into every clock_mux               40 ns       none
=========  ======================================  ==========  ============

The divided clocks are clock gates (sky130_fd_sc_hd__sdlclkp through
clock_gate) on the muxed clk_lane, enabled by a two-bit phase counter on
clk_lane. clk_half is high for one lane half-period in every two lane cycles
and clk_qtr in every four, so they are declared as generated clocks with
-edges {1 2 5} and {1 2 9} on the gate outputs. The lane tree passes a gate
of the same cell held on, so the three trees start from the same delay. In
shift mode every clock_mux selects scan_clk and the gates' test enable holds
them open.

A divider flop was rejected (R9). Its clock-to-output, buffer and a second
multiplexer put 2.21 ns ahead of the clk_half tree at ss, and the tree
reached about 4.05 ns against 4.0 ns.

Insertion budget at ss
~~~~~~~~~~~~~~~~~~~~~~

The budget counts from the clk_lane pin to a register clock pin at
ss_100C_1v60, rising edge, and sums to the targets. The cell delays are the
Liberty figures of that corner at the loads given, with an input slew of
0.15 to 0.5 ns as the stage sees it. The last column is the latest clk_half
register of the closing layout (run 38, u_tx_sched.last_grant[4], behind a
register tap, no row gate) on extracted parasitics, the midpoint of its late
and early arrival.

=======================  ========  =================  =========  ==================================
Stage                    clk_lane  clk_half, clk_qtr  Measured   Cell in the measured path
                                   and SRAM pins      (half)
=======================  ========  =================  =========  ==================================
port and clock mux       0.35 ns   0.35 ns            0.33 ns    mux2_8, no port buffer
root gate                0.45 ns   0.45 ns            0.41 ns    sdlclkp_4 at four stem buffers
trunk stem               0.60 ns   0.60 ns            0.99 ns    clkbuf_16 and a clkbuf_16 halfway
                                                                 (stem over 1,500 um)
trunk middle             0.60 ns   0.60 ns            0.37 ns    clkinv_16 for two taps
tap driver               0.40 ns   0.40 ns            0.20 ns    clkinv_16
tap tree                 0.70 ns   0.50 ns            0.85 ns    four levels of the tree builder
row gate                 -         0.75 ns            -          (a register tap)
balance                  0.40 ns   0.35 ns            0.72 ns    clkbuf_16 before the tap and
                                                                 before the leaf
total                    3.50 ns   4.00 ns            3.86 ns
=======================  ========  =================  =========  ==================================

The stems run 1.0 to 1.8 mm from the pin to the middles, so each costs more
than planned, and the halfway buffer of the long ones was not in the
budget. The middles for two taps and the light taps give it back. The tap
trees are the builder's, one level deeper than planned, and the balance
buffers bring this register tap to the latest path of the row gates, which
set the balance target. The lane's latest register came to 3.49 ns with the
same stages and the lane 0.3 ns ahead.

The mux and the three gates sit at the clk_lane pin on the south edge, where
the trunk starts. Each gate drives one stem buffer for each region that its
sinks occupy (south channel, middle band, north channel). The stem drives
the trunk to an inverter in the middle of the region, with a buffer halfway
on a stem over 1,500 um (the north channel), and the middle inverter drives
an inverter at each of at most four taps. A tap has one tap net for the row
gates and one for the registers and the SRAM pins. The trunk nets and every
clock net over 400 um are routed on met3 and met4 at twice the width and
spacing, and the tree builder builds only below the taps.

Every row gate is a sdlclkp_4 placed amid its registers. One sdlclkp_4
reaches 0.15 ns of slew at tt at about 0.05 pF, which is eight registers
within about 90 um. The placement groups spread the registers of some gates
(a transmit channel's 21 state registers lie up to 1 mm apart, a calendar
row's eight up to 430 um), so a gate whose registers form more than one such
cluster is cloned, and each copy takes the gate's clock, enable and test
enable and sits amid its own cluster. The copies add no stage to the path,
where a buffer per cluster added 0.4 to 1.2 ns at ss (runs 19 and 36).

The tree builder does not balance one tap net against another. Delay
buffers ahead of the early taps, and then ahead of the early leaves of the
tap trees, bring every half and qtr register near the latest one and every
lane register near it less 0.3 ns, so that the lane registers keep within
0.6 ns of the divided registers that they exchange data with. The number of
buffers is rounded down, so that no tap or leaf ends after the latest.

The tree builder's tree from the three gates, as up to release 1.0, stays
a flow setting (CLOCK_STRUCTURE = builder). It meets every skew and slew
target but reaches 6.2 to 6.4 ns of insertion at ss (run 34).

The held-on lane gate stays. Without it the lane tree starts 0.33 ns
earlier at ss, and the balance would add the same delay back ahead of the
lane taps (run 19).

The registers that exchange data between clk_lane and the divided clocks sit
together at the west end of the middle band, where both trees must meet
within 0.6 ns. clk_qtr has the same stages as clk_half with fewer sinks.

Crossings
~~~~~~~~~

Paths among clk_lane, clk_half and clk_qtr are synchronous single-cycle paths
at the faster clock, at both corners, with no false path, clock group or
multicycle path. A lane register that a half register samples holds its value
over the half edge, and a unit that must act once per change uses a toggle,
as the kotka-spi4 microarchitecture document describes.

The ring is the only asynchronous crossing. clk_ring is asynchronous to every
other clock, and the ring node crosses into clk_half by a request and
acknowledge handshake through sync_2ff. These are the only paths declared
asynchronous.

Rates and budgets
-----------------

Link rate
~~~~~~~~~

A 64-byte burst is 32 payload words and a 2-word pair, or 34 words, which is
17 lane cycles.

- 512 bits / (17 x 10.288 ns) = 512 bits / 174.9 ns = 2,927 Mb/s,
- less one alignment cycle in 1,024 (0.1%) = 2,924 Mb/s.

That is 0.8% over the 2,900 Mb/s goal of the workload and 17.5% over the
2,488 Mb/s of the OC-48 client. Shorter bursts lower the rate, because every
burst pays for its pair and rule A may add a pad.

Client ports
~~~~~~~~~~~~

A client port moves one 64-bit word per clk_half cycle, 64 bits x 48.6 MHz =
3,110 Mb/s, which is 6% over the link rate in each direction.

SRAM read
~~~~~~~~~

The read address is launched at a rising edge of clk_half, the macro reads on
the falling edge, and the data is captured straight into the client RX output
register (R4).

- clk_half falls 10.288 / 2 = 5.14 ns after it rises,
- so 20.576 - 5.14 = 15.43 ns remain to the next rising edge,
- and 14.8 ns after the 0.62 ns uncertainty.

That leaves about 14 ns for the macro's output, the bank multiplexer and the
output register. The macro's output is valid about 3 ns after the falling
edge, which leaves about 11.8 ns for the multiplexer. At clk_lane only
4.83 ns (5.14 ns less 0.31 ns) would remain after the falling edge for the
macro, the multiplexer and the skew to the macros, and that is why the
buffers run on clk_half. The macro's timing is from its typical-only model, derated 10%, so
these figures are estimates.

Ports
~~~~~

The budget inside the block is the period less the uncertainty and the
external delay. Outputs also lose the tree insertion ahead of the launching
register.

==================  =========  ===========  ========  ===========  ============
Interface           Period     External     Inside    Insertion    Left for
                                                      at launch    outputs
==================  =========  ===========  ========  ===========  ============
SERDES (west)       10.288 ns  3.6 ns       6.38 ns   3.4 ns       2.98 ns
client (east)       20.576 ns  10.3 ns      9.66 ns   3.7 ns       5.96 ns
client_half_phase   10.288 ns  5.15 ns      4.83 ns   3.4 ns       1.43 ns
ring (north)        50 ns      22.5 ns      26.0 ns   small        about 26 ns
scan shift          40 ns      12 ns        26.8 ns   small        about 26 ns
==================  =========  ===========  ========  ===========  ============

The insertion at launch is the mean register arrival of run 38 at ss (3.41
ns for clk_lane, 3.68 ns for clk_half), from which the port budgets of the
constraints count. client_half_phase has the smallest margin. Its flop is
placed at the east end of the middle band, on a lane branch of the same
length as the west branch, and drives the pin directly. Every input port has
a minimum external delay of 0, so each input needs hold delay of about its
tree's insertion at ff. That is about 120 inputs of a few delay cells each,
well inside the hold-buffer limit of 8% of cell area.

Receive latency
---------------

The first 64-bit word of a burst leaves the east port at most 12 clk_half
cycles after the first symbol of its control pair reaches the earliest lane.
A stored word leaves once a later word of its packet is stored or the
packet's close is written, so the first word of a packet of up to 8 payload
words waits for the close. The worst case is a 7-word packet with its pair on
word 1, ended by an idle pair and followed at once by a payload pair, with an
alignment cycle inside it, 4 symbols of skew and the late clk_half phase.
The burst leaves one word to spare, so its close has three words of its own
with the idle pair and waits for the first payload word of the next pair, at
word 13 counted from its marker (microarchitecture document, Close written
alone).

===================================================  =============
Stage                                                clk_lane
                                                     cycles
===================================================  =============
input register with comma alignment                  1
decode                                               1
deskew with 4 symbols of skew                        6
destripe and pair decode                             1
close, pair on word 1 and one alignment cycle        8
wait for a clk_half edge                             1
write FIFO and write register                        2
read and data into the output register               4
total                                                24
===================================================  =============

Word 13 of a stream whose marker is word 1 of a lane cycle falls 7 lane
cycles after that cycle, and the alignment cycle adds one. The first word is
already stored when the close is written, so the SRAM write is not on this
path. 24 lane cycles are 12 clk_half cycles, so this stream meets the limit
with no margin.

An 8-word packet ended by an idle pair leaves two words to spare, its idle
control word writes the close at word 11, and it takes 23 lane cycles (11.5
clk_half cycles), half a clk_half cycle inside the limit. So do the stream
of design review E45, where a pad and a payload pair follow the idle pair,
and an 8-word packet followed at once by a payload pair, whose close goes
with that pair's first payload word at word 12. Before a close could be
written alone, the E45 stream waited for the next pair's first payload word
at word 15 and took 25 lane cycles (12.5 clk_half cycles) in the late
clk_half phase. In a burst of more than 8 words the first word leaves once
the second is stored, which the ninth payload word releases at word 10. The
first draft of the plan reached 25 lane cycles on that path, and comma
alignment in the input register's cycle and the direct capture of read data
removed three (R4).

Zero-word pairs after a good burst pass its held close on until they have
given it four words of its own, so a close crosses one zero-word pair at
most (design review E44). After an 8-word burst the close is written by the
word after the first zero-word pair, at word 12, as if a payload pair had
followed. A burst closed by a failed payload control word waits across that
word's dropped burst, up to 18 lane cycles more (from release 1.2). Such a
packet ends with err, and the limit holds for good bursts (design review
E28).

The latency run of the testbench sends these streams and prints FIGURE
rx_latency_half_cycles, the worst count rounded up to whole clk_half cycles,
which sign-off holds to 12.

Area and outline
----------------

The standard-cell area comes from the flop and cell mix of the units, before
the clock tree and repair:

=========================================  ========  ============
Cells                                      Count     Area
=========================================  ========  ============
scan flops (sdfxtp)                        9,200     0.24 mm2
scan flops with reset (sdfrtp)             5,600     0.18 mm2
clock gates                                1,700     0.03 mm2
other cells                                23,000    0.17 mm2
total                                      39,500    0.62 mm2
=========================================  ========  ============

The first estimate of 0.45 mm2 was too small, because the 14,800 scan flops
alone are 0.42 mm2 (R10). CHANNELS is set after the first synthesis to bring
the cell count nearest 38,000. The first synthesis gave 66,338 cells at 64
channels and 50,547 at 32, about 500 cells a channel, so CHANNELS is 32. The
synthesized standard-cell area at 32 channels is 0.58 mm2, or 0.68 mm2 with
every flop counted as its scan flop, and the floorplan sizes the core from
that figure (runs 01 and 02).

The block was first planned at about 38,000 cells. At CHANNELS = 32, the
floor of the accepted range, synthesis gives 57,601 cells (run 16), so the
planned size is corrected to that measured figure, about 57,600 cells. No
logic was added or removed to move the count toward either figure.

Utilization counts standard cells and macros over the core, as the floorplan
and the sign-off report count it.

- macros: 8 x 683.1 um x 416.54 um = 2.28 mm2,
- cells and macros: 2.28 + 0.62 = 2.90 mm2,
- core at 48%: 2.90 / 0.48 = 6.04 mm2,
- at 1.6:1: width = sqrt(6.04 x 1.6) = 3.11 mm, height = 1.94 mm.

The outline is fixed at RTL freeze from the measured cell area. Counting
cells alone over the core less the macros (R11) would give 2.28 + 0.62 / 0.48
= 3.57 mm2. That core is 2.39 mm wide at 1.6:1 and cannot hold a row of four
unrotated macros (2.73 mm), and rotated rows leave an 80 um channel for about
300 bus signals, so it is not used. The chosen reading puts the cells at
0.62 / (6.04 - 2.28) = 16.5% of the free area, which is low on average but
dense in the channels next to the macro ports.

Floorplan
---------

The macros stand unrotated in two rows of four, the receive buffer in the
north row and the transmit buffer in the south row, each from west to east in
bank order. Four macros and five gaps of 87.7 um give the core width of
3,170.78 um. In R0 every macro has its write port (port 0: din0, wmask0 and
the address on the lower west edge) facing south and its read port (port 1:
dout1, and the address on the east edge) facing north. Each top edge lies
0.8 um above a line of the 6.9 um routing grid.

==============  ========  ===================================================
Region          Height    Contents
==============  ========  ===================================================
north channel   234.9 um  RX read data: the client RX output and skid
                          registers, fed by dout1 of the four RX macros
north row       416.5 um  RX macros
middle band     687.5 um  every other unit
south row       416.5 um  TX macros
south channel   227.4 um  TX write data: the client TX hold and skid data
                          registers, feeding din0 of the four TX macros
==============  ========  ===================================================

The channel heights are set in the layout settings (``MACRO_CHANNELS``, 230 um
each before the rows snap to the grid). Receive data flows from the west pins
along the middle band, into the RX macros' write ports on the band's north
edge, and out of their read ports along the north channel to the client RX
pins on the east edge. Transmit data enters on the east edge, runs along the
south channel into the TX macros' write ports, and leaves their read ports on
the band's south edge toward the lanes at the west end.

Placement groups
~~~~~~~~~~~~~~~~

Every unit is assigned to a group by its module path (``PLACE_GROUPS``), and
each group to a place. Synthesis names only the registers and the instantiated
cells, so a cell without a module path joins the group of the named cells
nearest to it through nets of up to 40 pins. Only the data registers next to
the SRAM data pins go to the channels. Their control fields, the read row and
the per-channel pointers stay in the band, because the per-channel state and
the descriptor read decode fan out to hundreds of wires, and a group split
across a row puts those wires through the gaps between the macros (runs 22
to 25).

The areas are those of the scan netlist after the floorplan (flops as scan
twins), as the placement step reports them.

=========================  ==============================  ======  ==========  =============
Group                      Module paths                    Cells   Area (um2)  Place
=========================  ==============================  ======  ==========  =============
RX read data               u_rx_buffer.u_output            734     10,737      north channel
RX write and read control  u_rx_buffer, other registers    11,383  111,680     band
RX descriptors             u_rx_buffer.u_descriptors,      7,939   131,619     band
                           u_rx_buffer.read_row_q
TX write data              u_tx_buffer.hold_data,          262     4,559       south channel
                           u_tx_buffer.skid_data
TX read and control        u_tx_buffer, other registers,   10,647  113,986     band
                           u_tx_sched, u_tx_word
TX descriptors             u_tx_buffer.g_descriptor        7,590   131,830     band
Lanes                      u_rx_lane0 to 3, u_tx_lane0     3,701   36,324      band
                           to 3, u_rx_deskew, u_rx_word
Status calendars           u_status_engine.u_rx_calendar,  5,921   97,387      band
                           u_status_engine.u_tx_calendar
Status engine              u_status_engine, other cells    7,132   76,700      band
Register ring              u_reg_ring                      2,501   26,215      band
total                                                      57,810  741,037
=========================  ==============================  ======  ==========  =============

The 29 cells of u_clock_reset join no group, because the clock tree moves the
clock gates to the middle of their sinks.

The places are sized at the placement density of 0.50, with 18% added for the
repair buffers, the clock trees and hold repair (run 16 grew from 739,922 um2
of scan netlist to 869,987 um2 of cells in the final layout).

- Band: 725,741 um2 x 1.18 / 0.50 = 1.71 mm2, 540 um of height over the core
  width. The band of 687.5 um leaves 27% more for the cells that
  routability-driven placement swells around the calendars, the descriptor
  arrays and the FIFOs.
- North channel: 10,737 um2 x 1.18 / 0.50 = 25,300 um2, 8 um of height. The
  height is set by the wires instead. About 220 wires run along the channel
  at its east end: 128 from dout1 of the four macros, the read address and
  selects, and 80 to the client RX pins. met1 and met3, after the global
  route adjustments of 0.45 and 0.1, give 2.9 horizontal tracks per um, so
  the wires need 75 um.
- South channel: 4,559 um2 x 1.18 / 0.50 = 10,800 um2, 3 um of height. About
  170 wires (the write data and masks to din0 and wmask0, and 80 from the
  client TX pins) need 58 um.

The channels could therefore be half as tall, but channels of 120 um with a
band of 908 um (runs 22 to 25) overflowed in the macro gaps next to the
channel groups, and the rows keep the heights of run 16, where the channels
hold the clock trees and port buffers of their groups with room to spare.
Those runs split the per-channel state across the rows, and narrow channels
have not been tried with the present groups.

The groups are guides for global placement only (``flow/groups.tcl``). The
legalizer and the clock tree builder keep every cell that joins no group out
of a region, and the port, repair and clock buffers join none, so the regions
are removed once global placement ends (``flow/release_groups.tcl``). Soft
blockages between the macros of each row keep logic out of the gaps, which
carry the wires between the channels and the band.

Global placement is routability-driven, and swells cells where its estimate
of demand reaches 80% of the capacity that it counts. The placer counts every
layer with the even adjustment of 0.2, while global route keeps 0.45 of met1
and 0.35 of met2, so the placer sees about 20% more horizontal capacity than
global route has. The calendar cells are padded by 8 sites on each side,
because their value nets feed several read multiplexers and held the last
overfull edges.

The pin order is given per edge in the kotka-spi4 integration notes.

Power grid
----------

Signals route on met1 to met4. The grid uses met4 straps outside the macros
and met5 straps over the whole core, joined to the macros' met4 supply pins.
The block is fed at both ends of each met5 strap, on the west and east edges,
where the chip's met5 rails continue.

The static drop limit is 2% per rail at the typical corner, 36 mV at 1.80 V.
Each SRAM is taken as 4 mW at 48.6 MHz, 32 mW for the eight, and the cells'
power comes from the activity of the workload run. The SRAM power is an
assumption of the requirements, not a figure of the macro's model. In a
hierarchy the limit is shared among the levels, because their drops add, so
the 2% of this block is its own share from the met5 feed points, and the
chip's grid up to those points needs a share of its own. Sign-off feeds each
rail at those points alone, 0.8 um inside the die's west and east edges on
every strap of the rail (``scripts/power_sources.py`` writes them from the
final DEF), so the drop includes the straps' own resistance. A 1.6 um met5
strap across the core is about 57 ohm, so the drop is largest near the
middle of the core.

Release 1.2 ECO
---------------

Release 1.2 mends the write FIFO's entry rate (microarchitecture document,
Entry rate) by a functional ECO on the routed database of release 1.1, so
that nothing else in the signed-off layout moves. The pins, the pin order,
the outline, the clock trunk and trees, and the place of every start cell
stay; the start cells keep their sizes too. The ECO's plan, which sign-off's
goals for release 1.2 bound:

=====================  =====  ==================================================
Figure                 Bound  What the plan gives
=====================  =====  ==================================================
Cells added            300    the patch of rx_word, 188 cells (64 hold
                              multiplexers and 124 gates of the changed
                              cones), and the buffers that slew and setup
                              repair put on the 395 nets with a new pin (the
                              188 new nets and 207 start nets that gained a
                              load): 71 in run 40, and the bound leaves room
                              for 1.6 times that
Cells removed          60     the 41 gates that the patch leaves without loads
Cells moved            0      start cells are locked while the new ones are
                              legalized
Cells resized          0      only new cells are sized
Nets rerouted          700    the nets of the added cells, the nets of the
                              removed ones, and the start nets whose wiring
                              changes where the new cells stand: 640 in run 40
=====================  =====  ==================================================

The patch's cells come from the synthesis of the patched RTL and do not
change from run to run; the buffers follow the routes around the held
wiring. The first bound of cells added, 250, was not raised when the ECO
came to double the drive of the new cells and to repair slew with a margin
of 50% on the nets with a new pin (commit ff6d08b), and run 40's first
sign-off failed that goal with 259 cells added.

Estimates
---------

These figures rest on the SRAM's typical-only model or on assumptions, and
are estimates until the flow measures them: the SRAM read budget, the SRAM
power and the static drop, the standard-cell area and the outline, and the
clock insertion budget until the trial clock tree.
