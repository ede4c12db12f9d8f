Run 40: release 1.2, functional ECO on release 1.1's layout
===========================================================

Release 1.2 mends one fault of release 1.1: a one-word burst followed by one
idle pair whose control word fails DIP-4, repeated every three lane cycles
within rules A and B, wrote two write FIFO entries a round where the write
side retires one and a half, so the FIFO overflowed and lost words, the open
of a later packet among them (microarchitecture document, Entry rate). The
change to rx_word is ``eco/10-rx_word-hold-failures.patch`` and its tests
are ``eco/20-tests.patch``; release 1.1's RTL and scripts are unchanged, and
the ECO is a scripted stage on release 1.1's routed database
(``mk/functional_eco.mk``).

What ran
--------

Each checkout below was a clean clone of the commit named, with the locked
limits beside it, on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - What ran
     - Result
   * - ff6d08b
     - ``make signoff-eco NUM_CORES=8 SIGNOFF_JOBS=8
       ECO_SIGNOFF_ARGS=--record``: release 1.1's layout from the RTL, the
       patched tree, the ECO, ``signoff run signoff/kotka_spi4_eco.toml
       --record``, the project's checks on the ECO's layout and the views
     - SIGNOFF FAIL, 29 passed, failed: goals (cells_added 259, at most
       250); record N/A (figures written); the project's checks and the
       views passed; ``make signoff-eco: FAIL``
   * - ff6d08b
     - ``signoff run signoff/kotka_spi4.toml --only
       parasitics,slack,placement,routing,power,ir`` and the clock report
       (``make final-clocks``) on the rebuilt release 1.1 layout, for the
       table below
     - SIGNOFF PARTIAL, 6 of 6 passed; the clock report passed at ss, tt
       and ff
   * - 3b82429
     - the bound of cells added raised to 300 with the ECO's plan (plan
       document, Release 1.2 ECO); ``make signoff-eco NUM_CORES=8
       SIGNOFF_JOBS=8 ECO_SIGNOFF_ARGS=--record`` from the RTL
     - SIGNOFF PASS, 30 passed (goals 10 of 10), record N/A (30 figures
       written to runs/signoff.csv); clock report, floorplan check, scan
       flush, four-state run and views check passed; ``make signoff-eco:
       PASS`` (6,218 s in all, 13.5 GB at most)
   * - 3b82429
     - ``signoff run signoff/kotka_spi4_eco.toml -j 8 --release`` on the
       same checkout, started when the record run had ended
     - SIGNOFF PASS, 31 passed, the record check 32 of 32 against the rows
       of the record run (4,970 s); its first eight minutes shared the
       machine with the record run's own checks and views

The release run of ff6d08b that followed the first record run was stopped
after a few minutes, since its goals were those that had just failed. The
first 25 minutes of the first run shared the machine with a CI dry run of
.ci/run on a clean clone of ff6d08b (6 of 6 steps passed, 1,397 s) and with
the partial run of release 1.1.

A CI dry run of .ci/run on a clean clone of 95fcbfc, the last commit of
this record's figures and documents, with an empty build cache and alone on
the machine, passed 6 of 6 steps in 1,125 s.

Release 1.1's layout came out the same in both checkouts as in run 39 (final
netlist md5 de9ea414...). ``make signoff`` of both configurations in one go
was not run at these commits: its first half, the sign-off of release 1.1's
layout, is run 39, and the partial run above gave the same figures as run 38
(setup +0.372 ns at ss, hold +0.056 ns in shift at ff, 949,622 um2, 105.55
mW).

The tests on release 1.1's RTL
------------------------------

The tests of release 1.2 fail on release 1.1's RTL, which is why the RTL
changes. They were run again in copies of commit ff6d08b's tree, one with
the test patch alone (release 1.1's RTL) and one with both patches. From
``make bench-one RUN=test=dip4_burst`` on release 1.1's RTL (the
SPACING_ERRORS mismatch is counted after the 60th error and not printed):

::

   48235288 BENCH ERROR client RX mismatch: got ch 3 sop 0 eop 0 vbytes 0 err 0 data d941a7a8739b4d0d, expected ch 3 sop 0 eop 1 vbytes 2 err 1 data 128b000000000000 (error word) (data not checked)
   99678700 DIP4_ERRORS 1020
   100878700 SPACING_ERRORS 154
   channel 3: 33 words left, next ch 3 sop 1 eop 1 vbytes 2 err 1, credit 0, client TX blocks not yet on the line 0
   short rounds by pair word and clk_half phase: word 0 79 and 81, word 1 80 and 80
   errors 66, client TX words 0, client RX words 309, transmit bursts 0
   BENCH FAIL

The model gives SPACING_ERRORS 0 and DIP4_ERRORS 1,020. The 154 spacing
errors are counted at the write FIFO's overflows, as the notes of the test
patch in tb/README.rst record.

