Run 51: release 2.2, a mend of rx_word, make signoff, --record and --release
============================================================================

Release 2.2 is release 2.1 with one mend of rx_word (design review E72)
and one more step in the routed ECO. Every step below ran on one machine of
15 cores on 2026-12-23, from the commits that it names.

The fault
---------

A packet P's burst on channel c, zero-word bursts right after it, and then
a payload control word that fails DIP-4. rx_word counts the words that
belong to P's held close, and writes the close alone once four belong to
it. Where the marker that gives the fourth word is word 0 of a lane cycle
and the failing control word is word 1 of the same cycle, the marker wrote
the close (P's last word, and eop if P's burst had ended it), and the
failing control word then found no close held. It took the branch that
holds an empty close carrying its failure, and the hold that follows
cleared data_valid_now and close_now, which cancelled the entry that word 0
had written. P lost its last word. The empty close, written at the next
control word, ended P with err, by an error word once P's first word had
left.

The mend keeps an entry that an earlier word of the lane cycle wrote: a
failing control word after a close written in the same cycle puts its
failure into that entry (dip4_fail_now) and holds nothing, as a failing
control word that writes a held close does (commit cdce508). No other step
of rx_word clears the entry fields after an earlier word of the same cycle
has set them: the other two terms of the hold need a burst open at the start
of the cycle or a close still held, and neither can follow a close written
alone at the cycle's word 0, whose word 1 is then a control word.

Test
----

The fourth phase of test=dip4_burst (commit 39a0da6, stream from
``tests/cases/make_cases.py``) sends 96 groups: P's burst of 6, 7 or 8
words ending P, or of 8 words leaving it open; one to three zero-word pairs
on P's channel without and with sop, channel 12 with sop, channel 31
without and channel 40 with sop; a pad or none; the failing payload control
word with sop on channel 12 and its 8 dropped words; an idle pair; and a
16-byte packet Q with sop on P's channel. The groups cover both words and
both clk_half phases of the failing pair, 24 each. By the count of words
that rx_word keeps for a held close, 8 of them put the failing control word
right after the marker that writes P's close alone.

Bench binaries built with Verilator from the testbench of 39a0da6:

.. list-table::
   :header-rows: 1

   * - RTL
     - test=dip4_burst
   * - release 2.1 (22b6c54)
     - BENCH FAIL, 84 errors (60 printed); P's last words replaced by error
       words on channels 5, 9 and 20, RX_MISSING_EOP 31 against the
       model's 25; DIP4_ERRORS 1,117 and SPACING_ERRORS 507 as the model
   * - release 2.2 (cdce508)
     - BENCH PASS; counts by word and clk_half phase 24, 24, 24, 24

``+bench_fault=zero_groups`` on the release 2.2 build gave the four phase
count errors for word 1 and no other. ``make bench`` of the release 2.2
build (cdce508) passed every run but test=workload_full_tx (2,892 Mb/s, the
listed miss): latency 12, one channel 308, workload 2,903 and 2,914 Mb/s.
The receive path unit test passed 15 of 15 (worst latency 11.0 clk_half
cycles, zero-word bound 11.5) and the receive front end unit test passed.
Commit 0a3c9c3 then made the three phase checks one task. A build of its
testbench gave test=dip4_burst BENCH PASS with the same printed counts, and
``+bench_fault=zero_groups`` the same four errors and no other.

Rates over 40 load start times (``scripts/start_times.py``, 4 jobs,
``+later_windows=2``, the release 2.2 build of cdce508), first window: short
transmit bursts 2,912 to 2,918 Mb/s (0 under 2,900), spaced packets 2,913 to
2,917 (0), this side idle 2,898 to 2,916 (1), full transmit load 2,892 to
2,917 (3; BENCH FAIL at starts 0, 185 and 1,443), workload received 2,901
to 2,915 (0) and sent 2,890 to 2,906 (1); every run 2,909 Mb/s or more over
the two later windows. These are run 49's figures to the Mb/s.

Layout
------

