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
     - Fixed. The block reports each channel's free transmit blocks in turn
       (client_tx_space_channel, client_tx_space_blocks), and a framer that
       follows the counting rule of the section Client TX port never offers
       a word that does not fit, so a full channel waits alone.
     - transmit space report check in every run, and the held-channel
       phase of test=workload (one channel full and held, the others at
       2,923 Mb/s)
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
     - Fixed. Each channel counts its grants by period in five counts and
       drops the oldest count at every period end, so a grant stops counting
       at most five periods after it was made. A trial with two counts of a
       whole window each lowered the workload's rate to 2,771 Mb/s (run 11).
       The workload run rose from 2,849 to 2,902 Mb/s (run 32), because the
       grants left unspent while tx_enable was 0 had held every channel at
       HUNGRY.
     - pipeline model (dropped early and newest-first variants must fail),
       test=workload, status rule checker in every loopback run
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
     - Fixed. After reset the newest count of every channel holds a whole
       region, so every channel is SATISFIED until that count is dropped or
       the blocks arrive.
     - reset-count phase of test=credit (blocks granted before a reset
       arrive after it, RX_REGION_FULL stays 0), status rule checker,
       pipeline model (no-reset-count variant must fail), control unit test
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
     - Fixed. A byte with the pattern of a frame start inside a frame ends
       the frame as bad and starts the next one.
     - lost-byte phase of test=dip2 (one status byte dropped on the
       loopback path, one DIP-2 error), control unit test

Review of the closure changes
-----------------------------

