kotka-spi4 interface
====================

This document specifies what you see at the ports and in the registers of
kotka_spi4. It is written so that a testbench can be built from it without
the RTL. The sizes depend on the parameter ``CHANNELS`` (32 in this release,
accepted range 32 to 96). Where two requests can meet on one address or
resource, the outcome is given, or the order is stated to be free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_lane
     - in
     - 1
     -
     - lane clock, 97.2 MHz (10.288 ns)
   * - rst_n
     - in
     - 1
     - async
     - resets the lane, half and qtr domains, active low
   * - serdes_rx_symbols
     - in
     - 40
     - clk_lane
     - four received 10-bit symbols, lane n in bits 10n+9 to 10n
   * - serdes_tx_symbols
     - out
     - 40
     - clk_lane
     - four transmitted 10-bit symbols, same layout
   * - client_half_phase
     - out
     - 1
     - clk_lane
     - high in the lane cycle that ends with a rising edge of clk_half
   * - client_rx_data
     - out
     - 64
     - clk_half
     - received payload, first byte in bits 63:56
   * - client_rx_header
     - out
     - 14
     - clk_half
     - header of client_rx_data
   * - client_rx_valid
     - out
     - 1
     - clk_half
     - a word is offered
   * - client_rx_ready
     - in
     - 1
     - clk_half
     - the framer takes the word
   * - client_tx_data
     - in
     - 64
     - clk_half
     - payload to send, first byte in bits 63:56
   * - client_tx_header
     - in
     - 14
     - clk_half
     - header of client_tx_data
   * - client_tx_valid
     - in
     - 1
     - clk_half
     - a word is offered
   * - client_tx_ready
     - out
     - 1
     - clk_half
     - the block takes the word
   * - client_tx_space_channel
     - out
     - 8
     - clk_half
     - channel of the transmit space report, 0 to CHANNELS - 1 in turn
   * - client_tx_space_blocks
     - out
     - 5
     - clk_half
     - free 16-byte blocks of that channel's transmit region
   * - clk_ring
     - in
     - 1
     -
     - register ring clock, 20 MHz, asynchronous to clk_lane
   * - ring_rst_n
     - in
     - 1
     - async
     - resets the ring node alone, active low
   * - ring_in_valid, ring_in_start, ring_in_data[7:0]
     - in
     - 10
     - clk_ring
     - ring bytes into the node
   * - ring_out_valid, ring_out_start, ring_out_data[7:0]
     - out
     - 10
     - clk_ring
     - ring bytes out of the node
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - test_mode, scan_en
     - in
     - 2
     -
     - 0 in functional mode, 1 in scan shift
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 16
     - scan_clk
     - eight scan chains. scan_out is 0 in the RTL

clk_half and clk_qtr are made inside the block. clk_half rises on every
second rising edge of clk_lane and clk_qtr on every fourth, and both stay high
for one half-period of clk_lane. A port on clk_half is sampled and driven on
clk_half edges. client_half_phase tells the framer which clk_lane edges these
are.

Client header
-------------

Both client ports use the header of the SPI-4.2 interface core design paper
(section II, input data format).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:6
     - channel
     - channel number, 0 to CHANNELS-1
   * - 5
     - sop
     - first word of a packet
   * - 4
     - eop
     - last word of a packet
   * - 3:1
     - vbytes
     - valid bytes of an eop word, counted from bit 63 down. 0 means 8. Set to 0 on other words
   * - 0
     - err
     - the packet is bad. Only meaningful on an eop word, 0 on other words

A word is taken on a rising edge of clk_half at which valid and ready are both
high. Valid may not depend on ready. Once the block raises client_rx_valid it
holds the word until it is taken.

Line format
-----------

Symbols and lanes
~~~~~~~~~~~~~~~~~

Each lane carries one 8b/10b symbol per clk_lane cycle, coded with the usual
8b/10b tables and running disparity. Bit 10n of a lane field is bit a, the
first bit on the line, and bit 10n+9 is bit j. The bits of one lane form one
continuous stream, cycle after cycle, so the receiver finds the symbol
boundary itself (comma alignment). The transmitter starts with negative
running disparity after reset.

The four bytes of a cycle form two 16-bit words. Lane 0 is the high byte of
word 0 and lane 1 its low byte, lane 2 and lane 3 carry word 1. Word 0 goes
before word 1, and the words of all cycles form one stream.

