Integration notes
=================

The snapshot buffer ``snapbuf`` is one hard block of the beamformer chip. It
holds eight instances of the partition ``snapbuf_part``, each with its own
LPDDR5X x16 memory channel over AXI4, and runs on the core clock ``clk``
(1.1 GHz) and the memory clock ``mem_clk`` (800 MHz). These notes give the
chip team what it needs to place the block, route over it, clock it, reset
it, test it and feed it. The ports and their protocols are in the Interface
note.

Status and runs
---------------

Neither level is signed off. The figures below come from the latest routed
layouts, their sign-off runs and a trial of the hand-off views on them, and
each figure names its run from this table. Every figure here is to be
replaced by that of the signed-off layouts.

=======================  =========  ========  ==================================  ========================================
Run                      Layout     Commit    Folders                             Run record
=======================  =========  ========  ==================================  ========================================
partition third route    partition  df0b4ca   ``build/signoff/snapbuf_part_p7b``  Partition third route
top third route          top        b066d2e   ``build/signoff/snapbuf``           Top third route, clock trunk of the plan
partition fourth route   partition  79b4363   ``build/signoff/snapbuf_part_p8``   Partition fourth route
top fourth route         top        4184f49   ``build/signoff/snapbuf_t8``        Top fourth route
hand-off trial           both       91c5e09   ``build/h8a/handoff``,              Hand-off views
                                              ``build/h8a/check``,
                                              ``build/h8a/check_renamed``
hand-off, fourth routes  both       126368d   ``build/hc9/final2/handoff``,       Hand-off views
                                              ``build/hc9/final2/check``
=======================  =========  ========  ==================================  ========================================

The commit of a layout is the one it was built from, and that of a
hand-off run the checkout that wrote and checked the views. The top third
route was built on the partition views of the second route, and its GDS
holds the second route's partition. The hand-off trial pairs it with the
partition's third route, so its flat figures describe two layouts that have
not been built together. In the same way the top fourth route was built on
the partition's third route, and the hand-off of the fourth routes pairs it
with the partition's fourth route.

Outline and pins
----------------

The top outline is 305.856 um by 603.648 um, with its origin at the lower
left corner, and these notes take the block as placed R0. The hand-off trial found the LEF
abstract's outline, pins and layers equal to those of the GDS.

The table gives the top's pins by edge, from the LEF of the hand-off trial.
Positions are the pins' centres along the edge, from its south or west end.

========================  =====  =====  =======  ===========================================
Pins                      Edge   Layer  Count    Position (um)
========================  =====  =====  =======  ===========================================
``bf_data``               south  M5     512      8.9 to 296.7, under the column of each lane
``bf_valid``, ``bf_cfg``  south  M5     2        151.8 and 153.8
partition scan ports      south  M5     128      147.2 to 158.4, under the centre channel
``trig_*``                north  M5     66       124.5 to 130.8
``dump_*``                north  M5     527      130.8 to 181.3, the middle of the edge
``axi0_*``                west   M4     376      94.7 to 130.7, beside ``u_part0``
``axi2_*``                west   M4     376      238.3 to 274.3
``axi4_*``                west   M4     376      381.9 to 417.9
``axi6_*``                west   M4     376      525.5 to 561.5
``axi1_*`` to ``axi7_*``  east   M4     4 x 376  the heights of the west column
``clk``, ``rst_n``        west   M4     2        2.0 and 3.5
``mem_clk``               west   M4     1        5.0
``mem_rst_n``             west   M4     1        6.5
``scan_en``               west   M4     1        8.0
top scan ports            west   M4     8        3.7 to 599.8
top scan ports            east   M4     8        3.3 to 600.8
``VDD``, ``VSS``          top    M9     72 each  2 um by 16 um, one under each bump pad
========================  =====  =====  =======  ===========================================

Signal pins are 0.024 um wide and reach 0.24 um into the block. The
specification's floorplan now puts each partition's scan ports on its
column's side edge, level with the channel or strip below it. No routed top
has that placement yet, so the 128 partition scan ports on the south edge
will move.

Routing over the block
----------------------

One M6 track and one M7 track in four belong to chip routing over the whole
outline. They are tracks 0, 4, 8 and so on of the die's grid. The reserved M6
tracks run horizontally at y = 0.016 + 0.256 n um and the reserved M7 tracks
vertically at x = 0.016 + 0.256 n um, 2,358 and 1,195 of them.