The fixes of C2, D1, D3 and D8 were reviewed against the requirements, the
plan and the interface document alone, with a cycle model of the status
loop that the reviewer wrote for the purpose. Its rate figures are the
model's, not the design's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - With this block's transmit side idle and the far end at full load,
       frames are 132 lane cycles long, every channel's period ends at the
       same edge, and the channels released together are granted together
       and leave the frames between them short of credit. The model gave
       2,780 to 2,880 Mb/s.
     - serious
     - Fixed by E21. Spreading the period ends over eight slices by channel
       (c mod 8) gave 2,906 to 2,920 Mb/s in the reviewer's model with the
       transmit side idle, but lowered the workload run, with both
       directions loaded, from 2,902 to 2,897 Mb/s (seeds 1 to 5: mean
       2,900 against 2,903), so it was not adopted (run 32). The one-sided
       run then measured 2,795 to 2,849 Mb/s in the design. E21 traced the
       loss to the short frames and mends it without moving the period
       ends.
     - test=workload_one_sided
   * - E2
     - The claim that 17 channels carry the link rate fails, because a
       channel often still holds an older grant's credit when its next one
       is decided. The model gave 2,730 to 2,880 Mb/s with 17 and 24
       channels.
     - minor
     - Fixed in the interface document and the plan: the rate is stated for
       traffic on all 32 channels, and fewer channels were not measured.
     - none
   * - E3
     - At CHANNELS 96 (5-block regions) and 64, the model's rate falls far
       below 2,900 Mb/s, and at 96 some channels starved.
     - minor (serious for another CHANNELS)
     - The rate figures are stated for CHANNELS = 32 only, and another
       CHANNELS needs its own workload run.
     - none
   * - E4
     - A grant made at the edge that ends a period is dropped exactly one
       window later if it joins the closing count.
     - minor
     - Fixed in the text and already so in the design: such a grant joins
       the new count, and a grant counts at least four periods and one
       clk_qtr cycle.
     - pipeline model (drop one period early must fail)
   * - E5
     - The origin of the periods and a LOOPMAX write in mid-period were not
       defined.
     - minor
     - Fixed in the text: periods count from the first clk_qtr edge after
       reset, a LOOPMAX write takes effect at the next period, and LOOPMAX is
       written while no grant is outstanding.
     - none
   * - E6
     - The sentence that argued for taking arrivals off the oldest count
       first did not hold as written.
     - minor
     - Rewritten as the suffix argument: the counts of a period and the
       newer ones always cover what their grants can still send.
     - pipeline model (newest-first must fail)
   * - E7
     - Updating every channel's counts at one period-end edge costs a
       subtract-and-shift per channel, and dropping before subtracting is
       unsafe.
     - minor
     - The design takes one arrival a clk_qtr cycle off the oldest nonzero
       count, before any drop in the same cycle, so no channel needs more
       than one decrement and one shift in a cycle.
     - pipeline model
   * - E8
     - The flow-control models still checked the old rule.
     - serious
     - The pipeline and message models were brought to the five counts, the
       reset count and the start byte, with must-fail variants.
     - model README (run results)
   * - E9
     - The plan still gave the old window, the 122 Mb/s floor and no new
       ports.
     - minor
     - Fixed in the plan.
     - none
   * - E10
     - rst_n of this block alone returns LOOPMAX, MAXBURST and the calendars
       to their reset values while the far end keeps its own. With other
       settings a region can overflow, and rewriting 128 calendar entries
       takes longer than the reset hold.
     - serious
     - Not changed in the design. The integration notes give the order for
       a reset of one end: clear the far end's tx_enable, reset this block,
       write its settings, and set the far end's tx_enable again. With reset
       values at both ends no order is needed.
     - none
   * - E11
     - A status byte corrupted into the pattern of a frame start fails two
       frames, the one that it cuts and the false one that it starts, where
       it failed one before. With DIP2_LOSE = 2 one such byte loses status
       sync.
     - minor
     - Open. Not counting the second frame would also hide a real frame
       that lost a byte after a restart. The interface document states the
       case.
     - none
   * - E12
     - A byte of framing only inside a frame, and the frame that starts at
       the byte that ended a bad frame, were not defined.
     - minor
     - Fixed in the text, as the design already does: framing only ends the
       frame without counting it, and the next frame is received normally.
     - test=dip2
   * - E13
     - The text allowed a client_tx_ready that is low whenever any region is
       full, which would defeat the space report.
     - serious
     - Fixed in the text: client_tx_ready is a register, a word that does
       not fit waits in the port's register, and the port then takes one
       more word before ready falls.
     - held-channel phase of test=workload
   * - E14
     - The edges that the framer's counting rule names were ambiguous, and
       a testbench could not check the report exactly.
     - minor
     - Fixed in the text: r is the edge at which the framer samples the
       report, which counts blocks taken by words taken at r - 3 or earlier
       and blocks freed before r - 1.
     - transmit space report check in every run
   * - E15
     - A word with sop on a channel whose packet is still open was not
       specified on the transmit side.
     - minor
     - Fixed in the text: a half-filled block is closed as an aborted end
       and delays the count by one edge, otherwise the far end ends the
       packet with err.
     - none
   * - E16
     - The report's values in reset and after it were not given.
     - minor
     - Fixed in the text: 0 in reset, and the first report names channel 0.
     - transmit space report check in every run
   * - E17
     - MaxBurst2 = 0 reports HUNGRY with no credit, and a MaxBurst above the
       region is never granted.
     - minor
     - The legal range is stated: 1 <= MaxBurst2 <= MaxBurst1 <= the region.
     - none
   * - E18
     - While a second group of error words waits, a channel takes no new
       block, but its free count does not show it, so the block can grant a
       channel whose next bursts it will cut.
     - minor
     - Open, found outside the four changes.
     - none
   * - E19
     - A STARVING grant that the far end does not use, followed by HUNGRY
       grants that it spends in full, stays counted: the later blocks come
       off the unused count first, and the unused part moves into the newer
       counts, so the channel stays HUNGRY with 8 blocks counted that will
       never arrive (found by the reference model's self-test).
     - minor
     - Open. Taking arrivals off the newest count first lets a region
       overflow (pipeline model, newest-first variant). With the
       replacement rule of E22 the unspent part moves into each new
       generation and is renewed every two frames while the far end keeps
       spending. One channel alone then receives 308 Mb/s instead of about
       600 at some start times, and 1 or 4 loaded channels the low ends of
       the plan's table, while 32 channels lose no measurable rate (run 49).
     - reference model self-test; test=one_channel (floor)
   * - E20
     - 700 idle pairs in a row whose control words fail DIP-4 made the
       block count 347 SPACING_ERRORS, although the interface document
       lists no spacing error for such a stream. Every failed control word
       wrote a write FIFO entry, one a lane cycle against one retired a
       clk_half cycle, so the full FIFO dropped every second one. A dropped
       entry can be the open of the next packet, whose words are then lost
       (found by the dip4_burst run).
     - serious
     - Fixed in rx_word: a failed control word that follows a failed one
       writes no entry, since nothing opens between them and the buffer
       has already marked every open packet. One register more. The block
       has not been synthesized or laid out with the fix.
     - test=dip4_burst, receive path unit test (case 6)

Any later change to the architecture gets the same review, by a reviewer who
sees only the requirements and the plan.

Review of the clock trunk
-------------------------

The scripted clock trunk with cloned row gates, which replaced the tree
builder's tree to meet the insertion targets at ss, was reviewed against the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - With the lane registers held 0.3 ns ahead of the latest divided
       register, the divided trees landing at 4.0 ns put clk_lane at 3.7
       ns, over its 3.5 ns target. Both targets hold only with the divided
       trees at 3.8 ns or less.
     - serious
     - The lane lead is 0.3 ns, and the divided trees came to 3.86 ns, so
       the lane came to 3.49 ns on the extracted parasitics of run 38 with
       the lane to half skew at 0.42 ns. The margin on the lane is 0.01 ns.
     - clock report of runs 37 and 38
   * - K2
     - The balance buffers of 0.35 ns, rounded down, leave up to 0.35 ns of
       error on top of the lane lead, which can push the lane to half skew
       at the exchanging registers over 0.6 ns, and the balance is set at
       ss only.
     - serious
     - The leaves still more than 0.2 ns early get one more buffer in each
       of three passes, measured again after each, against the target of
       the first pass. The lane to half skew at the exchanging registers
       came to 0.42 ns at ss and 0.18 ns at ff, and sign-off's hold passed
       at ff (runs 37 and 38).
     - clock report at ss, tt and ff; sign-off hold at ff
   * - K3
     - The budget leaves out the halfway buffer of the north stem and the
       wire of the trunk, and several stage figures exceed their lines.
     - minor
     - The plan's table now gives the measured stages of the closing run
       beside the budget.
     - clock report's expanded paths
   * - K4
     - Two or three inverter levels below a tap would clock registers on
       the falling edge and feed row gates an inverted clock.
     - serious
     - The tree builder keeps the polarity of the net it builds on, and
       every tap net is driven by an inverter after the middle inverter.
       The clock report's expanded paths end in a rising edge at every
       register that they print, and sign-off's clocks, equiv and rtl
       checks judge every register's clock edge.
     - clock report, sign-off clocks, equiv and rtl
   * - K5
     - The wide rule on every clock net over 400 um, the stems across the
       macro rows and the clones' enable nets add demand where global route
       already overflowed.
     - serious
     - Open. Global route ends 14 tracks over on 14 edges, by one track
       each, at the receive calendar and descriptor rows, where run 34 with
       the tree builder's tree ended 21 on 21. The router ends with no
       violation and the deck is clean (run 38). Run 43 found the edges in
       the gcell columns of the met4 straps, whose via stacks take
       horizontal tracks where the calendar's nets cross; a density cap
       under those straps gave 11 on 11 against 16 on 16, within the spread
       between layouts, and was not taken. Release 2.0's first layout (run
       44) ended 52 on 46 at the west edge, where 129 transmit calendar
       cells filled the channel between the die's edge and the south SRAM
       row. Soft blockages at both ends of each SRAM row cleared that
       channel (run 46), and release 2.0's layout ends 5 tracks over on 5
       edges, one track each, scattered over the middle band; the router
       ends with no violation (run 48).
     - global route of runs 37, 38, 46 and 48
   * - K6
     - The ports table assumed 2.9 ns of lane insertion. With 3.5 ns the
       client_half_phase and SERDES output budgets shrink.
     - minor
     - The port budgets count from the mean register arrival after the
       tree, as the constraints state, and sign-off times every port at
       both corners. The integration notes give the new insertion.
     - sign-off slack and port checks
   * - K7
     - In shift mode the ring registers hang on a shorter tree than the
       trunk, and a chain that crosses between them can fail hold.
     - serious
     - Three delay cells on the ring mux's scan input bring the ring
       registers within the port skew of the shift port registers (one left
       them 1.51 ns early at ss, run 37), and the flow's shift hold repair
       does the rest. Shift hold at ff is +0.056 ns and the shift port skew
       passes (run 38).
     - sign-off slack, shift mode
   * - K8
     - Cloned gates appear after placement, so the equivalence check of the
       placed netlist does not see them.
     - minor
     - Sign-off's equiv and rtl checks compare the final netlist, clones
       included, and the scan flush runs on it. Both passed on run 38.
     - sign-off equiv and rtl, scan flush of the final netlist