.. list-table::
   :header-rows: 1

   * - Word
     - High byte
     - Low byte
     - Meaning
   * - payload
     - D
     - D
     - two bytes of a burst, high byte first
   * - status marker
     - K28.2 (0x5C)
     - D
     - starts a control pair and carries one status byte in the low byte
   * - plain marker
     - K28.4 (0x9C)
     - D (0x00)
     - starts a control pair, no status. The receiver ignores the low byte
   * - control
     - D
     - D
     - control word, always the word right after a marker
   * - pad
     - K28.0 (0x1C)
     - K28.0 (0x1C)
     - fills the gap that spacing rule A needs

An alignment cycle carries K28.5 (0xBC) on all four lanes. The transmitter
sends one in every lane cycle whose cycle count since its reset is a multiple
of 1,024, starting with the first cycle. It may fall anywhere, inside a burst
or between the two words of a pair. The receiver uses it for comma alignment
and deskew and deletes it, so it is not part of the word stream.

Control word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - type
     - 1 payload control (a burst follows), 0 idle control
   * - 14:13
     - eops
     - end of the previous burst: 00 not an end, 01 end with abort, 10 end with 2 bytes valid in its last word, 11 end with 1 byte valid
   * - 12
     - sop
     - the burst that follows starts a packet
   * - 11:4
     - channel
     - channel of the burst that follows
   * - 3:0
     - dip4
     - DIP-4

An idle control word has type, sop and channel at 0. Its eops field closes
the previous burst like a payload control word does.

A control pair is a marker word and the control word after it. It may start on
word 0 or word 1 of a cycle. A burst is a payload control pair and the payload
words up to the next pair or pad word. With no data to send, the transmitter
sends idle control pairs back to back.

A burst that does not end a packet carries whole 16-byte blocks (8 payload
words). A burst carries at least one payload word and at most 4 blocks (32
payload words). A payload control pair followed at once by the next pair or a
pad is a zero-word burst, which the receiver drops (see Errors). The last
word of a burst that ends a packet holds 1 or 2 valid bytes, as eops of the
next control word says. A 1-byte word has 0x00 in its low byte.

DIP-4
~~~~~

DIP-4 covers the payload words after the previous control word and the
control word that carries it. Marker words, pad words and alignment cycles are
not covered. The 16-bit accumulator starts at zero after every control word.
For each covered word w in stream order, with the control word's dip4 field
taken as 1111:

::

   acc = rotate_left_1(acc) xor w
   dip4[3] = acc[15] xor acc[11] xor acc[7] xor acc[3]
   dip4[2] = acc[14] xor acc[10] xor acc[6] xor acc[2]
   dip4[1] = acc[13] xor acc[9]  xor acc[5] xor acc[1]
   dip4[0] = acc[12] xor acc[8]  xor acc[4] xor acc[0]

Spacing rules
~~~~~~~~~~~~~

The transmitter keeps two rules, and the receiver counts each break as a
spacing error (register SPACING_ERRORS).

Rule A. A burst of n payload words takes at least 4 x ceil(n/4) words from the
first word of its pair to the first word of the next pair. Pad words fill any
gap. So a burst of 1 to 4 words takes at least 4 words and one of 5 to 8 words
takes at least 8.

Rule B. A status marker comes at least 4 lane cycles after the previous status
marker. Alignment cycles count as lane cycles here. Other markers are plain.

Status channel
--------------

Each block sends the status of its receive regions to the far end, one status
byte in each status marker. The status byte stream is cut into frames of 33
bytes. A frame holds 132 two-bit values, most significant first in each byte:
three framing values (11), the 128 calendar slots in order, and DIP-2. So the
first byte of a frame is 0xFC or'ed with slot 0.

.. list-table::
   :header-rows: 1

   * - Value
     - Status
     - Credit at the far end
   * - 00
     - STARVING
     - MaxBurst1 blocks
   * - 01
     - HUNGRY
     - MaxBurst2 blocks
   * - 10
     - SATISFIED
     - none
   * - 11
     - framing
     - never a slot value

DIP-2 covers the 128 slot values. The 2-bit accumulator starts at zero at
each frame, and for each slot value s in order ``acc = {acc[0], acc[1]} xor s``.
DIP-2 is the final acc.

