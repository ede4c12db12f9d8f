Run 34: whole sign-off of the closing layout
============================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` from a clean checkout of commit 42a7002 at a folder
with the locked limits beside it. It rebuilt the layout from the RTL (the
period counts of run 32, the placement groups of run 31, the tree builder's
tree and the routed ECO of run 33), ran the whole sign-off in both modes with
``--record``, which wrote ``runs/signoff.csv``, and then the project's own
checks and ``make views``. It took 4,826 s.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  crossings    6 of 6 items passed, 298 s
   PASS  antenna      1 of 1 items passed, 486 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  placement    4 of 4 items passed, 550 s
   PASS  grid         7 of 7 items passed, 672 s
   PASS  bench        16 of 16 items passed, 816 s
   PASS  macros       7 of 7 items passed, 838 s
   PASS  parasitics   3 of 3 items passed, 896 s
   PASS  electrical   19 of 19 items passed, 897 s
   PASS  slack        48 of 48 items passed, 907 s
   PASS  corners      12 of 12 items passed, 913 s
   PASS  coverage     3 of 3 items passed, 1023 s
   PASS  power        4 of 4 items passed, 1059 s
   PASS  gatesim      22 of 22 items passed, 1073 s
   PASS  exceptions   3 of 3 items passed, 1376 s
   PASS  constrained  19 of 19 items passed, 1377 s
   PASS  clocks       16 of 16 items passed, 1377 s
   PASS  sdc          24 of 24 items passed, 1378 s
   PASS  routing      6 of 6 items passed, 1437 s
   PASS  ir           2 of 2 items passed, 1606 s
   PASS  mutants      3 of 3 items passed, 1686 s
   PASS  lvs          10 of 10 items passed, 2152 s
   PASS  rtl          7 of 7 items passed, 3199 s
   PASS  drc          3 of 3 items passed, 4064 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.c
   PASS
   PASS
   SIGNOFF PASS kotka_spi4: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The sign-off command's notes say what it left out: density was not checked;
3 of 49,145 equivalence compare points (u_tx_buffer.burst_word_channel[5:7])
rest on 20,000 random cycles; paths through the SRAMs and their power are
estimates, since their views are typical only; IR drop is static with ideal
supplies on the met5 pins; shift mode is not searched for crossings; the
mutant survivor 19 (the status engine's lock copy without reset).

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func setup, hold
     - +0.091, +0.477
     - +3.131, +0.218
     - +3.919, +0.130
   * - shift setup, hold
     - +13.371, +0.152
     - +15.665, +0.177
     - +16.732, +0.089

TNS is 0 in every mode and corner. The other figures: 62,082 synthesized
cells, 82,426 placed cells besides taps and fill, 918,191 um2 of cell area,
51.8% utilization with taps and macros, 4,934 mm of signal wire, 0 router
and DRC markers, LVS 10 of 10 items, 96.0 mW in the workload and 0.033%
static drop, coverage 96.9% of lines and 94.6% of branches, mutants 29 of 30
and 20 of 20, the workload at 2,902 and 2,910 Mb/s. Global route ended with
21 tracks over the adjusted capacity on 21 gcell edges.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``check_floorplan.py`` on the final DEF)
     - pass: 51.8% utilization, aspect 1.599:1, macros, channels, halos,
       pins, layers, eight chains
   * - Clock report on the extracted parasitics
     - fail at ss: insertion 6.19, 6.34, 6.18 and 6.41 ns for lane, half,
       qtr and SRAM pins against 3.5 and 4.0 (signoff/pending); skew and
       hold buffers pass. Pass at tt and ff
   * - Scan flush of the final netlist
     - pass: eight chains, 16,155 flops, 7,782 shift cycles
   * - Four-state reset of the final netlist
     - pass
   * - Views (``make views``)
     - the view check passed, then the model comparison stopped: the port
       timing script split a constraint that runs over two lines. Commit
       a1ad72d reads whole commands, and ``make views`` at that commit on
       the same layout passed the view check and the comparison (24 arcs,
       within 0.007 ns of flat timing with the derates)

``make signoff`` therefore ended with FAIL, from the clock report at ss and
the view comparison. The release bars (``--release``) were not applied.