- The block blocks these tracks for its own routers at both levels, in the
  same phase in every partition. The rule reports of the hand-off trial found
  no block shape on them among the top's 395,199 M6 and M7 shapes and the
  partition's 34,513.
- The top's LEF abstract leaves each reserved track open from the wire of the
  block's track below it to that of the track above it, 0.096 um. Every M6
  and M7 shape of the top's GDS lies inside the obstructions that remain
  (hand-off trial). ``write_abstract_lef`` had obstructed M6 and M7 over the
  whole outline, and ``make handoff`` now cuts the reserved tracks out.
- M8 and M9 carry the block's supply grid and are obstructed over the whole
  outline. M1 to M5 are the block's own.

Clocks
------

Both clocks enter at the southwest corner. Inside the block each runs on a
trunk of repeaters along the south strip and up the centre channel to an
H-tree on M6 and M7, and then through each partition's own tree on M5 and
M6. ``mem_clk`` reaches only the partitions. The requirements allow 600 ps of
insertion and 100 ps of skew per domain through the hierarchy.

Mean arrival at the registers, after the clock pin of the level:

======================================  =====  =====  =====  =====================
Item (ps)                               SS     TT     FF     Run
======================================  =====  =====  =====  =====================
``clk`` at the top's registers          636.0  504.4  429.8  top third route
``clk`` at a partition's registers      201.1  158.0  134.7  partition fourth route
``mem_clk`` at a partition's registers  218.9  172.5  147.2  partition fourth route
======================================  =====  =====  =====  =====================

A partition's registers see the top's trunk to its clock pin as well. Through
the hierarchy, from the block's pins to every register and macro clock pin:

======================================  =================  =================  ==========================
Item (ps)                               SS                 FF                 Run
======================================  =================  =================  ==========================
``clk`` insertion, skew                 732.8, 104.4       not measured       top third route
``mem_clk`` insertion, skew             703.8, 116.3       not measured       top third route
``clk`` insertion, skew                 732.8, 153.1       508.0, 104.5       hand-off trial, flat
``mem_clk`` insertion, skew             630.0, 70.4        444.8, 55.0        hand-off trial, flat
======================================  =================  =================  ==========================

The top third route's registers were balanced to the second route's
partition. Against the third route's faster partition tree, the trial's
``clk`` skew grows, since the top's registers still come 628.4 to 732.8 ps
after the pin at SS and the partitions' 579.8 to 643.2 ps.

The chip's tree must clock the chip's registers that talk to the block
together with the block's port registers, which see each edge the insertion
above after it reaches the block's clock pin. The top's Liberty views give
that insertion on each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), from the earliest and the latest register of
either level, without derates and at zero slew on the clock pin (hand-off,
fourth routes, rising edge).

==============================  =====  =======  =====
Tree arc of the top (ps)        slow   typical  fast
==============================  =====  =======  =====
``clk`` earliest                380.3  300.2    257.1
``clk`` latest                  510.0  415.8    367.1
``mem_clk`` earliest            395.8  322.5    283.8
``mem_clk`` latest              453.1  368.9    324.8
==============================  =====  =======  =====

The top's port registers stand within 46.4 ps of their mean at SS, 44.8 ps at
TT and 44.7 ps at FF (top third route), against 45.5 ps allowed.

Port budgets
------------

Each budget is the delay that the block leaves outside it, counted from the
mean clock arrival at the block's registers, so the chip sees the block's
insertion on top of it. Every minimum is 0, so an input may not change
before the clock edge at those registers, and an output may be taken from
that edge on.

=====================================  ===========  ===============  ==================================================
Ports                                  Clock        Budget (ps)      Counted from
=====================================  ===========  ===============  ==================================================
``bf_valid``, ``bf_cfg``, ``bf_data``  ``clk``      320 in           mean ``clk`` arrival at the top's registers
``trig_valid``, ``trig_data``          ``clk``      455 in           the same
``trig_ready``                         ``clk``      455 out          the same
``dump_ready``                         ``clk``      455 in           the same
``dump_*`` outputs                     ``clk``      455 out          the same
``axi<p>_*``                           ``mem_clk``  500 in, 500 out  the clock at ``u_part<p>``'s ``mem_clk`` pin
scan ports of a ``clk`` chain          ``clk``      500 in, 500 out  mean ``clk`` arrival at the top's registers
scan ports of a ``mem_clk`` chain      ``mem_clk``  500 in, 500 out  the clock at the chain's partition's ``mem_clk`` pin
``rst_n``, ``mem_rst_n``               none         asynchronous     see Resets
=====================================  ===========  ===============  ==================================================