A byte of 0xFF is framing only. A block sends framing only while its own
receiver has no deskew lock or its DIP-4 error run is at or over DIP4_LIMIT
(see the SYNC register), and while its lane domain leaves reset. It sends
whole frames otherwise, starting a new frame after the last byte of the
previous one. The frames that a block sends do not depend on its own status
sync.

A status byte goes in the first marker that rule B allows once the status
engine has presented it, which is at most one clk_qtr cycle later, with one
exception. Once the block has sent no payload pair for 31 lane cycles, a
frame byte in the marker of an idle pair is sent only after a marker has
been received from the far end since the last status byte, or 17 lane cycles
after that byte. So while this block has nothing to send and the far end
sends 64-byte bursts, a frame takes about as long as 33 of the far end's
bursts, about 561 lane cycles, as it does when both directions are loaded.
The far end then reaches every channel that it holds credit for before the
next frame replaces that credit. With the frames of 132 lane cycles that the
rule B limit alone gives, such a far end could spend only part of its grants
before they were replaced (design review E21). Framing only, the markers of
payload pairs and the idle pairs of a shorter pause are not held back.

Every marker received while the receiver holds deskew lock releases a held
byte: status markers and plain markers, of idle pairs and of payload pairs,
also when the control word after the marker fails DIP-4, but not a marker
received in the lane cycle in which a status byte is sent. The hold applies
to every frame byte, the frame's first byte included, and the idle count is 0
after reset, so the hold can start 31 lane cycles after the lane domain
leaves reset and the first status byte after reset is never held.

Calendars. Each direction has a calendar of 128 slots. Slot i of the RX
calendar names the channel whose receive region is reported in slot i of the
frames this block sends. Slot i of the TX calendar names the channel whose
transmit credit is refreshed by slot i of the frames this block receives.
Both reset to channel i mod CHANNELS. A channel may appear in several slots.

Receive status rule
~~~~~~~~~~~~~~~~~~~

The status of a channel is decided once per frame, at its first slot, when
that slot's byte is formed. Its later slots in the same frame repeat that
status and grant nothing more, because the far end keeps only the last slot
of a channel in a frame. Each channel keeps three kinds of counts of the
blocks that it was granted:

- the new grant, made by the frame being formed;
- the standing grant, made by the last complete frame that decided the
  channel, which the far end may still hold as its credit;
- replaced grants, what is left of standing grants that a later frame
  replaced, in four generations.

The outstanding count is the sum of them all.

1. In every clk_qtr cycle in which one of the channel's blocks has arrived
   and not yet been taken off, one block is taken off the oldest count that
   is not 0: the generations oldest first, then the standing grant, then the
   new grant. An arrival that finds every count at 0 is dropped. The line
   brings at most one block of a channel per clk_qtr cycle, so an arrival is
   taken off at the first clk_qtr edge after it.
2. At the channel's first slot, if free >= outstanding + MaxBurst1, the
   status is STARVING and the new grant grows by MaxBurst1.
3. Otherwise, if free >= outstanding + MaxBurst2, the status is HUNGRY and
   the new grant grows by MaxBurst2.
4. Otherwise the status is SATISFIED.
5. When the frame's last byte goes into its status marker, the replacement
   is made at the next clk_qtr edge. For every channel decided in the frame,
   what is left of the standing grant becomes a new generation of replaced
   grants, and the new grant becomes the standing grant. Channels that the
   frame did not decide keep their counts.
6. A generation is dropped ceil((LOOPMAX + 52) / 4) + MaxBurst1 clk_qtr
   cycles after the replacement that made it, 340 lane cycles at the reset
   values. A block taken off a generation in the clk_qtr cycle of its drop
   comes off before the drop. When all four generations still hold time at
   a replacement, the newest takes the replaced grants and its time starts
   again.
7. A byte of framing only that the block sends before a frame's last byte
   ends that frame, and the frame's new grants are dropped at once, because
   the far end never applies a frame without its last byte.

A block that arrived since the last clk_qtr edge can so count both as stored
and as outstanding at a decision, which makes the decision more cautious
than the rule with exact counts, never less.

After reset the standing grant of every channel holds a whole region,
floor(512 / CHANNELS) blocks, so that blocks that the far end sends on a
grant from before the reset are counted. Every channel is therefore
SATISFIED until the first complete frame after reset has replaced that count
and its generation has been dropped, or until enough of those blocks arrive.
A write of LOOPMAX takes effect at the next replacement, and the generations
made before it keep their time.

