Run 08: better tests for the surviving mutants
==============================================

Run 07 left six survivors in the general draw of the mutant check (24 of 30
caught, 80% against 85%). Commit 8fff4bc changed only the testbench and its
cases: the dip4 run starts two lanes at positive running disparity and
requires lock before the second alignment cycle, the spacing run grants
channels that differ in one bit from satisfied channels with data waiting,
the errors run fills two error-word groups on one channel, and a new check
holds each waiting channel at the client RX port to a turn within
2 x CHANNELS words.

``signoff run --only lock,design,bench,mutants`` on a clean checkout of
8fff4bc:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   OPEN  mutants      2 of 3 items passed, 384 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The output arbiter's survivor is now caught by the fairness check. Five
remain: the count of waiting error words, the compare that routes a credit
refresh to its channel (the spacing run's grants rotate, so a wrongly routed
grant fell inside a real grant's window), comma detection at positive
disparity on lane 0, the scan clock input of the ring clock mux, and the
status engine's copy of the lock flag without reset. The last two do not
show at the ports in functional mode.

The fairness check saw a channel wait 33 words of other channels at most,
against the specification's turn within CHANNELS (32) words. The bench's
count may include a word already on its way to the port, so this is listed
as a possible weakness, not a finding.

A second round (commit 4792743) kept channels 2, 6, 10 and 18 satisfied
through the spacing run with data waiting, and started lanes 0 and 3 of the
errors run at positive disparity with bit slips. The score stayed at 25 of
30 with the same five survivors. The misrouted refresh lands on slot 0 of a
set of four, where channel 0's refresh goes to channel 2 and is overwritten
in the same cycle by channel 2's own slot, so the visible effect is that
channel 0 is never granted; the spacing run does not yet require every
offered packet to leave. Why lane 0 still aligns with the comma fault is not
known: the generator confirms that its first symbol is K28.5 at positive
disparity behind a bit slip.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 105 s
   OPEN  mutants      2 of 3 items passed, 417 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
