Top through routing
===================

This run takes the top from the synthesized netlist through the clock tree
and global routing, with four threads. Detailed routing did not finish, so
there is no GDS yet and the layout checks of sign-off were not run. The
targets ``top-cts``, ``top-route`` and ``top-final`` follow ``top-place``.
Each stage keeps a hash of its inputs under ``stages/`` in the build folder
and runs again only when they change. ``TOP_BUILD`` moves the build folder and ``PART_VIEWS`` the partition views,
whose folder is left out of the hashes. The partition is not routed yet, so
every figure below rests on abstract views and is an estimate.

Partition views
---------------

The views of the placed partition gave its clock pins the load and delay of
an unbuffered clock net, and the tree builder tried to match them::

  pin("clk")      capacitance : 912.2966    max_clock_tree_path : 1551.21899
  pin("mem_clk")  capacitance : 322.8736    max_clock_tree_path : 402.04562

The tree then put 334 delay buffers in front of the top's registers and
clocked them 6.9 ns late. We wrote Liberty views from the partition's clock
tree database instead, one session a corner with the partition's abstract
script and parasitics estimated from placement. The clock pins then carry 17 fF and 21 fF and
372 ps and 326 ps of internal latency at SS. The LEF stays the scratch copy
with the M6 supply pins of the previous record.

These views keep the partition's scan enable as one unbuffered net of 10 pF
with a setup time of 10.6 ns, which no top-level driver meets. Both sign-off
modes hold ``scan_en`` by case analysis, so the flow leaves the partitions'
``scan_en`` pins untimed after the tree.

Scan chains
-----------

The top's 8,679 flops are stitched after global placement into chains 64 to
69 on ``clk``, 1,446 or 1,447 flops each, by the common stitch script through
``flow/snapbuf/post_global_place.tcl``. The wrapper first gives each chain
output a tie of its own, since synthesis drove ``scan_out[71:64]`` through
port buffers from one tie cell. Chains 70 and 71 stay tied low.

With the chain pins beside the clocks in the southwest corner, the northern
chains missed their 500 ps port budgets::

  scan_out[69] (output)                 384.00  594.47 -210.47 (VIOLATED)

The wrapper now moves each chain's pins to the west or east edge level with
the chain's first and last flop (``FLW-0955``), on a free M4 track. The
placed top then met every scan port.

Supply grid
-----------

The grid is that of the placed top. M8 straps of 1.6 um run east and west on
a pitch of 10.8 um and M9 straps of 1.6 um north and south on a pitch of
25 um, with M1 and M2 rails and M5 straps in the strips and channels. The
partitions' M6 supply pins join the grid by via stacks where the M9 straps
cross them, with cuts 114 nm apart. M8 runs parallel to M6, so a joint there
would be a via bar along the whole strap, with an M7 bar across every vertical
track over the partition. The chip's bumps stand in a checkerboard, each rail
on a 50 um pitch both ways, with 16 um pads, 72 of each rail. Each feeds the
nearest M9 strap of its rail over the part of the strap under its pad, and
the sign-off configuration gives the same five points along each strap as
``power.sources``. ``flow/snapbuf/supply_rc.tcl`` sets M8 and M9 to the
extraction rules' resistance ahead of the final report. One M6 and one M7
track in four stays blocked (3,546 tracks).

Clock tree
----------

The tree is the stock builder's, with LVT ``BUFx12`` buffers, wire estimated
on M6 and clock nets above the leaf level routed on M6 and M7. An own H-tree
from the southwest corner did not fit in this run. The builder balances the
top's registers against the partitions' internal latency, and it treats the
15 clock gates like macros, so the gated branches come out late. The first
tree stopped hold repair at the buffer limit::

  [INFO RSZ-0032] Inserted 9810 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Short trials of the builder's options on the placed database, read before
legalization, gave these arrivals at the top's registers (the stock row is
the flow's own tree, after legalization):

============================================  ===========  ===========  ==============
Options                                       SS (ps)      FF (ps)      Hold TNS (ns)
============================================  ===========  ===========  ==============
stock                                         620 to 1097  399 to 623   -252
``-no_insertion_delay -balance_levels``       523 to 965   337 to 610   -759
smaller sink clusters (10, 30 um)             715 to 929   440 to 618   -154
buffers 50 um apart, ``-balance_levels``      706 to 888   443 to 569   -157
============================================  ===========  ===========  ==============

The flow takes the last. Read after legalization, as in the flow, the same
tree spread much wider, and upsizing the 15 clock gates to ``ICGx4`` did not
change that. The flow's tree report (``4_cts_latency.rpt``):

==================================  ===========  ===========  ===========  ===========
Clock                               SS (ps)      SS skew      FF (ps)      FF skew
==================================  ===========  ===========  ===========  ===========
``clk``, top registers              615 to 1120  505          392 to 724   332
``mem_clk``, partition pins         440 to 483   43           341 to 371   31
==================================  ===========  ===========  ===========  ===========

The partitions' ``clk`` pins see the clock at about 410 to 430 ps at SS, and
the mean of the early and late arrival at the top's 8,679 registers is
801 ps. With the partition's 372 ps inside, its flops see the clock at about
790 ps, so the two levels line up, but both sit well above the 600 ps
insertion target. The repair after the tree freed the HB delay cells and
added 8,684 of them for hold at 7,075 endpoints, about 40% of them scan
inputs. Hold then ended at -12.3 ps against its 10 ps margin. Of the
1,598 setup endpoints that failed before the repair, the worst were memory
channel outputs, and the repair left setup failing (RSZ-0062).

