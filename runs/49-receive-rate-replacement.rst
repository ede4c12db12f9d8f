Run 49: receive rate with replaced grants retired after their frame
===================================================================

Release 2.0's receive status rule counted every grant for four to five
quarter windows of LOOPMAX + 96 lane cycles after its decision, 1,632 to
2,040 lane cycles at the reset LOOPMAX. With this block's transmit side at
part load, frames start about 165 lane cycles apart, the next frame replaces
the grants of the channels that the far end has not reached, and those
replaced grants held their channels at SATISFIED (design review E22, E60,
run 45).

Fix
---

The far end applies a frame only after its last byte, and every frame
replaces the credit of the channels it carries, so a replaced grant can
only be spent until the replacing frame arrives. status_sender now keeps,
for each channel, the new grant of the frame being formed, the standing
grant of the last frame and four generations of replaced grants. When a
frame's last byte goes into its status marker, the standing grant's
remainder becomes a generation and the new grant stands. A generation is
dropped ceil((LOOPMAX + 52) / 4) + MaxBurst1 clk_qtr cycles later, 340 lane
cycles at the reset values, where the 4 x MaxBurst1 + 52 lane cycles cover
the wait for the next status byte (at which a far end that lost a byte
fails the frame, E64) and this block's own pipeline (E68). LOOPMAX is now
the loop from a frame's last byte to the last block sent on a credit that
it replaced, and resets to 256. The reset count stands until the first
frame after reset. A frame cut by framing only drops its new grants.

The first version timed a generation from LOOPMAX + 96 and kept the
generations in a ring with a head pointer. The ring's head-relative muxes in
each of the 32 rows doubled the status engine (11,059 to 23,720 cells at
synthesis, cell area 1,104,800 um2 in a trial layout); keeping the
generations in age order by position gave 14,337 cells for the same rule,
which the unit test's every-edge comparison confirms. The independent
review of the plan (E63 to E70) then moved the time to its present form.

Testbench figures
-----------------

Client RX rate in Mb/s over 40 load start times (0 to 1,443 lane cycles
after link up, step 37, seed 1, ``+later_windows=2``), least to most, with
the start times under 2,900. The RTL is that of commit 1f93576 (the ring of
generations, with the rule of commit 257c80b, which keeps them by position),
the testbench that of the same commit; before is run 45.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Before, first window
     - After, first window
     - After, two later windows
   * - workload, sent
     - 2,813 to 2,907, 4 under
     - 2,890 to 2,906, 1 under
     - 2,913 to 2,914 received
   * - workload, received
     - 2,820 to 2,916, 4 under
     - 2,901 to 2,915, 0 under
     -
   * - workload_one_sided
     - 2,639 to 2,908, 36 under
     - 2,898 to 2,916, 1 under
     - 2,913 to 2,914
   * - workload_short_tx
     - 2,793 to 2,863, 40 under
     - 2,912 to 2,918, 0 under
     - 2,912 to 2,916
   * - workload_spaced_tx
     - 2,768 to 2,890, 40 under
     - 2,913 to 2,917, 0 under
     - 2,909 to 2,916
   * - workload_full_tx
     - 2,764 to 2,916, 35 under
     - 2,892 to 2,917, 3 under
     - 2,910 to 2,914

Every single fifth of the later windows was 2,900 Mb/s or more except one of
the spaced transmit load run (2,865) and one of the full transmit load run
(2,896), of 400 each. At the fixed start the bench gives 2,903 sent and
2,914 received (workload), 2,908 (one-sided), 2,917 (16-byte bursts), 2,916
(spaced packets) and 2,892 (full transmit load, which stays a listed miss
in signoff/pending). With the far end on 1 and 4 channels the rates are in
the plan's section Rate by loaded channels.

Every run of ``make bench`` passed except workload_full_tx at the fixed
start and one_channel, whose floor the new rule changes (below). The
status rule checker failed as it should with ``+rule_reset_blocks=0``,
``+rule_replace_cycles=100``, ``+rule_region_blocks=8`` (status_phase) and
``+rule_take_off_cycles=0`` (workload), and the credit run with
``+pre_reset_blocks=20``; the credit run with ``+rule_take_off_cycles=0``
now passes.

One channel
-----------

The one-channel run received 1,776 bytes in 4,480 lane cycles (308 Mb/s)
against 3,357 (583 Mb/s) with the period counts. A trace of channel 9 in the
testbench shows the cause (design review E19). Before the load starts, a
STARVING grant goes unspent and becomes a generation. The far end then
spends the next grant in full, but its arrivals come off the oldest count,
that generation, so the spent grant still counts 8 blocks when the next
frame replaces it, and the new generation outlives the next decision. The
channel is then STARVING at every second frame, and the extra count is
renewed every two frames. That is the rule's own caution, since the
arrivals could have been late blocks of the older credit. The old rule
locks into the same cycle when the load starts 259 lane cycles later (1,776
bytes, 308 Mb/s), and the new rule gives 577 to 599 Mb/s at other start
times. A trial testbench that tagged each block with the frame whose credit
sent it, and a trial sender that used the tags, gave 599 Mb/s with no
region overflow. With 32 channels loaded the same effect touches 10 to 32%
of the arrivals of the window but costs no measurable rate; with 1 and 4
channels it gives the low ends of the plan's table (333 and 1,054 Mb/s,
against 617 and 1,670 with the tags).

The run's floor was one region per window under the old rule. It is now
MaxBurst1 blocks per generation time and three frames, which follows from
every grant being retired at most two frames and a generation's time after
its decision: a channel granted nothing for that long and one more frame
sees no count and is STARVING. One region per generation time and two
frames, first written for the new rule, does not hold (1,776 bytes against
1,792).

Not done
--------

The first-window misses of the full transmit load run, the one-sided
workload and the workload's sent rate (E60, E65) were not traced. The
flow-control models of ``make model`` were brought to the rule separately
(see the commit that changes them). The reviewer's model of the rule with
an idealized far end (E65) gave far lower first-window rates than the
testbench, and the difference was not traced.
