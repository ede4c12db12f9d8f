kotka-spi4 design review
========================

The plan of kotka-spi4 was reviewed against the requirements alone, by
working concrete cases through it and recomputing its budgets. Every finding
below has a failing case, and the plan was fixed before design work started.
The runs named in the last column are targets of the testbench and the flow
that are still being written, so each is marked planned until it exists and
passes. Testbench runs are named test=NAME.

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
     - planned: test=r1_spacing (9-byte and 41-byte bursts at the limit on
       both word positions), test=r1_spacing_break
   * - R2
     - Two status bytes reach the receiver in one clk_qtr cycle when a byte
       delayed by a burst is followed at once by the next. One is lost, and
       DIP-2 fails.
     - serious
     - Spacing rule B (status markers at least 4 lane cycles apart), each
       byte handed to tx_word once by the phase counter, a four-entry status
       FIFO on clk_lane.
     - planned: test=r2_status_phase (a burst ending in each lane phase of
       clk_qtr, no DIP-2 error)
   * - R3
     - Two short packets of one channel go out in one burst under one
       control word, so the far end sees one packet.
     - serious
     - A burst ends after the first block that holds an end of packet.
     - planned: test=r3_short_packets
   * - R4
     - The worst receive case takes 25 lane cycles, 12.5 clk_half cycles,
       against the limit of 12.
     - serious
     - Comma alignment in the input register's cycle and read data captured
       straight into the output register. The worst case is 22 lane cycles,
       11 clk_half cycles.
     - planned: test=r4_latency on both clk_half phases, FIGURE
       rx_latency_half_cycles held to 12 by sign-off
   * - R5
     - With an 8-block region and MaxBurst1 of 4, an idle channel's unused
       grants are never retired, so it is reported SATISFIED for ever.
     - serious
     - LOOPMAX bounds the loop, and a grant is outstanding only for the
       window that it sets.
     - planned: message model (no overflow at LOOPMAX, overflow beyond it),
       test=r5_loop_overflow from its counterexample, test=r5_idle_channel
   * - R6
     - One channel holds at most one region per loop, so it cannot carry the
       client rate at 64 channels.
     - serious
     - The link rate is reached over several channels. The plan states the
       ceiling of one channel, 88.9 Mb/s at 64 channels and LOOPMAX 1,024.
     - planned: test=workload (both directions), test=r6_one_channel
   * - R7
     - One end loses status sync and sends framing only, the other end then
       does the same, and neither recovers.
     - serious
     - The status sent does not depend on the sender's own status sync.
       Framing only is sent only without deskew lock or over the DIP-4
       limit, and it is never echoed.
     - planned: test=r7_sync_recovery
   * - R8
     - A DIP-4 error on a mid-packet control word sends the burst to another
       channel, and the first channel's packet arrives short without err.
     - serious
     - The burst after a failed control word is dropped, and every open
       packet ends with err.
     - planned: test=r8_dip4_midpacket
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
     - planned: test=c1_lost_end
   * - C2
     - A channel without credit stops transmission on every channel, since
       the client TX port has one ready and a word for a full region waits
       at the port.
     - serious
     - Open. The port reports no per-channel space, and the integration
       notes tell the framer to offer a channel no more than its free space.
     - planned: test=c2_head_of_line (checks the stated behaviour)
   * - C3
     - One DIP-2 error can overflow a region, because a corrupted frame's
       statuses are applied or an old credit outlives LOOPMAX.
     - serious
     - A frame's statuses are applied only after its DIP-2 passes. After a
       bad frame, framing only or a loss of deskew lock, every credit is
       held at zero until the next good frame.
     - planned: message model with DIP-2 errors, test=c3_dip2_error
   * - C4
     - Blocks between the pins and the fill count are counted neither as
       outstanding nor as stored when a grant expires.
     - serious
     - A grant stays outstanding for LOOPMAX + 96 lane cycles from the
       evaluation of its status, which covers the wait until the status
       leaves and the pipeline from the pins to the fill count.
     - planned: pipeline model, test=c4_grant_window
   * - C5
     - One framing value, 128 slots and DIP-2 make 32.5 bytes, so the frame
       has no defined byte alignment.
     - serious
     - Three framing values, 128 slots and DIP-2 make exactly 33 bytes, and
       DIP-2 covers the 128 slots.
     - planned: test=c5_frame_alignment

Any later change to the architecture gets the same review, by a reviewer who
sees only the requirements and the plan.
