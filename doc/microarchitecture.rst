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

Write FIFO entry
~~~~~~~~~~~~~~~~

rx_word writes at most one entry per lane cycle into the four-entry write
FIFO inside rx_buffer, with no backpressure. A full FIFO drops the entry and
raises event_fifo_overflow (counted as a spacing error). The parts of an
entry apply in this order: data, close, open (release 1.2: data, close,
DIP-4 marks, open).

The write side retires one entry per clk_half cycle, so rx_word must not make
more entries than spacing rule A allows for data. It holds each finished
packed word until the next word of the stream shows whether the burst goes
on. A payload word after it releases it alone. A marker keeps it until the
control word, and the word then goes with that control word's close and open
in one entry. Pads keep it too. A burst of n payload words therefore makes
exactly ceil(n/4) entries, and rule A gives it at least ceil(n/4) clk_half
cycles. An idle control word that closes a burst keeps the last word and its
close until the next control word: a payload control word then takes them
into its entry with its open, another idle control word writes them alone,
and a failed one writes them with entry_dip4_fail and opens nothing. This
keeps a lone open from taking an entry after a single idle pair. An entry
without data is written only for a control word that closes nothing stored
(a burst that lost its words, or an idle control word after another) and
has something to say: a failed DIP-4, or the close of a burst whose every
word was dropped. The hold costs at most one lane cycle of latency on the
first word of a burst. In release 1.2 a failure too is held until the next
control word (see Entry rate), so an entry without data also carries a held
failure, and a burst closed by a failed payload control word waits across
that word's dropped burst, up to 18 lane cycles more with an alignment cycle
inside it, or until the next control word that is recognized after a
dropped burst of over 32 words. Such a packet ends
with err, and the latency limit of the plan applies to good bursts.

A failed control word that follows another failed one, with no good control
word between them, writes no entry of its own. No burst can open between the
two, so the buffer has already marked every open packet at the first one's
entry. Without this, idle pairs that fail DIP-4 back to back would write an
entry every lane cycle, twice what the write side retires, and the full FIFO
would drop every second one. A lock loss always writes its entry.

Entry rate
~~~~~~~~~~

The write side retires one entry per clk_half cycle, that is one per four
words of the stream. Each control word writes at most one entry, and a burst
of n payload words (1 to 32) writes ceil(n/4) - 1 entries of its own, the
last packed word going with the next control word. Rule A gives a burst's
pair at least 4 x ceil(n/4) words, so ceil(n/4) clk_half cycles, and an idle
or failed pair takes at least two words, half a clk_half cycle. Alignment
cycles only add time.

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
  and dip4_fail_written are both set. Both are registers, so the DIP-4 check
  stays off the pack and off entry_data's enable.
* The first failed control word after a good one, with no burst open and
  nothing held, holds an empty close that carries only its failure. The buffer
  ignores a close while no burst is active.
* The next control word writes what was held, with its own open if it opens a
  burst, and with entry_dip4_fail if the word that held it failed or it fails
  itself. A failed control word that writes a held close holds nothing.
* A lock loss writes at once, as before.

The parts of such an entry apply in the order data, close, DIP-4 marks, open.
The buffer takes a new burst's open at its next cycle, so a failure never
marks the packet that its own entry opens, and one entry behaves as the two
entries of release 1.1 did. A failed control word opens nothing, so the held
failure marks the same open packets one control word later.

Worst legal rate. An opening pair writes one entry for its control word and
ceil(n/4) - 1 for its words, ceil(n/4) in all, within its ceil(n/4) clk_half
cycles, and holds nothing. A pair that opens nothing writes an entry only if
the pair before it held something, and then holds nothing itself, because
either nothing is open after a hold or it is a failure that writes the held
close. In a run of m pairs that open nothing, the first writes nothing (the
pair before it opened a burst) and writes and holds alternate, so the run
writes at most floor(m/2) entries in at least m/2 clk_half cycles, and its last
hold joins the next open. The worst sustained rate of any stream within rules
A and B is therefore exactly one entry per clk_half cycle, the retire rate,
reached for example by one-word bursts back to back and by a one-word burst
with two idle pairs, failed or not.

