Run 01: trial synthesis and CHANNELS
====================================

The first synthesis of the whole RTL ran at the planned 64 channels and came
out at 66,338 cells and 16,405 registers, against the planned 38,000 cells
and 14,800 flops. The cell count is dominated by fixed structures that do not
scale with CHANNELS: the two descriptor arrays of 512 rows of 7 bits with
their read multiplexers, and the two calendars of 128 slots with reset. The
per-channel state (pointers, fill counts, credits, outstanding grants) scales
with CHANNELS at roughly 500 cells a channel.

CHANNELS was then set to 32, the low end of the accepted range, because it
comes nearest 38,000. The link rate does not depend on it, and at 32 channels
each region is 16 blocks (256 bytes).

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Worst slack, ideal (ns)
   * - 64
     - 66,338
     - 16,405
     - 693,843
     - -3.67
   * - 32
     - 50,547
     - 14,831
     - 579,636
     - -3.45

Both rows come from synthesis at ss_100C_1v60 with the slow Liberty, before
scan. The 64-channel row is from the RTL as first assembled, the 32-channel
row from commit 873f38e with an uncommitted working copy of the receive word
layer, so both are trial figures. Run 02 gives the figures of a commit. The negative slack is the synthesis
estimate with wires by fan-out only and no repair. Placement met setup at
every clock (run 02).

Unchecked here: the cell count that scan, repair and the clock tree add.
