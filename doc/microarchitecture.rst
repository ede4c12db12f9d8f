kotka-spi4 microarchitecture
============================

This document gives the units of kotka_spi4 and the signals between them. It
is the contract between the RTL files. What is seen at the ports is in the
interface document, which wins where the two differ.

Clocks, resets and phase
------------------------

clock_reset (instance u_clock_reset) makes every clock and reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - clk_lane_gated
     - clk_lane (scan_clk in shift) through u_lane_mux and u_lane_gate, held on
   * - clk_half
     - output of u_half_gate, open on every second lane edge
   * - clk_qtr
     - output of u_qtr_gate, open on every fourth lane edge
   * - clk_ring_muxed
     - clk_ring (scan_clk in shift) through u_ring_mux
   * - rst_lane_n, rst_half_n, rst_qtr_n, rst_ring_n
     - reset of each domain, asserted asynchronously, released on its own clock
   * - lane_phase[1:0]
     - lane-domain count, 0 and 2 in the lane cycles that start with a clk_half edge, 0 in those that start with a clk_qtr edge

u_half_gate has GATE = lane_phase[0], so the next lane edge passes when
lane_phase is odd. u_qtr_gate has GATE = (lane_phase == 3). SCE of all three
gates is test_mode. lane_phase is held at 0 while rst_lane_n is low, so the
divided clocks stop in reset and start with the first lane cycle after it.
rst_half_n and rst_qtr_n are released two of their own edges after
rst_lane_n. client_half_phase is a flop that equals lane_phase[0].

Paths among the lane, half and qtr domains are ordinary synchronous paths.
A lane-domain register that a half-domain register samples must hold its
value over the half edge, and a half-domain signal is seen by lane logic in
both lane cycles of its half cycle. A qtr-domain signal is seen by half logic
in two half cycles. Units that must act once per change use a toggle: the
sender flips a bit when it presents new data, and the receiver acts when the
bit differs from the copy it keeps.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Cell
   * - clock_gate
     - clk, enable, test_enable, gated_clk
     - sky130_fd_sc_hd__sdlclkp_4, instance u_cell
   * - clock_mux
     - clk0, clk1, select, clk_out
     - sky130_fd_sc_hd__mux2_2, instance u_cell
   * - sync_2ff
     - clk, rst_n, d, q
     - two flops, stage1 and stage2, reset to 0
   * - sram_512x32
     - clk, write_enable, write_address[8:0], write_data[31:0], read_enable, read_address[8:0], read_data[31:0]
     - sky130_sram_2kbyte_1rw1r_32x512_8, instance u_macro

sram_512x32 writes through port 0 and reads through port 1, both on clk.
read_data is valid from about 3 ns after the falling edge that follows the
read until 1 ns after the next rising edge, so it is captured at that next
rising edge and never used later.

Receive path
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Inputs
     - Outputs
   * - rx_lane (u_rx_lane0 to 3)
     - lane
     - symbol_in[9:0]
     - out_byte[7:0], out_k, out_code_error, out_disparity_error, out_comma (K28.5), two cycles after the pin
   * - rx_deskew
     - lane
     - in_byte[31:0] (lane 0 in 31:24), in_k[3:0], in_error[3:0], in_comma[3:0]
     - out_valid, out_byte[31:0], out_k[3:0], out_error[3:0], lock, lock_lost (pulse)
   * - rx_word
     - lane
     - the deskew outputs, cfg_dip4_limit[3:0]
     - write FIFO entry, status byte, pair_received, events, dip4_over
   * - rx_buffer
     - lane and half
     - write FIFO entry, client_rx_ready
     - client RX port, rx_free_blocks, events

out_valid of rx_deskew is low in the deleted alignment cycles and while there
is no lock.

rx_lane aligns each symbol with shift_next, the shift of the same cycle's
comma search, while its shift register is held at 0 in reset. A symbol
aligned on a K28.5 at the last clk_lane edge before rst_lane_n rises would
so be followed by symbols at offset 0. The flag shift_kept, set at the first
edge after rst_lane_n rises, gates out_comma and the start of the running
disparity, so a lane reports only commas whose shift it keeps. rst_lane_n
rises after the second edge after rst_n (u_lane_sync), so the receiver takes
the symbols that end at the third edge and later.