One-sided workload
------------------

The one-sided workload run measured E1 in the design and found the cause
below. The change was reviewed afterwards, see Review of the status pacing.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E21
     - With this block's transmit side idle, its status bytes went in idle
       pairs at the rule B limit, so frames were 132 lane cycles long,
       while a far end at full load sends about 8 bursts in that time. Most
       grants were replaced by the next frame before the far end reached
       their channel, and their counts then held the channel at SATISFIED
       for up to five periods. The one-sided workload received 2,834 Mb/s
       at seed 1 (2,795 to 2,849 at seeds 1 to 5), and 1,342 of the 3,428
       blocks granted in its window were replaced unspent.
     - serious
     - Fixed. Once the block has sent no payload pair for 31 lane cycles, a
       frame byte in an idle pair waits for a marker from the far end or 17
       lane cycles after the last status byte, so that a frame lasts about
       one round of the far end's bursts over the channels, as it does with
       both sides loaded. The one-sided run gives 2,904 Mb/s at seed 1
       (2,892 to 2,905), and the workload the same figures as before at
       every seed. The receive status rule and the credit rule are
       unchanged. A frame byte waits at most 17 lane cycles in idle pairs,
       so frames get no longer than with 64-byte bursts both ways, and the
       reset LOOPMAX still covers the loop.
       Cost: 9 registers (a 5-bit count of the idle run, 2 more bits of
       the status gap count, the pacing flag, and pair_received from
       rx_word, which is registered at both ends). The logic adds two 5-bit
       saturating counts and a compare of the status byte with 0xFF in
       front of the marker choice of tx_word, a lane-cycle path that ends
       at the lane byte register, and no adder joins a long path.
     - test=workload_one_sided, transmit path unit test (pacing check,
       fails with +pace_gap=18)

Review of the status pacing
---------------------------

The status pacing of E21 had an independent review, which found the cases
below. The rates are the design's, from the testbench runs named in the last
column at seeds 1 to 3 with the RTL of commit e37056b.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E22
     - The hold starts only after 31 lane cycles without a payload pair, so
       a transmit side at part load keeps the short frames. With 16-byte
       bursts back to back every marker carries a status byte and frames
       last 165 lane cycles, and with pauses under 31 lane cycles the idle
       pairs carry a byte every 4 lane cycles. A far end at full load sends
       about 10 bursts in such a frame, and the next frame replaces the
       grants of the channels that it did not reach. The specification
       states the 2,900 Mb/s goal for each direction whatever the other
       carries.
     - serious
     - Fixed. The receive status rule counts a grant in full until the
       frame that replaces it has been sent, and retires what is left of it
       a generation's time later, ceil((LOOPMAX + 52) / 4) + MaxBurst1
       clk_qtr cycles, where LOOPMAX is now the loop from a frame's last
       byte and resets to 256. Before, every grant stayed counted four to
       five quarter windows of LOOPMAX + 96 after its decision, so that a
       grant replaced unspent by frames 165 lane cycles apart held its
       channel at SATISFIED. Over 40 start times the part-load runs now
       receive 2,912 to 2,918 and 2,913 to 2,917 Mb/s over the first window
       and 2,909 to 2,916 over the two windows after it, against 2,768 to
       2,890 before (run 49). Runs 42 and 45 tried status pacing and fixed
       retirement times first. Cost: 2,758 more synthesized cells and 199
       more flops (four generations, a new and a standing count a channel
       in place of five period counts).
     - test=workload_short_tx, test=workload_spaced_tx; runs 42, 45 and
       49
   * - E23
     - With this block's transmit side idle, a channel is granted at most
       MaxBurst1 blocks (128 bytes) a frame, and frames now last 561 lane
       cycles instead of 132. One channel's rate therefore falls from about
       754 to 177 Mb/s when fewer channels are loaded, and a change of
       status takes up to two frames, 2 x 561 lane cycles, to reach the far
       end.
     - minor
     - Open. Measured with 1, 4 and 32 channels loaded (plan, Rate by
       loaded channels): with this side idle the far end's idle pairs
       release the held bytes, frames last 157 lane cycles with one channel,
       and one channel alone receives up to 628 Mb/s; with this side at
       full load one channel receives 112 to 183 Mb/s over 40 start times
       (run 45).
     - test=workload_one_sided and test=workload_full_tx with
       +load_channels
   * - E24
     - The interface document did not say which received markers release a
       held byte (status or plain markers, of idle or payload pairs, in
       control words that fail DIP-4), whether the hold applies to the first
       byte of a frame, or the reset value of the idle count, so a far end
       or a model could be built to another reading.
     - minor
     - Fixed in the section Status channel of the kotka-spi4 interface
       document, as the RTL of commit e37056b has it.
     - none
   * - E25
     - A loop delay measured on an idle link sees frames of 132 lane cycles,
       because the far end's idle pairs release every held byte at the
       rule B limit, and understates the loop once the far end's load
       stretches the frames to 561 lane cycles.
     - minor
     - Fixed in the section LOOPMAX of the kotka-spi4 integration notes,
       which asks for the loop to be measured with the far end at full load
       and this block's transmit side idle.
     - none