The layout was built again from the mended RTL with ``make final
NUM_CORES=8`` on the frozen outline with release 2.1's scripts.
``signoff run --only timing,electrical`` on it failed electrical: 24 clock
gate SCE pins of the receive calendar at 0.770 to 0.773 ns at ss against
0.75, in both modes, all on net377, an inv_16 that drives the scan enables
of 49 sdlclkp_4 and one buf_2, spread over 430 um west of it. The routed ECO (commit
966a973) now finds every signal net whose extracted slew at ss exceeds
ECO_SLEW_SPLIT = 0.70 ns and puts a buf_8 at the centre of the half of its
loads furthest from the driver, releasing the clock gates' dont_touch for
the edit. On this layout the ECO's own extraction gave net377 0.789 ns,
split 25 of 50 loads, and net26557 0.709 ns, one load, reported and not
split. The check then passed 19 of 19 items, and the project's clock report
passed at ss, tt and ff on that run's parasitics.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a
clean clone of commit 0a3c9c3 with the locked limits beside it ran from
04:00 to 05:20 UTC (4,805 s; the DRC deck alone took 4,021 s, while the
start time runs above and a bench build ran beside it):

::

   SIGNOFF PASS kotka_spi4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Clock report at ss_100C_1v60: PASS, 15 figures meet their targets
   Clock report at ff_n40C_1v95: PASS, 14 figures meet their targets
   Clock report at tt_025C_1v80: PASS, 15 figures meet their targets
   Clocks: PASS
   Scan flush: shift passed
   Views check: PASS
   make signoff: PASS

The floorplan check gave 53.6% routed utilization (47 to 54% allowed). The
scan flush shifted 7,828 cycles through 8 chains of 223 to 2,594 flops. The
four-state run reset the final netlist from the unknown state with 0
failures in 400 lane cycles and read ID over the ring (0x4B530020). The
record check wrote its figures into the checkout's ``runs/signoff.csv``,
committed as release 2.2's rows. Right after, on the same checkout,
``signoff run signoff/kotka_spi4.toml --release`` ran from 05:22 to 06:45
UTC and ended ``SIGNOFF PASS kotka_spi4: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with record 32 of 32 against those rows.
Release 2.2 is signed off at this run and commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 50)
     - Release 2.2 (run 51)
   * - Synthesized cells
     - 67,098
     - 67,178
   * - Cell area
     - 1,015,705 um2
     - 1,032,106 um2
   * - Setup slack at ss, func
     - +0.356 ns
     - +0.604 ns
   * - Hold slack at ff, func and shift
     - +0.137 and +0.095 ns
     - +0.144 and +0.025 ns
   * - clk_half skew at ss
     - 0.474 ns
     - 0.416 ns
   * - clk_lane to clk_half skew at exchanging registers, ss
     - 0.558 ns
     - 0.509 ns
   * - Global route overflow
     - 15 tracks on 15 edges
     - 98 tracks on 95 edges
   * - Power, IR drop on VDD
     - 107.1 mW, 0.335%
     - 111.8 mW, 0.342%
   * - Mutants, general and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Payload rate in sign-off's workload, sent and received
     - 2,903 and 2,914 Mb/s
     - 2,903 and 2,914 Mb/s

The shift hold slack at ff, +0.025 ns, is on ring_in_start to the ring
node's pass register, a port path. The power rose by 4.7 mW, of which 4.6
mW in the clock network (30.1 against 25.5 mW); the cause was not traced.
The survivors of the mutants check are those of run 50 (20, 90, 99, 102,
103).

Global route (K5). The first global route ended with 98 tracks over the
adjusted capacity on 95 gcell edges, none short of tracks, and 69 on 69
after the repairs that follow it. The congestion report's 92 boxes lie in
the middle band between x = 428 and 3,008 um and y = 676 and 1,159 um, 85
of them horizontal, most in a few gcell columns (16 at x = 897 um, 10 at
1,138 um, 9 at 925 um, 6 at 1,249 um), and their nets are mostly entries of
the receive and transmit calendars and clock gate nets. The placement of
the band moved with the new netlist. No fix was tried. The router ends
with 0 violations, and the deck is clean.

After the sign-off. Commit 7660e73 corrected a comment of ``flow/eco.tcl``,
and commit 1340ed2 gave it one procedure each for an instance pin's timer
pin and the diode test and walked a slow net's far loads once; ``make final
NUM_CORES=8`` rebuilt the ECO database and final DEF byte-identical to this
run's (eco.odb sha256 512a156c..., final.def abffa08b...). Commit 74853e7
gave the reference model one function for the pads of rule A; the directed
cases written from it are byte-identical to the committed ones.

CI. ``.ci/run`` on a clean clone of commit 922013d, with HOME pointing
nowhere, passed 6 of 6 steps in 1,238 s (06:10 to 06:31 UTC), while the
--release run above ran beside it.

Not run: release 2.0's RTL with the new stream, the whole ``make bench``
with the build of 0a3c9c3 (sign-off's bench check ran its list), and a
trial against the global route overflow.