free is the channel's number of free receive blocks. A block arrives when its
first word is written to the buffer, and it is free again once its last word
has been read for the client RX port.

The rule relies on the far end handling status frames as this block's own
transmit side does (section Transmit credits): it applies a frame only after
its last byte, each frame replaces the credit of every channel that it
carries, and a bad frame or a byte of framing only sets every credit to
zero. Until the frame's last byte reaches the far end, the far end can spend
at most the standing grant, and from then on at most the new one. If a byte
of the frame was lost, the far end finds the frame bad at the next status
byte, which leaves this block at most a burst of MaxBurst1 blocks, its
control word and an alignment cycle after the last byte (4 x MaxBurst1 + 2
lane cycles, or 18 in idle pairs). Blocks sent on a replaced credit
therefore arrive within LOOPMAX of that next byte leaving serdes_tx_symbols.
The time of a generation adds that wait, 4 x MaxBurst1 + 18 lane cycles,
and 34 lane cycles for this block's own pipeline: 2 from the status marker
to the pins, 4 to pass the handover to clk_qtr, 24 from the pins to the
buffer's arrival count and 4 to sample it on clk_qtr. Taking arrivals off
the oldest count first is safe too, because the far end spends its credits
in the order of their grants, so for every count the counts of newer grants
always cover the blocks still to come on them.

A grant that the far end does not spend in full stops counting a
generation's time after the frame that replaced it, and later only when all
four generations were still running at a later replacement. With frames at
least 132 lane cycles apart that happens only when a generation's time is
longer than four frames, above a LOOPMAX of 444 at MaxBurst1 = 8 (design
review E66).

MaxBurst1 and MaxBurst2 must satisfy 1 <= MaxBurst2 <= MaxBurst1 <=
floor(512 / CHANNELS). With MaxBurst2 at 0 the block reports HUNGRY with no
credit, and with MaxBurst1 or MaxBurst2 above the region it never grants
that status.

LOOPMAX must be at least the loop delay, from the last byte of a frame
leaving serdes_tx_symbols to the last block that the far end sent on a
credit that the frame replaced reaching serdes_rx_symbols. That is the far
end's pipeline from its receive pins to its credits, the rest of a burst
that it has started, its pipeline from its scheduler to its transmit pins,
and the SERDES and the link in both directions. The free blocks and the
arrived count of a channel change at the same clock edge, so that a decision
never sees an arrival without its block. With a longer loop the region can
overflow, and the excess bursts are dropped and counted.

Both ends must hold the same MAXBURST, because the grants that the receiver
counts are its own MaxBurst1 and MaxBurst2 while the far end's credit comes
from the far end's register.

Transmit credits
~~~~~~~~~~~~~~~~

The receiver of the status channel finds a frame by its first byte, whose six
high bits are 1 and whose two low bits are not 11. A frame is good when all
its 33 bytes arrive, no slot value is 11 and its DIP-2 matches. A byte
inside a frame that has the pattern of a frame start ends that frame as bad
and is taken as the first byte of the next frame, which is then received
normally, so that one lost status byte fails one frame and not two. A byte
of framing only inside a frame ends that frame without counting it as bad.
Note that a byte corrupted into the pattern of a frame start fails two
frames: the frame that it cuts and the false frame that it starts. The statuses
of a good frame are applied after its last byte, in slot order, four slots
per clk_qtr cycle: each replaces the credit of the TX calendar's channel for
that slot. A channel's credit is refreshed once per frame, by its first slot,
and its later slots in the frame are ignored. The sender repeats a channel's
status in all its slots of a frame, and a second refresh later in the same
application would restore a credit that had already been spent.

All credits are held at zero, and the frame being received is dropped:

- after a bad frame, until the next good frame;
- after a byte of framing only, until the next good frame;
- while the block's own receiver has no deskew lock, and until the next good
  frame after it is locked again;
- while status sync is lost.

Status sync is lost after DIP2_LOSE consecutive bad frames and regained after
DIP2_REGAIN consecutive good frames. The frame that completes the regain is
applied. A bad frame counts as a DIP-2 error (register DIP2_ERRORS). Framing
only is not counted as a bad frame, but it clears the run of good frames.
A byte right after a frame that is neither a frame start nor framing only
fails one frame, and the receiver then hunts for the next frame start
without counting more.
After reset, status sync is lost.

