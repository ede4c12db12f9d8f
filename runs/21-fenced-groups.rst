Run 21: every unit fenced by module path
========================================

Run 16 ended global route 89 tracks over the adjusted capacity on 88 gcell
edges. Its placement left the north channel nearly empty, packed the middle
band between the macro rows and put the transmit descriptors into the south
channel, where most of the overfull edges lay. This run tried to hold every
unit in its place with fences.

Before the change, commit 393161a was taken from synthesis to global route
(``make groute NUM_CORES=4``) in this run's build folder, to have figures of
the same tools. It repeated run 16's global route exactly.

The change, in the working tree on 393161a, was a new ``flow/groups.tcl``,
sourced by ``flow/global_place.tcl`` ahead of global placement. It names a
group for each unit by module path (``PLACE_GROUPS`` in ``flow/config.mk``)
and gives it a region: the RX read side in the north channel, the TX write
side in the south channel and everything else in the middle band. Synthesis
names only registers and instantiated cells (17,171 cells), so the other
40,668 cells join the group of the named cells nearest to them through nets
of at most 40 pins. 29 clock and reset cells join no group.

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 21
   * - Worst setup slack at placement (ns)
     - +0.84 (clk_half)
     - -15.77 (path delay group)
   * - Setup TNS at placement (ns)
     - 0
     - -20,440
   * - Global route
     - 89 tracks on 88 edges
     - stopped (GRT-0116)

The regions covered the whole core but the macro rows. The placer and the
legalizer keep every cell that joins no group out of a region, and the buffers
that port buffering, timing-driven placement and repair add join none: 8,878
of them (4,574 ``rebuffer``, 3,885 ``load_slew``, 226 ``max_cap``, 123
``input``) stood in the strips beside and between the macros. The reset
path from ``rst_n`` to ``u_tx_sched`` ran through 60 buffers. Global route
reported GRT-1285, 6,472 nets across the edge of the middle band against 2,248
tracks, and stopped.

Fences must leave room for the cells that join no group. The next runs fence
only the channel groups.
