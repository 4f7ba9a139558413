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

Both levels are signed off. The figures below come from
the two layouts of record, their sign-off runs and the project's own checks
on them, and each figure names its run from this table.

=========================  =========  ========  ========================================  ======================
Run                        Layout     Commit    Folders                                   Run record
=========================  =========  ========  ========================================  ======================
partition eighth route     partition  f18c37c   ``build/snapbuf_part``,                   Partition eighth route
                                                ``build/signoff/snapbuf_part_release``
top seventh route          top        beddc1d   ``build/snapbuf``,                        Top seventh route
                                                ``build/signoff/snapbuf``
flat clocks                both       beddc1d   ``build/lead/s17/own/flat_timing``        this note, Clocks
flat clocks, fifth routes  both       cc346d4   ``build/hc10``                            this note, Clocks
hand-off                   both       beddc1d   ``build/handoff``,                        Top seventh route
                                                ``build/handoff_check``
=========================  =========  ========  ========================================  ======================

- The partition's release run on the eighth route's final database ends in
  SIGNOFF PASS with 29 checks passed.
- The top's seventh route is laid out on the partition's eighth-route views
  and is the top's layout of record, with one ECO round and a mend of four
  named cells. Its release run ends in SIGNOFF PASS with 30 checks passed.
- The flat clocks run times both final netlists together at SS and FF with
  the project's flat timing script, among the own checks of the top's
  seventh route. The fifth routes' flat clocks run did the same on the
  fifth routes.
- ``make handoff`` wrote the hand-off views from the two layouts of record,
  and ``make handoff-check`` passes on them, its FF timing run again alone
  (``build/lead/s17/handoff_check_ff``). The small views stand in
  ``handoff/``.

Outline and pins
----------------

The top outline is 305.856 um by 603.648 um, with its origin at the lower
left corner, and these notes take the block as placed R0. The table gives
the top's pins by edge, from the DEF of the top's seventh route. Positions are
the pins' centres along the edge, from its south or west end.

==================================  =====  =====  ===========  ===========================================
Pins                                Edge   Layer  Count        Position (um)
==================================  =====  =====  ===========  ===========================================
``bf_data``                         south  M5     512          8.892 to 296.748, under the column of each lane
``bf_valid``, ``bf_cfg``            south  M5     2            151.836 and 153.804
``trig_*``                          north  M5     66           124.524 to 130.764
``dump_*``                          north  M5     527          130.860 to 181.356, the middle of the edge
``axi0_*``                          west   M4     376          94.668 to 130.668, beside ``u_part0``
``axi2_*``                          west   M4     376          238.284 to 274.284
``axi4_*``                          west   M4     376          381.900 to 417.900
``axi6_*``                          west   M4     376          525.516 to 561.516
``axi1_*`` to ``axi7_*``            east   M4     4 x 376      the heights of the west column
``clk``, ``rst_n``                  west   M4     2            1.980 and 3.516
``mem_clk``                         west   M4     1            5.004
``mem_rst_n``                       west   M4     1            6.492
``scan_en``                         west   M4     1            7.980
``scan_in``, ``scan_out``           west   M4     2 x 36       3.372 to 600.444, the west column's chains and 64 to 67
``scan_in``, ``scan_out``           east   M4     2 x 36       4.188 to 600.300, the east column's chains and 68 to 71
``VDD``, ``VSS``                    top    M9     192 each     one on each M9 strap under a bump pad
==================================  =====  =====  ===========  ===========================================

- Signal pins are 0.024 um wide and reach 0.24 um into the block.
- The eight scan ports of a partition sit on its column's side edge, level
  with the channel or strip below it (``u_part0`` and ``u_part1`` at 8.988
  to 18.972 um). A top chain's ports sit beside its first and last flop.
- A supply pin is 16 um tall and as wide as the M9 strap under the pad,
  2.0 um or 1.53 um at a pad's edge.

Routing over the block
----------------------

One M6 track and one M7 track in four belong to chip routing over the whole
outline. They are tracks 0, 4, 8 and so on of the die's grid. The reserved M6
tracks run horizontally at y = 0.016 + 0.256 n um and the reserved M7 tracks
vertically at x = 0.016 + 0.256 n um, 2,358 and 1,195 of them.