Write FIFO entry
~~~~~~~~~~~~~~~~

rx_word writes at most one entry per lane cycle into the four-entry write
FIFO inside rx_buffer, with no backpressure. The parts of an entry apply in
the order data, close, DIP-4 marks, open. A full FIFO drops the entry and
raises event_fifo_overflow (counted as a spacing error). From release 2.0 the
FIFO also marks the next entry that it takes (see Write FIFO overflow).

The write side retires one entry per clk_half cycle, so rx_word must not make
more entries than spacing rule A allows for data. It holds each finished
packed word until the next word of the stream shows whether the burst goes
on. A payload word after it releases it alone. A marker keeps it until the
control word, and the word then goes with that control word's close. Pads
keep it too.

Every control word holds what it would write, which is the close of the burst
that it ends, with that burst's last word, and its own open. There are two
exceptions. An idle or failed control word that finds a close already held
writes that close and holds nothing, and a good close is written alone once
four words of the stream belong to it (see Close written alone). A payload
control word keeps its hold until the next word shows a payload word, and
that word writes the held close, the last word, a held failure and the open
in one entry. A burst of n payload words therefore makes exactly ceil(n/4)
entries of its own, and rule A gives it at least ceil(n/4) clk_half cycles.

A payload control word that is followed at once by the next pair or by a pad
word is a zero-word burst, and release 2.0 drops it whole. Its open is never
written, so nothing is opened or stored and the buffer counts nothing. The
next control word finds no burst open, so the close that it states for the
zero-word burst is ignored, and it handles what was held like an idle pair's
held close: an idle control word writes it alone, a payload control word
holds it again with its own open, and a failed one writes it with
entry_dip4_fail. The pair of a zero-word burst belongs to the held close, so
a good close crosses at most one zero-word pair before it is written alone.
A lock loss writes what is held and drops a held open. rx_word counts the
zero-word burst as a spacing error at the next control word, as before.

An entry without data is written only for a control word that closes nothing
stored (a burst that lost its words, or an idle control word after another)
and has something to say: a failed DIP-4, or the close of a burst whose every
word was dropped.

The hold of a finished packed word costs at most one lane cycle of latency on
the first word of a burst. The hold of the open writes it in the lane cycle
of the first payload word, which is the control word's own lane cycle when
the control word is word 0 and the next one when it is word 1 (later only
across an alignment cycle). The first data entry of the burst comes two lane
cycles or more after the open, so the first word is delayed by at most the
one lane cycle of the held open.

The first stored word of a packet leaves the buffer only once the packet's
close is written or a later word is stored, so the close sets the latency of
a packet of up to 8 payload words. Count the words of the stream from the
burst's marker, as word 0, with pads only where rule A asks for them and at
most one pad after an idle pair. The close of such a burst is then written
at word 13 at the latest, and that of an 8-word burst at word 12:

============================================  =============  ====
Burst and what follows it                     Written by     Word
============================================  =============  ====
8 words, idle pair                            idle control   11
8 words, idle pair, pad, payload pair         idle control   11
8 words, payload pair                         first payload  12
8 words, zero-word pair                       next word      12
7 words, idle pair, payload pair              first payload  13
5 or 6 words, idle pair, pad, payload pair    first payload  13
============================================  =============  ====

A held close crosses one zero-word pair at most, so after any number of
zero-word pairs it is still written by word 13 (design review E44). The plan's latency limit is met with half a
clk_half cycle to spare for 8-word bursts and with none for the 7-word burst
of the table (see Receive latency in the plan).

In release 1.2 a failure too is held until the next control word (see Entry
rate), so an entry without data also carries a held failure, and a burst
closed by a failed payload control word waits across that word's dropped
burst, up to 18 lane cycles more with an alignment cycle inside it, or until
the next control word that is recognized after a dropped burst of over 32
words. Such a packet ends with err, and the latency limit of the plan applies
to good bursts.

A failed control word that follows another failed one, with no good control
word between them, writes no entry of its own. No burst can open between the
two, so the buffer has already marked every open packet at the first one's
entry. Without this, idle pairs that fail DIP-4 back to back would write an
entry every lane cycle, twice what the write side retires, and the full FIFO
would drop every second one. A lock loss always writes its entry.

