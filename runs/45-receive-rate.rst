Run 45: receive rate over load start times, and retiring replaced grants
=========================================================================

Release 2.0's receive rate was given at seeds 1 to 3, and every seed starts
the load at the same lane cycle after link up. This run measures it at 40
start times instead, with ``+load_start_cycles=N`` (N = 0 to 1,443 lane
cycles in steps of 37) and ``+later_windows=2``, on release 2.0's RTL
(commit 62fefa2) with the testbench of commit e208d20. Each start time is
one run of the testbench at seed 1, four at a time:

::

   python3 scripts/start_times.py workload_short_tx +later_windows=2

The first window is the workload's (9,720 lane cycles from 2,000 after the
start), and the two later windows follow it with the load kept on.

Before
------

Client RX rate in Mb/s over the 40 start times, least to most, and the
start times under 2,900 (for the workload also the client TX rate):

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Run
     - First window
     - Two later windows together
     - Verdicts
   * - workload, sent
     - 2,813 to 2,907, 4 under
     - 2,908 to 2,914 received, 0 under
     - 40 PASS
   * - workload, received
     - 2,820 to 2,916, 4 under
     -
     -
   * - workload_one_sided
     - 2,639 to 2,908, 36 under
     - 2,900 to 2,912, 0 under
     - 40 PASS (rate not judged)
   * - workload_short_tx
     - 2,793 to 2,863, 40 under
     - 2,801 to 2,862, 40 under
     - 40 FAIL
   * - workload_spaced_tx
     - 2,768 to 2,890, 40 under
     - 2,776 to 2,860, 40 under
     - 40 FAIL
   * - workload_full_tx
     - 2,764 to 2,916, 35 under
     - 2,882 to 2,914, 9 under
     - 35 FAIL

The single fifths of the later windows of the full transmit load run range
from 2,718 to 2,922 Mb/s, 64 of 400 under 2,900. The two-sided workload,
whose figures sign-off judges, falls under the goal at start times 37 to
111 and 185 (2,813 Mb/s sent at 74), so its pass at the fixed start does
not hold for every start. The one-sided workload gives 2,898 or 2,899 Mb/s
at 33 of its 40 start times and 2,639 at 111.

Cause
-----

With this block sending 16-byte bursts back to back or spaced 64-byte
packets, a status byte rides in nearly every marker and the frames start
165 lane cycles apart (5 lane cycles a burst, 33 bytes). The far end at full
load sends about 10 bursts in a frame, a third of a round over the 32
channels, so the next frame replaces the grants of the channels that it did
not reach. At start times 0, 481 and 962, 852 to 1,058 of the 3,072 to
3,252 blocks granted in the window were replaced unspent, the replaced
grants stayed counted for four to five periods (1,632 to 2,040 lane
cycles), and about 62% of the window's decisions were SATISFIED (1,141 to
1,172 of about 1,880). The far end then sent 171 to 328 idle pairs in the
window. With this side idle the frames start 530 to 532 lane cycles apart
and only 38 to 44 decisions of 608 are SATISFIED.

At full transmit load the first fifth of the window receives 2,211 Mb/s at
start time 111 with 485 idle pairs from the far end in the window, and the
later fifths 2,874 to 2,914. The grants that the frames made while the far
end was idle before the load were not spent. Trials 3 and 4 below retire
replaced grants 128 lane cycles after the replacing frame, and the slow
start is gone in every one of their runs (2,914 to 2,917 Mb/s over the
first window, no idle pair at start time 111), which shows that the
replaced grants hold the first window back.

Trials
------

Each trial changed status_sender, trials 2, 4 and 7 tx_word as well,
and was built in its own folder with the status rule checker of the
testbench brought to its rule. Each ran the five workloads at the 40 start
times, trial 1 without later windows. In every trial a channel's grant is
kept outside the period counts from its decision until the last byte of
the next frame that decides the channel, and a byte of framing only
replaces every grant. What is left of a replaced grant is then retired:

1. into the second period count, dropped one to two periods (408 to 816
   lane cycles) after the replacing byte;
2. as 1, with the kept-releases pacing of run 42 (tx_word of commit
   a25f98a);
3. into a count of its own, dropped 128 lane cycles (32 clk_qtr cycles)
   after the replacing byte. Frames are at least 132 lane cycles apart, so
   one count a channel is enough;
4. as 3, with the kept-releases pacing;
5. into one of four counts a channel, one for each of the last four
   replacing bytes, each dropped 400 lane cycles (100 clk_qtr cycles) after
   its byte. When all four still hold grants, the newest takes the replaced
   grant and its time starts again;
6. as 5, with each count dropped one period (a quarter window, 408 lane
   cycles at the reset LOOPMAX) after its byte, so that the delay follows
   LOOPMAX;
7. as 6, with the kept-releases pacing.

While a period count still holds the reset count, a replaced grant joins
the newest count that holds blocks, so that counts are dropped in the
order of their grants. Arrivals come off the period counts first, then the
replaced grant, the standing grant and the grant of the frame being sent.