- The block blocks these tracks for its own routers at both levels, in the
  same phase in every partition. The rule reports of the top's seventh
  route and the partition's eighth route find no block shape on them among
  the top's 440,507 M6 and M7 shapes and the partition's 38,657 M6 shapes.
- The top's LEF abstract leaves each reserved track open from the wire of
  the block's track below it to that of the track above it, 0.096 um. In the
  hand-off trial every M6 and M7 shape of the top's GDS lay inside the
  obstructions that remain. ``write_abstract_lef`` had obstructed M6 and M7
  over the whole outline, and ``make handoff`` cuts the reserved tracks out.
  The top's abstract of record passes the same check (hand-off).
- M8 and M9 carry the block's supply grid and are obstructed over the whole
  outline. M1 to M5 are the block's own.

Clocks
------

Both clocks enter at the southwest corner. Inside the block each runs on a
trunk of repeaters along the south strip and up the centre channel to an
H-tree on M6 and M7, and then through each partition's own tree on M5 and
M6. ``mem_clk`` reaches only the partitions. The requirements allow 600 ps of
insertion and 100 ps of skew per domain through the hierarchy.

Through the hierarchy, from the block's pins to every register and macro
clock pin, flat timing of both final netlists gives these late arrivals
with the 5% derate. A partition's pin stands for the input of its clock
port buffer, the first cell inside it. The logs of the flat clocks run give
the arrivals at the registers at SS only, so the partitions' pins and the
FF column stay those of the fifth routes' flat clocks run. The insertion
and skew at SS equal those of the top's seventh-route record.

======================================  =====================  =====================
Item (ps)                               SS                     FF, fifth routes
======================================  =====================  =====================
``clk`` at the partitions' pins         268.0 to 276.6 [1]_    202.8 to 210.0
``clk`` at the top's registers          448.7 to 522.1         299.4 to 388.1
``clk`` at the partitions' registers    468.5 to 523.6         328.4 to 367.0
``clk`` insertion, skew                 523.6, 74.9            388.1, 88.8
``mem_clk`` at the partitions' pins     244.7 to 268.2 [1]_    181.2 to 202.2
``mem_clk`` at their registers          441.3 to 485.9         317.5 to 370.4
``mem_clk`` insertion, skew             485.9, 44.6            370.4, 52.9
======================================  =====================  =====================

.. [1] Fifth routes' flat clocks run.

Mean arrival at the registers after the clock pin of each level, from the
sign-off runs, is given below. The top's sign-off run times the top on the
partition's views, and its arrivals at the top's registers lie 29.5 to
35.4 ps under those of flat timing at SS, so the flat figures are the ones
to match.

======================================  =====  =====  =====  ======================
Item (ps)                               SS     TT     FF     Run
======================================  =====  =====  =====  ======================
``clk`` at the top's registers          449.7  366.5  323.5  top seventh route
``clk`` at a partition's registers      200.2  157.2  133.9  partition eighth route
``mem_clk`` at a partition's registers  218.4  172.2  146.9  partition eighth route
======================================  =====  =====  =====  ======================

The chip's tree must clock the chip's registers that talk to the block
together with the block's port registers, which see each edge the insertion
above after it reaches the block's clock pin. The top's Liberty views give
that insertion on each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), from the earliest and the latest register of
either level, without derates and at zero slew on the clock pin (hand-off,
rising edge).

==============================  =====  =======  =====
Tree arc of the top (ps)        slow   typical  fast
==============================  =====  =======  =====
``clk`` earliest                403.7  329.6    285.2
``clk`` latest                  489.7  405.6    363.9
``mem_clk`` earliest            398.2  324.8    285.2
``mem_clk`` latest              452.2  367.0    322.7
==============================  =====  =======  =====

Sign-off's port register skew check passes at every corner on the
partition's eighth route and the top's seventh route. The top's port
registers must stand within 45.5 ps of their mean. Every clock pin of the
top meets its slew limit.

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
``axi<p>_*`` inputs                    ``mem_clk``  500 in           mean arrival at ``u_part<p>``'s registers
``axi<p>_*`` outputs                   ``mem_clk``  500 out          the clock at ``u_part<p>``'s ``mem_clk`` pin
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
- The top sees a partition only through its timing model, up to its
  ``mem_clk`` pin. The top's SDC therefore times a channel's inputs at 500 ps
  plus the partition's mean ``mem_clk`` latency after that pin, which the
  partition's view step writes beside its views for each corner. A channel's
  outputs and its inputs' minimum count from the pin, so an input may change
  from the clock edge at the pin on, and the partition's tree lies inside
  the outputs' budget.