Close written alone
~~~~~~~~~~~~~~~~~~~

A good close that is held with no burst open need not wait for the next
open. rx_word writes it alone, with its last word, at the first word at
which four words of the stream belong to it and to no other entry. Because
the write side retires one entry per four words, such an entry never raises
the entry rate above what those words give it (see Entry rate). These words
belong to the close:

* the words by which the next pair of its burst came later than rule A asks
  for that burst, two at most, which rx_word takes at every marker into
  pair_slack,
* the pair of the idle control word that states the close,
* the pair of a zero-word burst, once the word after its control word shows
  it empty,
* pads and stray payload words after these.

The marker and control word of a burst that opens belong to its open and are
never counted. close_words keeps the count while the close is held. An
idle control word that ends a burst with two words to spare writes the close
at once, as in an 8-word burst followed by an idle pair. With one word to
spare the next pad writes it, and with none the second pad. A close after a
zero-word pair with two words to spare is written by the word after that
pair's control word, and any close by the word after the control word of a
second zero-word pair. A close that a failed control word holds, or an empty
close that carries a failure, still waits for the next control word. A
control word that fails right after the marker that writes a close alone
puts its failure into that close's entry and holds nothing, as a failed
control word that writes a held close does, so the entry stays and the
packet keeps its last word.

Entry rate
~~~~~~~~~~

The write side retires one entry per clk_half cycle, that is one per four
words of the stream. Alignment cycles only add time, and a lock loss writes
one entry and then waits for the next alignment cycle, so neither is counted
below.

In release 1.1 a failed control word that closes an open burst writes its
close and its failure at once, and the first failed control word after a
good one writes its failure at once even with nothing open. A one-word burst
(4 words, one entry for its open) followed by one failed idle pair (2 words,
one entry) then writes two entries in 1.5 clk_half cycles, 4/3 entries per
clk_half cycle, and a one-word burst followed by two good idle pairs and one
failed idle pair writes three in 2.5, 6/5 per clk_half cycle. Both streams
keep rules A and B and can go on for ever, so the FIFO gains half an entry a
round of the first one whatever its depth: 300 rounds gain 150 entries, of
which a four-entry FIFO keeps four and drops 146. A deeper FIFO only delays
the loss, so the fix writes fewer entries.

Release 1.2 (the functional ECO, a patch to rx_word in eco/) holds failures
too:

* An idle or failed control word that closes an open burst holds the close
  until the next control word. A failed one holds it as the failure states it
  (eop, err, vbytes of the stored half words). The words of a burst dropped
  after a failed payload control word still go through the pack, so the held
  last word is taken from entry_data, which keeps its value while close_held
  and held_failure are both set. Both are registers, so the DIP-4 check
  stays off the pack and off entry_data's enable.
* The first failed control word after a good one, with no burst open and
  nothing held, holds an empty close that carries only its failure. The buffer
  ignores a close while no burst is active.
* The next control word writes what was held, with its own open if it opens a
  burst, and with entry_dip4_fail if the word that held it failed or it fails
  itself. A failed control word that writes a held close holds nothing.
* A lock loss writes at once, as before.

The buffer takes a new burst's open at its next cycle, so a failure never
marks the packet that its own entry opens, and one entry behaves as the two
entries of release 1.1 did. A failed control word opens nothing, so the held
failure marks the same open packets one control word later.

Release 1.2 still writes an entry for every payload control word, so payload
pairs of no words back to back write an entry every lane cycle, twice the
retire rate. With a packet open, six or more such pairs fill the FIFO, and a
dropped entry that held a close and an open leaves a zero-word burst active,
so that the next burst's words are stored in its packet, which ends without
err (design review E26 and E40). Release 2.0 holds the payload control word's
open as well (see Write FIFO entry) and bounds the rate as follows.