A refresh of a credit wins over a debit of that credit in the same cycle, and
the zeroing of all credits wins over both. DIP-2 finds every single corrupted
status byte in a frame, but two corrupted slots can cancel. Such a frame is
applied as good, and if it turns a SATISFIED into a grant, the region at the
far end can overflow. This is a limit of the status format.

Sending data
------------

The transmit buffer stores words per channel in regions of floor(512 /
CHANNELS) blocks of two 64-bit words. A packet starts in a new block. A block
is complete when its second word is written or when it holds the end of its
packet.

Each clk_half cycle the scheduler chooses, in round-robin order after the
last channel chosen, one channel that has a credit of at least one block and
at least one complete block. The burst is the channel's complete blocks, up
to 4 blocks and up to its credit. It ends after the first block that holds
an end of packet and before any later block that starts a packet. The credit
is debited by the burst's blocks in the same cycle. If a credit refresh and a
debit of one channel fall in the same cycle, the refresh wins and the debit
is lost.

The transmitter sends the burst's payload control pair, its payload words and
any pads that rule A needs. A packet that the framer marked with err ends with
eops 01 (abort). The words of a channel go out in the order the framer gave
them. Bursts of different channels go out in the scheduler's order.

Client TX port
~~~~~~~~~~~~~~

client_tx_ready is a register. A word is taken at every clk_half edge at
which client_tx_valid and client_tx_ready are high, and is written to its
channel's region one edge later, one word per cycle. A word for a channel
whose region is full waits in the port's register. The port takes one more
word, then client_tx_ready falls and stays low until the waiting word fits.
This holds every other channel too, so the block reports the space of each
region and the framer offers a channel only what fits.

The transmit space report names one channel at every clk_half edge, in turn
from 0 to CHANNELS - 1, on client_tx_space_channel, with the free blocks of
its region on client_tx_space_blocks. Both are 0 while rst_n is low, and the
first report after reset names channel 0. A block is taken by the first word
of a packet and by every second word after it, and becomes free once its
last word has been read for the line.

Let r be the clk_half edge at which the framer samples a report. The report
counts every block taken by a word that was taken at edge r - 3 or earlier,
and every block freed before edge r - 1. A framer that starts no more blocks
on a channel than the report showed, less the blocks that it started on
that channel at edges r - 2, r - 1 and r and at every edge since, never
offers a word that does not fit, so a channel whose region is full waits
alone and the others keep their rate. The reports of the channels can be
used as they come, without waiting for a whole turn.

A word with sop on a channel whose packet is still open ends that packet.
If the open packet has filled half a block, the block is closed as an
aborted end (eops 01 on the line) and the word is written one edge later,
which holds client_tx_ready low for one edge if a word is taken at the next
edge, and delays the count of every later word by one edge. The framer must
then subtract one edge more for each such word, in every report that it
samples until an edge at which client_tx_ready is high and no word is
offered.
Otherwise the packet's blocks go out without an end, its last burst closed
with eops 00, and the far end ends it with err when the new packet's first
burst arrives.

A word with a channel of CHANNELS or more is taken and dropped, and counted
in TX_BAD_CHANNEL.

The framer must send each packet's words in order, sop on the first and eop on
the last. Words of different channels may interleave in any order. A word
without sop on a channel with no open packet is taken and dropped, and
counted in TX_BAD_CHANNEL too.

Receiving data
--------------

Receive buffer
~~~~~~~~~~~~~~

The receive buffer stores each burst in its channel's region, starting a new
block for every burst. It packs payload words into 64-bit words, first byte in
bits 63:56. A word leaves on the client RX port once it is stored and either a
later word of its burst is stored or its burst has been closed by the next
control word. The close takes effect at the first of these words: the next
burst's first payload word, the next idle or failing control word, and the
word at which four words of the stream belong to the close. These are the
words by which the next pair came later than rule A asks (two at most), the
pair of the idle control word that states the close, the pairs of zero-word
bursts (each once the word after its control word arrives), and the pads and
stray payload words after them. So an idle pair right after an 8-word burst closes
it at its control word, and a close crosses one zero-word pair at most. A
burst closed by a control word that fails DIP-4 is closed at the next good
or failing control word after it, which can follow a dropped burst of up to
32 words. The last word of a packet carries eop, vbytes and err.

