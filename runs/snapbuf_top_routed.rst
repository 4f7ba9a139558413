Top through global routing
==========================

These runs take the top from synthesis through the clock tree and global
routing on four threads. The first pass used scratch partition views: the
LEF and slow Liberty written from the clock tree database of the partition
with M6 supply pins, and fast and typical Liberty from the clock tree
database before it. The final partition views, written from the routed
partition, arrived while that pass was in global routing. The partition is
now 139.968 um wide, so the outline grows to 305.856 by 603.648 um, and the
top was built again from the floorplan on those views with
``make top-final``. Neither pass reached detailed routing's end, so there is
no GDS, and every figure below comes from the flow with estimated
parasitics.

Global routing over the partitions
----------------------------------

The previous route ended with 311,564 overflows, and GRT gave M7 over a
partition no capacity. We routed 300 nets of ``u_part2`` on the floorplan
and read the gcell capacity in the middle of the partition, with each
suspect taken out in turn:

======================================================  ===========  ===========
Case                                                    M6 used      M7 used
======================================================  ===========  ===========
abstract as written (obstructions on M1 to M6)          9 of 9       9 of 9
no reserved tracks, no top grid, no supply pins         9 of 9       9 of 9
abstract with obstructions on M1 to M5                  9 of 9       5 of 9
obstructions on M1 to M5 and a top M6 blockage          9 of 9       5 of 9
no obstruction                                          4 of 9       5 of 9
partitions removed                                      2 of 9       5 of 9
======================================================  ===========  ===========

GRT takes the layer above a hardened block's topmost full-area obstruction
as blocked too, so the abstract's M6 obstruction closed M7 over every
partition. The buses that should cross on M7 were routed through blocked
layers instead. The top now reads a copy of the abstract without its M6
obstruction. ``flow/top.mk`` derives it from the views and stops unless
obstructions on M1 to M5 alone are left, and ``reserved_tracks.tcl`` puts an
M6 routing blockage over each partition in its place. The detailed router
and sign-off read the same copy. GRT's M7 resource went from 616,366 to
3,043,970.

With M7 back, the route of the placed top still crossed partitions on
horizontal layers, which no route can do. The congestion report named the
nets, 244 gcells each, a partition's width::

  net3833: output3834/A@(2,514) u_part6/scan_out[2]@(145,516)
  net7907: wire7907/A@(299,229) wire7908/Y@(156,229)

A partition's scan pins sit on its inner edge, and its chain ports sat on the
column's side. The placer left the port buffers anywhere on the straight
line, and repair strung its wire buffers along it. The partitions' chain
ports now leave through the south edge under the centre channel, so those
nets run down the channel. Each port buffer also moves beside its pin after
global placement. Left where the placer put it, a chain output's buffer sat
at the partition with 500 um of bare wire behind it and a slew of 1.8 ns.

The overflow left after ten and thirty extra iterations, on the scratch pass:

===================================  ==============  ==============
Extra iterations                     10              30
===================================  ==============  ==============
Overflow, all gcells                 907             253
Overflow inside partitions           879             not read
===================================  ==============  ==============

The final report of that route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1068008        272750           25.54%             1 /  0 / 6
  M6              596811         72518           12.15%             5 /  0 / 245
  M7             3043970        360271           11.84%             1 /  0 / 2
  Total          8251779       1590286           19.27%             7 /  0 / 253
  [WARNING FLW-0942] global route overflow of 251 tracks left

The rest is short corner cuts through partition edges near the middle
channel's junction with the centre channel, where the horizontal layers run
at up to 97% of capacity, and clock nets. Clock nets route on M6 and M7
alone, so their horizontal runs have only M6, and a Steiner point over a
partition keeps them there. The congestion map
(``snapbuf_top_congestion.png``) shows this route. The adjustment on M2 to M5 went from 0.25 to 0.15, and the overflow
check after global routing warns on what is left.

Scan chains
-----------

The top's chains were stitched in bands across the whole die by the common
script. ``flow/snapbuf/scan_chains.tcl`` now stitches them in a west and an
east walk that never crosses a partition: the south strip from the side
edge to the centre channel, up the centre channel, out and back through each
horizontal channel, and across the north strip to the side edge. Each walk
is cut into three chains at a strip or channel, and each chain's pins sit
on its half's side edge, level with its first and last flop. The chain
output buffer sits beside the last flop, since repair could not buffer a
net in front of a kept buffer (RSZ-3006). The walk came to 28.3 mm of
Manhattan length with 3 steps over 100 um on the scratch placement, and the
band walk to 32.1 mm with 15 on the previous top's. The chains hold 1,323
to 1,654 flops.

Clock tree
----------

The tree is still the stock builder's, so the plan's H-tree is not built.
Three changes went in:

- Every clock gate with more than 140 flops is cloned by region before the
  tree (``pre_cts.tcl``, as in the partition), so 12 gates of 261 to 525
  flops became 28 of 130 to 133.