Depth. Counted from any point where the FIFO is empty and a pair starts, the
k-th entry (from 0) is written no earlier than word 4k + 1 of the stream: an
opening pair writes its first entry at its control word and its data entries
at words 6, 10 and so on, and a run of pairs that open nothing writes at most
every other pair, two words or more apart, starting with a close held before
the run at its first control word. Since one entry leaves every four words, at
most two entries wait, one of them in the cycle the write side reads it. The
four-entry FIFO therefore keeps two entries of margin, including the lane
cycle by which the lane side sees a read late, and its depth is unchanged.

Zero-word bursts lie outside this bound. A payload pair followed at once by
the next pair breaks the burst format and is counted as a spacing error, and
payload pairs of no words back to back write an entry every lane cycle, as in
release 1.1, so the full FIFO drops entries and counts each drop as another
spacing error.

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
     - a control word failed DIP-4: every other open packet gets err at its end. In release 1.2 it is the control word that writes the entry or the one before it, whose failure was held
   * - entry_burst_error
     - the burst broke a format rule: its packet gets err at its end
   * - entry_open, entry_channel[7:0], entry_sop
     - a burst starts for this channel. A burst after a failed control word is never opened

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
receives. tx_word puts a frame byte into a marker, of an idle or a payload
pair, only when a pulse of pair_received releases it or once the byte is
due, as the next section derives. Framing only is not held.

Status pacing
~~~~~~~~~~~~~

The far end spends the credit of a frame until the next good frame replaces
it. A frame should therefore last about one round of a fully loaded far end
over its channels, 32 bursts of 17 lane cycles or 544 lane cycles. A grant
that the far end has not reached when the next frame arrives is replaced
unspent, and its count holds the channel back for up to five periods. This
section works out the frame period F, the grants replaced unspent and the
receive rate for each load of this block's transmit side, with the far end
sending 64-byte bursts on all 32 channels.

Period with the pacing of release 1.2. A status byte goes in the first
marker that rule B allows. Only a frame byte in an idle pair waits, and only
after 31 lane cycles without a payload pair, for a received marker or 17
lane cycles. The far end's markers come every 16.1 lane cycles on average,
since the tail bursts of its packets are short.

* Idle. Every byte waits for a far-end marker, so F = 33 x 16.1 = 532 lane
  cycles.
* 16-byte bursts back to back. A burst takes 5 lane cycles and each marker
  carries a byte, so F = 33 x 5 = 165.
* A 64-byte packet every 18 to 40 lane cycles. The packet leaves as four
  one-block bursts, and the pause never reaches 31 lane cycles, so every
  marker that rule B allows carries a byte. The status engine presents the
  next byte 2 to 5 lane cycles after the last one left, so the idle pairs of
  the pause also carry one about every 5 lane cycles, and F is again about
  33 x 5 = 165 (163 measured).
* Full load, 64-byte bursts both ways. One byte per burst, so F = 33 x 17 =
  561, and 540 measured with the tail bursts.

Grants replaced unspent. In a frame of F lane cycles the far end sends F/17
bursts, which carry at most 4F/17 blocks. What a frame grants beyond that is
replaced by the next frame. The testbench measured the grants per frame
(granted blocks over frames in the window), and the estimate
granted - 4F/17 per frame follows the measured count:

.. list-table::
   :header-rows: 1

   * - Transmit load
     - F, lane cycles
     - Granted per frame
     - 4F/17
     - Replaced per frame, estimate and measured
     - Receive rate, Mb/s
   * - idle
     - 532
     - 155
     - 125
     - 30 and 30
     - 2,904
   * - 16-byte bursts back to back
     - 165
     - 53
     - 39
     - 14 and 18
     - 2,854
   * - 64-byte packet every 18 to 40
     - 163
     - 55
     - 38
     - 17 and 17
     - 2,843
   * - full load
     - 540
     - not measured
     - 127
     -
     - 2,910

The measured figures are those of seed 1 (kotka_spi4 testbench, sections
Payload rates and Partial transmit load). Unspent grants stay on the
receiver's counts, so the receiver sends fewer grants and the far end sends
idle pairs: 30 in the
9,720-cycle window with F = 532, but 208 and 238 with F of 165 and 163. Each
idle pair costs one lane cycle of the link ceiling of 2,925 Mb/s, and the
tail bursts cost the rest, so the receive rate falls from 2,904 to about
2,850 Mb/s once F drops under about a third of the round.