Within one channel, words leave in the order they arrived. Among channels the
order is free: any channel with a word to send may go next, and each channel
gets a turn within CHANNELS words when the framer keeps client_rx_ready high,
counted from the fourth word after client_rx_ready rises.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
     - Counter
   * - code or disparity error
     - the next control word is taken as failing DIP-4
     - CODE_ERRORS, DISP_ERRORS
   * - control word fails DIP-4
     - the packet of the previous burst, if still open, ends with err on its last stored word. The burst after the control word is dropped and counts in no counter of its own. Every other open packet gets err at its end
     - DIP4_ERRORS
   * - channel of CHANNELS or more
     - the burst is dropped
     - RX_BAD_CHANNEL
   * - burst into a full region
     - the rest of the burst is dropped, and its packet gets err at its end
     - RX_REGION_FULL
   * - burst without sop on a channel with no open packet
     - the burst is dropped
     - RX_MISSING_SOP
   * - burst with sop on a channel with an open packet
     - the open packet ends with err, and the new one starts
     - RX_MISSING_EOP
   * - zero-word burst
     - the burst is dropped whole. It opens nothing and leaves every packet as it was, also one open on its own channel. The close of the control word that ends it is ignored
     - SPACING_ERRORS
   * - burst of over 32 words, or a non-end burst of part of a block
     - the packet gets err at its end. Words over 32 are dropped. If a burst of over 32 words ends its packet with eops 11, vbytes of the packet's last word is free
     - SPACING_ERRORS
   * - receive overflow after breaks of rule A
     - the burst in progress ends with err, every other open packet gets err at its end, and payload is dropped until the next burst opens
     - SPACING_ERRORS
   * - status byte comes while the status FIFO is full
     - the byte is dropped, which breaks the frame. Each break of rule B leaves one byte more in the four-byte status FIFO for as long as status bytes keep arriving every 4 lane cycles, and a byte that finds the FIFO full is dropped
     - SPACING_ERRORS

A packet that has to end with err ends on its last stored word as long as
that word has not been read for the client RX port. A word of an earlier
burst, closed without an end, then gets eop and err with vbytes 0. While
client_rx_ready is low, the port reads up to three words ahead into its
output registers, so the last word of a packet that stored only a few words
can have left the buffer before the packet's end is known. A packet with no
stored word left, because its words have all been read or because it stored
none, ends with an error word: data 0, vbytes 0, eop 1, err 1, sop as it
would have been. It leaves after every word and error word that arrived
before it on its channel.
A channel keeps its waiting error words in at most two groups, a group being
a run of error words with no stored block between them, of at most seven
words each. A packet that stored no word and would join a full group shows
nothing at the port, and its cut bursts are counted in RX_REGION_FULL. While
a second group waits, the channel takes no new block, and a burst that would
start one is cut as into a full region.

The rules above hold at every rate that rules A and B allow, also when
failing control words follow short bursts. Take a stream whose rounds are
each a one-word burst with sop and then one idle pair whose control word
fails DIP-4, three lane cycles a round. The good payload control word opens
the burst's packet, and the failing control word ends that packet with err
on its one stored word, so every round gives exactly one word at client RX,
with sop, eop and err set. A packet that is open on another channel across
the stream gets err at its end. DIP4_ERRORS counts one for each failing
control word. SPACING_ERRORS counts nothing, because the stream keeps rules
A and B, and the RX counters count only what the stream itself causes, such
as a burst without sop on a channel with no open packet. Each good control
word clears the DIP-4 error run, so the run starts again at 1 in every round
and reaches DIP4_LIMIT only with a limit of 1 or 0. Every good packet after
the stream arrives whole, on the channels of the stream and on any other.

Format breaks
~~~~~~~~~~~~~

A zero-word burst is a payload control word that passes DIP-4 and is
followed at once by the next control pair or by a pad word. Nothing of it
reaches client RX. It counts once in SPACING_ERRORS when the next control
word arrives, and in no other counter, whatever its channel and sop. So one
for a channel of CHANNELS or more counts no RX_BAD_CHANNEL, one without sop
on a closed channel no RX_MISSING_SOP, and one with sop on a channel whose
packet is open no RX_MISSING_EOP. That packet carries on with its next burst.