Review of the held failures
---------------------------

The change of release 1.2 (rx_word holds the close and the failure of a
failed control word until the next control word) had a review against the
requirements, the plan and the change alone. Rows E26 to E32 are of its
first version, which froze the pack on a failed control word, and rows E33
to E41 of the second, which keeps the held word in entry_data. Each review
ran rx_word with the write FIFO in small simulations of its own, with the
buffer's packet handling modelled or read, not simulated. Those runs are
not in the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E26
     - A write FIFO overflow can put the words of one burst into another
       channel's packet, which then ends without err. After the change only
       zero-word bursts can still overflow the FIFO. With a packet open on
       channel 20, six zero-word payload pairs back to back with sop on
       channels 1 to 6 and then an 8-word packet on channel 9, the full
       FIFO drops the entry that closes channel 6's zero-word burst and
       opens channel 9's, so channel 9's two words are stored in channel
       6's region and leave with sop and eop and no err. SPACING_ERRORS is
       the only sign. Seen with 6, 7 and 8 zero-word bursts in both
       releases.
     - serious
     - Open in releases 1.1 and 1.2. Fixed in release 2.0: rx_word holds
       a payload control word's open until its first payload word, so a
       zero-word burst writes no entry and is dropped whole, and the FIFO
       marks the first entry that it takes after a drop, which the buffer
       handles like a lock loss (microarchitecture document, Entry rate).
     - receive path unit test case 10 (1 to 12 zero-word pairs before a
       good packet, at both words and clk_half phases), which failed 26 of
       48 runs in releases 1.1 and 1.2, and case 11 (streams that break
       rule A and overflow the FIFO)
   * - E27
     - The change put the DIP-4 check on the packing path. A failed
       control word froze the pack, so with the control word on word 0
       and a payload word on word 1 of one lane cycle, the check reached
       the enable of the 64-bit pack_data, and the held close fields
       depended on it as well.
     - minor
     - Seen: the first ECO of that version missed setup at ss by 0.55 ns
       on the routed layout. The patch now leaves the pack as release 1.1
       does and keeps the held word in entry_data, whose hold comes from
       two registers. Only the held close fields still take the check, as
       the entry registers already did.
     - run 40 (sign-off slack at ss and ff)
   * - E28
     - A burst closed by a failed payload control word waits across that
       word's dropped burst, up to 32 words or about 17 lane cycles, before
       its last word and close are written, where release 1.1 wrote them at
       once. The first-word latency of the plan is then exceeded for bursts
       of 1 to 4 words, whose packets end with err anyway. The extra time
       fits the 96-cycle allowance of the receive status rule.
     - minor
     - Stated as an exception in the interface document (Receive buffer),
       the plan (Receive latency) and the microarchitecture document
       (Write FIFO entry). Writing the held close with the dropped burst's
       first word would need the rate derivation redone.
     - none (not measured)
   * - E29
     - The documents and comments still described release 1.1: the entry
       without data, the meaning of entry_dip4_fail, the lock-loss comment
       and the word loop's comment in rx_word, and the interface's rule for
       when a burst's last word leaves.
     - minor
     - Fixed in the microarchitecture document, the interface document and
       the rx_word patch.
     - none
   * - E30
     - The entry rate and the depth were recomputed. The worst sustained
       rate is one entry per clk_half cycle. In the reviewer's simulation
       release 1.1 dropped 147 of 600 entries over 300 rounds of a one-word
       burst and a failed idle pair, where the document's arithmetic gives
       146, and release 1.2 dropped none, with at most 2 entries waiting
       over 1,328 repeated patterns at both word alignments and clk_half
       phases.
     - none
     - The depth of four holds for every stream that keeps the burst
       format. The difference of one entry was not traced.
     - receive path unit test cases 7 and 8 and test=dip4_burst (second
       phase) fail on release 1.1 (155 overflows, SPACING_ERRORS 154) and
       pass on release 1.2 with at most 2 entries waiting
   * - E31
     - Error handling was compared with release 1.1 for failed idle and
       payload control words, failures after a good word, after a burst
       and right after lock, failures back to back, corrupted type and eops
       bits, code errors, aborts and a lock loss at 213 positions around a
       failed pair. Wherever release 1.1 did not overflow, both gave the
       same client words, and error-free traffic gave the same entries
       cycle for cycle.
     - none
     - The change keeps release 1.1's error behaviour and only merges
       entries.
     - the reviewer's comparison runs, not in the tree
   * - E32
     - A held failure and an open now share an entry. The buffer marks
       every packet that was open at the failure and takes the open at its
       next cycle, so a new packet with sop starts without err, a sop on a
       channel with an open packet makes the missing-eop error word, and a
       continuation of a packet open at the failure keeps err.
     - none
     - The buffer applies data, close, DIP-4 marks and open in that order.
     - worked through the RTL; dip4_burst and the errors run exercise it
   * - E33
     - The stream that overflowed release 1.1 (a one-word burst with sop,
       then an idle pair whose control word fails DIP-4, 300 rounds) was
       run through rx_word of the second version and the write FIFO, in
       both clk_half phases: one entry a round, at most one waiting, each
       with the burst's word, a close with eop and err, the failure and the
       next open.
     - none
     - The held failure joins the next open as the section Entry rate
       derives.
     - receive path unit test case 7, test=dip4_burst (second phase)
   * - E34
     - A failed payload control word that closes a burst and is followed by
       its dropped burst (0, 1, 5 and 32 words), after bursts of 1 to 13
       words, on word 0 and word 1. The dropped words go through the pack,
       but entry_data keeps the word of the failed word's own cycle, so the
       held close carries the right word, data_valid and vbytes, and no
       dropped word reaches an entry.
     - none
     - The reviewer's reference check failed on a copy of rx_word whose
       entry_data always loaded, so the hold is what keeps the word.
     - the reviewer's runs, not in the tree; test=dip4 and test=errors send
       failed payload pairs with dropped bursts
   * - E35
     - A lone failure, failures in a row, a good idle close followed by a
       failure, code errors in a burst and in a dropped burst, zero-word
       and 40-word bursts, alignment cycles and 25 lock losses (6 while a
       failed close was held) gave the same entries, in order, as a decoder
       that applies each control word at once. The empty held close is
       written only while the buffer has no active burst.
     - none
     - None needed.
     - the reviewer's runs, not in the tree
   * - E36
     - The held close fields (held_data_valid, held_eop, held_error,
       held_vbytes, held_burst_error) now take the DIP-4 check, which
       release 1.1 kept off them, and a rough gate count puts them level
       with the deepest endpoints of rx_word.
     - minor
     - Timed in sign-off on the ECO's layout (run 40). The held fields could
       be loaded from eops alone again, with the failure applied when the
       close is written, if a later change needs the slack.
     - run 40 (sign-off slack at ss and ff)
   * - E37
     - The microarchitecture document still said that a failed control word
       freezes the pack, and the entry table did not say that entry_data
       keeps the held word.
     - minor
     - Fixed in the section Entry rate.
     - none
   * - E38
     - A 32-word dropped burst with an alignment cycle inside it delays the
       held close by 18 lane cycles, not 17, and a dropped burst over 32
       words holds it until the next control word that is recognized. Only
       packets that end with err wait, and the 96 lane cycles of the status
       window cover it.
     - minor
     - Fixed in the plan (Receive latency) and the microarchitecture
       document (Write FIFO entry).
     - none (not measured)
   * - E39
     - The depth argument's bound for a run of pairs that open nothing
       (word 4k + 3) fails when the run's first pair writes a close held
       before it. The bound of word 4k + 1 for every entry holds, and dense
       random legal streams kept at most 2 entries waiting in release 1.2
       (3 in release 1.1).
     - minor
     - Fixed in the section Entry rate.
     - receive path unit test case 8
   * - E40
     - The same fault as E26, seen with ten zero-word pairs before an 8-word
       burst: the dropped entries leave a zero-word burst active, and the
       8-word burst's words end that packet without err on another channel.
     - serious
     - Fixed in release 2.0, as E26.
     - receive path unit test case 10 (E26)
   * - E41
     - If lock fell one cycle before lock_lost rose, rx_word would clear a
       held close before writing it, and release 1.2 holds failed closes
       longer.
     - none
     - rx_deskew sets lock_lost and clears lock at the same edge, from the
       same loss term, so the held close is written in the cycle that
       clears it.
     - the errors and resets runs end lock during traffic

