Run 41: release 1.2 signed off by make signoff in one go
==========================================================

Release 1.2 (run 40) was signed off by ``make signoff-eco`` and by
``signoff run signoff/kotka_spi4_eco.toml --record`` and ``--release``, but
``make signoff``, the command that the plan and the README name as the
project's sign-off, did not run. From a clean checkout of bb8359e with the
locked limits beside it, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` rebuilt
release 1.1's layout to GDS and stopped:

::

   make: *** No rule to make target '/final.gds', needed by 'signoff'.  Stop.

``mk/signoff.mk`` named ``$(ECO_DIR)/final.gds`` as a prerequisite of
``signoff``, and ``ECO_DIR`` was set in ``mk/functional_eco.mk``, which the
Makefile included after ``mk/signoff.mk``. Make expands a prerequisite when
it reads the rule, so the name was empty. Commit 5145ebe includes the ECO's
make file first, signs off the ECO only while ``eco/`` holds a patch, and
lists the project's own failing runs in ``signoff/pending``: the two
part-load workloads (design review E22) and receive path unit test case 10
(E26 and E40).

What ran
--------

A clean clone of 5145ebe with the locked limits beside it and ``build``
linked outside the checkout, on 8 threads: ``make signoff NUM_CORES=8
SIGNOFF_JOBS=8``, from 18:50 to 21:53 UTC (10,961 s in all). It rebuilt
release 1.1's layout from the RTL and release 1.2's ECO on it, and ran for
each configuration the sign-off command, the project's checks and the views.
For its first hour the machine also ran layouts and simulations of the
release 2.0 work at 4 to 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff run signoff/kotka_spi4.toml``
     - SIGNOFF PASS kotka_spi4: 30 passed; not applicable: frozen, rebuilt,
       levels, faults (record 32 of 32 against runs/signoff.csv)
   * - final-checks on release 1.1's layout
     - floorplan check passed (52.3% used, 0 of 517,489 instances
       unplaced); clock report PASS at ss, ff and tt (lane insertion 3.489,
       1.313 and 1.953 ns); scan flush of 8 chains (194 to 2,579 flops,
       7,782 cycles) passed; four-state run passed
   * - ``make views``
     - Views check: PASS
   * - ``signoff run signoff/kotka_spi4_eco.toml``
     - SIGNOFF PASS kotka_spi4_eco: 31 passed; not applicable: rebuilt,
       levels, faults (goals 10 of 10, frozen with the 41 removed cells,
       record 32 of 32)
   * - eco-checks and ``make eco-views``
     - floorplan check passed (52.4%), clock report PASS at ss, ff and tt,
       scan flush and four-state run passed, Views check: PASS

The last lines of the run:

::

   make signoff-eco: PASS
   make signoff: PASS

The figures of both configurations are those of runs 39 and 40: the same
netlists, the same lane insertion of 3.489 ns at ss, and both record checks
passed against the rows of runs/signoff.csv. Release 1.2 is therefore
signed off at this run and commit, with the listed misses of
``signoff/pending``. Release 2.0 then changed the RTL and emptied ``eco/``,
so release 1.2 is rebuilt and signed off from a checkout of 5145ebe with
``make signoff``.

Not checked in this run: the bench time against sign-off's 40 seconds (the
bench check passed and made no note), metal fill and density.