- The hand-off holds an SDC for each mode and level, in which every budget
  stands as a number against a named register or pin and every exception
  has its reason above it. It needs no other script.
- The fields that the burst format fixes (``awlen``, ``awsize``, ``awburst``,
  ``wstrb``, ``arlen``, ``arsize``, ``arburst`` and the low address bits) are
  tied in the partitions and have no timing arc, 440 top ports in all.

Resets
------

``rst_n`` resets the core side and ``mem_rst_n`` the memory side. Each is
asynchronous at its pin, and both its assertion and its release pass a
two-stage synchronizer, so the chip may assert and release them in any order.

- Each must be held low for at least 8 cycles of its own clock, with that
  clock running. The other reset may stay high.
- The chip drives its memory controller from ``mem_rst_n`` as well, since
  only that reset clears the AXI engines and their outstanding counts.
- Both together act as a core reset followed by a memory reset, with one
  clearing handshake.
- After a core reset the ring runs once a geometry packet and then an epoch
  packet have arrived, and ``trig_ready`` stays low until the clearing ends.
- A memory reset at any time around a trigger loses no trigger. A trigger that
  reaches a partition while the memory reset's clearing runs waits there and
  opens its dump when the clearing ends.
- The block's SDC bounds each reset from its pin to every synchronizer's
  first stage, ``rst_n`` within 909 ps and ``mem_rst_n`` within 1,250 ps.
- The cycles in which each output is held quiet are in the Interface note,
  section Resets.

The testbenches run every reset at exactly 8 cycles, from power-up, alone,
together and in mid-traffic. The partition bench also lands a reset in each
cycle of the dump's crossings and of the clearing handshake, and both benches
sweep a memory reset around a trigger. Every such run passes at both levels
at commit 1ceae1e (specification, section Reset tests). The sign-off runs of
the partition's eighth route and the top's seventh route ran them.

Scan
----

The block has 72 scan chains on ``scan_in[71:0]`` and ``scan_out[71:0]``,
shifted with ``scan_en`` high and both clocks at 100 MHz. Chain ``8p + k``
is chain ``k`` of ``u_part<p>``, and chains 64 to 71 belong to the top.

=============================  ===========  ==============  ======================
Chains                         Clock        Flops           Run
=============================  ===========  ==============  ======================
0 to 5 of each partition       ``clk``      1,052 or 1,053  partition eighth route
6 and 7 of each partition      ``mem_clk``  1,098           partition eighth route
64 to 71, the top              ``clk``      1,045 to 1,147  top seventh route
=============================  ===========  ==============  ======================

The longest chain takes 11.47 us to load at 100 MHz. ASAP7's scan flop has
only an inverted output, and each flop takes its scan input from the
previous flop's ``QN``, so a chain of L flops returns its pattern inverted L
times. The scan shift simulation (``scripts/scan_shift_sim.sh``) passes on
the partition's eight chains of its eighth route and on all 72 chains of
the top's seventh route with it.

``scan_en`` stays constant while the chains shift and while the block
captures. The chip changes it at a clock edge, counted like the port
budgets from the mean ``clk`` arrival at the top's registers, and lets
10 ns pass before the next edge. This settling time is one shift period, so
the capture edge may follow the last shift edge at 100 MHz, and the first
shift edge the capture edge.

- Within the settling time ``scan_en`` reaches every ``SE`` pin, of the scan
  flops and the clock gates at both levels, ahead of its setup time. The
  layout flow bounds every path from ``scan_en`` by that time at both
  levels, and its repair buffers the tree to meet it. The partition's flow counts
  430 ps of it outside the partition's pin.
- Sign-off holds ``scan_en`` constant in both modes and times none of these
  paths. ``scripts/scan_enable_arrival.tcl`` reports the latest arrival at
  the ``SE`` pins on each level's final layout at SS and fails on any pin
  past the bound. At the top, each partition's own pins count through the
  setup arc of its view at ``scan_en``.
