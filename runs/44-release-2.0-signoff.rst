Run 44: release 2.0, make signoff from a clean checkout
=========================================================

A clean clone of f7fd352, release 2.0's RTL with the clock balance cap of
run 43 and no patch in ``eco/``, with the locked limits beside it and
``build`` linked outside the checkout, ran ``make signoff NUM_CORES=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 21:58 to 23:21 UTC (4,954 s). It
built the layout from the RTL (about 9 minutes), ran the sign-off command,
the project's checks of the final layout and the views. The machine ran
other layouts and simulations beside it at 4 to 6 threads.

::

   SIGNOFF FAIL kotka_spi4 (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   Clocks: FAIL
   Views check: FAIL, 1 checks failed
   make signoff: FAIL

Release 2.0 is therefore not signed off. The record check wrote its 30
figures into the checkout's ``runs/signoff.csv``, which were not committed,
so the rows there stay release 1.1's and release 1.2's.

Failures
--------

- electrical: two pins over the slew limit at ss in both modes,
  ``eco_scan_in_delay27324/A`` 0.921 ns and ``load_slew26937/X`` 0.788 ns
  against 0.75 ns, on long nets beside the transmit calendar at the west
  edge, where this placement, like release 1.1's, put the calendars (design
  review E55).
- clock report at ss (tt and ff pass): clk_lane insertion 3.572 ns (limit
  3.5), clk_half insertion 4.062 ns (4.0) and the SRAM clock pins to clk_half
  registers skew 0.720 ns (0.6). Run 43 traces them to the row gate tap that
  the balance cap leaves late on this arrangement.
- views check: ``doc/pin_order.rst`` differs from the DEF. The pins keep
  their order, but the flow places them from the cells they connect, so
  the west pins moved by up to 10.9 um against release 1.2's table. The pin
  positions of the frozen outline are not held by the flow.

Passed: lock, design, size, structure, crossings, bench (17 of 17),
coverage, mutants, gatesim, equiv, rtl, placement, antenna, parasitics,
slack, corners, grid, macros, exceptions, constrained, clocks, sdc, power,
ir, routing, drc, lvs and goals; the floorplan check (52.4%), the scan flush
of 8 chains and the four-state run.

Before and after
----------------

Release 1.2 is run 40's layout (rebuilt unchanged in run 41), release 2.0
is this run's. Setup is WNS at ss unless named; TNS was 0 in both.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 2.0 (not signed off)
   * - Synthesized cells, placed cells
     - 61,479 (patched RTL), 81,663 (run 41)
     - 61,247, 81,583
   * - Cell area, utilization routed
     - 951,909 um2, 52.4%
     - 953,623 um2, 52.4%
   * - Setup WNS func at ss, tt, ff
     - +0.369, +3.327, +3.940 ns
     - +0.806, +3.388, +3.912 ns
   * - Hold WNS func at ss, tt, ff
     - +0.512, +0.254, +0.132 ns
     - +0.459, +0.236, +0.110 ns
   * - Setup WNS shift at ss, tt, ff
     - +13.770, +15.789, +16.793 ns
     - +13.956, +15.941, +16.913 ns
   * - Hold WNS shift at ss, tt, ff
     - +0.381, +0.129, +0.056 ns
     - +0.334, +0.045, +0.001 ns
   * - Insertion at ss: lane, half, qtr, SRAM
     - 3.489, 3.860, 3.759, 3.844 ns
     - 3.572, 4.062, 3.783, 3.723 ns (lane and half miss)
   * - Insertion at ff: lane, half, qtr, SRAM
     - 1.313, 1.480, 1.412, 1.454 ns
     - 1.354, 1.505, 1.435, 1.407 ns
   * - Skew at ss: within lane, half, qtr; SRAM to half; lane to half, lane
       to qtr
     - 0.173, 0.461, 0.258; 0.462; 0.418, 0.347 ns
     - 0.290, 0.565, 0.241; 0.720 (miss); 0.460, 0.485 ns
   * - Skew at ff: within lane, half, qtr; SRAM to half; lane to half, lane
       to qtr
     - 0.066, 0.209, 0.105; 0.199; 0.174, 0.126 ns
     - 0.115, 0.224, 0.094; 0.233; 0.120, 0.190 ns
   * - Clock net slew at ss, clock pin slew at tt
     - 0.418, 0.142 ns
     - 0.704, 0.131 ns
   * - Global route overflow
     - 14 tracks on 14 edges (release 1.1)
     - 52 tracks on 46 edges, 50 at the west edge
   * - Detailed route and DRC deck, LVS
     - 0 and 0, 10 of 10
     - 0 and 0, 10 of 10
   * - Power, IR drop
     - 105.74 mW, 0.033%
     - 109.95 mW, 0.033% (0.60 mV)
   * - Receive rate, workload and one-sided, seed 1
     - 2,910 and 2,904 Mb/s
     - 2,910 and 2,904 Mb/s
   * - Receive rate at part load, seeds 1 to 3
     - 2,834 to 2,854 and 2,840 to 2,860 Mb/s
     - 2,834 to 2,858 and 2,838 to 2,854 Mb/s
   * - Receive rate by loaded channels, 1, 4, 32, this side idle and at
       full load, seed 1
     - 628, 1,672, 2,904; 112, 472, 2,804 Mb/s
     - 628, 1,672, 2,904; 112, 472, 2,804 Mb/s

The rates of both releases come from the testbench on the RTL (release 1.2's
by the testbench of 7c35a01, release 2.0's by that of f7fd352), not from the
layout. The shift hold slack at ff is +0.001 ns, which passes and leaves
nothing.

Bench time: after the run, on the idle machine (load average 0.6), sign-off's
own build of the testbench ran its twelve runs one after the other in 35.8 s
against the 40 s that sign-off allows, the workload taking 9.6 s and each
other run 0.9 to 4.5 s; all twelve printed BENCH PASS.

Not run: ``signoff run signoff/kotka_spi4.toml --release``, since the record
run failed. The views of this layout were written but are not handed
off, and ``doc/pin_order.rst`` was not regenerated.
