Run 38: closing layout and release 1.1
======================================

Commit 8c6e11d is the closing and release 1.1 commit: the scripted clock
trunk with cloned row gates (run 37) with three delay cells on the ring
mux's scan input, the rx_word fix of design review E20, the idle status
pacing of E21, and sign-off's bench list with test=dip4_burst (twelve runs).
Its layout was built twice from clean checkouts with the locked limits
beside them (``make signoff``, and ``make final`` before ``make signoff``,
``NUM_CORES=8``), and both builds gave the same netlist and DEF.

Runs on that layout
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - first ``make signoff SIGNOFF_ARGS=--record``
     - started beside the release run
     - the kernel stopped the sign-off run for lack of memory after 19
       checks had passed (power at 1,436 s); the project's checks then
       failed on the scan chain tracer and the pin table (below)
   * - ``signoff run signoff/kotka_spi4.toml --release -j 6``
     - every check with the release bars, 4,710 s
     - SIGNOFF FAIL, 29 passed, failed: record
   * - second ``make signoff SIGNOFF_ARGS=--record``
     - alone, after the release run
     - SIGNOFF PASS, 29 passed, the record check writing runs/signoff.csv (4,819 s); the project's checks then failed on the chain tracer and the pin table, as in the first run

A second release run was then made from a clean checkout of ad41c32, which
holds that record and differs from 8c6e11d only in documents, the scan
chain tracer and the pin table, not in the layout's inputs. Its layout came
out the same (identical netlist). It passed every bar (4,392 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3783 s
   PASS  drc          3 of 3 items passed, 4373 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kotka_spi4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first release run's last lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4594 s
   PASS  drc          3 of 3 items passed, 4691 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       27 of 32 items passed, 0 s
           fail cell_area_um2: 9.4962e+05, recorded as 9.1819e+05 (within 1.84e+04)
           fail excepted_endpoints: 5706, recorded as 4840 (within 0.02)
           fail power_mw: 105.55, recorded as 96.009 (within 1.92)
           fail setup_slack_ns: 0.37171, recorded as 0.091228 (within 0.206)
           fail timed_endpoints: 83210, recorded as 81216 (within 1.62e+03)
   SIGNOFF FAIL kotka_spi4 (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``,
which at 8c6e11d still holds release 1.0's (run 34). The trunk, the
cloned gates and the balance buffers add 31,431 um2 of cells
(3.4%) and 9.5 mW, most of it clock power (24.8 mW against 15.3), and they
change the endpoints that the timer counts, while setup slack at ss rose
from +0.091 to +0.372 ns. A release run against a record written from this
layout was not made, because the record and the release run must come one
after the other, each about 80 minutes, and the second did not fit.

Figures of the release run, in both modes and at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS, func (TNS 0)
     - +0.372
     - +3.328
     - +3.940
   * - Hold WNS, func
     - +0.512
     - +0.253
     - +0.133
   * - Setup WNS, shift
     - +13.770
     - +15.789
     - +16.793
   * - Hold WNS, shift
     - +0.380
     - +0.129
     - +0.056

Cells: 61,427 synthesized, 81,445 placed, 949,622 um2, 52.3% of the core
with taps and macros. Global route 14 tracks over on 14 gcell edges, the
router 0 violations, the DRC deck 0, LVS 10 of 10 items. Power 105.6 mW,
static drop 0.60 mV (0.033%). Coverage 97.0% of lines and 94.7% of
branches, mutants 29 of 30 and 20 of 20. The workload gives 2,902 Mb/s sent
and 2,910 received, latency 10 clk_half cycles.

The project's checks
--------------------

The first ``make signoff`` ran the project's checks on the layout after its
sign-off run had stopped. The clock report and the four-state check passed.
The floorplan check and the scan flush failed chains 1 and 3: the tree
builder had put clkinvlp_2 and clkinvlp_4 cells below the trunk's gate
taps, which the chain tracer did not take for inverters, so it reported
"not from a clock root". The view check failed the pin table, which still
held run 34's pin positions. Commit c16a6a7 mends the tracer and writes the
pin table from this layout's DEF. With it, the floorplan check passes every
chain of this DEF, and the scan flush of this layout's netlist passes
(eight chains, 16,165 flops, 36 s).

The clock report on the release run's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Target
   * - Insertion, clk_lane
     - 3.489
     - 1.953
     - 1.313
     - 3.5
   * - Insertion, clk_half, clk_qtr, SRAM pins
     - 3.860, 3.759, 3.844
     - 2.178, 2.090, 2.156
     - 1.480, 1.412, 1.454
     - 4.0
   * - Skew within lane, half, qtr
     - 0.173, 0.461, 0.258
     - 0.099, 0.288, 0.135
     - 0.066, 0.209, 0.104
     - 0.6
   * - Skew SRAM to half, lane to half, lane to qtr
     - 0.462, 0.422, 0.347
     - 0.270, 0.257, 0.182
     - 0.199, 0.176, 0.126
     - 0.6
   * - Clock net slew, clock pin slew
     - 0.418, 0.244
     - 0.276, 0.142
     - 0.210, 0.100
     - 0.75 at ss, 0.15 at tt
   * - Hold buffers
     - 0.129%
     - 0.129%
     - 0.129%
     - 8%

The latest clk_half register at ss, u_tx_sched.last_grant[4], against the
plan's budget (midpoint of late and early arrival, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Measured
     - Budget
   * - port and clock mux
     - mux2_8
     - 0.33
     - 0.35
   * - root gate
     - sdlclkp_4 (u_half_gate)
     - 0.41
     - 0.45
   * - trunk stem
     - clkbuf_16 and a clkbuf_16 halfway
     - 0.99
     - 0.60
   * - trunk middle
     - clkinv_16 (clock_trunk_half_band_1_middle)
     - 0.37
     - 0.60
   * - tap balance and tap driver
     - clkbuf_16, clkinv_16 (clock_tap_half_band_2_registers)
     - 0.62
     - 0.40
   * - tap tree
     - clkinv_4, inv_16, inv_16, then a leaf balance clkbuf_16 and the inv_16 leaf
     - 1.15
     - 0.50 and the row gate's 0.75
   * - total
     -
     - 3.86
     - 4.00

What was not run: a release run against a record of this layout, and a
completed ``make signoff`` with its views. The views of this layout were
written by ``make views`` in the first checkout, from its sign-off run's
parasitics, and checked against the DEF, the GDS and the netlist; the check
failed only on the stale pin table of 8c6e11d, which c16a6a7 rewrites. The
model comparison (``make views-compare``) passed: 24 arcs within 0.006 ns
of flat timing with the 5% derate, 0.371 ns without it.