Memory channels
---------------

The top has no ``mem_clk`` register, so ``at_mean_arrival mem_clk`` gives the
ideal clock, while the partition's port registers see the clock 440 ps plus
326 ps later. The memory channel outputs then miss setup by up to 642 ps,
and the inputs miss hold by hundreds of picoseconds (still -619 ps after the
first repair's 9,810 buffers). No top-level netlist change
helps: the budget belongs to the partition's port registers. The flow leaves
the hold of inputs that go straight to a partition pin to sign-off, which
stopped the first repair's 9,810 buffers going into the channel lines.

Routing
-------

Global routing does not converge::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              971434        290821           29.94%             3 /  1 / 10674
  M3             1267895        671005           52.92%             1 /  9 / 231540
  M4              958181        310240           32.38%             2 /  0 / 5276
  M5              934168        227446           24.35%             0 /  5 / 60400
  M6              592419         92693           15.65%             3 /  0 / 566
  M7              616366         41944            6.81%             1 /  6 / 3108
  Total          5340463       1634149           30.60%            10 / 21 / 311564

Of the 20,000 congested gcells in its report, 19,809 lie over the partitions.
GRT gives M7 over a partition no capacity, whether the abstract has its M6
obstruction, its supply pins or the top's grid or not (a route of 200 nets
on the placed top read 9 of 9 tracks used on M7 over ``u_part2`` in each
case). The buses that should cross the partitions on M7 therefore go through
them on blocked layers. The top's scan chains add to it: the common stitch
script walks horizontal bands across the whole die, so consecutive flops sit
in the west margin, the centre channel and the east margin, and a step
crosses a partition. The partitions' scan ports also sit on each column's
outer edge while the partitions' scan pins are on their inner edges, so each
of those 128 nets crosses its partition too.

The flow now routes with ``-allow_congestion`` and five extra iterations,
without the tree's root rules (each rule given up restarted the iterations,
GRT-0273), and without the repair on global routing parasitics, which took
about 50 s for each thousand nets. The antenna step after it is skipped,
since ASAP7 has no antenna rules and the estimate that followed it found no
global route (EST-0005). Detailed routing stops after five iterations. The
congestion map (``snapbuf_top_congestion.png``) now shows this route, with
the partitions grey and the gcells coloured at 25, 50, 75, 90 and 100% of
capacity. Outside the partitions the fullest gcell is at 128%, in the centre
channel between ``u_part6`` and ``u_part7``::

  [INFO FLW-0941] north strip middle: 923 of 1275 horizontal tracks used

Results
-------

=====================================  ==============  ==============  ==============
Item                                   Placed, first   Placed, tree    After the tree
                                       views           views
=====================================  ==============  ==============  ==============
Setup WNS, SS (ps)                     -38.4           -6,702.7        -642.1
Setup TNS, SS (ps)                     -54.5           -52,359.8       -621,002.2
Worst setup endpoint                   ``trig_ready``  partition       memory channel
                                                       ``scan_en``     outputs
Hold WNS, FF (ps)                      -3.9            -6.5            -12.3
Cells (no taps)                        not read        33,298          43,833
Cell area (um2)                        not read        5,520           6,784
Global route overflow                  not run         not run         311,564
=====================================  ==============  ==============  ==============

Timing here is the flow's own, with estimated parasitics and both corners in
one session. At placement the clocks are ideal. The first column is the
placement on the first views with the scan pins already moved. The
``trig_ready`` miss is the north strip's reset: synthesis merged the south
and north ``reset_sync`` instances into one, which sits in the middle of the
die and drives both strips through long wires.

Sign-off
--------

The function checks ran on their own while the layout was built: ``design``
(14 of 14), ``bench`` (16 of 16) and ``coverage`` (6 of 6) passed. The
mutant check was stopped unfinished to give detailed routing the cores. An
early run on the tree's database (``--early``, ideal clocks, no parasitics)
passed ``lock``, ``placement``, ``sdc`` (21 of 21), ``constrained`` (19 of
19) and ``exceptions`` (3 of 3)::

  figures: timed_endpoints=42340 exceptions=7 excepted_endpoints=68 max_delays_ns=2.159


Not run or failed
-----------------

- Detailed routing did not finish. Its first iteration ran for 24 minutes
  on four threads, on guides that cross the partitions on blocked layers,
  without reaching its first progress report at 10%, and we stopped it. There
  is no routed database, no GDS, no DRC count and no routed picture, and
  ``make top-final`` does not get past ``top-route``.
- The layout, timing and deck checks of sign-off need the final database and
  were not run. ``levels`` stays open until the partition passes its own run.
- The insertion target of 600 ps is missed at the top's registers (up to
  1,120 ps at SS), and the skew among them is 505 ps at SS.
- Memory channel outputs miss setup by up to 642 ps and inputs miss hold,
  from the reference of their budgets (see Memory channels).
- ``trig_ready`` missed by 38 ps at placement on the first views, behind the
  merged reset synchronizer.
- Scan chains of 1,446 and 1,447 flops exceed the 1,000 that the stitch
  script warns at (FLW-0952), so shifting takes about 14.5 us at 100 MHz.
- The IR drop, the clock slew at every tree pin and the rule report were not
  measured.
