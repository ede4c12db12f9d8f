Run 32: receive grants counted by period
========================================

The workload run had missed its 2,900 Mb/s goal since run 07 (2,849 and
2,855 Mb/s at run 16), and run 11 had found no cause. This run decoded the
transmit line of the workload (``+line_trace``, a throw-away decoder of the
symbols) and counted the status that each channel's first slot carried in
the frames of the 9,720-cycle window.

On commit 8a05e0c the 608 decisions of the window were 6 STARVING, 538
HUNGRY and 64 SATISFIED. A HUNGRY grant is MaxBurst2, 4 blocks, so 32
channels were granted about 128 blocks a frame against the 133 that a frame
of 33 bursts carries, and the line idled. The window rate fell from 2,918 to
2,756 Mb/s over its five parts. The cause is design review finding D1.
While tx_enable was 0 the block kept granting its own channels, nothing was
spent, and every grant restarted one window for the whole outstanding count.
The unspent grants therefore stayed counted for as long as the channel was
granted at all, which after tx_enable was every frame, and they held each
channel at HUNGRY or SATISFIED.

Fix
---

The receive status rule now counts each channel's grants in five counts, one
per quarter-window period, takes arrivals off the oldest count first, and
drops the oldest count at each period end (kotka-spi4 interface, Receive
status rule). A grant stops counting between one and one and a quarter
windows after it was made, whether or not the channel is granted again. The
same change starts every count after reset at one region (D3), a frame-start
byte inside a frame now starts the next frame (D8), and the client TX port
reports each channel's free blocks (C2).

The first form took all arrivals off the counts in one chain at every
decision and period end. Synthesis then gave 69,553 cells and a -4.48 ns
path at ss through that chain into the newest count. The line brings at
most one block of a channel a clk_qtr cycle, so the committed form takes one
arrival a cycle and keeps a running total.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8a05e0c (run 16)
     - 2341a2c (chain)
     - b3adbaf
   * - tx_payload_mbps
     - 2,849
     - 2,905
     - 2,902
   * - rx_payload_mbps
     - 2,855
     - 2,914
     - 2,910
   * - decisions in the window (STARVING, HUNGRY, SATISFIED)
     - 6, 538, 64
     - -
     - 134, 409, 33
   * - synthesized cells
     - 57,609
     - 69,553
     - 62,090
   * - synthesis worst slack at ss (ideal clocks)
     - -3.09 (lane receive)
     - -4.48 (status sender)
     - -3.22 (lane receive)

In the window of b3adbaf the line carried 18,198 payload words, 595 payload
pairs, 14 idle pairs, 6 pad words and 9 alignment cycles. The pairs of the
tail bursts of 512 to 1,024-byte packets are what is left between the rate
and the link ceiling, so the margin over the goal is small (2 Mb/s on the
transmit side) and comes from the packet mix.

Spreading the period ends
-------------------------

The review of the change (design review E1) found, with a cycle model of the
loop, that with this block's transmit side idle and the far end at full
load every channel's period ends at the same edge, the channels released
together are granted together, and the model's rate fell to 2,780 to 2,880
Mb/s. A trial on b3adbaf spread the period ends over eight slices of
ceil((LOOPMAX + 96) / 128) clk_qtr cycles by channel (c mod 8). The
workload, with both directions loaded, then lost a few Mb/s at every seed:

.. list-table::
   :header-rows: 1

   * - Seed
     - b3adbaf, tx and rx (Mb/s)
     - spread period ends, tx and rx (Mb/s)
   * - 1
     - 2,902, 2,910
     - 2,897, 2,903
   * - 2
     - 2,905, 2,911
     - 2,902, 2,904
   * - 3
     - 2,901, 2,910
     - 2,898, 2,903
   * - 4
     - 2,898, 2,903
     - 2,896, 2,898
   * - 5
     - 2,907, 2,910
     - 2,907, 2,903

The spread was not adopted, and E1 stays open. Seed 4 also shows that the
transmit figure falls below 2,900 Mb/s for some packet mixes even without
the spread: the goal lies within about 0.5% of what the line can carry with
this workload's packet sizes.

Not checked in this run: the testbench's status rule checker still followed
the old rule and failed in the first frames after reset, because every
channel is now SATISFIED while its reset count lasts, and the other runs
were not rerun. The flow-control models, the control unit tests and the
checker follow in later commits.
