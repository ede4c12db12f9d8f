Run 43: release 2.0's layout from the RTL, clock balance cap and K5
=====================================================================

Release 2.0 folds release 1.2's patch into the RTL and changes the receive
path: rx_word holds a payload control word's open until its first payload
word, so that zero-word bursts are dropped whole, a held close crosses at
most one zero-word pair (design review E44), and the write FIFO marks the
first entry that it takes after a drop, which rx_buffer handles like a lock
loss. The layout was built again from the RTL on the frozen outline, with
release 1.1's floorplan, pin order, power grid, clock trunk and scripts
(``make final NUM_CORES=4`` to 6), and judged on sign-off's extracted
parasitics (``signoff run --only parasitics,slack`` with its own ``--out``)
and the clock report (``make final-clocks``).

Clock insertion
---------------

The first layout of the new RTL (commit 04fcc00, before E44's fix) missed
two insertion targets at ss:

::

   clk_lane insertion delay, max        3.702 ns  limit   3.500  FAIL
   clk_half insertion delay, max        3.994 ns  limit   4.000  PASS
   clk_qtr insertion delay, max         4.058 ns  limit   4.000  FAIL

Release 1.1 had 3.489, 3.860 and 3.759 ns. The latest lane register's path
shows the cause: after the trunk and its tap, two balance buffers ahead of
the tap and one ahead of the leaf, each about 0.26 ns, delay it to the
balance target less the lane lead of 0.30 ns. The target is the latest tap
of the divided clocks at placement, and here that was the row gate tap
``clock_tap_half_band_3_gates`` at 4.118 ns, against 3.932 ns for release
1.1's latest tap. Every other tap and leaf was then delayed towards 4.118 ns
(leaves at 4.042 ns), and the lane registers towards 3.74 ns. Extracted,
that tap's registers were not the latest of clk_half: the latest was a
receive calendar row behind ``clock_tap_half_band_1_gates`` at 3.994 ns, and
the qtr maximum of 4.058 ns came from two leaf balance buffers that the
estimate had called for.

Two trials followed, each from the same synthesis and placement:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - Insertion at ss: lane, half, qtr, SRAM (ns)
     - What it showed
   * - six taps a region (``CLOCK_TAPS`` 6) in place of four, so that no
       tap carries the east quarter's row gates alone
     - 3.657, 4.302, 4.066, 4.069; lane to half skew 0.619
     - the balance target fell to 4.015 ns at placement, but the longer
       stems and more middle inverters made the extracted trees later;
       not taken
   * - a cap of 3.80 ns on the balance target (``CLOCK_BALANCE_LIMIT``,
       flow/clock_balance.tcl), so that a tap whose estimate runs late is
       left as it is instead of pulling the others after it
     - 3.433, 3.952, 3.737, 3.719; skews within the domains 0.180, 0.506,
       0.315 and between the lane and the divided clocks 0.404 and 0.344
     - every target met at ss with 0.067 ns to spare on the lane, where
       release 1.1 had 0.011; taken (commit 30c2467)

The cap trades the lane's margin against clk_half's: the tap left late ends
its registers at up to 3.952 ns, 0.048 ns under the limit, and the half skew
within the domain rose from 0.46 to 0.51 ns. Release 1.1's target of 3.854
ns at placement gave a lane insertion of 3.489 ns, so 3.80 ns was chosen to
put the lane near 3.43 ns.

Global route overflow (K5)
--------------------------

The congestion report of the first layout put 30 of its 38 overfull gcell
edges in one column of the receive calendar, x = 1,876.8 to 1,883.7 um and y
= 966 to 1,180 um, and most of the rest in the columns at x = 1,821.6,
1,849.2 and 1,904.4 um. Each of those columns holds a met4 strap of the
power grid (at x = 1,827.46, 1,854.66, 1,881.86 and 1,909.06 um, 27.2 um
apart), whose via stacks down to the met1 rails take horizontal tracks on
met2 and met3. The receive calendar's value nets and its read multiplexers
cross those columns horizontally, and each edge is over by one track, with
free tracks left, so detailed routing stays clean. Runs 21 to 37 worked on
the calendar's spread, its padding, fences, guide regions, soft blockages
beside the macro rows and the layer adjustments, but not on the strap
columns.

The attempt of this run capped the placement density at 40% in a strip one
gcell wide (6.9 um) along each of the 32 met4 straps over the receive
calendar's placed extent (5% to 95% of its flops, from the placement before
the last global placement), so that fewer pins and local wires sit in the
columns that the crossings need. From the same synthesis and clock settings,
global route ended with 11 tracks over on 11 edges, against 16 on 16
without it; 12 of the 14 overfull edges that it reported were still in the
strap columns at x = 1,876.8 and 1,904.4 um. Since layouts of this RTL
without the caps ended between 12 and 16, the change lies within the spread
from one layout to the next and did not remove the cause, which is the
crossing demand rather than the cells under the straps. It is not taken,
and K5 stays open. On the final RTL's arrangement (below, run 44) global
route ended 52 tracks over on 46 edges, 50 of them vertical at the west edge
(x = 0 to 100 um, y = 600 to 700 um), among the transmit calendar's value
nets, which that placement put against the die's west edge.

