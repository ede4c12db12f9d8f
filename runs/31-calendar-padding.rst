Run 31: calendars padded by 8 sites
===================================

In runs 27 to 30 the last overfull edges lay among the calendar value nets,
in the receive calendar and then in the transmit calendar. This run pads the
calendar cells by 8 sites on each side in place of 6, and keeps the swelling
target of run 30. Commit dc49dc6, from synthesis to global route
(``make groute NUM_CORES=4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 393161a (as run 16)
     - Run 30
     - Run 31
   * - Worst setup slack at placement, asynchronous (ns)
     - +3.58
     - +2.77
     - +2.62
   * - path delay group
     - +1.34
     - +1.21
     - +1.22
   * - clk_half
     - +0.84
     - +1.26
     - +1.32
   * - clk_lane
     - +0.88
     - +0.51
     - +0.87
   * - clk_qtr
     - +2.10
     - +1.40
     - +1.40
   * - clk_ring
     - +18.92
     - +18.35
     - +19.22
   * - Setup and hold after the tree (ns)
     - +0.053, +0.150
     - +0.036, +0.150
     - +0.162, +0.150
   * - Shift hold and setup after repair (ns)
     - +0.112, +14.004
     - +0.115, +13.968
     - +0.137, +13.919
   * - Global route
     - 89 tracks on 88 edges
     - 1 track on 1 edge
     - 1 track on 1 edge

Placement timing is no longer worse than at 393161a: the worst slack of any
group is +0.87 ns (clk_lane, ``u_rx_lane0.aligned_symbol[8]``) against +0.84
ns, and setup after the tree is +0.162 ns against +0.053 ns. WNS and TNS of
the flow's placement report are 0. The placement and floorplan checks pass
(``make place``, and ``check_floorplan.py`` on the placed DEF).

Global route passed with 3 edges over by one track each, at (511, 725) um
in the transmit calendar, at (1,028, 807) um and at (331, 1,083) um, and
ended with 1 edge over by 1 track, with free tracks. Zero overflow was not
reached. The picture of the placement shows the north channel holding only
the client RX registers, over the west half of the fourth RX macro, and the
south channel only the client TX data registers, under the fourth TX macro.
The band is used from end to end: the calendars and lanes at the west end,
the RX units in the middle with the TX word unit below them, and the TX
units, descriptors included, at the east end. Some calendar cells stand in
the strips west of the macro rows.

Detailed routing, sign-off and the project's checks of the final layout were
not run on this commit.