- On the partition's eighth route the latest arrival is 561.8 ps after the
  partition's pin, with a worst slack of 8,876.3 ps against the 10 ns
  period. On the top's seventh route it passes, with the latest arrival
  4,389.7 ps after the block's pin and a worst slack of 5,394.1 ps.

Supply
------

The block's grid ends on M9, and the chip's bumps feed it from above. Each
rail has 72 bumps with 16 um pads on a 50 um pitch both ways, VDD in rows
25 to 575 um and VSS in rows 50 to 600 um, both in columns 25 to 275 um. The
grid has these straps (specification, section Power).

- M9, 2.0 um wide, one of each rail every 6 um, with no signal on M9.
- M8, 1.0 um wide every 4.488 um of each rail, so each horizontal channel
  has two of each rail, and 1.0 um wide every 4.096 um of each rail over the
  partitions.
- The partitions' supply pins are single-width M6 straps under the top's M8
  straps, which reach them through M7 sites between the reserved tracks.

The static drop limit of 2.5% per rail is shared as 1.0% inside a partition
and 1.5% in the top, since the two levels' drops add. Sign-off's ir check
reads these drops.

============================  ======  ======  =============================================
Static drop                   VDD     VSS     Run
============================  ======  ======  =============================================
partition                     0.84%   0.83%   partition eighth route
top                           1.27%   1.47%   top seventh route
both levels                   2.11%   2.31%   partition eighth route plus top seventh route
============================  ======  ======  =============================================

``scripts/ir_split.py`` adds the two levels from the two release runs'
reports.

Power
-----

Sign-off's power check reads the activity of the testbench's workload run
(``+test=workload``) at TT, at the functional clock periods.

======================  ========  ======================
Item                    Power     Run
======================  ========  ======================
block                   687.0 mW  top seventh route
top's own cells         35.5 mW   top seventh route
one partition           81.4 mW   partition eighth route
its memory macros       73.5 mW   partition eighth route
======================  ========  ======================

The check counts each partition at the figure of the partition's eighth
route. The activity comes from a simulation without
cell delays, so glitch power is left out, and the macros' power rests on
the kit's abstract SRAM views. Both figures are estimates.

Timing views
------------

``make handoff`` wrote the views at commit beddc1d from the two layouts of
record, with the netlists and parasitics of their sign-off runs.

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
- Each clock pin carries the tree arcs that the Clocks section names.

Timed inside the top against flat timing of both netlists, with the top's
hand-off SDC of the mode in both, the partition's views differ at its pins
as below (hand-off, largest difference over the eight partitions, positive
where the view claims slack that flat timing does not find).

==============================  ========  ========  ========  ========
Port group, check (ps)          func SS   func FF   shift SS  shift FF
==============================  ========  ========  ========  ========
memory channel inputs, setup    +0.7      +0.5      +0.7      +0.5
memory channel inputs, hold     +0.7      +0.5      +0.7      +0.5
memory channel outputs, setup   -0.9      -0.7      -0.9      -0.7
memory channel outputs, hold    +1.4      +0.9      +1.4      +0.9
lane inputs, setup              +2.2      +1.7      +2.2      +1.7
lane inputs, hold               +3.5      +1.8      +3.5      +1.8
dump ports, setup               +2.2      +2.5      +2.2      +2.5
dump ports, hold                +0.6      -0.4      +0.6      -0.4
scan ports, setup               -0.8      +1.0      -0.6      -0.5
scan ports, hold                +1.3      +0.8      +1.3      +0.8
==============================  ========  ========  ========  ========

Every port group is within 10 ps in both modes. The shift figures are those
of flat timing that clocks the registers behind the clock gates in shift.
The top's own views are written the same way, and no outer level has timed
them.

Open items
----------

The items of the block stand in ``signoff/pending`` with their figures, and
those of the views in the run record Hand-off views.

- Clock trunk wire lies off its layers. The partition's eighth route has
  100 violations on M2 to M4 in its rule report, and the top's seventh
  route 252, with 842.9 um of trunk and tree wire as pin access (Partition
  units note, section Trunk layers).
- The longest scan chain loads in 10.98 us in a partition and 11.47 us in
  the top, against the plan's aim of about 10 us.
- The views hold the block's OCV as numbers, extrapolate beyond their slew
  tables and tell the early arcs apart by a mode value that only OpenSTA has
  been seen to keep (run record Hand-off views, section What the views
  cannot hold).