Period with the new pacing. Every frame byte, in any marker, waits for a
release by a received marker or until it is due. Each received marker
releases one byte, and up to two unused releases are kept. A byte is due 17
lane cycles after the previous status byte, less the lateness of that byte
(how long after its own due cycle it left, at most 31 lane cycles). With the
far end at full load its markers release one byte each, so F is about 33 x
16.1 = 532 whatever this block sends: its own markers come at least every 17
lane cycles, and a released byte takes the first of them. At full load both
ways the far end's markers come as often as this block's, so nearly every
marker carries a byte as before. A single release flag loses one release
when two far-end markers fall between two of this block's markers, as they
do around a short burst at a packet's end. A first version with a flag
lengthened the frames of the two-sided workload from 540 to 572 lane cycles
and lowered its transmit rate by up to 12 Mb/s.

The testbench gives these figures at seeds 1 to 5, before the change, with
the flag of the first version, and with the kept releases:

.. list-table::
   :header-rows: 1

   * - Transmit load (run)
     - F before, flag, kept releases
     - Replaced at seed 1
     - Receive rate before
     - Receive rate with the flag
     - Receive rate with kept releases
   * - idle (workload_one_sided)
     - 532, 532, 522
     - 563, 563, 563
     - 2,892 to 2,905
     - 2,892 to 2,905
     - 2,883 to 2,898
   * - 16-byte bursts (workload_short_tx)
     - 165, 542, 526
     - 1,051, 651, 676
     - 2,832 to 2,854
     - 2,898 to 2,909
     - 2,888 to 2,900
   * - 64-byte packets every 18 to 40 (workload_spaced_tx)
     - 163, 533, 527
     - 1,027, 500, 559
     - 2,820 to 2,860
     - 2,885 to 2,910
     - 2,893 to 2,906
   * - full load (workload)
     - 540, 572, 540
     - not measured
     - 2,903 to 2,911
     - 2,900 to 2,906
     - 2,906 to 2,912

F is the mean spacing of the frames that start in the window at seed 1.
The workload's transmit rate was 2,898 to 2,907 before, 2,893 to 2,900 with
the flag and 2,898 to 2,906 with the kept releases (2,902 at seed 1, as
before). The frames at part load now last about one round, and the part
load rates rose by about 50 Mb/s, but they still fall short of 2,900 Mb/s
at some seeds, as the one-sided run did before at seed 5. Kept releases
shorten the frames by about 10 lane cycles against the flag, which costs
the runs with an idle or lightly loaded transmit side up to 22 Mb/s, while
the flag costs the two-sided workload's transmit rate. The design keeps the
releases, because the two-sided figures are those that sign-off holds.

Bounds. The far end sees frames between these limits:

* At least 33 x 4 = 132 lane cycles, the rule B limit, when its own markers
  release every byte (an idle far end sends a marker every lane cycle).
* At most 33 x 17 + 31 = 592 lane cycles. A byte that is due leaves in the
  next marker, which comes at most 17 lane cycles later (18 with an
  alignment cycle), and because its lateness is taken off the next byte's
  wait, n bytes in a row take at most 17n + 31 lane cycles. The status
  engine presents the next byte within one clk_qtr cycle of the last one
  being taken, before rule B allows it.

The loop delay counts up to 65 status bytes, the rest of a frame and the
next one, so that part of the loop is at most 65 x 17 + 31 = 1,136 lane
cycles. Release 1.2 gave 65 x 18 = 1,170 with an alignment cycle in every
burst. The reset LOOPMAX of 1,536 therefore still covers the loop. A frame
byte waits at most 17 + 18 = 35 lane cycles from its formation to its
marker, which stays inside the 96 cycles of the receive status rule's
window together with the 4 cycles of the handover and the 18 of the pins
to the fill count.

tx_word keeps four registers for the pacing: status_gap (3 bits, lane
cycles since the last status byte up to 4, for rule B), status_due (6 bits,
signed, lane cycles until the next frame byte is due, counting down to -31),
status_releases (2 bits, received markers not yet used) and status_released
(the next frame byte may go). status_released is set by pair_received, by a
kept release or when status_due reaches 0, and after each status byte it
is set again only if a release is left or that byte was 16 or more lane
cycles late. The marker choice in front of the lane byte register reads
status_released and the compare of the byte with 0xFF, and the adders of
status_due and status_releases end at their own registers.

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

Configuration outputs, all in the half domain: cfg_tx_enable,
cfg_maxburst1[3:0], cfg_maxburst2[3:0], cfg_loopmax[11:0],
cfg_dip2_lose[3:0], cfg_dip2_regain[3:0], cfg_dip4_limit[3:0].