The receive path unit test (``tests/unit/rx_path/run.sh 32 1``) on release
1.1's RTL, the first failure of case 7 and the summary lines of cases 7 and
8:

::

   case 7: 320 rounds of a one-word packet and an idle pair that fails DIP-4 on 5 channels, then good packets
             1066829592 FAIL channel 8 got header 0235 data d900000000000000, expected header 0235 data 7239000000000000
     part 3: 320 rounds sent, 169 words taken, FIFO peak 4, 149 overflow events
     320 DIP-4 failures, 244 words taken of 409 sent, 66 of 79 words of the good packets
     FIFO peak 4 of 4, 155 overflow events
     case 7, a failing idle pair after every one-word burst: FAILED
   case 8: 6000 pairs of random legal mixes with DIP-4 failures on 8 channels
     2624 DIP-4 failures, 227 missing sop, 19 missing eop, 2487 words taken
     FIFO peak 4 of 4, 93 overflow events
     case 8, random mix with DIP-4 failures: FAILED
     26 of 48 runs failed
     case 10, zero-word bursts back to back: FAILED
   10 passed, 3 failed
   FAIL rx_path with 2634 errors

The same test on the patched RTL:

::

   case 7: 320 rounds of a one-word packet and an idle pair that fails DIP-4 on 5 channels, then good packets
     320 DIP-4 failures, 409 words taken of 409 sent, 79 of 79 words of the good packets
     FIFO peak 2 of 4, 0 overflow events
     case 7, a failing idle pair after every one-word burst: passed
   case 8: 6000 pairs of random legal mixes with DIP-4 failures on 8 channels
     2624 DIP-4 failures, 227 missing sop, 19 missing eop, 2580 words taken
     FIFO peak 2 of 4, 0 overflow events
     case 8, random mix with DIP-4 failures: passed
     case 9, lock loss after a failing idle pair: passed
     26 of 48 runs failed
             1341030512 FAIL case 10, 6 zero-word pairs on word 0, clk_half phase 0: 2 words of the good packet arrived on channel 6
     case 10, zero-word bursts back to back: FAILED
   12 passed, 1 failed
   FAIL rx_path with 84 errors

In sign-off, the bench check ran the patched testbench on the patched RTL
and passed all twelve runs of its list, dip4_burst with its second phase
among them (17 of 17 items).

Case 10 (zero-word bursts back to back) fails on both releases; it is
design review E26's listed miss and stays in the test.

The fix
-------

The write side retires one entry per clk_half cycle. In release 1.1 the
worst legal stream wrote 4/3 entries per clk_half cycle (a one-word burst
and one failed idle pair, two entries in 1.5 cycles), so no depth would do:
the FIFO gains half an entry a round for as long as the stream lasts. In
release 1.2 a failed control word holds its close and its failure until the
next control word, as a good idle one already did, so each control word
writes at most one entry and the k-th entry of a stream comes no earlier
than word 4k + 1: at most one entry per clk_half cycle, with at most two
waiting, within the FIFO's four (microarchitecture document, Entry rate).
Zero-word bursts are outside that bound (design review E26 and E40, open).
The change adds no register.

The ECO, step by step
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - What it did (first run, ff6d08b; the second gave the same DEF)
   * - patch
     - the patched RTL synthesized with the release's script (61,487 cells in
       its log, 16,165 registers); 76 next states of rx_word's registers changed and
       no output port; 64 mended by a hold multiplexer, 2 by rewiring the
       old gate; 64 registers that gained an enable keep their old names;
       the patched next states of 218 registers proved equal to the new
       netlist after four counterexamples joined the 65,536 random
       patterns: 188 cells and 188 nets added, 78 inputs rewired, 41 cells
       and their nets removed (the except list of the configuration)
   * - edits and placement
     - 186 new cells from drive 0 or 1 to 2 or 4; slew repair with a 50%
       margin on the 395 nets with a new pin: 69 buffers on 66 nets, 28 new
       cells resized; setup repair of the new logic, derated 1.3, with 0.3
       ns of margin: 2 buffers, 57 new cells resized; 29 new cells sized up
       after it; 259 cells legalized in five rounds that keep them off the
       clock wiring, 81,404 start cells locked: 0 start cells moved, 0
       resized
   * - routing
     - 604 nets with a changed pin and 751 nets within 1.5 um of a new
       cell freed, 1,251 routed around 81,350 held nets (clock nets always
       held); global route 46 tracks over the adjusted capacity on 44 gcell
       edges, all with free tracks, with the held wiring counted as
       blockage; one antenna jumper. The router's own count in that
       session, 12,477, is 12,455 off-grid marks on the held wiring, which
       it reads as special wiring, and 22 met1 spacing marks; the check of
       the spliced layout below finds none
   * - finish
     - the routes spliced into the released DEF; check_drc 0 violations,
       check_antennas 0; on the ECO's own extraction, worst setup slack
       +0.317 ns at the slow corner and worst hold slack +0.129 ns at the
       fast one, in the flow's constraints; 0 slew and 0
       capacitance violations; every supply pin on its net; the flow's
       finishing and GDS merge
   * - comparison
     - 82,640 nets before, 82,858 after: 259 added, 41 removed, 340
       rerouted, 82,259 unchanged (``scripts/eco/compare_routes.py``)