Findings on the ECO's layout
----------------------------

These came from comparing release 1.2's layout with release 1.1's (run 40):
the extracted parasitics of both sign-off runs, the clock reports, the
views, and timer sessions on both layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E42
     - The ECO holds every clock wire, but new signal wires routed on the
       tracks beside them add capacitance to 116 clock nets at ff (118 at
       ss), up to 5 fF on a lane leaf net (27.5 to 32.6 fF). Three skews
       moved by 4 ps at most and the lane registers' worst clock pin slew
       at ss by 2 ps; insertion did not move. New
       wires beside the ring output's buffers made ring_out_data 18 ps
       later at ss.
     - minor
     - None: every clock and port target is met with the figures of run 40.
       A later ECO near the lane trunk, which has 0.011 ns of insertion to
       spare at ss, should keep new wires a track away from clock wires.
     - the clock report on the ECO's parasitics (``make eco-clocks``) and
       the view comparison (``make eco-views``)
   * - E43
     - The hold multiplexers before rx_word's entry_data registers make
       that path the longest on clk_lane: 0.685 ns of setup slack at ss in
       a timer session on the ECO's parasitics, and a minimum period of
       9.60 ns in the models (8.91 in release 1.1). The block's worst setup
       slack stays at the lane input ports (+0.369 ns).
     - minor
     - None: the path meets the period with margin at every corner, and
       the integration notes give the models' new minimum period.
     - sign-off's slack check of release 1.2

Review of release 2.0
---------------------

