kotka-spi4 runs
===============

Each run below was made from the commit that it names, with the thread count
pinned. WNS and TNS are setup at ss_100C_1v60, hold at ff_n40C_1v95. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 873f38e
     - synthesis
     - -3.45 (ideal, no repair)
     - -509
     - -
     - -
     - -
     - 579,636
     - 01-trial-synthesis.rst
   * - 02
     - 5b0cf4d
     - detailed placement
     - +0.62
     - 0
     - +0.10
     - -
     - -
     - 768,666
     - 02-placement.rst
   * - 03
     - 53f5254
     - detailed placement, scan flush, four-state
     - +0.87
     - 0
     - +0.07
     - -
     - -
     - 836,755
     - 03-scan-out-gate.rst
   * - 04
     - 05b3bf3
     - clock tree, timing repair
     - +0.201
     - 0
     - +0.150
     - -
     - -
     - -
     - 04-trial-clock-tree.rst
   * - 05
     - 5741489
     - testbench sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 05-testbench.rst
   * - 06
     - 87aa07e
     - detailed placement, equivalence, four-state
     - -1.12 (reset bound)
     - -1.12
     - +0.08
     - -
     - -
     - 844,599
     - 06-reset-bound.rst
   * - 07
     - 7692030
     - clock tree, timing repair, functional sign-off
     - +0.050
     - 0
     - +0.150
     - -
     - -
     - 862,246
     - 07-landing.rst
   * - 08
     - 8fff4bc, 4792743
     - functional sign-off (testbench and mutants)
     - -
     - -
     - -
     - -
     - -
     - -
     - 08-mutants.rst
