Run 06: placement of the per-frame status rule
==============================================

This run took commit 87aa07e, with the per-frame status rule, the arrived
block count and the waiting error-word groups, through placement, the
floorplan check, equivalence and the four-state check on a clean checkout.
Synthesis gave 57,279 cells and 15,693 registers, 862 more registers than
run 03, most of them the per-channel rows of the status sender and the
error-word groups of the receive buffer.

Equivalence, the floorplan check and the four-state check passed. Setup at
the clocks held (lane +0.63, half +1.16, qtr +2.57 ns at ss, ideal clocks),
but the bound on the asynchronous reset missed:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_tx_buffer.skid_valid$_DFF_PP0_
             (recovery check against rising-edge clock clk_half)
   ...
                     2.51 ^ rebuffer1148/X (sky130_fd_sc_hd__clkbuf_2)
                     2.63 v _051738_/Y (sky130_fd_sc_hd__a222oi_1)
   ... 28 buffers of the half-domain reset net ...
                    11.52 ^ u_tx_buffer.skid_valid$_DFF_PP0_/RESET_B
                    10.40   data required time (max_delay 10.00, recovery 0.40)
                    -1.12   slack (VIOLATED)

Synthesis merged the test-mode bypass of rst_half_n into an a222oi with a
consensus term (rst_n and the synchronizer's output), so the timer sees a
path from the rst_n pin through the half-domain reset net even with
test_mode held at 0. The net then crosses the die through a chain of 28
repair buffers, because placement buffers it for slew and load only. The
next placement (run 07, after an unrelated RTL change) met the same bound
with +3.09 ns, so the figure depends on where the reset loads land.

Open: the reset nets need a buffer tree of their own, built like a clock
tree, rather than repair chains, and the test-mode bypass should be written
so that no consensus term joins the pin to the synchronized reset.