.. image:: ../doc/images/eco_region.png
   :alt: The ECO's region of the routed layout with the 259 new cells as white squares

The ECO's region (x = 690 to 1,030 um, y = 1,010 to 1,320 um) drawn from the
GDS of 3b82429 with the new cells marked: 258 of the 259 stand in it, and one
slew buffer (load_slew27660) at x = 2,085 um, y = 835 um.

Sign-off counts 259 cells added, 41 removed, 0 moved, 0 resized and 640
nets rerouted (added, removed and rerouted nets together), against the
goals 300, 60, 0, 0 and 700. The frozen check found 0 changes of ports,
pins, pin order, outline, clock tree and placement, with the 41 removed
cells excepted.

Before and after
----------------

Release 1.1's column is the partial run of its rebuilt layout above, and its
router overflow the last global route of its flow; its DRC deck count (0)
and synthesized cells (61,427) come from run 39. Release 1.2's column is
the sign-off run of 3b82429 and its clock report, and its overflow the
ECO's routing session. Made by ``scripts/eco/before_after.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells added
     - -
     - 259
   * - cells removed
     - -
     - 41
   * - cells resized
     - -
     - 0
   * - cells moved
     - -
     - 0
   * - nets rerouted
     - -
     - 640
   * - setup slack, func, ss (ns)
     - +0.372
     - +0.369
   * - setup slack, func, tt (ns)
     - +3.328
     - +3.327
   * - setup slack, func, ff (ns)
     - +3.940
     - +3.940
   * - hold slack, func, ss (ns)
     - +0.512
     - +0.512
   * - hold slack, func, tt (ns)
     - +0.253
     - +0.254
   * - hold slack, func, ff (ns)
     - +0.133
     - +0.132
   * - setup slack, shift, ss (ns)
     - +13.770
     - +13.770
   * - setup slack, shift, tt (ns)
     - +15.789
     - +15.789
   * - setup slack, shift, ff (ns)
     - +16.793
     - +16.793
   * - hold slack, shift, ss (ns)
     - +0.380
     - +0.381
   * - hold slack, shift, tt (ns)
     - +0.129
     - +0.129
   * - hold slack, shift, ff (ns)
     - +0.056
     - +0.056
   * - clk_lane insertion delay, max, ss (ns)
     - 3.489
     - 3.489
   * - clk_lane insertion delay, max, tt (ns)
     - 1.953
     - 1.953
   * - clk_lane insertion delay, max, ff (ns)
     - 1.313
     - 1.313
   * - clk_half insertion delay, max, ss (ns)
     - 3.860
     - 3.860
   * - clk_half insertion delay, max, tt (ns)
     - 2.178
     - 2.178
   * - clk_half insertion delay, max, ff (ns)
     - 1.480
     - 1.480
   * - clk_qtr insertion delay, max, ss (ns)
     - 3.759
     - 3.759
   * - clk_qtr insertion delay, max, tt (ns)
     - 2.090
     - 2.090
   * - clk_qtr insertion delay, max, ff (ns)
     - 1.412
     - 1.412
   * - SRAM clock pin insertion delay, max, ss (ns)
     - 3.844
     - 3.844
   * - SRAM clock pin insertion delay, max, tt (ns)
     - 2.156
     - 2.156
   * - SRAM clock pin insertion delay, max, ff (ns)
     - 1.454
     - 1.454
   * - clk_lane skew within the domain, ss (ns)
     - 0.173
     - 0.173
   * - clk_lane skew within the domain, tt (ns)
     - 0.099
     - 0.099
   * - clk_lane skew within the domain, ff (ns)
     - 0.066
     - 0.066
   * - clk_half skew within the domain, ss (ns)
     - 0.461
     - 0.461
   * - clk_half skew within the domain, tt (ns)
     - 0.288
     - 0.288
   * - clk_half skew within the domain, ff (ns)
     - 0.209
     - 0.209
   * - clk_qtr skew within the domain, ss (ns)
     - 0.258
     - 0.258
   * - clk_qtr skew within the domain, tt (ns)
     - 0.135
     - 0.135
   * - clk_qtr skew within the domain, ff (ns)
     - 0.104
     - 0.105
   * - SRAM clock pins to clk_half registers skew, ss (ns)
     - 0.462
     - 0.462
   * - SRAM clock pins to clk_half registers skew, tt (ns)
     - 0.270
     - 0.270
   * - SRAM clock pins to clk_half registers skew, ff (ns)
     - 0.199
     - 0.199
   * - clk_lane to clk_half skew at exchanging registers, ss (ns)
     - 0.422
     - 0.418
   * - clk_lane to clk_half skew at exchanging registers, tt (ns)
     - 0.257
     - 0.255
   * - clk_lane to clk_half skew at exchanging registers, ff (ns)
     - 0.176
     - 0.174
   * - clk_lane to clk_qtr skew at exchanging registers, ss (ns)
     - 0.347
     - 0.347
   * - clk_lane to clk_qtr skew at exchanging registers, tt (ns)
     - 0.182
     - 0.182
   * - clk_lane to clk_qtr skew at exchanging registers, ff (ns)
     - 0.126
     - 0.126
   * - Clock net slew, ss (ns)
     - 0.418
     - 0.418
   * - Clock pin slew, tt (ns)
     - 0.142
     - 0.142
   * - Hold buffer area, ss (%)
     - 0.129
     - 0.129
   * - Hold buffer area, tt (%)
     - 0.129
     - 0.129
   * - Hold buffer area, ff (%)
     - 0.129
     - 0.129
   * - placed cells
     - 81445
     - 81663
   * - cell area (um2)
     - 949622
     - 951909
   * - wire length (um)
     - 5020507
     - 5032257
   * - router violations
     - 0
     - 0
   * - DRC deck markers
     - not in that run
     - 0
   * - power (mW)
     - 105.55
     - 105.74
   * - IR drop (%)
     - 0.0334
     - 0.0334
   * - synthesized cells
     - not in that run
     - 61479
   * - global route overflow
     - 14 tracks on 14 edges
     - 46 tracks on 44 edges