Release 2.0 changes the receive path: rx_word holds a payload control
word's open until its first payload word, so that a zero-word burst is
dropped whole, and the write FIFO marks the first entry that it takes after
a drop, which the buffer handles like a lock loss. A status pacing change
for E22 was reviewed with it but is not part of the release (run 42). The
review saw only the requirements, the plan and the change, and ran rx_word,
rx_buffer and tx_word in small simulations of its own, with the SRAMs and
descriptors modelled. Those simulations are not in the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E44
     - A good 8-word packet on channel 1, then 8 zero-word pairs and an
       idle pair. Each zero-word pair's control word passed the held close
       (the last word and eop) on to the next control word, so the close
       was written only at the idle pair, and the packet's first word left
       one lane cycle later per pair: 22 lane cycles from rx_word's input
       against 14 in release 1.2, about 14 clk_half cycles from the pins
       against the limit of 12, with no bound as pairs are added. The
       packet ends without err, so the exception of E28 does not apply.
     - serious
     - Fixed. A held close crosses at most one zero-word pair and is then
       written alone, as at an idle pair, and the write of a held open sets
       the close fields only while a close is still held. The close is now
       written alone once four words belong to it, which needs no more than
       one zero-word pair.
     - receive path unit test (zero-word pairs after a good packet)
   * - E45
     - An 8-word packet whose marker is on word 1 with an alignment cycle
       before its control word, then an idle pair that ends it, one pad
       word and an 8-word payload pair whose control word is on word 1.
       The held close now waits for the next burst's first payload word,
       so the first word of the packet leaves one lane cycle later than in
       release 1.2: 18 lane cycles from rx_word's input against 17, or
       12.0 clk_half cycles from the pins against the limit of 12.
     - minor
     - Fixed. A good close is written alone once four words belong to it,
       and the 8-word burst's idle control word has them, so the packet
       takes 11.5 clk_half cycles. The 7-word burst of E58 is now the worst.
     - receive path unit test (latency); test=latency
   * - E46
     - Zero-word pairs in streams that keep rule A, mixed with idle pairs,
       DIP-4 failures and pads, E26's and E40's streams among them, at
       both clk_half phases.
     - none
     - No entry was dropped, and every good packet arrived whole and
       without err. Release 1.2 failed every run without failed control
       words.
     - the review's runs (160 seeds); test=dip4_burst (third phase)
   * - E47
     - Streams that break rule A and overflow the write FIFO: one-word
       bursts back to back without pads, with zero-word pairs and DIP-4
       failures among them.
     - none
     - 2 to 14 drops a run, each marking the next entry. No word reached
       another channel's packet, every packet without err was one that was
       sent, and no word left without its packet's sop. Release 1.2 stored
       channel 0's words in a channel 1 packet on the same stream.
     - the review's runs (40 to 60 seeds a mix); receive path unit test
       case 11
   * - E48
     - A lock loss while a payload control word holds its open, with a
       one-word and an eight-word packet's close held with it, and with the
       open already written.
     - none
     - The held close is written and its packet ends good. The held open
       is dropped, and the channel's next burst without sop counts as a
       missing sop.
     - the review's runs
   * - E49
     - The status pacing trial of run 42: rule B, frame length and the
       65-byte part of the loop, with this side idle, at full load and at
       part load, and the far end silent, idle or loaded.
     - none
     - Status markers stayed 4 lane cycles apart, 33 bytes took 132 to 577
       lane cycles and any 65 bytes at most 1,121. The trial missed its
       rate goals (run 42) and is not in the release.
     - the review's runs
   * - E50
     - Lane-cycle logic depth of the receive change at ss: the open on word
       1 now depends on the DIP-4 check of the control word on word 0.
     - none
     - The worst rx_word lane path had 2.13 ns of slack against 2.90 in
       release 1.2 in a trial synthesis with ideal clocks. The change costs
       87 cells and 11 flops.
     - sign-off's slack check of release 2.0
   * - E51
     - rst_n in mid-traffic, cutting a stream that breaks rule A at four
       points while the FIFO fills or drops, with the next stream starting
       in the first lane cycle after reset.
     - none
     - Every packet after the reset arrived whole and without err. A stale
       mark is overwritten by the first entry taken before it is read, so
       the marks need no reset. The review released both domains together,
       not two clk_half cycles apart as the block does.
     - the review's runs; test=resets
   * - E52
     - A relock whose alignment cycle splits an idle pair: the marker comes
       before lock and the control word after it, so the control word is
       taken as a payload word and the next control word fails DIP-4,
       although the line's DIP-4 is right. DIP4_ERRORS counts one, and an
       empty close is written.
     - minor
     - Open. The interface document does not state what the first pair
       after lock does. Seen in the receive front end unit test's
       lock-loss phase, which does not count DIP-4 events after relock.
     - receive front end unit test (seen, not judged)
   * - E53
     - A stray K symbol, not a marker or pad, right after a payload control
       word. The reference model counts it as the burst's payload word,
       so it opens the burst, while rx_word counts only data words and
       takes the K symbol as a code error, so the burst is a zero-word
       burst and is dropped.
     - minor
     - Open. No run sends this case, so the two readings are not compared.
     - none
   * - E54
     - The containment of write FIFO drops has no top-level run, because
       only streams that break rule A can overflow the FIFO, and which
       entries drop depends on cycle timing that the reference model does
       not follow.
     - minor
     - The interface document specifies only the properties for such
       streams, and the unit test checks them word by word.
     - receive path unit test case 11; the review's runs (E47)
   * - E55
     - The fix of E44 added one register and a few gates, and from that
       netlist global placement turned the middle band over, back to release
       1.1's arrangement: the calendars at the west edge, the receive
       descriptors east, where the earlier layouts of release 2.0's RTL had
       them the other way round. The clock balance cap chosen on those
       left one row gate tap 0.38 ns later than in release 1.1. On that layout
       the clock report missed lane insertion (3.572 ns), half insertion
       (4.062 ns) and the SRAM to half skew (0.720 ns) at ss, two nets
       broke the slew limit at ss (0.92 and 0.79 ns against 0.75), and
       global route ended 52 tracks over.
     - serious
     - Fixed in the layout scripts (run 46). The trunk splits each region's
       sinks among its taps by the registers behind them, counting a row
       gate for its registers, so no row gate tap carries twice the registers
       of the next; the divided clocks balance to 3.60 ns with the lane 0.15
       ns ahead, and a lane leaf takes a balance buffer only when over 0.30
       ns early. The routed ECO splits scan input wires over 600 um and
       buffers the SRAM clock pins that extract over 0.45 ns ahead of the
       latest clk_half register, and the pins are held at the pin table. The
       band's arrangement still follows the netlist; the trunk met every
       target on both arrangements in run 46 and on release 2.0's layout
       (run 48).
     - runs 43, 44, 46 and 48
   * - E56
     - No top-level run forms a second group of error words. While the
       client holds off, a lost end lands on the packet's stored last word,
       so error words come only from packets that a full region cuts or
       whose few words the port has read ahead, and a block stored after
       such a group needs the client to take words in between, which no
       directed stream times. The refusal of new blocks
       while a second group waits is therefore checked only by the unit test.
     - minor
     - Open.
     - rx_buffer unit test (cut packets)
   * - E59
     - On a line of idle pairs, the lane that carries the low byte of the
       idle control word (0x0F, D15.0) decodes a window that starts 1, 3 or 6
       bits before the symbol boundary into 0xB4, 0xE1 or 0x4B without a code
       error, and each of these control words passes DIP-4. A lane left at
       such an offset, by a slip on the line between alignment cycles, shows
       in neither CODE_ERRORS nor DIP4_ERRORS until data arrives or the next
       alignment cycle realigns it. The idle control word's channel field,
       which must be 0, is not checked.
     - minor
     - Open. The next alignment cycle, at most 1,024 lane cycles later,
       realigns the lane. Counting an idle control word with a nonzero
       channel or sop as a format break would show it.
     - test=reset_lock slips that lane by 2 bits, whose offset 0 gives 0x97
       and fails DIP-4
   * - E60
     - The rates depend on when the load starts. Over 40 start times 0 to
       1,443 lane cycles after link up, the workload, whose rates sign-off
       judges at one start, sends 2,813 to 2,907 Mb/s and receives 2,820 to
       2,916, under 2,900 at 4 start times. The one-sided workload receives
       2,639 to 2,908, under 2,900 at 36, and the full transmit load run
       2,764 to 2,916, under at 35. The grants that the frames make while the
       far end is idle before its load are not spent and stay counted for up
       to five periods, which holds the first window back.
     - serious
     - Mostly fixed by the replacement rule of E22. Over 40 start times the
       workload now sends 2,890 to 2,906 Mb/s (1 under) and receives 2,901
       to 2,915, the one-sided workload receives 2,898 to 2,916 (1 under)
       and the full transmit load run 2,892 to 2,917 (3 under) over the
       first window, and every run 2,909 Mb/s or more over the two windows
       after it (run 49). The first-window misses stay open.
     - scripts/start_times.py with ``+load_start_cycles``; runs 45 and 49
   * - E61
     - The testbench's credit checker takes a TX calendar write when the
       register write returns, while the block may apply a frame on either
       side of it with the other calendar. A channel whose slots the
       workload's held-channel phase takes away can then keep a credit that
       the checker has zeroed, and its next burst fails the run. Seen once,
       on a trial RTL of run 45 at one start time with two later windows.
     - minor
     - Open. The held-channel phase passes on release 2.0's RTL at all 40
       start times.
     - run 45
   * - E62
     - A mutant of rx_word that inverts burst_open where a held close is
       taken survives sign-off's testbench runs. It matters only when
       deskew lock is lost while a burst is open: the burst is then not
       closed with eop and err, the packet stays open, and the channel's
       next sop counts RX_MISSING_EOP and ends it there. No run loses lock
       in the middle of traffic, since the model and the bench's line
       parser have no skipped alignment cycle and relock.
     - minor
     - Open. A directed case with a lost alignment cycle in mid-burst
       needs the model and the parser to follow a relock.
     - none (mutant 91 of run 48's and 90 of run 50's mutants check)