The control word that ends a zero-word burst is an ordinary control word in
every other respect. Its DIP-4 check, its status byte and the burst that it
starts apply as usual, and a zero-word burst that it starts is dropped in
turn. Its eops field, which would end the zero-word burst, closes nothing.
An eop stated there is therefore lost, and the packet of that channel, if one
is open, stays open and ends with err at its next sop (RX_MISSING_EOP). If
the control word fails DIP-4, the zero-word burst is still dropped and
counted, and the failure marks every open packet as the DIP-4 row says. A
zero-word burst cut off by a lock loss is dropped without a count. A burst
dropped after a control word that fails DIP-4 counts in no counter of its
own, whatever its length.

Any number of zero-word bursts back to back behave as that many alone. Each
takes two words, half a clk_half cycle, and the receiver keeps up with them,
so the packets around them and the good bursts after them arrive whole, on
the same channels and on any other. Bursts of over 32 words and non-end
bursts of part of a block likewise lose nothing else, alone or back to back,
as long as rule A holds.

Receive overflow
~~~~~~~~~~~~~~~~

The receiver passes each 64-bit word and each start and end of a burst to
the receive buffer through a four-entry queue that the buffer empties at one
entry per clk_half cycle. Every stream that keeps rule A, with any format
breaks, DIP-4 failures and rule B breaks in it, stays within that rate. A
single break of rule A loses nothing, but a stream that breaks rule A again
and again can fill the queue, and a full queue loses entries. Each lost
entry counts once in SPACING_ERRORS, besides the count of the rule A break.

After a loss, the receiver acts at the next entry that it takes as at a lock
loss, before that entry's own contents apply. The packet of the burst in
progress, if any, ends with err as Errors describes, and every other open
packet gets err at its end. The payload and the close that the entry
carries are dropped. Its DIP-4 failure and the start of a burst that it
carries apply as usual, and payload is stored again only
once a burst has started. Which entries are lost depends on the cycle timing
of the stream, so for these streams only the following is specified:

- No word of one channel is ever stored in another channel's packet.
- Every packet that loses a word ends with err.
- A packet whose first burst (with sop) was lost shows nothing at client RX,
  and its later bursts are dropped and counted in RX_MISSING_SOP.

Register ring
-------------

The ring carries frames of 7 bytes, one byte per clk_ring cycle in which
ring_in_valid is high. ring_in_start is high with the first byte. Gaps are
allowed between bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 write, bit 6 response, bits 5:4 status, bits 3:0 node
   * - 1, 2
     - register address, high byte first
   * - 3 to 6
     - data, most significant byte first

The node of this block is node 0. A frame whose node is not 0, or whose
response bit is set, is passed to ring_out one cycle later, unchanged, while
the node is not answering. A request for node 0 is taken off the ring and
answered with a response frame of the same layout, with the response bit
set, the status, and the read data (the write data for a write). The ring
master must wait for the response before it sends the next request for node
0. The response bytes leave on consecutive clk_ring cycles. Bytes of other
frames that arrive while the node is answering are not lost: they leave after
the response, in order and unchanged.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 00
     - done
   * - 01
     - the lane, half and qtr domains are in reset, or entered reset before the access finished. Nothing was written
   * - 10
     - no register at this address. Nothing was written

A write to ID or STATE is answered with 00 and changes nothing.

