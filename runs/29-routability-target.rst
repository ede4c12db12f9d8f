Run 29: swelling at 85% of the placer's capacity
================================================

Run 27's remaining overflow lay on met1 and met3 around the receive calendar,
where routability-driven placement had swollen cells already. The placer
judges its routes with the even adjustment of 0.2 from the routing layer
settings, while global route keeps 0.45 of met1, 0.35 of met2 and 0.1 of met3
and met4. Horizontally, global route therefore has about 20 tracks a gcell
where the placer counts 24. This run has the placer swell cells from 85% of
what it counts (``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric
0.85``). Commit 2e440e0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 27
     - Run 29
   * - Worst setup slack at placement (ns)
     - +0.84 (clk_half)
     - +0.63
     - +0.57 (clk_lane, ``u_tx_word.dip_acc``)
   * - Setup and hold after the tree (ns)
     - +0.053, +0.150
     - +0.286, +0.149
     - +0.111, +0.150
   * - Shift hold and setup after repair (ns)
     - +0.112, +14.004
     - +0.109, +13.906
     - +0.126, +14.182
   * - Global route
     - 89 tracks on 88 edges
     - 60 tracks on 58 edges
     - 3 tracks on 3 edges

The three overfull edges are horizontal, one track each, at (1,007, 759) and
(980, 787) um among the status sender's rows, at (1,849, 911 to 952) um among
the RX descriptors and at (166, 1,125) um in the receive calendar. Every edge
still had free tracks.

The worst placement path runs in ``u_tx_word`` from ``fifo_read_pointer[1]``
through a chain of seven buffers (``rebuffer4532`` to ``rebuffer4538``, 3.6
ns) that fans the read select out to the 512 FIFO flops, which the swelling
has spread. Repair after the tree closes it, and setup after the tree is
better than at 393161a.