Streams within rules A and B. Split the stream into pairs. An opening pair
(a payload control word followed by n payload words, 1 to 32) writes one
entry at its first payload word and ceil(n/4) - 1 entries for its finished
words, ceil(n/4) in all, and rule A gives it at least ceil(n/4) clk_half
cycles. Its close is held by the next control word, whatever its kind, and
goes with the next open unless it is written first. A pair that opens
nothing (idle, failed or zero-word) writes at most one entry: an idle or
failed control word writes a held close and holds nothing, and a close is
written alone only once four words belong to it. After a write nothing is
held, so the next pair that opens nothing writes nothing. Every entry has
four words of the stream to itself. The entries of an opening pair share the
4 x ceil(n/4) words that rule A gives it, an idle or failed control word that
writes a held close has its own pair and the pair that held the close, and a
close written alone has the four words that it counts, none of which another
entry counts. The worst sustained rate of any stream within rules A and B is
therefore exactly one entry per clk_half cycle, the retire rate, reached for
example by one-word bursts back to back and by a one-word burst with two
idle pairs, failed or not.

Zero-word bursts under rule A. Rule A asks nothing of a zero-word burst, so
its pair may follow the previous pair at once. Each zero-word pair is a pair
that opens nothing. In a run of zero-word pairs back to back the first holds
the close before them, which is written alone by the marker of the second
pair when its burst left two words to spare and by that of the third
otherwise, and the rest write no entry, since nothing is held after that
write. Their rate is therefore bounded by the same one entry per clk_half
cycle. The stream of design review E26 (six zero-word pairs between an open
packet and an 8-word packet) writes one entry for the six pairs, the open
packet's held close, and the 8-word packet's open takes an entry of its own.

Streams that break rule A. A pair that comes sooner than 4 x ceil(n/4) words
after the pair of an n-word burst shortens the time that the burst's entries
are given. Give each entry the words that it needs. An opening entry needs
the marker, control word and first payload word of its burst (3 words). A
data entry needs the four payload words that end with the word that releases
it, the words after the previous entry of the burst. An entry at an idle or
failed control word needs its own pair and the pair before it, which held and
wrote nothing and opened nothing (4 words), and a close written alone the
four words that it counts. No two entries share a word, so
no stream writes more than one entry per 3 words, 4/3 entries per clk_half
cycle. One-word bursts whose next pair comes after their one payload word
reach it: each burst is a marker, a control word and one payload word, and
its entry holds the previous burst's close and last word with its own open.
Such a stream writes four entries in three clk_half cycles, so the FIFO gains
one entry every four bursts and, once full, drops one entry in four for as
long as the stream goes on, whatever its depth. Longer bursts that break rule
A write less, 4 x ceil(n/4) / (n + 2) entries per clk_half cycle at most (8/7
for five words).

Write FIFO overflow. Rule A cannot be enforced at the word layer without
dropping data, so release 2.0 contains the loss instead. A dropped entry can
hold a word or the close of the active burst, a DIP-4 mark, and an open, and
the loss of the open is the harmful part, because the words after it would
be stored in the burst before it. The FIFO therefore remembers a drop and
marks the next entry that it takes, and the buffer handles a marked entry
like a lock loss before the entry's own parts apply:

* The active burst's packet, if any, ends with err, on its last stored word
  or with an error word when none is left (see Ends with err). Every word or
  close that the dropped entries held for it is covered by that err.
* Every other open packet is marked and gets err at its end, which covers a
  lost DIP-4 mark and the packet of a lost open without sop.
* The marked entry's data and close are discarded, since they may belong to a
  burst whose open was lost. Its DIP-4 marks and its open then apply as
  usual.

After a marked entry no burst is active, so the data of later entries is
stored only once an entry has opened a burst, and every entry between two
drops is taken in order. No word is therefore stored in another channel's
packet, and every packet that loses a word, its close or its open ends with
err or never starts. A packet whose sop burst was lost shows nothing at the
client RX port, and its later bursts are counted as missing sop and dropped.
Which entries are dropped depends on the cycle timing of the stream, so only
these properties are checked for such streams, not the exact words.

