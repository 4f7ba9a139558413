Top VDD drop in the channels
============================

Sign-off's drop check on the top's fourth route (``build/signoff/snapbuf_t8``)
passed VSS at 1.41% and failed VDD::

  OPEN  ir           1 of 2 items passed, 1456 s
          fail drop/VDD: 1.6189 % (at most 1.5), 11.3 mV at clkbuf_0_clock_tap_clk_channel3_2_output_regs (206.496, 445.77)

We traced the peak with sign-off's own drop scripts of that run
(``ir/VDD.tcl`` and ``ir/VSS.tcl``, same layout, loads, feed points and
resistances), run again in OpenROAD on one thread outside the repository
(``build/hb9/look``). To try a grid, the supply wires of the routed layout
were replaced by those that the grid scripts draw on the fourth route's own
floorplan database. With the grid unchanged this gave sign-off's voltage file
byte for byte.

Where the peak stands
---------------------

The point lies in the horizontal channel between ``u_part5`` and ``u_part7``
(y = 438.96 to 450.82 um), in the cluster of tap
``clock_tap_clk_channel3_2``. Within 15 um of it stand 33 ``BUFx16f`` clock
buffers, of the tap's tree and of the trees below its clock gates, and five
clock gates, beside the dump stage's skid flops. The buffers alone draw
0.42 mW. The channel's VDD reaches these cells through 0.12 um M5 straps at
x = 203.964 and 209.340 um from the channel's one VDD M8 strap (y = 441.84 to
443.44 um). The nearest VDD bump stands 28 um away at (225, 425), while a VSS
bump sits in the channel itself. Cells beside the M8 strap read 2.5 mV, and
those 3 um above it up to 11.3 mV.

We split the drop at the point by making the layers ideal from M9 down:

==========================  ===========
Segment                     VDD (mV)
==========================  ===========
M9, V8 and feed points      1.24
M8                          0.10
V5 to V7, M6 and M7         0.77
M5                          6.66
V2 to V4, M3 and M4         0.84
Rails                       1.72
==========================  ===========

Cause
-----

The M5 step was the solver's model of the strap, not its metal. Each column
of cuts from M5 to M8 stands on a free M7 track, 20 nm east of the VDD strap's
centre line and 12 nm west of the VSS strap's. The solver merged most V5 cuts
into the strap's node at the nearest rail via. The top cut of the column at
x = 203.984 um (y = 443.344 um) lies 0.27 um from both rail vias and became a node of its
own off the centre line. The solver then joined that node to the strap's top
end and left out the segment between the rails at 443.61 and 444.15 um, so the
upper 5.4 um of the strap was fed from its far end::

  M5,203.9640,443.6100,M5,203.9840,443.3440,5.613e-06
  M5,203.9640,444.1500,M5,203.9640,444.6900,3.708e-06
  M5,203.9640,449.5500,M5,203.9840,443.3440,1.943e-04

The fourth route's current file holds 264 such links on VDD, in every
horizontal channel and strip, and none on VSS. Moving whole columns onto
the centre line, reserved tracks aside, brought the point to 6.7 mV, and
moving them 16 of the 20 nm changed nothing. Centring the M5 straps on free
M7 tracks instead read 1.49%, with the old peak at 6.69 mV, but it puts the
straps off the M5 track grid, against the kit's ``RIGHTWAYONGRIDONLY`` rule
for M5, so we did not take it.

With the strap whole the worst VDD point moved to the top rows of the channel
between ``u_part1`` and ``u_part3`` (228.04, 161.19), at 10.65 mV or 1.52%.
There the M5 step was 4.40 mV. That channel's one VDD M8 strap lies 2.244 um
below its centre, so its top rows drew their current through 7 um of M5.

Fix
---

- ``supply_stacks.tcl`` puts each column's V5 cuts on the strap's centre
  line and stretches the M6 pad to the V6 cut on the free M7 track (83 nm on
  VDD). No M6 or M7 shape moves or widens.
- ``pdn.tcl`` halves the M8 pitch to 4.488 um a net with 1.0 um straps, so
  that every horizontal channel holds two straps of each net. No rail is then
  more than 3.7 um of M5 from an M8 strap of its net.

The floorplan of the fourth route's database with the new scripts reports::

  [INFO FLW-0943] 2366 M5 to M8 stacks redrawn as 2366 columns of 17285 cuts
  [INFO FLW-0953] 144 strap ends joined to strip straps with 1008 cuts, 880 left out, 36 M8 shapes grown to meet them
  [INFO FLW-0950] supply M6 and M7 shapes: widest M6 0.032 um, widest M7 0.032 um, 0 within 32 nm of a reserved band

against 1,155 columns of 13,916 cuts and 380 strap ends joined (644 left out)
before. The denser M8 in the centre channel and the side strips now blocks
more partition strap ends by the kit's 1 um M8 spacing.

Results
-------

