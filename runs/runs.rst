Runs
====

One line for each run that decided something. Slack is at the slow corner
with ideal clocks and estimated parasitics, hold at the fast corner. A dash
means the stage did not produce the figure. For a run with a sign-off run,
slack and hold are sign-off's, with extracted parasitics and the built tree,
and area is the placed cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first RTL
     - partition
     - detailed placement
     - -153.1
     - -6,821
     - \-
     - \-
     - \-
     - 12,079 core
     - ``snapbuf_part_first_rtl.rst``
   * - derived outline
     - partition
     - detailed placement
     - -82.4
     - -4,444
     - \-
     - \-
     - \-
     - 17,572 core
     - ``snapbuf_part_outline.rst``
   * - fixed RTL
     - partition
     - global placement
     - -28.2
     - -235.0
     - \-
     - \-
     - \-
     - 18,037 core
     - ``snapbuf_part_timing.rst``
   * - fixed RTL, setup repair
     - partition
     - detailed placement
     - -0.9
     - -0.9
     - \-
     - \-
     - \-
     - 18,037 core
     - ``snapbuf_part_timing.rst``
   * - stand-in partition views
     - top
     - detailed placement
     - +34.0
     - 0
     - -3.1
     - 0
     - \-
     - \-
     - ``snapbuf_top_bringup.rst``
   * - placed partition views
     - top
     - detailed placement
     - +4.5
     - 0
     - -2.4
     - \-
     - \-
     - 5,243 cells
     - ``snapbuf_top_placed.rst``
   * - derived top outline
     - top
     - detailed placement
     - -9.1
     - -17.0
     - -1.5
     - not run
     - \-
     - 5,472 cells
     - ``snapbuf_top_outline.rst``
   * - clock tree and global route
     - partition
     - global route, overflowing
     - -1.6
     - -1.6
     - -24.8
     - 148 gcells
     - \-
     - 18,037 core
     - ``snapbuf_part_global_route.rst``
   * - clock tree fixes
     - partition
     - global route
     - +0.3
     - 0
     - +10.0
     - 0
     - \-
     - 48,490 cells
     - ``snapbuf_part_clock_tree.rst``
   * - routed, no M6 straps
     - partition
     - GDS, whole sign-off run
     - -18.6
     - -333
     - +1.9
     - 0
     - 0
     - 6,813
     - ``snapbuf_part_routed.rst``
   * - routed with M6 straps
     - partition
     - GDS, whole sign-off run
     - -0.5
     - -0.9
     - +3.2
     - 0
     - 0
     - 6,817
     - ``snapbuf_part_routed.rst``
   * - clock tree and global route
     - top
     - global route, not converging
     - -642.1
     - -621,002
     - -12.3
     - 311,564
     - \-
     - 43,833 cells
     - ``snapbuf_top_routed.rst``
   * - second route
     - partition
     - GDS, whole sign-off run
     - -25.7
     - -648
     - -10.8
     - 0
     - 0
     - 6,920
     - ``snapbuf_part_second_route.rst``
   * - routing copy of the abstract, scratch views
     - top
     - global route
     - -693
     - -105,333
     - -81.4
     - 253
     - \-
     - 49,185 cells
     - ``snapbuf_top_routed.rst``
   * - routing copy of the abstract, final views
     - top
     - global route, detailed route stopped
     - -108.1
     - -4,657
     - -22.2
     - 342
     - \-
     - 47,691 cells
     - ``snapbuf_top_routed.rst``
   * - ECO rounds on the second route, full route
     - partition
     - routed, no GDS
     - -17.5
     - \-
     - -9.2
     - 0
     - 0, one net without wire
     - \-
     - ``snapbuf_part_eco.rst``
   * - ECO round with margins, full route
     - partition
     - routed, no GDS
     - -112.1
     - \-
     - -8.4
     - 0
     - 0, two nets without wire
     - \-
     - ``snapbuf_part_eco.rst``
   * - first routed top
     - top
     - GDS, whole sign-off run
     - -912.6
     - -94,870
     - -374.9
     - 342
     - 1,184, 12 rules
     - 47,691 cells
     - ``snapbuf_top_first_gds.rst``
   * - top second route, new supply grid
     - top
     - GDS, ``--only ir``
     - -241.6 after the tree
     - -92,237 after the tree
     - -40.7 after the tree
     - 281
     - 70 (68 shorts)
     - \-
     - ``snapbuf_top_second_route.rst``
   * - ECO round five, split far loads
     - partition
     - global route, detailed route killed
     - 1.0 at global route
     - \-
     - 9.9 at global route
     - 0
     - \-
     - \-
     - ``snapbuf_part_eco.rst``
   * - top third route, clock trunk of the plan
     - top
     - GDS, whole sign-off run
     - -209.9
     - -5,469
     - -137.5
     - 137
     - 184, one rule
     - 41,476 cells
     - ``snapbuf_top_third_route.rst``
   * - top centre channel, supply grid and bumps
     - top
     - global route
     - -36.1 placed
     - -442 placed
     - -1.7 placed
     - 81
     - \-
     - \-
     - ``snapbuf_top_channel_grid.rst``
   * - top row crossings and trunk routing
     - top
     - global route
     - -33.3 placed
     - -161 placed
     - -1.7 placed
     - 0
     - \-
     - \-
     - ``snapbuf_top_channel_grid.rst``
   * - ECO round six, changed nets only
     - partition
     - global route, detailed route failed
     - 10.2 before routing
     - \-
     - -149.8 before routing
     - 0
     - \-
     - \-
     - ``snapbuf_part_eco.rst``
   * - partition third route, SLVT tree and leaf scan order
     - partition
     - GDS, whole sign-off run
     - -33.8
     - -486
     - 1.8
     - 0
     - 0, 0
     - 6,486
     - ``snapbuf_part_third_route.rst``
   * - partition fourth route, multiplier and dump output fixes
     - partition
     - GDS, whole sign-off run
     - +12.5
     - 0
     - 4.9
     - 0
     - 0, 0
     - 6,433
     - ``snapbuf_part_fourth_route.rst``
   * - top fourth route, tree step fixes, trunk routed first
     - top
     - GDS, sign-off run without drc and mutants
     - -59.1
     - \-
     - -16.9
     - 0
     - 0, not judged
     - \-
     - ``snapbuf_top_fourth_route.rst``
   * - partition fifth route, trunk routed again, ECO round
     - partition
     - GDS, SIGNOFF PASS
     - 16.8
     - 0
     - 6.7
     - 0
     - 0
     - 6,440
     - ``snapbuf_part_fifth_route.rst``
   * - top ECO round on the fourth route, stopped after its global route
     - top
     - incremental global route
     - 9.0
     - \-
     - 9.3
     - 0
     - \-
     - \-
     - ``snapbuf_top_eco.rst``
   * - top fifth route, decode and reset fixes, gate taps, new grid
     - top
     - GDS, sign-off run without drc, mutants and levels
     - -3.3
     - \-
     - -9.8
     - 0
     - 0, not judged
     - \-
     - ``snapbuf_top_fifth_route.rst``
   * - top fifth route, two ECO rounds
     - top
     - GDS, sign-off run
     - 14.1
     - \-
     - 4.0
     - 0
     - 1 short, drc below
     - \-
     - ``snapbuf_top_fifth_route_eco.rst``
   * - partition sixth route, by make signoff from one commit
     - partition
     - GDS, sign-off run without the function checks
     - 16.4
     - 0
     - 7.3
     - 0
     - 0
     - 6,455
     - ``snapbuf_part_sixth_route.rst``
   * - partition seventh route, N11 fix, AXI delay chains and ECO fixes
     - partition
     - GDS, whole sign-off run, SIGNOFF PASS
     - 14.1
     - 0
     - 7.3
     - 0
     - 0
     - 6,458
     - ``snapbuf_part_seventh_route.rst``
   * - partition eighth route, ring count, AXI inputs at 500 ps from the mean
     - partition
     - GDS, whole sign-off run, only the record failed
     - 10.6
     - 0
     - 9.3
     - 0
     - 0
     - 6,515
     - ``snapbuf_part_eighth_route.rst``
   * - top sixth route, on the partition's seventh route
     - top
     - detailed route, ECO round failed
     - 5.4
     - 0
     - 5.5
     - 0
     - 0 router violations, 993 after the ECO round
     - \-
     - ``snapbuf_top_sixth_route.rst``
   * - top seventh route, on the partition's eighth route, mended
     - top
     - GDS, release run, SIGNOFF PASS
     - 11.7
     - 0
     - 4.0
     - 0
     - 0
     - 6,553
     - ``snapbuf_top_seventh_route.rst``
