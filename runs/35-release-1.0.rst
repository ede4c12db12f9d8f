Release 1.0
===========

Release 1.0 of kotka_spi4 is cut from commit 42a7002, the closing commit of
the closure work. Its release run is run 34: one ``make signoff`` from a
clean checkout of that commit with the locked limits beside it. The README's
figures are that run's, so the run and the README agree by construction; the
figures of runs 33 and 34, made from the same flow in two checkouts, agree
to the last digit that the clock report prints.

The run gave SIGNOFF PASS from the sign-off command (29 checks passed, none
open) and passed the project's floorplan, scan flush and four-state checks.
The project's clock report misses the insertion targets at ss, so the block
is not signed off. The views were written by ``make views`` at commit
a1ad72d from run 34's layout and parasitics, after a fault of the view
comparison script was mended:

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Checked by
   * - ``kotka_spi4.gds``
     - 154.5 MB
     - the view check (pins against the DEF)
   * - ``kotka_spi4.lef``
     - 167 kB
     - the view check: 299 pins against the DEF and the GDS, obstructions
   * - ``kotka_spi4_ss_100C_1v60.lib``, ``kotka_spi4_ff_n40C_1v95.lib``
     - 659 kB, 781 kB
     - the view check (ports against the netlist), 24 arcs against flat
       timing, within 0.007 ns with the derates
   * - ``kotka_spi4.v``
     - 13.5 MB
     - the view check; the sign-off's gate simulation and equivalence of the
       same netlist
   * - ``kotka_spi4_ss_100C_1v60.spef``, ``kotka_spi4_ff_n40C_1v95.spef``
     - 125.6 MB, 122.9 MB
     - copied from the sign-off run
   * - ``kotka_spi4_func.sdc``, ``kotka_spi4_shift.sdc``
     - 6.9 kB, 2.6 kB
     - read back, giving the timer the same constraints as their sources
   * - ``doc/pin_order.rst``
     - 299 pins
     - the view check against the DEF

The release run with the command's release bars (``signoff run
signoff/kotka_spi4.toml --release``) was not made, because a whole run takes
about 80 minutes and did not fit before the release was cut. What stays open
is listed in the README's Release 1.0 section.
