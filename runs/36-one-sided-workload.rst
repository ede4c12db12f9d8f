Run 36: the one-sided workload
==============================

Design review E1 expected, from a model, that the payload rate falls with
this block's transmit side idle and the far end at full load. The workload
run loads both directions, so the design had never been measured that way.
Commit b112939 adds the run ``test=workload_one_sided``, in which the
bench's own far end sends long packets on all 32 channels on the credits of
the block's frames alone. On the RTL of commit 10e47fc (the RTL of run 34)
it received 2,834 Mb/s at seed 1, against the goal of 2,900 Mb/s in each
direction.

Cause
-----

With nothing to send, the block puts a status byte into the marker of an
idle pair every 4 lane cycles, as rule B allows, so a frame takes 132 lane
cycles. The far end sends about 8 bursts of 64 bytes in that time. A frame
grants 6 to 19 channels (7 or 8 in most), a burst takes at most 4 blocks
of a STARVING grant of 8, and whatever the far end has not sent when the
next frame arrives is replaced unspent. The unspent grants stay on the
block's counts for four to five periods and hold their channels at
SATISFIED, and the STARVING grants come in clusters after the period ends.
The run's decode of the window at seed 1:

::

   window of 9720 lane cycles: client RX 35420 bytes, far end bursts 581, idle pairs 262
   far end credit in the window: 3428 blocks granted, 1342 blocks replaced by the next frame unspent
   status frames of the window 73, decisions STARVING 104, HUNGRY 626, SATISFIED 1606
   status frame 33 from lane cycle 100 of the window: STARVING 0, HUNGRY 8, SATISFIED 24 at first slots
   status frame 40 from lane cycle 1024 of the window: STARVING 0, HUNGRY 9, SATISFIED 23 at first slots
   status frame 41 from lane cycle 1156 of the window: STARVING 1, HUNGRY 13, SATISFIED 18 at first slots

When both sides send 64-byte bursts, a status byte rides in each burst's
marker, and a frame takes 561 lane cycles, about one round of the far end's
bursts over the channels.

Fix
---

Commit bf34aba holds a frame byte in the marker of an idle pair until a
marker has come in from the far end since the last status byte, or 17 lane
cycles after it, once the block has sent no payload pair for 31 lane cycles
(kotka-spi4 interface, Status channel). rx_word gives tx_word a registered
pulse for each marker that it receives. The receive status rule and the
credit rule do not change, and a frame byte still waits at most 17 lane
cycles in idle pairs, so frames are no longer than with 64-byte bursts both
ways, which the reset LOOPMAX covers.

Two trial forms came first, built on the RTL of 10e47fc with the bench of
b112939 and not committed. Holding the byte in every marker gave 2,904
Mb/s one-sided, but the workload fell to 2,893 and 2,901 Mb/s at seed 1.
Holding it in every idle pair gave the same one-sided figures, and the
workload 2,896 and 2,905 at seed 1 (seeds 1 to 5: transmit 2,893 to 2,905,
mean 2,898.2 against 2,902.6). In the loopback a short pause after a tail
burst then waited for the echo of the block's own last marker, which
delayed its grants to itself. With the 31-cycle condition the workload
gives the same figures as before at every seed.

.. list-table::
   :header-rows: 1

   * - Figure, seed 1
     - 10e47fc with the bench of b112939
     - bf34aba
   * - rx_one_sided_mbps
     - 2,834
     - 2,904
   * - rx_one_sided_mbps, seeds 1 to 5
     - 2,834, 2,847, 2,809, 2,795, 2,849
     - 2,904, 2,903, 2,904, 2,905, 2,892
   * - status frames in the one-sided window
     - 73
     - 19
   * - decisions (STARVING, HUNGRY, SATISFIED)
     - 104, 626, 1,606
     - 173, 372, 40
   * - blocks granted, replaced unspent
     - 3,428, 1,342
     - 2,948, 563
   * - far end idle pairs in the window
     - 262
     - 30
   * - tx_payload_mbps, rx_payload_mbps (workload)
     - 2,902, 2,910
     - 2,902, 2,910
   * - synthesized cells, registers
     - 62,090, 16,155
     - 61,599, 16,164
   * - synthesis worst slack at ss (ideal clocks)
     - -3.22 (u_rx_lane0, aligned_symbol)
     - -3.99 (u_rx_buffer, later_ahead)
   * - synthesis estimate of the layout, spare on the clock
     - 0.003 ns
     - 0.02 ns
   * - slack at ss into tx_word's lane byte, status registers
     - +4.28, +5.34 ns
     - +4.35, +4.47 ns

The change adds 9 registers: a 5-bit count of the lane cycles since the
last payload pair, 2 more bits of the count since the last status byte, the
flag of a received marker, and pair_received at rx_word. The new logic sits
in front of tx_word's choice of the marker word, a lane-cycle path that ends
at its lane byte register, and takes no sum. Synthesis (``make synth
NUM_CORES=3``, once on each RTL) gave 491 fewer cells. Its worst slack by
ideal clocks moved to a path of rx_buffer whose RTL did not change, while
its own estimate of the layout meets the clock in both. OpenSTA on the two
netlists with ``constraints/func.sdc`` and ideal wires gives the slacks of
the last row, and +4.49 ns into the marker flag, +5.27 ns into the idle
count and +5.94 ns into pair_received, so the change is far from the
critical paths.

What was run
------------

On commit 1f9fe5a (the RTL of bf34aba and the bench faults): ``make bench``,
12 of 12 runs pass, in 52.6 s (the one-sided run 6.6 s and 198 us of
simulated time). The transmit path, receive front and receive
path unit tests pass. The transmit path test's new pacing check failed 23
times with ``+pace_gap=18``, which expects a byte in an idle pair no sooner
than 18 lane cycles after the last. The one-sided run's own checks failed
once each: ``+bench_fault=far_stall`` (``far end left 31 packets open``) and
``+bench_fault=one_sided_frames`` (``no status frame started in the
window``). On commit 622f08e, ``make signoff-ci`` with 3 jobs passed the
design check (14 of 14 items), the bench check (16 of 16 items, the runs of
``design.json``) and the coverage check, with 96.9% of lines and 94.7% of
branches covered. It found no lock to compare here. Its mutant check then
passed with 29 of 30 general mutants caught (the survivor is the one of run
34, u_status_engine.locked never reset) and 20 of 20 control mutants, in
732 s. One mutant fell in the marker compare of rx_word that also drives
pair_received, and the spacing run caught it; none fell in the new counts
of tx_word, so the runs of ``design.json`` were not seen to catch a fault
of the pacing itself, which the transmit path unit test checks.

Not run: the flow-control models, because the receive status rule and the
credit rule are unchanged; the control and receive buffer unit tests, whose
modules did not change; the bench in the four-state simulator; and the
layout. The RTL now differs from the closing layout of run 34, so its timing
and sign-off figures no longer describe this RTL until the layout is
rebuilt. Sign-off runs the bench list of ``design.json``, which was left as
it was, so it does not run the one-sided workload. The one-sided figure has
no sign-off goal, and it misses 2,900 Mb/s at seed 5 (2,892), where the far
end sent 76 idle pairs in the window. The rate with fewer channels (E2) was
not measured.
