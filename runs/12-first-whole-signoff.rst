Run 12: first whole sign-off
============================

This run took commit 4f30a2b from a clean checkout to GDS (``make final
NUM_CORES=8``) and ran the whole sign-off on it (``signoff run
signoff/kotka_spi4.toml -j 8``), which took 66 minutes, most of them in the
DRC deck. Two changes came before it: shift-mode hold is repaired after the
tree by ``flow/shift_hold.tcl`` (66 endpoints at placement estimates, 46
buffers, then +0.145 ns), and repair aims 20% under the slew and capacitance
limits.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3956 s
   PASS  lvs          10 of 10 items passed
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals        fail bench_tx_payload_mbps: 2849 (at least 2900)
   FAIL  rtl          fail registers: 3858 of 15249 registers' next states differ from the RTL
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL kotka_spi4 (not signed off): 25 passed; failed: rtl, record; open: mutants, goals

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func setup, hold
     - +0.246, +0.493
     - +3.127, +0.256
     - +4.381, +0.133
   * - shift setup, hold
     - +13.809, +0.205
     - +15.878, +0.075
     - +16.872, +0.022

No endpoint missed in any mode or corner, so every TNS is 0. Power at the
workload was 90.1 mW. The two failures were of the configuration. The rtl
check matched no register of the transmit buffer's per-channel count arrays
(``complete_count[0][0]`` in the netlist against ``complete_count[0]`` as
the RTL reader names it), and 3,730 registers fed by them read as different.
The equivalence checker proves the placed netlist equal to the RTL, so
commit 2a27bb7 lists ``u_tx_buffer.*`` under ``[[retimed]]``. The record
check had no ``runs/signoff.csv`` yet; run 13 writes it.

The project's own checks found the scan output gate of chain 1 rewritten by
timing repair as a NAND and an inverter, so neither chain trace reached
scan_out[1]. The gates are kept from repair since commit d09cb2c.