- The budgets are the same in the ``shift`` mode, where both clocks run at
  10 ns and ``scan_en`` is high.
- In the functional mode the scan ports carry no data, since ``scan_en`` is
  low, and their setup is held to the shift period (10 ``clk`` or 8
  ``mem_clk`` cycles). The testbenches assert that ``scan_en`` stays low in
  every functional test.
- A memory channel counts from its partition's ``mem_clk`` pin, the last
  point that the top sees through the partition's timing model, so the
  partition's tree lies inside the channel's budget.
- The hand-off holds an SDC for each mode and level, in which every budget
  stands as a number against a named register or pin and every exception
  has its reason above it. It needs no other script.
- The fields that the burst format fixes (``awlen``, ``awsize``, ``awburst``,
  ``wstrb``, ``arlen``, ``arsize``, ``arburst`` and the low address bits) are
  tied in the partitions and have no timing arc, 440 top ports in all.

Resets
------

``rst_n`` resets the core side and ``mem_rst_n`` the memory side. Each is
asserted asynchronously at its pin and released through a two-stage
synchronizer, so the chip may assert and release them in any order.

- Each must be held low for at least 8 cycles of its own clock, with that
  clock running. The other reset may stay high.
- The chip drives its memory controller from ``mem_rst_n`` as well, since
  only that reset clears the AXI engines and their outstanding counts.
- Both together act as a core reset followed by a memory reset, with one
  clearing handshake.
- After a core reset the ring runs once a geometry packet and then an epoch
  packet have arrived, and ``trig_ready`` stays low until the clearing ends.
- The block's SDC bounds each reset from its pin to every synchronizer's
  first stage, ``rst_n`` within 909 ps and ``mem_rst_n`` within 1,250 ps.
- The cycles in which each output is held quiet are in the Interface note,
  section Resets.

The testbenches run every reset at exactly 8 cycles, alone, together, in
mid-traffic and in each cycle of the bank descriptor's crossing
(specification, section Reset tests).

Scan
----

The block has 72 scan chains on ``scan_in[71:0]`` and ``scan_out[71:0]``,
shifted with ``scan_en`` high and both clocks at 100 MHz. Chain ``8p + k``
is chain ``k`` of ``u_part<p>``, and chains 64 to 71 belong to the top.

=============================  ===========  ==============  =====================
Chains                         Clock        Flops           Run
=============================  ===========  ==============  =====================
0 to 5 of each partition       ``clk``      1,032 or 1,033  partition third route
6 and 7 of each partition      ``mem_clk``  1,089 or 1,090  partition third route
64 to 71, the top              ``clk``      1,036 to 1,134  top third route
=============================  ===========  ==============  =====================

The longest chain takes 11.34 us to load at 100 MHz. ASAP7's scan flop has
only an inverted output, and each flop takes its scan input from the
previous flop's ``QN``, so a chain of L flops returns its pattern inverted L
times. The scan shift simulation (``scripts/scan_shift_sim.sh``) shifted a
pattern through all 72 chains of the top third route's netlists.

Supply
------

The block's grid ends on M9, and the chip's bumps feed it from above. In the
top third route each rail has 72 bumps with 16 um pads on a 50 um pitch both
ways, and the top's LEF gives one M9 pin under each pad. The current grid
has these straps (specification, section Power).

- M9, 2.0 um wide, one of each rail every 6 um, with no signal on M9.
- M8, 1.0 um wide every 4.488 um of each rail, so each horizontal channel
  has two of each rail, and 1.0 um wide every 4.096 um of each rail over the
  partitions.
- The partitions' supply pins are single-width M6 straps under the top's M8
  straps, which reach them through M7 sites between the reserved tracks.

The static drop limit of 2.5% per rail is shared as 1.0% inside a partition
and 1.5% in the top, since the two levels' drops add.

============================  ======  ======  ============================================
Static drop                   VDD     VSS     Run
============================  ======  ======  ============================================
partition                     0.84%   0.83%   partition fifth route
top                           1.62%   1.41%   top fourth route
both levels                   2.46%   2.24%   ``scripts/ir_split.py``, ir check alone on the top fourth route
top on the current grid       1.30%   1.42%   sign-off's drop scripts on the top fourth route with the current grid's supply wires
============================  ======  ======  ============================================

The current grid puts the VSS bumps in the VDD bumps' columns, a bump pin on
every strap under a pad, V5 cuts on the M5 straps' centre lines and two M8
straps of each rail in every horizontal channel (run records Top centre
channel, supply grid and bumps, and Top VDD drop). The top's fifth route is
the first routed on it.

