Run 13: first whole sign-off after RTL freeze
=============================================

This run took commit e1d5fb8 from a clean checkout to GDS and ran the whole
sign-off on it with ``--record``. Against run 12 it has the frozen outline,
the padded calendars (run 15), the scan-out gates kept from repair, the
transmit buffer listed as renamed for the RTL comparison, the scripted ECO
that buffers the SRAM clock pins, and the testbench's new checks. A first
attempt on commit 2a27bb7 was stopped, because another checkout's make call
rebuilt its build folder while sign-off was reading it.

The ECO stage reads the routed database, removes the fillers, puts a
clkbuf_2 before each of the sixteen SRAM clock pins, legalizes, reroutes the
touched nets and fills the rows again, in 28 s and with no router violation.
With sign-off's parasitics, the SRAM clock pins then sit within 0.475 ns of
every half register at ss, against 0.627 ns before:

.. list-table::
   :header-rows: 1

   * - At ss_100C_1v60
     - Before the ECO
     - After
   * - SRAM clock pins, earliest and latest
     - 4.931, 5.261 ns
     - 5.139, 5.414 ns
   * - SRAM clock pins to clk_half registers
     - 0.627 ns (FAIL)
     - 0.475 ns

The testbench now catches 27 of the 30 mutants of the general draw (90%),
and 14 of the 20 of the control draw (70%), so the mutant check passed and
its row left the pending list. The survivors are the waiting error-word
count, the status engine's lock copy without reset, and the test-mode input
of the lane reset mux.

Every other check passed, DRC (72 minutes) and LVS among them, and the rtl
check now passed with the transmit buffer listed (35 of 47,791 compare
points rest on random cycles). The verdict was SIGNOFF FAIL with the goals
open. The slacks, all positive, so every TNS is 0:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func setup, hold
     - +0.470, +0.425
     - +3.345, +0.212
     - +3.881, +0.117
   * - shift setup, hold
     - +13.449, +0.135
     - +15.705, +0.100
     - +16.716, +0.029

One check failed, and it failed in every mode and corner:

.. code-block:: text

   FAIL  electrical   fail slew/func/ss_100C_1v60: 14 pins over; worst scan_out[6] 2.53 ns (at most 0.75)
                      fail capacitance/shift/ss_100C_1v60: 7 pins over; worst scan_out_gate_6/X 164.9 fF
                      fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...

Keeping the scan-out gates from repair also kept repair off their output
nets, so each and2_1 drove its port across the die with no buffer. Commit
8a05e0c puts a buf_4 between each gate and its port, which repair is free
to size and extend (run 16).
