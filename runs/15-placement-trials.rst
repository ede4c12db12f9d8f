Run 15: placement trials against global-route overflow
======================================================

Runs 09 to 12 ended global route with 390 to 1,261 tracks over the adjusted
capacity, every such gcell edge with free tracks, and detailed routing was
clean each time. These trials placed and globally routed commit 075a8bf and
later with other settings on the make command line (``make groute
NUM_CORES=4 ...``), each from its own clean checkout. Overflow is in tracks
over the capacity that the layer adjustments leave, and setup slack is the
flow's own at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks, gcell edges)
     - Setup slack (ns)
   * - Run 11, placement density 0.50
     - 390, 363
     - -
   * - Density 0.35
     - 15,869, 6,753
     - -
   * - Density 0.40
     - 2,648, 1,331
     - -
   * - Density 0.55
     - 335, 317
     - +0.370
   * - Density 0.60
     - 112, 112
     - +0.833
   * - Density 0.65
     - 408, 388
     - +0.305
   * - Density 0.70
     - 995, 936
     - +0.206
   * - Density 0.50, both calendars padded by 6 sites
     - 96, 92
     - +0.348
   * - Density 0.50, calendars by 10 and status sender rows by 4
     - 404, 353
     - -
   * - Density 0.60, calendars by 6 and sender rows by 2
     - 126, 121
     - -
   * - Density 0.50, calendars by 6, met1 and met2 adjustments 0.40 and 0.30
     - 54, 54
     - +0.423
   * - The same with adjustments 0.35 and 0.25
     - 52, 51
     - +0.332

The congestion report of run 12 listed 349 overfull gcell edges, most of
them around x = 600 to 800 um in the middle band, and 1,025 of the nets
named there belonged to the receive calendar. Each calendar is 1,024 flops read through 32-to-1 muxes. Spreading
less (density 0.35, 0.40) lengthened every wire and overflowed far more,
and other densities scattered between 112 and 995 tracks with no trend.
Padding the two calendars cut the overflow by a factor of four at the same
density, so commit ae291e6 pads them. Lower layer adjustments changed
little beyond that, and the router stops once every overfull edge has free
tracks, so they were not adopted. Runs 13 and 16 ended global route 96 and
89 tracks over, none short of tracks, and detailed routing was clean.