The arrangement of the final RTL
--------------------------------

The trials above ran on the RTL of commit 04fcc00, and the first layout of
today, of release 1.2's RTL folded in (a191423), had the same arrangement of
the middle band: the calendars east of the middle (x = 1,606 to 2,324 um),
the receive descriptors at x = 879 to 1,386 um and the status sender at the
west edge. The fix of design review E44 (commit 616318e) added one register
and a few gates to rx_word, and from that netlist global placement found the
arrangement close to a mirror image in x: the calendars at the west edge (x
= 13 to 571 um), the status sender at x = 839 to 1,328 um and the receive
descriptors at x = 1,752 to 2,377 um. That is release 1.1's arrangement
(run 41's rebuild of it puts the calendars at x = 22 to 516 um and the
receive descriptors at x = 1,878 to 2,365 um). The placement is the same at
6 and 8 threads, so the netlist alone decides between the two. On that layout (commit f7fd352, run 44) the
clock report missed three figures at ss with the cap of 3.80 ns:

::

   clk_lane insertion delay, max                  3.572 ns  limit   3.500  FAIL
   clk_half insertion delay, max                  4.062 ns  limit   4.000  FAIL
   SRAM clock pins to clk_half registers skew     0.720 ns  limit   0.600  FAIL

The half maximum is the row gate tap left above the cap,
``clock_tap_half_band_3_gates`` with 917 row gates of the transmit
descriptors, 4.201 ns at placement and 4.062 ns extracted: below the tap
inverter two buf_16 stages took 0.43 ns each over long wires, and the leaf
was an inv_2. In release 1.1 the same tap had 969 row gates over the same
area, also five levels deep, and 3.825 ns at placement, so that the
balance target there was another tap's 3.932 ns; why the tree of release
2.0's netlist is 0.38 ns later was not traced to the end. The tree
builder's choices differ: release 1.1's tree under that tap has clkinv_16
and inv_12 at its upper levels and mostly inv_4, inv_6 and clkinv_2 ahead
of the gates, while release 2.0's has buf_8 to buf_16 at its two upper
levels and 197 inv_1 and 147 inv_2 of its 394 drivers ahead of the gates. The SRAM skew is that register against the earliest SRAM pin
(3.342 ns). The lane registers ended 0.07 ns after their placement target,
where on the first arrangement they ended 0.07 ns before it.

Three trials on that placement, two with the parasitics and the clock
report as above, did not mend it and were not taken:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - Insertion at ss: lane, half, qtr, SRAM (ns)
     - What it showed
   * - a tap's row gates split among drivers of their own, at most 400 a
       driver, each amid its share of the gates from west to east
     - 3.623, 4.200, 3.941, 4.038; half skew 0.693, lane to half 0.605
     - the outlier tap became three, one of them still at 4.13 ns at
       placement, and the extra loads on the middle inverters made every
       tree later
   * - the 568 tree inverters of inv_1 and inv_2 taken to inv_4 before the
       balance (commit 43695d0 with that change, not committed)
     - not measured
     - the late tap's estimate rose from 4.201 to 4.254 ns, so the leaves
       are not what makes it late; stopped after the tree
   * - a suggested region for the two calendars at 0.50 to 0.74 of the core
       width, where the first arrangement had them
     - not measured
     - the calendars went back east, but the receive descriptors moved to
       the west edge (x = 11 to 406 um) and global route ended 164 tracks
       over on 134 edges; stopped at global route

A third idea, a repair of slew with a wide margin in the ECO stage on the
routed design for the two slew misses of run 44, was written but not run.
The band's arrangement is therefore not held by the floorplan, and a change
of a few gates can turn it over. The cap of 3.80 ns was chosen on the other
arrangement; on release 1.1's arrangement it leaves the slow row gate tap
above the limit. The next release needs the band's units held in place (the
regions of runs 24 and 25 did that for some units), or a trunk that meets
the targets on both arrangements, before the clock trunk is tuned again.

Not checked in the trials: DRC and LVS decks, equivalence, the testbench on
the netlist, power and drop. The sign-off of release 2.0 (run 44) makes
them.
