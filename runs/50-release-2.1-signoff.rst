Run 50: release 2.1, make signoff, --record and --release
=========================================================

Release 2.1 is release 2.0 with the receive status rule of run 49. Its first
``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, from a
clean clone of commit cfa91f8 with the locked limits beside it, ran from
22:14 UTC and ended ``SIGNOFF PASS kotka_spi4: 29 passed``, but ``make
signoff: FAIL``, because the project's clock report failed at ss:

::

   clk_half skew within the domain                                0.691 ns  limit   0.600  FAIL
   clk_half port registers from the mean                          0.427 ns  limit   0.412  FAIL
   Clock report at ss_100C_1v60: FAIL, 2 of 15 figures miss their targets or are missing

Cause and fix
-------------

The arrivals of every clk_half register at ss, from the sign-off SPEF, put
the six leaves of the south row's register tap (the client TX holding
registers among them) at 3.22 to 3.26 ns, about 0.25 ns ahead of the rest
of the band and 0.7 ns ahead of the latest register, a calendar row gate
behind a weak leaf. The tap's placement estimates had run later than its
routed wiring, as those of some SRAM clock pins did in run 46, and the
tree's balance, which works on the estimates, left them early. The new RTL
moved the band's placement, so release 2.0's trial tree does not show it.

The routed ECO (flow/eco.tcl) extracts the routed wiring at ss already, for
the SRAM clock pins. It now also puts a clkbuf_2 ahead of the driver of
every clk_half and clk_qtr leaf whose registers all lie more than
ECO_LEAF_LEAD = 0.6 ns ahead of the clock's latest register. On the same
layout this moved 10 leaves and gave:

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - cfa91f8
     - 8ae13d9
   * - clk_half skew within the domain
     - 0.691
     - 0.474
   * - clk_half port registers from the mean
     - 0.427
     - 0.187
   * - SRAM clock pins to clk_half registers skew
     - 0.580
     - 0.528
   * - clk_lane to clk_half skew at exchanging registers
     - 0.558
     - 0.558
   * - func hold slack at ff
     - +0.139
     - +0.137

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a
clean clone of commit 8ae13d9 ran from 23:24 to 00:03 UTC (2,360 s):

::

   SIGNOFF PASS kotka_spi4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Clock report at ss_100C_1v60: PASS, 15 figures meet their targets
   Clock report at ff_n40C_1v95: PASS, 14 figures meet their targets
   Clock report at tt_025C_1v80: PASS, 15 figures meet their targets
   Clocks: PASS
   All floorplan checks passed
   Scan flush: shift passed
   Views check: PASS
   make signoff: PASS

The floorplan check gave 53.4% routed utilization. The scan flush shifted
7,828 cycles through 8 chains of 223 to 2,594 flops. The four-state run
reset the final netlist from the unknown state with 0 failures in 400 lane
cycles and read ID over the ring (0x4B530020). Sign-off's bench check
passed 17 of 17 items with 23.9 s of simulation. The record check wrote
its figures into the checkout's ``runs/signoff.csv``, committed after
8ae13d9 as release 2.1's rows. Right after, on the same checkout,
``signoff run signoff/kotka_spi4.toml --release`` ran from 00:07 UTC and
ended ``SIGNOFF PASS kotka_spi4: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with record 32 of 32 against those rows.
Release 2.1 is signed off at this run and commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 48)
     - Release 2.1 (run 50)
   * - Synthesized cells
     - 64,340
     - 67,098
   * - Cell area
     - 990,182 um2
     - 1,015,705 um2
   * - Setup slack at ss, func
     - +0.274 ns
     - +0.356 ns
   * - Hold slack at ff, func and shift
     - +0.134 and +0.047 ns
     - +0.137 and +0.095 ns
   * - clk_half skew at ss
     - 0.533 ns
     - 0.474 ns
   * - Global route overflow
     - 5 tracks on 5 edges
     - 15 tracks on 15 edges
   * - Power, IR drop on VDD
     - 109.4 mW, 0.358%
     - 107.1 mW, 0.335%
   * - Mutants, general and control
     - 28 of 30, 17 of 20
     - 29 of 30, 16 of 20
   * - Payload rate in sign-off's workload, sent and received
     - 2,901 and 2,910 Mb/s
     - 2,903 and 2,914 Mb/s
   * - One channel
     - 583 Mb/s
     - 308 Mb/s

The surviving mutants are u_status_engine.locked never reset (20, as
before), rx_word's held close on a lock loss (90, design review E62) and
three of status_sender (99 and 102, a channel's replaced-grant counts
without reset, and 103, a stuck bit in channel 0's take-off from a
generation; E71). Global route's overflow rose from 5 to 15 tracks (K5),
and the router still ends with 0 violations and a clean deck.

Not run: a trial of the routed ECO's leaf buffers on another placement,
and the reference model against the RTL beyond its own self-test.
