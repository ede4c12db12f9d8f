Run 47: release 2.0's RTL fixes, first make signoff
=====================================================

A clean clone of 154e386, release 2.0's RTL with the five mends of the
transmit burst, the receive ends with err, the ring copy, the lane's comma
and the held close, and the layout scripts of run 46 (commit 83c1279), with
the locked limits beside it, ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` in 2,507 s, beside layout trials at 4 to 6 threads.
It was started as a check of the whole flow on the new RTL, before the
testbench runs of the transmit mend were merged.

::

   SIGNOFF FAIL kotka_spi4 (not signed off): 25 passed; failed: routing, antenna, drc, slack; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: FAIL

Failures and their causes:

- routing and drc. The pins held at the pin table were placed by
  ``place_pin`` at their origins, and the tool centred a met2 pin of 0.49 um
  there, so clk_lane's shape ran from y = -0.003 um (``DRT-0416 Term
  clk_lane contains offgrid pin shape``) and the north pins' tops lay off
  the manufacturing grid (86 ``x.1b : OFFGRID vertex on m2``). The pins are
  now drawn as the released layout had them, from the origin with each
  layer's shape, and fixed (commit 36ff774).
- antenna. Three nets of the split scan input wires broke the rule after
  the routed ECO's detailed route (ratio up to 5,686 against 3,313 on met3
  into a delay cell's input). The routed ECO now repairs antennas before its
  detailed route and checks them after it.
- slack. Shift hold at ff missed by 0.037 ns on 10 endpoints, from the ring
  input ports to ``u_reg_ring.pass_entry``; the flow's shift hold repair
  works on placement estimates with a margin of 0.10 ns. The margin is now
  0.20 ns.

Passed: lock, design, size, structure, equiv, crossings, bench (17 of 17),
coverage (lines 96.1%, branches 93.9%), parasitics, electrical, corners,
grid, placement, macros, power (110.5 mW), exceptions, clocks, constrained,
sdc, ir (0.369% on VDD), gatesim, mutants (93.3% and 85.0%) and lvs; the
clock report at ss, tt and ff, the floorplan check, the scan flush of 8
chains and the views check. The mutants check left survivors 9, 91, 96 and
98 besides u_status_engine.locked, in the receive buffer's error word count,
its arbiter and rx_word's held close.

The layout of commit 36ff774 then passed antenna, electrical, parasitics,
slack (setup +0.274 ns at ss) and routing in a partial sign-off, and every
clock target at ss, tt and ff (lane 3.271, half 3.723 ns at ss).