Depth. Counted from any point where the FIFO is empty and a pair starts, the
k-th entry (from 0) is written no earlier than word 4k - 1 of the stream:
an opening pair writes its first entry at its first payload word (word 2 of
the pair, from 0) and its data entries at words 6, 10 and so on, every other
entry has four words of its own, and only a close written alone can count
words from before that point, two at most. Zero-word pairs only add words
between these entries. Since one entry leaves every four words, at most
three entries wait, one of them in the cycle the write side reads it. The
four-entry FIFO therefore keeps one entry of margin for every stream within
rule A, including the lane cycle by which the lane side sees a read late,
and its depth is unchanged.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - entry_valid
     - an entry is written in this lane cycle
   * - entry_data_valid, entry_data[63:0]
     - a packed word of the open burst, first byte in 63:56. A partial last word is padded with zeros
   * - entry_close
     - the open burst ends here
   * - entry_close_eop, entry_close_vbytes[2:0]
     - the burst ends its packet, with vbytes in its last stored word (0 means 8)
   * - entry_close_error
     - the packet of this burst must end with err now (abort, DIP-4 failure, code error, lock loss)
   * - entry_dip4_fail
     - a control word failed DIP-4: every other open packet gets err at its end. In release 1.2 it is the control word that writes the entry or the one before it, whose failure was held, and in release 2.0 also a failed control word before a zero-word burst
   * - entry_burst_error
     - the burst broke a format rule: its packet gets err at its end
   * - entry_open, entry_channel[7:0], entry_sop
     - a burst starts for this channel, written with the burst's first payload word. A burst after a failed control word, and a zero-word burst, is never opened
   * - marked (inside the FIFO)
     - the FIFO dropped an entry since the one before this: the active burst ends with err, every open packet gets err at its end, and this entry's data and close are discarded

The RX status byte goes to status_engine as status_byte_valid and
status_byte[7:0] in the lane domain. rx_word raises event_dip4_error and
event_spacing_error for one lane cycle per event, and holds dip4_over while
the DIP-4 error run is at or over cfg_dip4_limit.

rx_arrived_blocks is a half-domain bus of CHANNELS fields of FREE_WIDTH + 1
bits, each a wrapping count of the blocks allocated to that channel's region.
It changes on the same edge as rx_free_blocks, so that the status engine never
sees an arrival without its block.

rx_free_blocks is a half-domain bus of CHANNELS fields of FREE_WIDTH =
$clog2(BLOCKS + 1) bits, channel 0 in the low bits, where BLOCKS = 512 /
CHANNELS. rx_buffer raises the half-domain events event_bad_channel,
event_region_full, event_missing_sop and event_missing_eop for one half cycle
each.

Ends with err
~~~~~~~~~~~~~

A burst closed with eop or err ends its packet on the burst's pending last
word, whose descriptor is written with the close. A packet can also have to
end with err after the burst with its last stored word was closed without an
end, at a missing eop or at the close of a later burst that a full region or
a failing control word left empty. That word has been released for reading,
and it is the channel's newest word, so it is unread exactly while the
channel's region holds a block. The free count in the cycle of the check
covers every read issued before that cycle, and a read issued in the same
cycle lands one cycle later, after the descriptor write of the cycle. The
buffer therefore ends the packet on that word whenever the free count is
below BLOCKS, and makes an error word only when the region is empty.

The end goes into the word's descriptor through the one descriptor write
port, at the row before the channel's write block, with eop and err set and
vbytes 0. The row keeps its sop and last-word index, which two registers per
channel hold for the newest block, set at every store. The port is free in
that cycle with one exception. A missing eop is checked in the cycle after
the open, and the new burst's first store can fall into the same cycle and
write its new block's descriptor. The end is then left to the read side. The
new block starts with sop, since the new packet has stored nothing before it.
Every other end is written into a descriptor, or made as an error word once
the last word has been read, so a block whose last word lacks eop and whose
next block is in use with sop is left only by such a missing eop. When the
read side lands the last word of a block without eop, it sets eop and err if
the channel held more than one block at the read or allocated one in that
cycle, and the next block's descriptor has sop. The read stage registers the
next row and that condition, and the descriptors give their sop bits for the
second read.

Because an error word is made only for a packet with no stored word left, a
missing eop starts no second group behind a stored block while the client
holds off, and the good packets after it are stored whole.

Transmit path
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Inputs
     - Outputs
   * - tx_buffer
     - half
     - client TX port, burst command
     - sendable blocks per channel, burst words, event_tx_bad_channel
   * - tx_sched
     - half
     - sendable blocks, credit updates, cfg_tx_enable, cfg_maxburst1, cfg_maxburst2
     - burst command
   * - tx_word
     - half and lane
     - burst words, status byte, pair_received
     - lane bytes
   * - tx_lane (u_tx_lane0 to 3)
     - lane
     - in_byte[7:0], in_k
     - symbol_out[9:0], registered, 0 in reset