Findings on the receive latency
-------------------------------

These came from the latency run of the testbench once it sent the stream of
E45 and the streams around it, and from the change that writes a close alone.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E57
     - The latency run took the clk_half edge that launched each first word
       in a process that ran before the lane cycle count moved on at the
       same edge, so it saw the port one lane cycle after the launch and
       counted two lane cycles too few. It printed 10 for its 32-word
       bursts, which took 21 and 22 lane cycles (11 clk_half cycles), and
       12 for the E45 stream, which took 25 (12.5).
     - serious
     - Fixed. The run samples the port at the falling edge, where the count
       and the port belong to the same rising edge, and rounds the figure
       up to whole clk_half cycles.
     - test=latency
   * - E58
     - A 7-word packet with its pair on word 1, ended by an idle pair and
       followed at once by a payload pair, with the alignment cycle after
       its marker and lane 3 33 bit times after lane 2: 24 lane cycles, or
       12.0 clk_half cycles. Its close has three words of its own, so it
       waits for the next pair's first payload word. Writing it at the idle
       control word would make a stream of such packets and idle pairs
       write 12 entries in 11 clk_half cycles.
     - minor
     - None: the limit is met with no margin. The plan's Receive latency
       section gives the case.
     - test=latency

Review of the replacement rule
------------------------------

