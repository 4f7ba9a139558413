Top clock trunk as planned
==========================

The first routed top had a stock tree. Through the hierarchy at SS its
``clk`` reached 999.1 ps with 467.2 ps of skew and ``mem_clk`` 803.7 ps with
257.8 ps (``runs/flat_timing_first.rst``), and its port registers missed the
45.5 ps port skew limit by up to 23 ps. TritonCTS balanced the top's
registers against the partitions' pins with chains of delay buffers at the
clock port, and large clock gates drove flops around a partition's corner.

We now build the trunk of the plan before the tree step.

- ``flow/snapbuf/clock_trunk.tcl`` finds the clock ports, the partitions'
  clock pins, the central channel, the horizontal channels and the strips by
  query. For each clock it places ``BUFx12f_ASAP7_75t_L`` from the southwest
  port east along the south strip, north up the central channel to the
  middle of the die, and through an H-tree that halves the rows down to one
  buffer a row, which drives the clock pins of the two partitions of that
  row. Repeaters stand at most 150 um apart.
- ``clk`` has branches of its own from the H-tree's inner nodes for the south
  strip, the north strip and each horizontal channel. Each ends in taps at
  the quarter points of the columns, and each register of the top goes to
  the nearest tap, a strip's registers to a tap of their own strip.
- Trunk and branch buffers and their nets are kept from later repair. The
  taps and the clock gates below them are given to TritonCTS as the roots of
  their trees, since from the clock port it tried to put delay buffers into
  the kept trunk (``ODB-0370``).
- ``flow/snapbuf/clock_balance.tcl`` runs after the tree. It adds chains of
  ``BUFx2_ASAP7_75t_L`` ahead of each tap and clock gate so that the top's
  registers see the mean arrival at the partitions' ``clk`` pins plus the
  partition's own 268 ps, and ``clock_report.tcl`` writes the figures.
- ``pre_cts.tcl`` clones a clock gate also when its flops lie more than
  80 um apart, which gives 69 clones instead of 16.

We ran both trees on the same placed top (``build/htree``, grid of commit
2d23f99) through the tree step and its repair, and measured at SS with
propagated clocks on placement parasitics. The figures through the
hierarchy add the partition's mean tree and half its spread to the pin
arrival.

==========================================  =====================  ====================
SS (ps)                                     Stock tree             Trunk of the plan
==========================================  =====================  ====================
``clk`` at the eight partition pins         438.2 to 479.5         362.2 to 364.3
``mem_clk`` at the eight partition pins     313.9 to 421.5         349.7 to 352.2
Top's registers (8,680)                     583.3 to 922.3         603.0 to 662.4
Port registers about their mean             -75.4 and +44.1        -12.7 and +21.3
``clk`` through the hierarchy, skew         583.3 to 922.3, 339.0  597.7 to 664.8, 67.0
``mem_clk`` through the hierarchy, skew     541.4 to 740.0, 198.7  577.2 to 670.7, 93.5
Setup WNS after the repair                  -241.6                 -238.2
Hold WNS after the repair, hold buffers     -40.7, 13,892          -28.8, 8,880
==========================================  =====================  ====================

Skew now meets 100 ps in both domains and the port registers stay within
the limit. Insertion does not. The trunk takes about 363 ps against the
plan's 300 ps, some 60 ps for each 150 um stage over about 670 um, and the
partition adds 268 ps against its 200 ps share. SLVT trunk buffers in a
trial copy brought the pins to about 311 ps (``clk``) and 300 ps
(``mem_clk``), still 616 ps and 620 ps through the hierarchy, so the
insertion target needs the partition's tree at its own share as well.

We then ran the committed flow (commit ab67b03) from synthesis through
global routing in ``build/t6``, with one local change for a trial of eight
top scan chains. Global routing left 61 overflows, all on M6, where the
routed top of the same session with the stock tree (``build/t5``) left 281
(178 on M6, 103 on M7) and took 48 minutes instead of 25::

  M6              604119         67763           11.22%             2 /  0 / 61
  M7             2893182        323970           11.20%             0 /  0 /  0

The trial put all eight top chains, 64 to 71, on ``clk``. They held 1,037
to 1,133 flops, 11.33 us of shift against 16.54 us with six. The SDC still
times ``scan_out[71:70]`` on ``mem_clk``, so those two outputs missed by
1,289.9 ps after the tree, and the change waits for the SDC, the interface
notes and the sign-off configuration to follow it. We stopped the run when
detailed routing began.

Not run: detailed routing of the trunk, the fast corner beyond
the flow's latency report, and sign-off. The worst setup paths after the
tree are the top's scan and memory channel ports, the same with either tree.
The routed top of the same session (``build/t5``) still has the stock tree.
