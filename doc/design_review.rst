kotka-spi4 design review
========================

The plan of kotka-spi4 was reviewed against the requirements alone, by
working concrete cases through it and recomputing its budgets. Every finding
below has a failing case, and the plan was fixed before design work started.
The last column names the testbench run (test=NAME), model or flow run that
covers each finding. The testbench is being brought to the current
specification, and the README says which runs pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Back-to-back 9-byte bursts need two SRAM writes each in 1.75 clk_half
       cycles, and a 41-byte burst with its pair on word 1 finishes two words
       close together. Words are overwritten.
     - serious
     - Spacing rule A on the line, kept by the transmitter, a four-entry
       write FIFO into clk_half, and breaks counted and dropped.
     - test=spacing (9-byte and 41-byte bursts at the limit on both word
       positions), test=errors (rule breaks), receive-path unit test
   * - R2
     - Two status bytes reach the receiver in one clk_qtr cycle when a byte
       delayed by a burst is followed at once by the next. One is lost, and
       DIP-2 fails.
     - serious
     - Spacing rule B (status markers at least 4 lane cycles apart), each
       byte handed to tx_word once by the phase counter, a four-entry status
       FIFO on clk_lane.
     - test=status_phase and test=spacing (a burst ending in each lane phase of
       clk_qtr, no DIP-2 error)
   * - R3
     - Two short packets of one channel go out in one burst under one
       control word, so the far end sees one packet.
     - serious
     - A burst ends after the first block that holds an end of packet.
     - test=packets
   * - R4
     - The worst receive case takes 25 lane cycles, 12.5 clk_half cycles,
       against the limit of 12.
     - serious
     - Comma alignment in the input register's cycle and read data captured
       straight into the output register. The worst case is 22 lane cycles,
       11 clk_half cycles.
     - test=latency on both clk_half phases, FIGURE
       rx_latency_half_cycles held to 12 by sign-off
   * - R5
     - With an 8-block region and MaxBurst1 of 4, an idle channel's unused
       grants are never retired, so it is reported SATISFIED for ever.
     - serious
     - LOOPMAX bounds the loop, and a grant is outstanding only for the
       window that it sets.
     - planned: message model (no overflow at LOOPMAX, overflow beyond it),
       test=credit (overflow beyond LOOPMAX, idle channel at full credit)
   * - R6
     - One channel holds at most one region per loop, so it cannot carry the
       client rate at 64 channels.
     - serious
     - The link rate is reached over several channels. The plan states the
       ceiling of one channel, 88.9 Mb/s at 64 channels and LOOPMAX 1,024.
     - test=workload (both directions), test=one_channel
   * - R7
     - One end loses status sync and sends framing only, the other end then
       does the same, and neither recovers.
     - serious
     - The status sent does not depend on the sender's own status sync.
       Framing only is sent only without deskew lock or over the DIP-4
       limit, and it is never echoed.
     - test=dip2
   * - R8
     - A DIP-4 error on a mid-packet control word sends the burst to another
       channel, and the first channel's packet arrives short without err.
     - serious
     - The burst after a failed control word is dropped, and every open
       packet ends with err.
     - test=dip4
   * - R9
     - A divider flop, its buffer and a second multiplexer put 2.21 ns ahead
       of the clk_half tree, which reaches about 4.05 ns against 4.0 ns.
     - serious
     - Divided clocks are clock gates on the muxed clk_lane, and the lane
       tree passes a matching gate held on. The plan gives a stage-by-stage
       insertion budget.
     - planned: trial clock tree run, insertion and skew at ss and ff
       measured against the targets
   * - R10
     - The 14,800 scan flops alone exceed the planned 0.45 mm2 of cells, so
       the core is undersized.
     - minor
     - The area is worked out from the cell mix (0.62 mm2), giving a core of
       about 6.0 mm2, 3.11 by 1.94 mm. The outline is fixed at RTL freeze.
     - planned: first synthesis run, and the floorplan check in CI at 48%
   * - R11
     - Counting macros in utilization leaves the free area at a low cell
       density, although congestion is expected between the macros.
     - minor
     - No change. Counting cells alone gives a 3.6 mm2 core that cannot hold
       two rows of four unrotated macros.
     - the section Area and outline of the kotka-spi4 plan derives both
       readings

Second review
-------------

