Run 48: release 2.0, make signoff, --record and --release
===========================================================

A clean clone of c7ae181, release 2.0's RTL with the mends of the transmit
burst split, the receive ends with err, the ring copy, the lane's comma and
the held close, the layout scripts of runs 46 and 47, and sign-off's feed
points at the strap ends, with the locked limits beside it and ``build``
linked outside the checkout, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` from 17:29 to 18:11 UTC (2,535 s). It built the
layout from the RTL, ran the sign-off command, the project's checks of the
final layout and the views. Its synthesis netlist and final DEF are
identical to those of the trial layout of commit 36ff774 (md5 of the DEF
a0afe4e0...). The last lines:

::

   SIGNOFF PASS kotka_spi4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Clock report at ff_n40C_1v95: PASS, 14 figures meet their targets
   Clocks: PASS
   All floorplan checks passed
   Scan flush: shift passed
   Views check: PASS
   make signoff: PASS

Release 2.0 is signed off at this run and commit. The record check wrote its
30 figures into the checkout's ``runs/signoff.csv``, which is committed
after c7ae181 as release 2.0's rows. Right after, on the same checkout,
``signoff run signoff/kotka_spi4.toml --release`` ran from 18:16 UTC:
``SIGNOFF PASS
kotka_spi4: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
record 32 of 32 against those rows (2,174 s, to 18:53 UTC).

The four-state run reset the final netlist from the unknown state with 0
failures in 400 lane cycles, read ID over the ring (0x4B530020), and saw the
first alignment cycle 4 lane cycles after the release of rst_n. The scan
flush shifted 7,828 cycles through 8 chains of 223 to 2,594 flops. The
floorplan check gave 53.0% routed utilization (47 to 54% allowed) and
every pin on its side. Sign-off's twelve testbench runs took 31.6 s of
simulation in its bench check, against 40 s.

The mutants check caught 28 of 30 (93.3%) and 17 of 20 (85.0%). Survivors:
9, 96 and 98 in the receive buffer's error word count and arbiter, which
the errors run's new groups on channels 0, 8 and 16 catch since commit
21f9d10 (sign-off's mutants check in the CI run of f4304d7: 29 of 30 and 19
of 20 caught); 91, rx_word's held close on a lock loss (design review E62); and
20, u_status_engine.locked, as before.

Before and after
----------------

Release 1.2 is run 40's layout (rebuilt unchanged in run 41); release 2.0 is
this run's. Setup is WNS; TNS was 0 in both.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Synthesized cells, placed cells
     - 61,479 (patched RTL), 81,663 (run 41)
     - 64,340, 88,342
   * - Cell area, utilization routed
     - 951,909 um2, 52.4%
     - 990,182 um2, 53.0%
   * - Setup WNS func at ss, tt, ff
     - +0.369, +3.327, +3.940 ns
     - +0.274, +3.282, +4.474 ns
   * - Hold WNS func at ss, tt, ff
     - +0.512, +0.254, +0.132 ns
     - +0.566, +0.249, +0.134 ns
   * - Setup WNS shift at ss, tt, ff
     - +13.770, +15.789, +16.793 ns
     - +13.947, +15.967, +16.927 ns
   * - Hold WNS shift at ss, tt, ff
     - +0.381, +0.129, +0.056 ns
     - +0.565, +0.144, +0.047 ns
   * - Insertion at ss: lane, half, qtr, SRAM
     - 3.489, 3.860, 3.759, 3.844 ns
     - 3.271, 3.723, 3.525, 3.615 ns
   * - Insertion at ff: lane, half, qtr, SRAM
     - 1.313, 1.480, 1.412, 1.454 ns
     - 1.230, 1.383, 1.326, 1.366 ns
   * - Skew at ss: within lane, half, qtr; SRAM to half; lane to half, lane
       to qtr
     - 0.173, 0.461, 0.258; 0.462; 0.418, 0.347 ns
     - 0.143, 0.533, 0.278; 0.426; 0.476, 0.325 ns
   * - Skew at ff: within lane, half, qtr; SRAM to half; lane to half, lane
       to qtr
     - 0.066, 0.209, 0.105; 0.199; 0.174, 0.126 ns
     - 0.049, 0.174, 0.125; 0.157; 0.190, 0.121 ns
   * - Clock net slew at ss, clock pin slew at tt
     - 0.418, 0.142 ns
     - 0.441, 0.123 ns
   * - Hold buffers
     - 0.13% of cell area
     - 1.05% (2,510 cells, shift hold repaired with 0.2 ns)
   * - Global route overflow
     - 14 tracks on 14 edges (release 1.1)
     - 5 tracks on 5 edges
   * - Detailed route and DRC deck, LVS
     - 0 and 0, 10 of 10
     - 0 and 0, 10 of 10
   * - Power; IR drop
     - 105.74 mW; 0.033%, fed along the met5 straps
     - 109.41 mW; 0.358% (6.45 mV), fed at the strap ends
   * - Receive latency in the testbench
     - 10 (a count two lane cycles short, E57)
     - 12, with the plan's worst streams
   * - Workload sent and received, sign-off's start
     - 2,902 and 2,910 Mb/s
     - 2,901 and 2,910 Mb/s

The rates over 40 load start times are run 45's, on the RTL of 62fefa2; the
RTL mends of this release leave the sign-off workload's figures as they
were. The IR drops of the two releases are measured differently. Fed along
the whole straps, run 44's layout of release 2.0's earlier RTL gave 0.60 mV
like release 1.2's; fed at the strap ends, the same layout gave 6.45 mV
(run 46), so the change is in the measurement, not the grid.
