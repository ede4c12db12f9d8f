Run 16: whole sign-off of the landed layout
===========================================

This run took commit 8a05e0c from a clean checkout to GDS (``make final
NUM_CORES=8``), ran the whole sign-off with ``--record``, which wrote
``runs/signoff.csv``, and the project's own checks of the final layout
(``make -k final-floorplan final-scan-flush final-four-state final-clocks``).
Against run 13 it drives each scan output port through a buf_4 after the
kept scan-out gate. The lock check passes when it runs from the project's
own checkout (``signoff run --only lock``); the build checkout has no locked
files beside it, so the whole run printed it as not applicable.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 4758 s
   PASS  crossings    6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4345 s
   PASS  lvs          10 of 10 items passed
   OPEN  goals        1 of 3 items passed
   SIGNOFF OPEN kotka_spi4 (not signed off): 27 passed; open: goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func setup, hold
     - +0.115, +0.475
     - +3.145, +0.234
     - +3.904, +0.126
   * - shift setup, hold
     - +13.640, +0.250
     - +15.759, +0.174
     - +16.759, +0.107

No endpoint misses in any mode or corner, so every TNS is 0. Other figures:
57,601 cells after synthesis, 78,057 placed cells and 869,987 um2 of cell
area, 51.05% utilization, 4,862 mm of signal wire, 0 router and DRC markers,
91.6 mW at the workload and 0.033% static drop, coverage 96.9% of lines and
94.2% of branches, and 27 of 30 and 14 of 20 mutants caught. Global route
ended 89 tracks over the adjusted capacity on 88 gcell edges, none short of
tracks.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``check_floorplan.py`` on the final DEF)
     - pass: 51.0% utilization (cells, taps and macros), aspect 1.599:1, macros, halos, pins, layers, eight chains
   * - Scan flush of the final netlist
     - pass: eight chains, 15,693 flops, 7,776 shift cycles
   * - Four-state reset of the final netlist
     - pass: no control output unknown after reset
   * - Clocks at ss (extracted)
     - fail: insertion lane 5.75, half 6.12, qtr 5.84, SRAM pins 6.09 ns; skew lane 0.09, half 0.38, qtr 0.19, SRAM to half 0.36, lane to half 0.37, lane to qtr 0.14 ns
   * - Clocks at ff (extracted)
     - pass: insertion 2.05, 2.18, 2.05, 2.16 ns; skew 0.03, 0.15, 0.07, 0.13, 0.13, 0.05 ns
   * - Clocks at tt (extracted)
     - pass: insertion 3.12, 3.34, 3.14, 3.30 ns; worst clock-pin slew 0.131 ns
   * - Hold buffers
     - pass: 1,110 cells, 0.67% of cell area

Each own check was also seen to fail: the clock report's hold-buffer figure
with its limit set to 0.5% (``CLOCK_HOLD_AREA_PCT=0.5``), the scan flush on
a copy of the netlist with one flop's scan enable tied low, the floorplan
check on a DEF with one signal wire moved to met5, and the scan traces on
run 12's netlist with a rewritten scan-out gate. The four-state check was
seen to fail in run 03.

The layout picture shows part of the transmit-side logic in the strip south
of the transmit SRAM row, where placement put it once the calendars were
padded; its nets cross the row through the channels. Timing is met, and the
floorplan check does not judge where standard cells sit, so this is listed
as open rather than as a miss.