Client RX rate in Mb/s over the 40 start times, first window, and the
start times under 2,900:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Trial 1
     - Trial 2
     - Trial 3
     - Trial 4
   * - workload, sent
     - 2,822 to 2,906, 28
     - 2,824 to 2,905, 26
     - 2,901 to 2,906, 0
     - 2,900 to 2,907, 0
   * - workload, received
     - 2,830 to 2,914, 15
     - 2,828 to 2,914, 15
     - 2,912 to 2,916, 0
     - 2,912 to 2,916, 0
   * - workload_one_sided
     - 2,822 to 2,912, 34
     - 2,644 to 2,910, 34
     - 2,913 to 2,916, 0
     - 2,913 to 2,916, 0
   * - workload_short_tx
     - 2,844 to 2,904, 38
     - 2,827 to 2,915, 24
     - 2,912 to 2,918, 0
     - 2,913 to 2,917, 0
   * - workload_spaced_tx
     - 2,842 to 2,907, 36
     - 2,718 to 2,917, 37
     - 2,913 to 2,917, 0
     - 2,913 to 2,916, 0
   * - workload_full_tx
     - 2,840 to 2,917, 20
     - 2,831 to 2,915, 24
     - 2,914 to 2,917, 0
     - 2,914 to 2,917, 0

Trials 3 and 4 gave 2,912 to 2,916 Mb/s over the later windows in every
run, and every fifth of the full transmit load run's later windows 2,900 to
2,924. Every run of trial 3 passed, and trial 4 failed the workload at one
start time, as described below.

Dropping the replaced grants one to two periods later was too slow, because
the next frames still saw them. In the one-sided workload with trial 1,
frames that granted 20 to 27 channels STARVING alternated with frames that
held most channels at HUNGRY or SATISFIED, and the far end's idle pairs in
the window rose from 54 to 184 at start time 481. A quick retirement alone
was enough, so the pacing is not needed. With trial 3 and 16-byte bursts at
start time 481 the far end sent no idle pair, although 7,818 of the 10,192
blocks granted in the window were replaced unspent.

A retirement that quick is not safe with the loops that LOOPMAX allows
today. The credit run's line adds 150 lane cycles each way, so blocks that
the far end sent on a replaced grant still arrive after its count is
dropped 128 lane cycles after the replacing byte, and channel 21's region
overflows. Trials 5 to 7 therefore keep each replaced grant for about one
period after its own replacing byte, with results as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Trial 5
     - Trial 6
     - Trial 7
   * - workload, sent
     - 2,888 to 2,908, 3
     - 2,900 to 2,907, 0
     - 2,901 to 2,907, 0
   * - workload, received
     - 2,899 to 2,915, 1
     - 2,911 to 2,915, 0
     - 2,912 to 2,915, 0
   * - workload_one_sided
     - 2,895 to 2,916, 5
     - 2,891 to 2,916, 2
     - 2,883 to 2,917, 2
   * - workload_short_tx
     - 2,913 to 2,917, 0
     - 2,910 to 2,917, 0
     - 2,901 to 2,917, 0
   * - workload_spaced_tx
     - 2,909 to 2,917, 0
     - 2,910 to 2,917, 0
     - 2,895 to 2,917, 2
   * - workload_full_tx
     - 2,898 to 2,918, 1
     - 2,898 to 2,918, 1
     - 2,889 to 2,918, 2

Over the later windows trials 5 to 7 received 2,910 to 2,916 Mb/s in every
run. Their misses are all in the first window, the lowest of trial 6 at
start times 111 and 148 of the one-sided workload (2,891 and 2,893 Mb/s)
and 1,406 of the full transmit load run (2,898). The credit run (seed 1)
gives:

::

   trials 3 and 4: RX_REGION_FULL reads 00000001, expected 00000000
            (the phase of channel 21 within LOOPMAX), BENCH FAIL
   trial 5: no region overflow with a loop longer than LOOPMAX, BENCH FAIL
   trial 6: beyond LOOPMAX: RX_REGION_FULL 4, packets that lost words 2
            BENCH PASS
   trial 2: BENCH PASS
   trials 1 and 7: 4 SATISFIED slots (trial 1, cycle 16,720) and HUNGRY
            slots (trial 7, cycle 16,404) refused in the reset count phase,
            BENCH FAIL

Trial 5's delay does not follow LOOPMAX, so a LOOPMAX of 0 no longer
overflows the region. Trial 6 passes the credit run whole, and status_phase
and dip2 as well. Its rule asks of the far end that the loop after a
frame's last byte (the far end's application, its burst in progress, the
line both ways and this side's pipeline) stays within one period, 408 lane
cycles at the reset LOOPMAX, which the credit run's loop meets. The refused
decisions of trials 1 and 7 in the reset count phase, where the trial
checker and the trial RTL differ on a replaced grant that joins the reset
count, were not traced.

The candidate that this run leaves is trial 6, whose status_sender and
status rule checker stay in the history as commit 30c53d6, reverted by the
next commit. It misses the goal at 3 of 200 first windows, all at most 9
Mb/s under, and it changes the receive
status rule at the ports and the LOOPMAX rule of the integration notes, and
needs the status rule checker, the status engine's unit test, the reference
model and both flow-control models brought to it. None of that was done in
the time, so the RTL stays as it is, and E22 stays open with the part-load
runs and the full transmit load run as listed misses.

Checked on the trials and not carried into the release: the trial checker
with ``+rule_replace_cycles=1000`` failed status_phase on trial 4 with 8
refused decisions (the first HUNGRY slot 0 for channel 0 at cycle 2,660,
free less outstanding 3); status_phase and dip2 passed on trials 4 and 6 at
seed 1. The workload failed on trial 4 at start time 370 with
``+later_windows=2`` only, when the credit checker saw channel 5 send on a
credit of 0 in the held-channel phase, whose calendar write reaches the
credit checker after the block may already have used it (design review
E61). It passed at start time 370 without later windows and at the default
start. Trials 5 to 7 keep four counts, a standing grant and a new grant a
channel besides the period counts, about 1,000 more registers at 32
channels, and were not synthesized. Not run for any trial: the unit tests,
the reference model, the flow-control models, sign-off or layout.