tx_buffer registers each channel's sendable blocks, 0 to 4, for tx_sched,
which sizes a burst as the smaller of that count and the channel's credit.
The count runs over the channel's complete blocks from the next block to
schedule. It ends after the first block whose descriptor holds an end of
packet, and before any later block whose descriptor holds sop. The second
limit is needed because the burst's sop comes from its first block alone. A
packet cut by the next sop after whole blocks leaves no end in its
descriptors, and without the limit its blocks would share a burst with the
next packet's.

Burst words go from tx_buffer to a FIFO inside tx_word, written on clk_half:
burst_word_valid, burst_word_data[63:0], burst_word_first, burst_word_channel[7:0],
burst_word_sop (with first), burst_word_last, burst_word_eop, burst_word_vbytes[2:0],
burst_word_error (with last). tx_word returns burst_word_space, high while its
FIFO can take at least 4 more words.

Credit updates come from status_engine in the qtr domain as a set of four:
credit_toggle, credit_valid[3:0], credit_channel[31:0] (8 bits each, slot
order from bit 0), credit_status[7:0] (2 bits each). tx_sched applies a set
once, at the first half edge at which credit_toggle differs from its copy, in
slot order, converting STARVING and HUNGRY by cfg_maxburst1 and cfg_maxburst2.
credit_zero holds every credit at zero while it is high.

The TX status byte goes from status_engine to tx_word by toggles:
status_out_byte[7:0] and status_out_toggle (qtr domain, flipped when a new
byte is presented), status_taken_toggle (lane domain, flipped by tx_word when
it takes the byte). status_engine presents the next byte only once the two
toggles are equal again.

rx_word raises pair_received for one lane cycle after each marker that it
receives. Once no payload pair has left for 31 lane cycles, tx_word puts a
frame byte into the marker of an idle pair only if pair_received was high
since its last status byte or that byte left 17 lane cycles before. Two
5-bit counts, of the lane cycles since the last status byte (which also
keeps rule B) and since the last payload pair, decide it.

Status engine
-------------

status_engine runs on clk_qtr. Its RX status FIFO of four bytes is written on
clk_lane and read once per qtr cycle. Its calendars are written on clk_half
through the register port and read on clk_qtr. Its inputs are the RX status
byte, lock and dip4_over (lane domain), rx_free_blocks and the configuration
(half domain). Its outputs are the credit updates, credit_zero, the TX status
byte, status_sync and framing_only, and the events event_status_overflow (lane
domain pulse), event_dip2_error_toggle and event_sync_loss_toggle (qtr domain
toggles).

Register ring
-------------

reg_ring holds the ring node on clk_ring_muxed, the handshake through
sync_2ff into clk_half, the configuration registers and the counters. Counters
of lane-domain events are clocked on clk_lane_gated and cleared by a write
strobe held for one half cycle. Counters of half-domain events and of the
status engine's toggles are clocked on clk_half. Its register port to the
calendars is calendar_write, calendar_select_tx, calendar_slot[6:0],
calendar_data[7:0] and calendar_read_data[7:0] for the addressed slot.

The half domain takes the access from handed_write, handed_address[15:0] and
handed_data[11:0], which are copied from the node's frame registers as
request rises and held, without a reset, until the next request rises. The
frame registers take the next frame as it arrives, and request_write takes a
start byte even while ring_rst_n is low. ring_rst_n drops request, and the
half domain sees it fall within two clk_half edges. The next request can
rise only after the release (two clk_ring edges), a whole frame of seven
bytes, DECODE and HANDSHAKE, at least ten clk_ring cycles after ring_rst_n
falls. The copy therefore never changes while the half domain can still act
on the request it belongs to. In test mode both sides run on scan_clk, and
the margin in edges is the same.

Configuration outputs, all in the half domain: cfg_tx_enable,
cfg_maxburst1[3:0], cfg_maxburst2[3:0], cfg_loopmax[11:0],
cfg_dip2_lose[3:0], cfg_dip2_regain[3:0], cfg_dip4_limit[3:0].
