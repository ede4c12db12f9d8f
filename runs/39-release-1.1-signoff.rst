Run 39: release 1.1 signed off
==============================

Commit 14f90e9 was checked out clean with the locked limits beside it and
built from the RTL by ``make signoff NUM_CORES=8`` alone on the machine
(5,272 s in all). The layout is the one of run 38: the final netlist and DEF
are identical to those of both run 38 builds of 8c6e11d.

The sign-off command passed every check and the project's own checks passed
on the same layout, so release 1.1 is signed off at this run and commit.

::

   PASS  slack        48 of 48 items passed, 1013 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 4407 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kotka_spi4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Clock report at ss_100C_1v60: PASS, 15 figures meet their targets
   Clock report at ff_n40C_1v95: PASS, 14 figures meet their targets
   Clock report at tt_025C_1v80: PASS, 15 figures meet their targets
   Views check: PASS
   make signoff: PASS

The floorplan check, the scan flush of the eight chains and the four-state
run passed too. The figures equal run 38's (setup slack at ss +0.372 ns,
cell area 949,622 um2, 105.6 mW), so the record check passed against the
record that run 38 wrote.

One functional fault is known in release 1.1. A one-word burst followed by
one idle pair whose control word fails DIP-4, repeated every three lane
cycles within rules A and B, writes two write FIFO entries a round where the
write side retires one and a half, so the FIFO overflows and can drop the
open of a later packet. Release 1.2 mends it by a functional ECO on this
layout (run 40).
