kotka-spi4 runs
===============

Each run below was made from the commit that it names, with the thread count
pinned. WNS and TNS are setup at ss_100C_1v60, hold at ff_n40C_1v95, in
functional mode unless the cell says otherwise; from run 09 on they are
sign-off's figures on extracted parasitics. Overflow is global route's, in
tracks over the capacity that the layer adjustments leave. DRC is the
router's count, and the deck's where it ran. A dash means the stage did not
produce the figure. ``runs/signoff.csv`` holds the main figures of run 51,
release 2.2's sign-off, as ``signoff run signoff/kotka_spi4.toml --record``
wrote them (rows kotka_spi4), and those of release 1.2 from run 40's ``signoff run
signoff/kotka_spi4_eco.toml --record`` (rows kotka_spi4_eco); the sign-off's
record check compares later runs with them. Runs 21 to 31 stopped at
global route, and their WNS and TNS are the flow's own figures on estimated
parasitics, after the clock tree and repair unless the cell says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 873f38e
     - synthesis
     - -3.45 (ideal, no repair)
     - -509
     - -
     - -
     - -
     - 579,636
     - 01-trial-synthesis.rst
   * - 02
     - 5b0cf4d
     - detailed placement
     - +0.62
     - 0
     - +0.10
     - -
     - -
     - 768,666
     - 02-placement.rst
   * - 03
     - 53f5254
     - detailed placement, scan flush, four-state
     - +0.87
     - 0
     - +0.07
     - -
     - -
     - 836,755
     - 03-scan-out-gate.rst
   * - 04
     - 05b3bf3
     - clock tree, timing repair
     - +0.201
     - 0
     - +0.150
     - -
     - -
     - -
     - 04-trial-clock-tree.rst
   * - 05
     - 5741489
     - testbench sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 05-testbench.rst
   * - 06
     - 87aa07e
     - detailed placement, equivalence, four-state
     - -1.12 (reset bound)
     - -1.12
     - +0.08
     - -
     - -
     - 844,599
     - 06-reset-bound.rst
   * - 07
     - 7692030
     - clock tree, timing repair, functional sign-off
     - +0.050
     - 0
     - +0.150
     - -
     - -
     - 862,246
     - 07-landing.rst
   * - 08
     - 8fff4bc, 4792743
     - functional sign-off (testbench and mutants)
     - -
     - -
     - -
     - -
     - -
     - -
     - 08-mutants.rst
   * - 09
     - 582e89a
     - GDS, sign-off of the layout checks
     - +0.057
     - 0
     - +0.132 (shift -1.020)
     - 1,261 tracks
     - 0
     - 867,267
     - 09-first-route.rst
   * - 10
     - 075a8bf
     - GDS, sign-off of the layout checks
     - +0.266
     - 0
     - +0.122 (shift -0.239)
     - 458 tracks
     - 0
     - 865,305
     - 10-reset-muxes.rst
   * - 11
     - 075a8bf and a trial status sender
     - testbench (trial, not committed)
     - -
     - -
     - -
     - -
     - -
     - -
     - 11-grant-expiry-trial.rst
   * - 12
     - 4f30a2b
     - whole sign-off
     - +0.246
     - 0
     - +0.133 (shift +0.022)
     - 390 tracks
     - 0, deck clean
     - 865,160
     - 12-first-whole-signoff.rst
   * - 13
     - e1d5fb8
     - whole sign-off, after freeze
     - +0.470
     - 0
     - +0.117 (shift +0.029)
     - 96 tracks
     - 0, deck clean
     - 874,573
     - 13-frozen-outline.rst
   * - 14
     - 582e89a, 075a8bf
     - clock tree trials
     - -
     - -
     - -
     - -
     - -
     - -
     - 14-clock-tree-trials.rst
   * - 15
     - 075a8bf to ae291e6
     - placement and global route trials
     - -
     - -
     - -
     - 52 to 15,869 tracks
     - -
     - -
     - 15-placement-trials.rst
   * - 16
     - 8a05e0c
     - whole sign-off, SIGNOFF OPEN (goals)
     - +0.115
     - 0
     - +0.126 (shift +0.107)
     - 89 tracks
     - 0, deck clean
     - 869,987
     - 16-landing.rst
   * - 17
     - 8e61389 and 11220e3, on the layout of run 16
     - hand-off views, view check, model comparison
     - -
     - -
     - -
     - -
     - -
     - -
     - 17-views.rst
   * - 18
     - 393161a, 1455491
     - clock tree, source path
     - +0.020
     - 0
     - +0.150
     - -
     - -
     - -
     - 18-clock-source-path.rst
   * - 19
     - a30a243, f019b26
     - clock tree, scripted trunk
     - +0.383
     - 0
     - +0.150
     - -
     - -
     - 904,242
     - 19-clock-trunk.rst
   * - 20
     - a30a243 and a trial RTL
     - clock tree, enable registers (trial, not committed)
     - +0.224
     - 0
     - +0.150
     - -
     - -
     - 926,396
     - 20-leaf-gate-trial.rst
   * - 21
     - 393161a and fences
     - placement, global route stopped
     - -15.77 (placement)
     - -20,440
     - -
     - stopped
     - -
     - -
     - 21-fenced-groups.rst
   * - 22
     - 393161a and channel fences
     - global route stopped
     - +0.030 (after tree)
     - 0
     - +0.150
     - stopped
     - -
     - -
     - 22-channel-fences.rst
   * - 23
     - 393161a and channel fences
     - global route
     - +0.037 (after tree)
     - 0
     - +0.150
     - 611 tracks
     - -
     - -
     - 23-tx-pointers.rst
   * - 24
     - 393161a and guides
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - 24-guide-regions.rst
   * - 25
     - 393161a and released guides
     - global route
     - +0.026 (after tree)
     - 0
     - +0.150
     - 1,138 tracks
     - -
     - -
     - 25-released-regions.rst
   * - 26
     - 393161a and released guides
     - global route
     - +0.307 (after tree)
     - 0
     - +0.150
     - 164 tracks
     - -
     - -
     - 26-run16-channels.rst
   * - 27
     - b0820da
     - global route
     - +0.286 (after tree)
     - 0
     - +0.149
     - 60 tracks
     - -
     - -
     - 27-data-path-groups.rst
   * - 28
     - b0820da and a lane guide
     - global route
     - +0.352 (after tree)
     - 0
     - +0.150
     - 170 tracks
     - -
     - -
     - 28-west-lanes.rst
   * - 29
     - 2e440e0
     - global route
     - +0.111 (after tree)
     - 0
     - +0.150
     - 3 tracks
     - -
     - -
     - 29-routability-target.rst
   * - 30
     - 158b0c5
     - global route
     - +0.036 (after tree)
     - 0
     - +0.150
     - 1 track
     - -
     - -
     - 30-routability-80.rst
   * - 31
     - dc49dc6
     - global route
     - +0.162 (after tree)
     - 0
     - +0.150
     - 1 track
     - -
     - -
     - 31-calendar-padding.rst
   * - 32
     - 2341a2c, b3adbaf
     - synthesis, testbench workload run
     - -3.22 (ideal, no repair)
     - -510
     - -
     - -
     - -
     - -
     - 32-grant-periods.rst
   * - 33
     - a3e4d55 with the trunk, 0831d68, a7cdfa4
     - GDS, sign-off of slack, clocks, electrical, routing and antenna
     - +0.262 (trunk)
     - 0
     - +0.061 (trunk)
     - 21 tracks
     - 0
     - -
     - 33-closing-rehearsals.rst
   * - 34
     - 42a7002 (views at a1ad72d)
     - whole sign-off, SIGNOFF PASS; clock report fails at ss
     - +0.091
     - 0
     - +0.130 (shift +0.089)
     - 21 tracks
     - 0, deck clean
     - 918,191
     - 34-closing-signoff.rst
   * - 35
     - 42a7002
     - release 1.0 (run 34)
     - -
     - -
     - -
     - -
     - -
     - -
     - 35-release-1.0.rst
   * - 36
     - b112939, bf34aba
     - synthesis, testbench one-sided workload run
     - -3.99 (ideal, no repair)
     - -633
     - -
     - -
     - -
     - -
     - 36-one-sided-workload.rst
   * - 37
     - e7fe598 to fbdce48
     - clock tree trials to global route; routed, sign-off of slack, clocks, electrical, routing, antenna, corners
     - +0.246 (bc6fbc6)
     - 0
     - +0.107 (bc6fbc6)
     - 20 tracks (bc6fbc6)
     - 0
     - -
     - 37-clock-trunk-clones.rst
   * - 38
     - 8c6e11d
     - make signoff --record, SIGNOFF PASS; release run, SIGNOFF FAIL on the record check alone; clock report passes
     - +0.372
     - 0
     - +0.133 (shift +0.056)
     - 14 tracks
     - 0, deck clean
     - 949,622
     - 38-release-1.1.rst
   * - 39
     - 14f90e9
     - make signoff from a clean checkout, release 1.1 signed off: SIGNOFF PASS, own checks pass
     - +0.372
     - 0
     - +0.133 (shift +0.056)
     - 14 tracks
     - 0, deck clean
     - 949,622
     - 39-release-1.1-signoff.rst
   * - 40
     - ff6d08b, 3b82429
     - release 1.2, functional ECO on release 1.1's layout: first record run SIGNOFF FAIL on the goal of cells added alone (259 against 250); at 3b82429 make signoff-eco --record SIGNOFF PASS with own checks passing, then --release SIGNOFF PASS (record 32 of 32)
     - +0.369
     - 0
     - +0.132 (shift +0.056)
     - 14 tracks (release 1.1); ECO session 46
     - 0, deck clean
     - 951,909
     - 40-release-1.2-eco.rst
   * - 41
     - 5145ebe
     - release 1.2, make signoff from a clean checkout, both configurations in one go: SIGNOFF PASS kotka_spi4 (30 passed) and kotka_spi4_eco (31 passed), own checks and views pass, make signoff: PASS
     - +0.369
     - 0
     - +0.132 (shift +0.056)
     - 14 tracks (release 1.1); ECO session 46
     - 0, deck clean
     - 951,909
     - 41-release-1.2-make-signoff.rst
   * - 42
     - ca8dcd0 to 51dbef7 (side branch)
     - status pacing trials for E22 in the testbench, three variants at seeds 1 to 5; none met every rate goal, none taken
     - -
     - -
     - -
     - -
     - -
     - -
     - 42-status-pacing-trials.rst
   * - 43
     - 04fcc00, 30c2467, f7fd352
     - release 2.0's layout from the RTL to the routed database and sign-off's parasitics: clock balance cap met every clock target on the first arrangement (lane 3.433 ns at ss); K5 attempt under the met4 straps (11 on 11, not taken); the final RTL turned the band over, and two clock trials on it failed
     - +0.333 (cap layout)
     - 0
     - -
     - 11 to 164 tracks over the trials
     - 0
     - -
     - 43-release-2.0-layout.rst
   * - 44
     - f7fd352
     - release 2.0, make signoff --record from a clean checkout: SIGNOFF FAIL (28 passed, electrical failed: two pins over the slew limit at ss); clock report fails at ss (lane 3.572, half 4.062 ns, SRAM to half skew 0.720 ns); views check fails on the moved pins; not signed off
     - +0.806
     - 0
     - +0.110 (shift +0.001)
     - 52 tracks on 46 edges
     - 0, deck clean
     - 953,623
     - 44-release-2.0-signoff.rst
   * - 45
     - 62fefa2 (RTL), e208d20 (testbench)
     - receive rates over 40 load start times in the testbench, and seven trials that retire replaced grants; the quickest met every rate but overflowed a region in the credit run, and one quarter window missed 3 of 200 first windows; none taken
     - -
     - -
     - -
     - -
     - -
     - -
     - 45-receive-rate.rst
   * - 46
     - 62fefa2 (RTL), 6c975ae, 83c1279
     - release 2.0's layout trials on run 44's RTL: row gate taps split by register count, balance cap 3.65 ns with the lane 0.15 ns ahead, pins held at the pin table, scan input wires split in the routed ECO, soft blockages at the SRAM row ends, early SRAM clock pins buffered from an extraction in the routed ECO; every clock target met at ss, tt and ff, no slew miss
     - +0.656 (83c1279)
     - 0
     - +0.088
     - 3 tracks on 3 edges (83c1279)
     - 0
     - -
     - 46-release-2.0-clock-taps.rst
   * - 47
     - 154e386
     - release 2.0's RTL fixes, make signoff --record from a clean checkout: SIGNOFF FAIL (25 passed; routing and drc on held pins off the manufacturing grid, antenna on the split scan input wires, shift hold at ff -0.037 ns); clock report, floorplan, scan flush and views pass; mended in 36ff774
     - +0.795
     - 0
     - -0.037 (shift, ff)
     - -
     - 86 (deck, pins)
     - 987,115
     - 47-release-2.0-first-make-signoff.rst
   * - 48
     - c7ae181
     - release 2.0, make signoff --record from a clean checkout: SIGNOFF PASS (29 passed), clock report PASS at ss, tt and ff (lane 3.271, half 3.723 ns at ss), floorplan, scan flush, four-state and views pass, make signoff: PASS; then --release SIGNOFF PASS (30 passed, record 32 of 32); signed off
     - +0.274
     - 0
     - +0.134 (shift +0.047)
     - 5 tracks on 5 edges
     - 0, deck clean
     - 990,182
     - 48-release-2.0-signoff.rst
   * - 49
     - 1f93576 (RTL and testbench), cfa91f8
     - receive status rule that retires a replaced grant a generation's time after the frame that replaced it: over 40 load start times the part-load runs receive 2,912 to 2,918 and 2,913 to 2,917 Mb/s (2,768 to 2,890 before), every run 2,909 or more over the two later windows; first windows under 2,900 at 1 (one-sided), 3 (full transmit load) and 1 (workload sent) start times; one channel 308 Mb/s
     - -
     - -
     - -
     - -
     - -
     - -
     - 49-receive-rate-replacement.rst
   * - 50
     - cfa91f8, 8ae13d9
     - release 2.1, make signoff --record from a clean checkout: cfa91f8 SIGNOFF PASS (29 passed) but the clock report failed at ss (clk_half skew 0.691, port registers 0.427 ns), mended by buffering early clock leaves in the routed ECO; 8ae13d9 SIGNOFF PASS (29 passed), clock report PASS at ss, tt and ff (half skew 0.474 ns at ss), floorplan, scan flush, four-state and views pass, make signoff: PASS; then --release SIGNOFF PASS (30 passed, record 32 of 32); signed off
     - +0.356
     - 0
     - +0.137 (shift +0.095)
     - 15 tracks on 15 edges
     - 0, deck clean
     - 1,015,705
     - 50-release-2.1-signoff.rst
   * - 51
     - 0a3c9c3
     - release 2.2, make signoff --record from a clean checkout: SIGNOFF PASS (29 passed), clock report PASS at ss, tt and ff (half skew 0.416 ns at ss), floorplan (53.6%), scan flush, four-state and views pass, make signoff: PASS; then --release SIGNOFF PASS (30 passed, record 32 of 32); signed off; dip4_burst's fourth phase fails on release 2.1's RTL (84 errors) and passes on 2.2's
     - +0.604
     - 0
     - +0.144 (shift +0.025)
     - 98 tracks on 95 edges
     - 0, deck clean
     - 1,032,106
     - 51-release-2.2-signoff.rst