While ring_rst_n is low the node takes nothing and ring_out_valid is low. A
request in progress is lost without a response.

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read 0. Counters are 16-bit,
saturating, and a write of any value clears them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x4B530020
     - 0x4B53 in bits 31:16, CHANNELS in bits 7:0
   * - 0x0001
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 tx_enable. While it is 0 the transmitter sends only idle pairs
   * - 0x0002
     - MAXBURST
     - RW
     - 0x00000048
     - bits 3:0 MaxBurst1, bits 7:4 MaxBurst2, in blocks
   * - 0x0003
     - LOOPMAX
     - RW
     - 0x00000100
     - bits 11:0, in lane cycles
   * - 0x0004
     - SYNC
     - RW
     - 0x00000424
     - bits 3:0 DIP2_LOSE, bits 7:4 DIP2_REGAIN, bits 11:8 DIP4_LIMIT. A DIP2_LOSE or DIP2_REGAIN of 0 acts as 1
   * - 0x0005
     - STATE
     - R
     - 0
     - bit 0 deskew lock, bit 1 status sync, bit 2 sending framing only, bit 3 DIP-4 run at or over DIP4_LIMIT
   * - 0x0010
     - CODE_ERRORS
     - R, W clears
     - 0
     - symbols with a code error, all lanes
   * - 0x0011
     - DISP_ERRORS
     - R, W clears
     - 0
     - symbols with a disparity error
   * - 0x0012
     - DIP4_ERRORS
     - R, W clears
     - 0
     - control words that failed DIP-4
   * - 0x0013
     - SPACING_ERRORS
     - R, W clears
     - 0
     - breaks of rule A or B, zero-word, long and partial non-end bursts, entries lost to a receive or status overflow. A burst dropped after a control word that fails DIP-4 counts in no counter of its own
   * - 0x0014
     - RX_BAD_CHANNEL
     - R, W clears
     - 0
     - bursts for a channel of CHANNELS or more
   * - 0x0015
     - RX_REGION_FULL
     - R, W clears
     - 0
     - bursts cut because the region was full
   * - 0x0016
     - RX_MISSING_SOP
     - R, W clears
     - 0
     - bursts dropped for lack of sop
   * - 0x0017
     - RX_MISSING_EOP
     - R, W clears
     - 0
     - packets ended by a new sop
   * - 0x0018
     - DIP2_ERRORS
     - R, W clears
     - 0
     - bad status frames
   * - 0x0019
     - SYNC_LOSSES
     - R, W clears
     - 0
     - losses of status sync
   * - 0x001A
     - LOCK_LOSSES
     - R, W clears
     - 0
     - losses of deskew lock
   * - 0x001B
     - TX_BAD_CHANNEL
     - R, W clears
     - 0
     - client TX words dropped
   * - 0x0100 + i
     - RX_CALENDAR[i]
     - RW
     - i mod CHANNELS
     - bits 7:0 channel of slot i, i = 0 to 127
   * - 0x0180 + i
     - TX_CALENDAR[i]
     - RW
     - i mod CHANNELS
     - bits 7:0 channel of slot i

A calendar entry of CHANNELS or more is reported SATISFIED and refreshes no
credit. Counters count events in the cycle they happen. A counter write and an
event in the same cycle leave the counter at 0.

Receiver lock
-------------

Each lane aligns its symbol boundary on every K28.5 it finds. The deskew gains
lock on the first alignment cycle whose four K28.5 symbols arrive within 4
lane cycles of each other, and from then on it delivers the lanes aligned.
If that alignment cycle falls between a marker and its control word, the
control word after it is taken as a payload word, so the next control word
fails DIP-4 and counts in DIP4_ERRORS. The deskew loses lock when the next
alignment cycle is not found 1,024 cycles after the last one, with all four
lanes aligned, and counts LOCK_LOSSES. Without lock
the receiver stores nothing and the block sends framing only. A burst in
progress when lock is lost ends as if a DIP-4 error had happened.

The DIP-4 error run counts consecutive control words that failed DIP-4 and
clears on a good one.

Resets
------

rst_n resets the lane, half and qtr domains together. Its release is
synchronized to clk_lane, and the receiver starts at the third rising edge
of clk_lane after it, as the paragraph below gives. The phase of clk_half and clk_qtr starts first, and
the half and qtr domains leave reset two of their own cycles later. After
reset every buffer is empty, every credit is zero, status sync is lost, the
receiver has no lock, the calendars and registers hold their reset values,
and the transmitter starts with an alignment cycle followed by idle pairs.
While these domains are in reset, client_tx_ready and client_rx_valid are low,
serdes_tx_symbols is 0, and the ring node answers with status 01. A word
offered at the first clk_half edge after client_tx_ready rises is taken.

The receiver takes the symbols whose last bit is sampled at the third rising
edge of clk_lane after rst_n rises, and at every edge after it. A rise of
rst_n within the setup time of an edge may be counted from the next edge
instead. A K28.5 that ends earlier is not seen, so an alignment cycle with
such a K28.5 on any lane gives no lock, and the deskew gains lock on the
next alignment cycle, 1,024 lane cycles later.

ring_rst_n resets the ring node alone. Its release is synchronized to
clk_ring by two flops, so the node takes ring bytes from the third rising
edge of clk_ring after ring_rst_n rises, and ignores bytes before it. The
later bytes of a frame whose start byte came before that edge are passed to
ring_out one cycle later, unchanged and without ring_out_start. The
data path, credits, buffers and registers carry on. An access that the node
had already handed to the register side may still complete there, as the
read or write that it was, but no response is sent. The first request that
starts from that third edge on is answered normally.