- BUFx16f joins BUFx12, with buffers up to 100 um apart.
- ``scan_en`` is left untimed in the repairs at placement and after the
  tree. Both sign-off modes hold it, and its 8,700 loads hang on chains of
  load buffers that read 6 to 18 ns at SS, on which the repair only churned.

On the placed top of the scratch pass, read at SS before legalization:

=====================================  ===================  ===================
Flops                                  stock (ps)           this tree (ps)
=====================================  ===================  ===================
behind clock gates                     593 to 991           558 to 978
ungated, south strip                   809 to 995           782 to 868
ungated, channels                      761 to 865           724 to 872
ungated, north strip                   780 to 841           757 to 808
partition ``clk`` pins                 484 to 522           458 to 501
=====================================  ===================  ===================

The builder balances the top's flops against the partitions' flops, behind
the partition's own tree. The register tree reaches the flops in about
470 ps, and the builder put 13 delay buffers at its root, about 255 ps, to
match. Read on the final pass after the repair:

==============================  ============  ============  ============  ============
Clock                           SS (ps)       SS skew       FF (ps)       FF skew
==============================  ============  ============  ============  ============
``clk``, top flops              439 to 899    461           293 to 584    292
``mem_clk``, partition pins     288 to 323    35            215 to 240    25
==============================  ============  ============  ============  ============

The partition's own tree adds 212 to 237 ps at SS behind its ``clk`` pin.

Memory channel budgets and resets
---------------------------------

The top has no ``mem_clk`` register, so ``at_mean_arrival mem_clk`` gives
the ideal clock, and the partitions' port registers sat about 740 ps after
that reference. Once the tree is built, each channel's budget, and the scan
ports of each partition's ``mem_clk`` chains, now count from the ``mem_clk``
pin of the partition that owns them. The partition's own tree then still
lies between that pin and its port registers, inside the Liberty arcs, and
is charged to the budget. An STA trial on the previous tree gave:

=============================================  ================  ================
Path at SS                                     ideal reference   pin reference
=============================================  ================  ================
``axi0_rdata[0]`` to ``u_part0``, hold (ps)    -787.4            -207.6
``u_part0`` to ``axi0_awaddr[10]``, setup      -370.1            +282.5
=============================================  ================  ================

The flow now repairs hold on inputs that go straight to a partition pin. The
reset ports start at the ideal clock edge. Counted from a register's clock
arrival, their ``set_max_delay`` bound began 735 ps late.

Results
-------

=====================================  ==============  ==============  ==============
Item                                   Last record     Scratch views   Final views
=====================================  ==============  ==============  ==============
Setup WNS, SS (ps)                     -642.1          -693.0          -108.1
Setup TNS, SS (ps)                     -621,002        -105,333        -4,657
Setup WNS, FF (ps)                     not read        -430.9          +19.1
Hold WNS, SS (ps)                      not read        -17.8           -11.0
Hold WNS, FF (ps)                      -12.3           -81.4           -22.2
Hold buffers                           8,684           13,447          5,675
Cells (no taps)                        43,833          49,185          47,691
Cell area (um2)                        6,784           7,530           7,307
Global route overflow                  311,564         253             342
=====================================  ==============  ==============  ==============

Slack is read after the tree with placement parasitics, in functional mode,
one corner loaded at a time. On the scratch views the worst paths were the
partitions' chain ports (bare wire, since repeated by the design repair after
the tree) and the memory channel outputs, 143 ps short on the pin reference.
On the final views the worst are the chain outputs of the northern partitions
(-108 ps), ``trig_ready`` (-73 ps) and 254 dump outputs (up to -29 ps).
Hold misses are shift paths between the top's flops and the beamformer port
registers at FF.

Sign-off
--------

An early run on the final pass's tree database passed ``lock``, ``placement``,
``sdc`` (21 of 21), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3)::

  figures: timed_endpoints=42376 exceptions=7 excepted_endpoints=72 max_delays_ns=2.159

A function run on the scratch configuration passed ``design`` (14 of 14),
``bench`` (16 of 16) and ``coverage`` (6 of 6). Its mutant check was stopped
unfinished to give routing the cores.

Not run or failed
-----------------

- Detailed routing did not end. On the scratch pass its first iteration
  reached 10% in ten minutes with 907 violations and was stopped for the
  final views. Their global route took 60 minutes and ended with 342
  overflows (M6 327, M7 14, M4 1), and their detailed route was still in its
  first iteration when this record was written. There is no routed
  database, GDS, DRC count or routed picture, and the layout, timing, deck
  and level checks of sign-off were not run.
- Global routing ends with 253 and 342 overflows, not none.
- The insertion target of 600 ps and the skew target of 100 ps are missed
  at the top's flops, and the plan's H-tree is not built.
- The memory channel budgets count from the partitions' clock pins, so the
  partition's own tree is charged to them. A budget from the partition's
  port registers cannot be stated at the top with its abstract.
- Scan chains of up to 1,654 flops exceed the 1,000 that shifting in 10 us
  allows.
- The IR drop, the clock slew at every tree pin and the rule report were not
  measured.
