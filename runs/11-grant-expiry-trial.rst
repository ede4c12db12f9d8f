Run 11: trial of per-period grant expiry
========================================

Design review finding D1 proposes that each grant of the receive status rule
expire by its own age, so that a grant the far end never spends in full
stops counting after a bounded time, and run 07 named D1 as the likely cause
of the payload rate missing 2,900 Mb/s. This run tried the proposal on
commit 075a8bf with a changed status sender that was not committed.

The trial sender kept two counts per channel, the blocks granted in the
current period and in the previous one, with a period of one window
(LOOPMAX + 96 lane cycles). Arrivals came off the older count first, and at
the end of each period the older count was dropped and the newer took its
place, so every grant stayed outstanding for more than one window and at
most two. The control unit tests' own status model follows the current rule
and failed, as expected, and so did the testbench's status rule checker
(eight errors in nine of the eleven runs, from the first decision after the
configuration writes). The workload run still printed its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 075a8bf
     - Trial
   * - tx_payload_mbps
     - 2,849
     - 2,771
   * - rx_payload_mbps
     - 2,855
     - 2,774

The rate fell, because a grant now stays counted for one and a half windows
on average instead of one window from the channel's last grant, and the
workload's channels are granted often enough that the old rule rarely left
a stale count. D1 therefore does not explain the missed rate, and the change
was not adopted. D1 stays open as a finding about a channel whose grants go
unspent, and the payload rate stays listed as missed with its cause unknown.