Sign-off's drop check alone (``signoff run signoff/snapbuf.toml --only ir``,
``build/hb9/so_ir_grid``) on the fourth route's layout with the new grid
passes both rails. It fails only on the pending row of the fourth route,
under which nothing fails here::

  FAIL  ir           2 of 3 items passed, 988 s
          fail pending/*: nothing fails under the pending row snapbuf:ir: remove the row

  drop/VSS pass 1.4216 % (at most 1.5), 9.95 mV at u_part2 (77.112, 229.008)
  drop/VDD pass 1.3044 % (at most 1.5), 9.13 mV at u_part0 (77.112, 85.328)

``scripts/ir_split.py`` with the partition's fourth route
(``build/signoff/snapbuf_part_p8``) and that run gives::

  IR VDD: partition 0.839 % (at most 1.0), top 1.304 % (at most 1.5), together 2.143 % (at most 2.5)
  IR VSS: partition 0.832 % (at most 1.0), top 1.422 % (at most 1.5), together 2.254 % (at most 2.5)
  IR SPLIT PASS worst together 2.254 %

The whole sign-off run of the fourth route wrote no report, so the script
cannot run on it::

  IR SPLIT FAIL cannot run: build/signoff/snapbuf_t8/report.json: [Errno 2] No such file or directory: 'build/signoff/snapbuf_t8/report.json'

The ir check alone on the unchanged fourth route (``build/hb9/so_ir_t8``)
repeats its figures, and with it the split fails on the top's share::

  IR VDD: partition 0.839 % (at most 1.0), top 1.619 % (at most 1.5), together 2.458 % (at most 2.5)
  IR VSS: partition 0.832 % (at most 1.0), top 1.407 % (at most 1.5), together 2.239 % (at most 2.5)
  IR SPLIT FAIL VDD top 1.619 %

Sign-off's drop scripts on the fourth route's layout, run as above:

============================================  ==========  ==========  ==========  ==========
Grid                                          VDD         VSS         VDD at the  VDD at
                                                                      old peak    (228, 161)
============================================  ==========  ==========  ==========  ==========
Fourth route, sign-off                        1.62%       1.41%       11.33 mV    8.95 mV
V5 cuts on the centre line                    1.52%       not run     6.67 mV     10.65 mV
Both changes (commit 43f8b36)                 1.30%       1.42%       4.71 mV     7.69 mV
============================================  ==========  ==========  ==========  ==========

With both changes the worst point of each rail is a partition's middle, where
sign-off draws the partition's current. On VSS it rose from 9.85 to 9.95 mV,
and the worst VSS cell of the top, a clock buffer of tap
``clock_tap_clk_north_1`` in the centre channel beside ``u_part6``
(148.61, 563.22), rose from 9.31 to 9.85 mV. We did not trace these rises.
The grid joins 236 fewer partition strap ends into the centre channel and
the side strips than before.

OpenROAD's analysis of the same two layouts, fed at the bump pins themselves
instead of sign-off's points, with sign-off's cell power, agrees:

==========================  ===========  ===========
Estimate, bump pins         VDD          VSS
==========================  ===========  ===========
Fourth route's grid         1.61%        1.35%
New grid                    1.24%        1.40%
==========================  ===========  ===========

Its worst VSS point is that clock buffer in both, at 9.44 and 9.82 mV.

The global route of the fourth route's tree database with the new grid
(``build/hb9/grt3``, the flow's stage on two threads) ended without overflow:

==================================  ==================  ==================
Item                                Fourth route        New grid
==================================  ==================  ==================
Overflow                            0                   0
M6 tracks, usage                    605,099, 7.97%      602,645, 8.42%
M7 tracks, usage                    2,872,624, 17.71%   2,870,264, 17.73%
Wire length (um)                    809,452             809,388
Trunk runs holding a track          178                 164
==================================  ==================  ==================

Not run or open
---------------

- Sign-off's DRC has not run on the new grid. Our own check of the merged M8
  wire shapes of the floorplan found no edge under 40 nm (``M8.L.1``) and no
  VDD and VSS shapes within 1 um. It flagged a planted 20 nm step and a
  planted VDD shape 0.6 um from a VSS strap. The flow's KLayout deck, run on
  the floorplan's supply shapes from M5 up over the whole die, found only
  rules that stock blocks break too:

  ===============  ===========  ===========
  Rule             Old grid     New grid
  ===============  ===========  ===========
  ``M6.S.3``       31,744       31,744
  ``V5.M6.AUX.2``  16,576       18,293
  ``V7.M8.AUX.2``  173,760      175,477
  ``M9.S.7``       1            0
  ``M9.S.8``       1            0
  ===============  ===========  ===========

- No detailed route with the new grid. The columns now cover 4.0 um of a
  channel's height on M6 tracks 1 and 3 of each group, against 3.2 um.
- The partition middles set both rails now, at 1.30% and 1.42% against the
  top's 1.5%, with the partition's load drawn at one point as sign-off does.
- The channel clusters stay as placed. The worst top cell reads 7.7 mV on
  VDD at (228.04, 161.19).
- VSS keeps 0.08% under the top's 1.5%, and both its worst points rose
  with the new grid.
- No routed top carries this grid yet. The top run from commit 70678c3
  (``build/t9``), on the partition's fourth route, is the first. Its
  floorplan joins 200 partition strap ends (824 left out), and our M8 check
  finds no edge under 40 nm in it.