Power
-----

Sign-off's power check reads the activity of the top testbench's workload
run (``+test=workload``) at TT, at the functional clock periods.

======================  ========  =====================
Item                    Power     Run
======================  ========  =====================
block                   676.6 mW  top third route
one partition           81.0 mW   partition third route
its memory macros       73.5 mW   partition third route
======================  ========  =====================

The block's figure counts each partition at 80.29 mW, from the partition run
that was current when the top ran. The activity comes from a simulation
without cell delays, so glitch power is left out, and the macros' power
rests on the kit's abstract SRAM views. Both figures are estimates.

Timing views
------------

The Liberty views of both levels start from OpenSTA's ``write_timing_model``,
one corner a session, and their arcs are then taken again in the same
session with the level's own constraints (``scripts/handoff_model.tcl``).

- Setup and hold arcs at each input are tables over the input's slew, 5 to
  400 ps, and the clock pin's slew, 5 to 120 ps. They carry the level's
  derates, 5% and 10% on the memory macros, and a reader must not derate
  them again.
- Each output has a late and an early clock-to-output arc over the clock
  pin's slew and the load. A reader derates them as its own cells, and they
  are written for the plan's 5%. The early arc carries ``min_delay_flag``
  and the mode value ``timing_view`` ``early``, without which OpenSTA keeps
  only one of the two.
- The partition's views are written with ``scan_en`` free, so both modes
  read the same arcs, those of all paths. The top's views are written in
  ``func``.
- The clock pins' tree arcs are those of the Clocks section.

Timed inside the top against flat timing of both netlists, with the top's
hand-off SDC of the mode in both, the partition's views differ at its pins
as below (hand-off, fourth routes, largest difference over the eight
partitions, positive where the view claims slack that flat timing does not
find).

==============================  ========  ========  ========  ========
Port group, check (ps)          func SS   func FF   shift SS  shift FF
==============================  ========  ========  ========  ========
memory channel inputs, setup    -0.1      +0.5      -28.2     +0.5
memory channel inputs, hold     +2.0      +0.6      +0.9      +0.6
memory channel outputs, setup   -1.0      -0.7      -35.4     -44.9
memory channel outputs, hold    +1.4      +0.8      -34.4     -22.8
lane inputs, setup              +3.0      +1.4      +3.0      +1.4
lane inputs, hold               +3.5      +1.7      +3.5      +1.7
dump ports, setup               +6.5      +9.2      +1.8      +2.6
dump ports, hold                +0.9      -1.2      -37.5     -14.0
scan ports, setup               -0.6      +0.6      -301.6    -210.0
scan ports, hold                +1.4      +0.8      -2.3      +0.8
==============================  ========  ========  ========  ========

In ``func`` every port group is within 10 ps. In ``shift`` the views hold
the functional paths too, and read less slack than the shift mode has at the
memory channels, the dump ports' hold and the scan outputs, on the safe
side. The top's own views are written the same way, and no outer level has
timed them.

Open items
----------

The items of the block stand in ``signoff/pending`` with their figures, and
those of the views in the run record Hand-off views.

- The partition meets setup and hold at every corner in both modes and
  leaves 37 pins over the 320 ps slew limit at SS, up to 365 ps at FF
  (partition fourth route).
- The top misses setup by 59.1 ps inside and 41.1 ps at its ``dump_data``
  outputs at SS, and hold by 16.9 ps at FF on the dump chain (top fourth
  route, on the partition's third route). The memory channels no longer miss
  in the top's own sign-off run.
- Insertion and skew through the hierarchy and the static drop of the top
  miss their limits (tables above).
- The top's detailed route is clean and its LVS passes (top fourth route).
  Its DRC had not been judged when these notes were written.
- Clock trunk wire lies off its layers. In the partition 571.4 um on M2 to
  M4 breaks the rule, besides 670.1 um of pin access (partition fourth route,
  Partition units note, section Trunk layers). The top's rule report counts
  1,056 um on M2 to M5 (hand-off trial).
- In ``shift`` the partition's views read up to 301.6 ps less slack than
  flat timing at the scan outputs and up to 44.9 ps at the memory channels
  and the dump ports, since they are written with ``scan_en`` free (Timing
  views).
- The views hold the block's OCV as numbers, extrapolate beyond their slew
  tables and tell the early arcs apart by a mode value that only OpenSTA has
  been seen to keep (run record Hand-off views, section What the views
  cannot hold).