The receive status rule that retires a replaced grant a fixed time after
the frame that replaced it (E22) had an independent review of the plan's
Flow control and Status framing sections. The reviewer modelled the rule
in small simulations of its own, which are not in the tree, with an
idealized far end. The rows give the reviewer's failing cases, and the
figures of the last column come from the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E63
     - A status frame loses its first byte. A far end that ignores bytes
       outside a frame keeps the credit of the frame before until a later
       frame applies, while the block retires that grant a generation's
       time after the lost frame's last byte. With 561-cycle frames and the
       client stalled, a region then fills to 24 blocks of 16.
     - serious
     - Fixed in the documents. The rule now states what it asks of the far
       end: a bad frame sets every credit to zero, as this block's own
       status receiver does, and a byte after a frame that is no frame
       start fails a frame at once (interface document, Transmit credits).
     - test=dip2 (+lost_byte_frames), status rule checker
   * - E64
     - A status frame loses a middle or its last byte. The far end finds
       the frame bad only at the next status byte, up to 18 lane cycles
       later in the reviewer's case and a whole burst of MaxBurst1 blocks
       in general, and the 32 lane cycles first planned for this side of
       the loop left 8 to spare. A region reached 17 blocks of 16.
     - serious
     - Fixed. A generation's time includes the wait for the next status
       byte: ceil((LOOPMAX + 52) / 4) + MaxBurst1 clk_qtr cycles, 340 lane
       cycles at the reset values.
     - status engine unit test (generation times), test=credit
   * - E65
     - The reviewer's model with an idealized far end gave first windows
       under 2,900 Mb/s at most of 40 start times once the far end starts
       its load, because frames of 132 lane cycles grant each channel only
       every second or third frame while its standing grant and two
       generations still count.
     - serious
     - Not seen in the testbench, whose far end and frames differ from the
       model. The figures of the testbench are in run 49.
     - scripts/start_times.py on the five workloads; run 49
   * - E66
     - With LOOPMAX above 444 (at MaxBurst1 = 8) and frames of 132 lane
       cycles, all four generations still run at every replacement, so the
       newest keeps taking replaced grants and restarting. In the model,
       with the first planned time of LOOPMAX + 32, grants retired up to
       764 lane cycles after their replacement at LOOPMAX 600 instead of
       632, and the rate fell to 2,785 to 2,907 Mb/s at LOOPMAX 800 to
       1,000.
     - minor
     - None. The merge is safe, and the interface document and integration
       notes state when it happens and that a large LOOPMAX lowers the rate.
     - status engine unit test (fifth replacement)
   * - E67
     - The plan defined LOOPMAX twice, the first time from a status byte to
       the last block that it grants, which includes up to two frames.
     - minor
     - Fixed. The plan, interface document and integration notes define it
       once, from a frame's last byte to the last block sent on a credit
       that the frame replaced.
     - documents
   * - E68
     - The plan's budget of 32 lane cycles for this side of the loop took
       18 from pins to fill count, which the receive latency table does not
       give, and did not say from which event the time runs.
     - minor
     - Fixed. The time runs from the clk_qtr edge after the last byte goes
       into its status marker, and the plan's table takes the receive
       latency, 24 lane cycles, for pins to arrival count.
     - status engine unit test
   * - E69
     - rst_n returns LOOPMAX to 256. With a longer loop, a reset of this
       block alone lets the far end's blocks on old credits arrive after
       their generation is dropped.
     - minor
     - None. The integration notes already ask for the far end's
       tx_enable to be cleared before this block is reset alone with
       settings other than the reset values (E10).
     - integration notes, Resets
   * - E70
     - Calendars rewritten on the two ends one frame apart carry a status
       into another channel's region.
     - minor
     - Not new with this rule (E10). Rewrite calendars with the far end's
       tx_enable at 0.
     - integration notes, Resets
   * - E71
     - Three mutants of status_sender survive sign-off's testbench runs: a
       channel's replaced-grant counts left without reset (channels 3 and
       9), and channel 0's take-off from a generation with one bit stuck at
       1. Without the reset, stale counts stay in the generations, but the
       reset count holds the channel SATISFIED at least as long and the
       stale counts shift out within four frames. The stuck bit makes a
       take-off from a generation of channel 0 miss or overshoot by two,
       which the checker's bounds on the counts absorb.
     - minor
     - Open. The status engine's unit test compares every channel's total
       with its model at every edge, and was not run on these mutants.
       Registers start at 0 in the two-state simulators, so a missing reset
       shows only in the four-state run of the final netlist.
     - none (mutants 99, 102 and 103 of run 50's mutants check)

Faults found after release 2.1
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E72
     - A packet's 8-word burst, then a zero-word burst whose payload
       control word ends the packet, then a payload control word that
       fails DIP-4 on word 1 of the next lane cycle. The marker on word 0
       gives the held close its fourth word and writes it alone, and the
       failing control word then holds an empty close that carries its
       failure, which cancelled the entry written at word 0. The packet
       lost its last word and its end, and ended with err at its channel's
       next burst. The same held with one or two zero-word pairs, pads
       after the packet's burst, and the packet left open. The fault came
       with the write of a close alone, which release 2.0 added.
     - serious
     - Fixed in release 2.2. A control word that fails after a close
       written at an earlier word of its lane cycle keeps that entry, puts
       its failure into it, and holds nothing (microarchitecture document,
       Close written alone). No other step of rx_word clears an entry
       written at an earlier word of the same lane cycle.
     - test=dip4_burst (fourth phase, 96 groups)