The clock trunk and trees are unchanged (frozen clock_tree, 0 changes), and
the clock report on the ECO's extracted parasitics gives every insertion
delay and both of its slew figures as before, to the picosecond, at ss, tt
and ff. Three
skews moved by at most 4 ps: clk_lane to clk_half at exchanging registers
0.422 to 0.418 ns at ss (0.257 to 0.255 at tt, 0.176 to 0.174 at ff), and
clk_qtr within the domain 0.104 to 0.105 ns at ff. The clock wires did not
move, but 116 of the clock nets at ff (118 at ss) carry more capacitance in
the ECO's SPEF, up to 5 fF more on a lane leaf net
(clknet_leaf_4_clock_tap_lane_band_2_registers_net, 27.5 to 32.6 fF at ff),
from new signal wires routed beside them; later lane arrivals at those
registers fit the lower lane-to-half skew. Whether the set of exchanging
register pairs changed was not checked.

The clock report gives the worst clock slew over all clocks. A timer session
outside the tree (both layouts, each with its sign-off SPEF, the functional
SDC of its views and propagated clocks) took the worst slew at the register
clock pins of each clock:

.. list-table:: Worst clock pin slew in ns, release 1.1 and release 1.2
   :header-rows: 1

   * - Clock (register clock pins)
     - ss
     - tt
     - ff
   * - clk_lane (1,387)
     - 0.154, 0.156
     - 0.097, 0.097
     - 0.072, 0.072
   * - clk_half (12,910)
     - 0.244, 0.244
     - 0.142, 0.142
     - 0.100, 0.100
   * - clk_qtr (1,690)
     - 0.182, 0.182
     - 0.107, 0.107
     - 0.077, 0.077
   * - clk_ring (194)
     - 0.104, 0.104
     - 0.065, 0.065
     - 0.049, 0.049

Only the lane registers' worst pin slew at ss moved, by 2 ps.

The project's checks on the ECO's layout
----------------------------------------

The floorplan check passed (52.4% routed utilization, every pin on its side,
eight scan chains of 194 to 2,579 flops on their trees), the scan flush of
the ECO's netlist passed (7,782 shift cycles), the four-state run passed
(400 lane cycles after reset, 0 failures), and the views check passed. The
timing models agree with flat timing of the ECO's layout within 7 ps on
every arc with the derates.

Last lines
----------

The record run of 3b82429:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4083 s
   PASS  drc          3 of 3 items passed, 4772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kotka_spi4_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff-eco: PASS

The release run of 3b82429:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4214 s
   PASS  drc          3 of 3 items passed, 4948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kotka_spi4_eco: 31 passed; not applicable: rebuilt, levels, faults

The first record run of ff6d08b:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4980 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        9 of 10 items passed, 0 s
           fail cells_added: 259 (at most 250)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kotka_spi4_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
   make signoff-eco: FAIL
