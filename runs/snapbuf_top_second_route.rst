Top second route, new supply grid
=================================

This run takes the top from synthesis to GDS with the grid of
``runs/snapbuf_top_supply_grid.rst`` (commit 2d23f99, ``build/t5``, ten
threads), the stock clock tree and the partition's second route. It ran by
``make -f flow/top.mk top-final`` from a checkout of that commit, so its stage
hashes hold.

Route
-----

Global routing left 281 overflows (178 on M6, 103 on M7) against 342 on the
first routed top. Detailed routing ran its eight passes in 2 h 14 min::

  [INFO DRT-0199]   Number of violations = 14709.
  [INFO DRT-0199]   Number of violations = 1848.
  [INFO DRT-0199]   Number of violations = 969.
  [INFO DRT-0199]   Number of violations = 117.
  [INFO DRT-0199]   Number of violations = 94.
  [INFO DRT-0199]   Number of violations = 70.

The last three passes stayed at 70: 68 shorts and 2 spacing violations, all
but two on M6 and within 2.2 um of a partition's inner edge (x = 146.88 um or
158.76 um). Each is a channel wire on M6 whose end meets a partition's M6
supply pin, which runs to the partition's edge, or the M6 blockage over the
partition. 32 of them touch VDD or VSS. The next route needs the M6 blockage
to reach past the partition's edge, or the pins to stop short of it.

``snapbuf_top_second_route.png`` shows M2 to M7 of the GDS. The picture now
leaves out M8 and M9, whose supply straps cover the die.

Checks
------

================================  ====================  =================
Item                              First routed top      Second route
================================  ====================  =================
Global route overflow             342                   281
Router violations                 1,184 after 3 passes  70 after 8 passes
Shorts among them                 189                   68
Supply shapes on reserved tracks  15,123                0
Trunk wire off M6 and M7          1,644 um              1,625 um
Padding violations                0                     0
Setup WNS after the tree, SS      -108.1 ps             -241.6 ps
Hold WNS after the tree           -22.2 ps              -40.7 ps
================================  ====================  =================

The rule report (``scripts/rule_report.tcl``) on ``snapbuf.final.odb``::

  RULE reserved tracks on M6, M7: 398869 shapes checked
  RULE reserved tracks: 0 violations
  RULE clock trunks: wire by layer M2 189.234 um, M3 908.451 um, M4 259.329 um, M5 268.228 um, M6 8658.576 um, M7 10993.792 um, pin access 523.086 um
  RULE FAIL clock_trunks

The design targets pass (SLVT 7.1% of logic cells, channels 11.856 um and
11.880 um). The flow's own drop analysis in the final report read 3.44% on
VDD and 3.46% on VSS with the extraction rules' resistance.

Timing after the tree is worse than on the first routed top. Placement
moved (setup -251.5 ps after placement against -164.6 ps), and the worst
paths are the partitions' scan inputs and scan outputs, timed from the top's
port registers' mean arrival, and the memory channels' ``axi*_wdata[20]``.
The partition's own arc from ``mem_clk`` to ``axi_wdata[20]`` takes 929.7 ps
with 432.6 ps of slew at its clock pin, and the top counts the channel's
500 ps budget from that pin, while the partition counts its own from its
port registers, 273 ps later. The two levels' budgets do not add up, and
sign-off does not judge that.

Static drop
-----------

``signoff run signoff/snapbuf.toml --only ir -D top_build=build/t5/top``, with
the feed points regenerated for the new M9 straps (``make top-sources``
writes them, and ``signoff/snapbuf.toml`` holds the copy)::

  fail drop/VSS: 3.4943 % (at most 1.5), 24.5 mV at u_part2 (76.896, 229.008)
  fail drop/VDD: 1.9913 % (at most 1.5), 13.9 mV at clkbuf_leaf_7_clk (218.97, 301.59)

The first routed top read 36.5% and 24.3%. The worst VSS node is now the
middle of a partition, where sign-off draws the partition's current, and
the worst VDD node a leaf buffer in the channel between the second and third
partition rows.

Not run
-------

- No whole sign-off run was made on this layout. Only ``--only ir`` ran.
  DRC, LVS, routing and timing of record stay those of the first routed
  top.
- No repair on the routed layout, and no flat timing on it.