A second review of the plan found these cases. Each held for the plan, and
each was settled in the kotka-spi4 interface document as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A packet whose end is lost to a DIP-4 error or a dropped burst is
       never ended at the client RX port.
     - serious
     - The packet before a failed control word ends with err on its last
       stored word. A packet that must end with no stored word left ends
       with an error word (data 0, eop, err) that needs no SRAM block. A
       new sop on an open channel ends the open packet with err.
     - test=errors (a packet whose end is lost), test=dip4
   * - C2
     - A channel without credit stops transmission on every channel, since
       the client TX port has one ready and a word for a full region waits
       at the port.
     - serious
     - Open. The port reports no per-channel space, and the integration
       notes tell the framer to offer a channel no more than its free space.
     - none yet
   * - C3
     - One DIP-2 error can overflow a region, because a corrupted frame's
       statuses are applied or an old credit outlives LOOPMAX.
     - serious
     - A frame's statuses are applied only after its DIP-2 passes. After a
       bad frame, framing only or a loss of deskew lock, every credit is
       held at zero until the next good frame.
     - message model with DIP-2 errors, test=dip2
   * - C4
     - Blocks between the pins and the fill count are counted neither as
       outstanding nor as stored when a grant expires.
     - serious
     - A grant stays outstanding for LOOPMAX + 96 lane cycles from the
       evaluation of its status, which covers the wait until the status
       leaves and the pipeline from the pins to the fill count.
     - pipeline model, test=credit
   * - C5
     - One framing value, 128 slots and DIP-2 make 32.5 bytes, so the frame
       has no defined byte alignment.
     - serious
     - Three framing values, 128 slots and DIP-2 make exactly 33 bytes, and
       DIP-2 covers the 128 slots.
     - every run (the status framer checks each frame)

Review of the changes
---------------------

Four changes after the first review were reviewed the same way, against the
requirements and the plan alone: the per-frame status decision with arrived
blocks taken off the outstanding count, the write FIFO entries held to the
data rate, the failing of a frame whose first byte is not a frame start, and
the scan outputs gated with scan_en. The scan output gate held.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A grant that the far end does not spend in full (a bad frame, or a
       packet shorter than the grant) stays in the outstanding count while
       the channel keeps being granted, because every grant restarts one
       window for the whole count. The channel drops to 88.7 Mb/s, below the
       stated floor.
     - serious
     - Open. Proposed: expire grants by their own age, with a count for the
       current period of LOOPMAX + 96 cycles and one for the previous, and
       arrivals taken off the older count first. A trial of that rule
       lowered the workload's rate from 2,849 to 2,771 Mb/s (run 11), so it
       was not adopted.
     - none yet
   * - D2
     - A channel with two calendar slots is granted once, but the far end
       applies the frame over 32 qtr cycles, spends the credit of the first
       slot, and has it restored by the second. Two grants meet one region.
     - serious
     - Fixed. A channel's credit is refreshed once per frame, by its first
       slot.
     - test=credit, test=packets
   * - D3
     - After a reset of the receiving block, blocks that the far end sent on
       a grant from before the reset arrive after the first new grant and
       are taken off its count, so the region can overflow.
     - serious
     - Open. Proposed: start every channel after reset with one region
       outstanding and its window running.
     - none yet
   * - D4
     - With an idle pair between bursts, the last word and its close go out
       at the idle control word, and the next burst's open needs an entry of
       its own. 60-byte packets with one idle pair between them make 9
       entries in 8.5 clk_half cycles and overflow the write FIFO.
     - serious
     - Fixed. An idle control word that closes a burst keeps the last word
       and its close until the next control word, which takes them with its
       open. The worst receive latency becomes 11.5 clk_half cycles.
     - receive-path unit test, case 5 (1,000 bursts each of 60-byte and
       4-byte packets with one idle pair between them)
   * - D5
     - The receiver counts its own MaxBurst1 while the far end takes its
       credit from its own register. Different settings overflow a region.
     - minor
     - Both ends must hold the same MAXBURST, as the interface specification
       now states.
     - none
   * - D6
     - The rate figures of one channel need a region of twice MaxBurst1. At
       64 channels they halve.
     - minor
     - The figures are stated for 32 channels, with the 64-channel case.
     - none
   * - D7
     - A framing-only byte right after a frame would fail a frame under the
       new first-byte rule.
     - minor
     - Framing only is exempt, and after a failed start the receiver hunts
       without counting, as the interface specification states.
     - test=dip2
   * - D8
     - One lost status byte makes the next frame's start look like a
       frame body, so two frames fail.
     - minor
     - Open. Proposed: end a frame as bad when a byte inside it has the
       start pattern, and take that byte as the next start.
     - none yet

Any later change to the architecture gets the same review, by a reviewer who
sees only the requirements and the plan.
