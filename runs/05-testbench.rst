Run 05: first sign-off of the testbench
=======================================

``signoff run signoff/kotka_spi4.toml --only lock,design,bench`` on a clean
checkout of commit 5741489 ran the eleven testbench runs in Verilator against
the RTL with 32 channels and the per-frame status rule.

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        15 of 16 items passed, 98 s
           fail run/test=credit: BENCH FAIL, after: 229678700 BENCH ERROR 20 words
           of channel 21 beyond LOOPMAX never reached client RX
   figures: bench_tx_payload_mbps=2849 bench_rx_payload_mbps=2855
            bench_rx_latency_half_cycles=10 bench_one_channel_mbps=308

Ten runs pass. The credit run drives channel 21 beyond LOOPMAX with the
client holding off. Its second packet ends with an error word, and its third,
whose every burst was cut at the full region, never reaches the client RX
port. The receive buffer keeps at most one waiting error word per channel,
so the second one was never made.

The workload reaches 2,849 Mb/s sent and 2,855 Mb/s received against the
goal of 2,900, and the rate falls through the window (2,916 in its first
fifth, 2,740 in its last). Grants that the far end does not spend in full,
because the next frame replaces the credit, stay in the outstanding count
while later grants restart its window (design review D1), so fewer channels
are granted as the run goes on. An earlier form of the rule, a grant per
slot, moved about 1,000 Mb/s in a loopback of the whole block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - bench_tx_payload_mbps
     - 2,849
     - 2,900 at least
   * - bench_rx_payload_mbps
     - 2,855
     - 2,900 at least
   * - bench_rx_latency_half_cycles
     - 10
     - 12 at most
   * - bench_one_channel_mbps
     - 308
     - none

Not run here: mutants and coverage, which need every run to pass, and the
simulator's four-state runs of the bench.
