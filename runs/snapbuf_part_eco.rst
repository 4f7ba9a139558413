Partition ECO rounds
====================

The second route (record Partition second route and the ECO round) is still
the partition's layout of record. Its sign-off run misses setup by 14.1 ps,
the dump outputs' budget by 25.7 ps and hold by 10.8 ps, with 114 slew
misses on one net. We ran the ECO round four more times from
that route, with ``flow/snapbuf_part/eco.tcl`` and the stage's own commands
on ten, eight and five threads. None of the rounds gave a layout better than the
route, so none replaced it.

What the round read wrong
-------------------------

The first round read the layout 5 to 16 ps better than sign-off. It had
sourced the SDC before reading the extracted parasitics, and the port budgets
count from the registers' mean clock arrival (``at_mean_arrival``), which the
SDC measures when it is read. The round now reads the SPEF first, for each
corner by name, and the SDC after it. Its first figures then matched the
sign-off run::

  ECO before: setup -23.5 ps, hold -10.8 ps, slew violations 118

==========================  ================  ================  ================
Item                        Sign-off run      Round, SDC first  Round, SPEF first
==========================  ================  ================  ================
Worst setup, SS (ps)        -25.7             -9.4              -23.5
Worst hold, FF (ps)         -10.8             -5.2              -10.8
Slew misses                 114               114               118
==========================  ================  ================  ================

The round's hold repair also used ``HB4xp67`` delay cells, which the flow
leaves out. ``load_design`` does not apply ``DONT_USE_CELLS``, and each of
the flow's stage scripts does so itself. The round now sets them too.

Full route
----------

The repairs asked for 9 slew buffers, 124 resized cells (119 of them to a
lower Vt), 228 hold buffers and a clock buffer for each of the two flops on
clock trunks. The round destroyed every signal wire and routed the block
again. Detailed routing ended with no violation after 1 h 19 min on ten
threads. One net had no wire::

  ECO unrouted trunk_flop_clock_115551 u_write.fifo_read_beat\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L CLK at 30078 37260 PLACED
  ECO unrouted trunk_flop_clock_115551 trunk_flop_buffer_115552 BUFx12_ASAP7_75t_L Y at 30078 37530 PLACED

The buffer stood on the flop, one row above it, so the net lay inside one
gcell, and clock nets route on M5 and M6 alone. The buffer now goes 3 um to
the side.

A new route moves the parasitics of every net. We read the result in
OpenROAD at one corner at a time, with the round's SPEF and the SDC read
after it:

==========================  ================  ================
Item                        Second route      Round result
==========================  ================  ================
Worst setup, SS (ps)        -25.7             -17.5
Worst hold, FF (ps)         -10.8             -9.2
Slew misses at SS           114               30
Unrouted nets               0                 1
==========================  ================  ================

The worst setup path runs from ``dump_ready`` through the round's own hold
buffer ``hold15751`` (``HB4xp67``, 104 ps) to the realigner's
``beats_held[1]``. The slew misses are the loads of the net that the round
had buffered, at up to 346 ps against 320. The hold misses are
``lane_data[2]`` at FF and two scan inputs on ``mem_clk``.

Incremental route
-----------------

A round that only routes what it changed would keep the rest of the
parasitics. We tried two forms:

- The wires of the 2,201 changed nets destroyed, the other wires kept and
  every net's guides rewritten by ``global_route -end_incremental``. It
  reached 1,311,604 violations at 80% of its first pass. A detailed route of
  the full route's result with nothing changed had stopped two minutes in
  with ``DRT-1231``, a pin without access point, on an untouched scan enable
  pin.
- The same with the guides of the 47,772 unchanged nets cleared, so that
  only the 1,629 changed nets had guides. It reached 632,126 violations at
  30% of the first pass.

We stopped both. The detailed router of this flow does not route a routed
block incrementally as we called it, so the committed round keeps the full
route.

Full route with margins
-----------------------

The committed round (``flow/snapbuf_part/eco.tcl``) then ran once as it
stands, on the second route in a folder of its own and eight threads: SDC
after the SPEF, the flow's excluded cells, the trunk buffers 3 um to the
side, 10 ps of setup and hold margin and 25 ps of slew margin. The repair
met both margins on the extracted parasitics (setup +10.1 ps, hold
+10.0 ps) with 39 slew buffers, 131 resized cells and 234 hold buffers.
Detailed routing ended with no violation after 2 h 0 min, and the check
after it failed::

  ECO after: setup -112.1 ps, hold -8.4 ps, slew violations 99
  Error: eco.tcl, 168 eco.tcl: 2 nets left unrouted after the ECO: trunk_flop_clock_015550 trunk_flop_clock_115551

Both trunk buffers stood 3 um from their flops and their nets still got no
wire, so the offset was not the cause. The worst setup path at SS runs from
the output stage's ``second_half`` through ``place6677``, a ``BUFx24`` with
105 loads and 89.1 fF, to ``dump_data[27]``. A ``NAND2x1`` at the end of that
net takes 224.5 ps. This is the net behind the 114 slew misses of the second
route, and the new route made its far end slower again. The repair sees the
driver's slew, not the slew at the far loads, and did not split it.

==========================  ================  ================
Item                        Second route      Round result
==========================  ================  ================
Worst setup, SS (ps)        -25.7             -112.1
Worst hold (ps)             -10.8             -8.4
Slew misses at SS           114               99
Unrouted nets               0                 2
==========================  ================  ================

We keep the second route. The next round has to split the ``second_half``
net by location before it routes, and route the trunk buffers' nets, whose
clock layers are M5 and M6 while both pins lie on M1.

Not run or failed
-----------------

- No round was taken on to fill, GDS and sign-off, and no round ran with
  both the ``DONT_USE_CELLS`` fix and the moved trunk buffer.
- Rounds with wider margins, or with the repair's new nets held short of
  setup, were not tried. The full route's own spread of about 10 ps stays
  in each.
- The misses of the second route stay open in ``signoff/pending``.

Round five
----------

We measured the load slews of every signal net on the second route's
extracted parasitics. The 118 slew misses that the round reads there are not
on the ``second_half`` net. 76 of them are loads of ``place6512``, a
``BUFx24`` behind ``u_write.u_axi_write.data_head[1]`` that drives 117 gates
at up to 501.1 ps, and the rest lie on two smaller nets. The ``second_half``
net (``place6677``, 105 loads) reads 270.9 ps on that route. Round four's
new route took it to 493.0 ps, with 69 of that round's 99 misses, after the
round's repair had split ``place6512``'s net. Both have the same shape, many
loads spread over a few tens of micrometres behind a strong driver, and 21
signal nets of more than 24 loads have a load at 250 ps or slower.

Round four's routed database shows why its two trunk buffer nets got no
wire. Both have no global route guide at all, while every other clock net
has guides, including small clock nets whose pins lie on M1
(``_35707__clone_1`` has guides from M1 to M4 and a wire). So the clock
layers were not the cause. The two nets were made before
``global_route -start_incremental``, and most likely ``-end_incremental``
gave guides only to the nets that changed after it.

The round (``flow/snapbuf_part/eco.tcl``) now does the following:

- Every signal net of more than 24 loads whose slowest load reads 250 ps or
  more, within 70 ps of the 320 ps limit, is split by location before the
  repair. Its loads are cut at the median of the longer side into groups of
  at most 24, and each group gets a ``BUFx6f_ASAP7_75t_L`` at its centre,
  driven by the old driver. The bound is set in the round, not in the SDC.
- Every signal wire is destroyed and the whole block is routed globally
  again, where round four used an incremental global route. In two trials
  the incremental form was still in maze routing after 20 minutes, and the
  whole global route took 32 seconds.
- The round stops before detailed routing when a net of two pins or more
  has no guide.
- Hold is repaired a second time on global route parasitics, since the first
  repair sees the new nets without parasitics. Setup is not, because global
  route parasitics read it worse than the routed layout on this kit.
- The placement padding of the flow is set before ``detailed_placement``.
  The earlier rounds legalized without it.
- ``ECO_STOP_AFTER_GLOBAL_ROUTE`` ends a run after the global route with its
  figures and writes ``5_4_eco_grt.odb``.

The SPEF per corner read before the SDC, the excluded cells, the 10 ps
margins of setup and hold and the 25 ps slew margin stay as in round four.
The round ran in ``build/part_eco6`` on four threads, with the round's
file as committed beside this section::

  ECO before: setup -23.5 ps, hold -10.8 ps, slew violations 118
  [INFO FLW-0983] ECO: 72 buffers split the far loads of 21 nets.
  [INFO FLW-0982] ECO: 2 flops on clock trunks given a clock buffer of their own.
  [INFO RSZ-0038] Inserted 18 buffers in 12 nets.
  [INFO RSZ-0051] Resized 109 instances: 6 up, 0 up match, 0 down, 103 VT
  [INFO RSZ-0032] Inserted 234 hold buffers.
  [INFO GRT-0303] Global routing runtime = 00:00:32
  ECO global route: setup 1.0 ps, hold -7.8 ps, slew violations 0
  [INFO RSZ-0032] Inserted 36 hold buffers.
  ECO global route after hold repair: setup 1.0 ps, hold 9.9 ps, slew violations 0

Every net had a guide, the two trunk buffer nets among them. The hold miss
at global route was ``lane_data[2]``, one of the two flops on clock trunks,
behind its new clock buffer. The split nets read as follows. The figures
before come from the second route's extracted parasitics and those after
from the round's global route, so they are not the same measure.

==============================  =======  ============  =========  ============  ============
Net (driver)                    Loads    Slowest (ps)  Buffers    Loads each    Slowest (ps)
                                before   before                                 after
==============================  =======  ============  =========  ============  ============
``place6512``, ``data_head``    117      501.1         5          23 to 24      54.4
``place6677``, ``second_half``  105      270.9         5          21            44.0
All 21 nets                     33 to    250 to 501.1  72         16 to 24      83.9
                                117
==============================  =======  ============  =========  ============  ============

Detailed routing then ran five passes and was killed in the sixth by the
kernel's out-of-memory killer, at 16.9 GB, while other jobs held the rest of
the machine's 47 GB. The round writes its database only after detailed
routing, so nothing was kept. The second route's figures below are the
round's own reading of it, as in the first report line.

=====  ==========  ==============
Pass   Minutes     Violations
=====  ==========  ==============
0      41.6        24,440
1      45.7        6,283
2      36.1        5,328
3      23.0        448
4      5.8         70
=====  ==========  ==============

==========================  ================  ================  =====================
Item                        Second route      Round four        Round five, global
                                                                route estimate
==========================  ================  ================  =====================
Worst setup, SS (ps)        -23.5             -112.1            1.0
Worst hold (ps)             -10.8             -8.4              9.9
Slew misses at SS           118               99                0
Nets without a wire         0                 2                 not routed
==========================  ================  ================  =====================

Not run or failed:

- The round has no routed result. ``design_is_routed``, the routed check,
  the extracted figures after the route, fill, GDS and the views were not
  reached. A second start of the round ended in its first pass with the
  session that ran it. The split is shown at global route only, and the trunk buffers'
  nets have guides but no proven wire. The round needs about 19 GB free to
  run again.
- A trial with a fanout bound of 24 set in the round for ``repair_design``
  inserted 1,014 buffers in 529 nets. It was stopped in the incremental
  global route and never judged.
- The rule report was not run on this round.
- The second route stays the layout of record, and its misses stay open in
  ``signoff/pending``.

Round six, a stage that routes only what it changed
----------------------------------------------------

Rounds one to five routed the whole block again, so every net moved and the
parasitics that the repair had read were gone. The round is now a stage that
changes only what it repairs, in one script for both levels
(``flow/common/eco.tcl``). The partition's wrapper
(``flow/snapbuf_part/eco.tcl``) gives it the committed SDC as read after the
tree, and a top wrapper can give its own SDC in the same way. ``make
part-eco`` runs it on the route stage's copy, and ``make part-final
PART_FINAL_FROM=eco`` finishes its database in place of the route's. The
default stays the route. The script does the following:

- It extracts the routed database as sign-off does (the cuts' resistances,
  ``rcx_patterns.rules``), writes a SPEF and reads it for each corner by
  name. The SDC is read after it.
- It starts an incremental global route before any change, so that the
  kept wires count as used.
- ``repair_design`` mends slew and capacitance. A net that then still has a
  load within 70 ps of the 320 ps limit is split by location with
  ``insert_buffer``. ``repair_timing -setup`` keeps every buffer, because
  removing one would join two routed nets.
- Hold is mended by delay buffers in front of each endpoint, one at a time
  while its setup slack keeps room, and only where the miss is within
  40 ps. The reason is given below.
- Cells that kept their master are ``LOCKED`` through
  ``detailed_placement`` and ``PLACED`` again after it, so only new and
  resized cells move.
- The wires of every net with a new, resized or moved cell or a new
  connection are destroyed. ``global_route -end_incremental`` routes the
  nets whose pins moved on its grid, and the rest keep their guides. The
  stage stops when a net without a wire has no guide.
- The detailed router keeps the other wires in its first passes. Where it
  stops on a pin without an access point (``DRT-1231``), that pin's net
  loses its wire too and the router starts again, at most three times.
- Fill, ``global_connect``, extraction again, and a table of worst setup,
  worst hold, slew and capacitance violations per corner, before and
  after, in the log. ``ECO_STOP_AFTER_GLOBAL_ROUTE`` ends a run after the
  global route, and ``ECO_RESUME_ROUTE`` starts one again from the
  database written there.

The constraints changed since the second route's sign-off run. The memory
channel's budgets now count from the measured ``mem_clk`` latency, and the
scan ports' setup in functional mode is held to the shift period. So the
second route reads much worse with them, mostly on the channel::

  ECO before, slow: setup -253.8 ps, hold -123.3 ps, slew violations 114, capacitance violations 0
  ECO before, fast: setup -79.4 ps, hold -149.8 ps, slew violations 102, capacitance violations 0

The worst setup path runs from ``data_head[1]`` through ``place6512``, the
``BUFx24`` with 117 loads, to ``axi_wdata[20]``, which now has 803.4 ps
outside. The worst hold paths run from ``axi_rdata`` to
``return_write_data``, whose inputs may now change 159.5 ps before the
mean arrival at FF.

All runs below started from the second route's routed database in
``build/h4``, on four threads, with the ORFS command of the ``part-eco``
stage and ``ECO_INPUT`` pointing at that copy. The stage's hash chain was
not built in that folder, so ``make part-eco`` itself did not run there.

Hold on the memory channel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full run mended hold with ``repair_timing -hold``. It put 2,543
buffers on the channel's inputs, 742 of them in one 10 um square at the
west edge. The incremental global route took 521 s and ended with an
overflow of 1,037. The detailed router's first pass went from no violation
to 541,812 at 30%, and we stopped it::

  [INFO FLW-0984] ECO: 5348 cells new, resized or moved, on 8080 nets.
      Completing 20% with 0 violations.
      Completing 30% with 541812 violations.

A stage on a routed block should not add that many cells at one edge, so
the round now mends only misses within 40 ps and lists the rest. The
channel's inputs need about 150 ps at FF, which belongs to the repair
before routing. One of them cannot be mended by delay at all.
``writes_outstanding[1]`` misses hold by 120.7 ps at FF with 299.3 ps of
setup slack at SS, and 120 ps at FF costs about 300 ps at SS. Its clock
also arrives 53 ps after the mean, through the port registers' leaf buffer
(81.4 ps at FF).

The committed round
~~~~~~~~~~~~~~~~~~~

With the hold change the round stayed small up to the global route::

  [INFO RSZ-0038] Inserted 27 buffers in 24 nets.
  [INFO FLW-0983] ECO: 11 buffers split the far loads of 3 nets.
  [INFO RSZ-0051] Resized 430 instances: 137 up, 0 up match, 0 down, 293 VT
  [INFO RSZ-0049] Cloned 13 instances.
  [INFO FLW-0987] ECO: 323 delay buffers in front of 268 hold endpoints, 212 endpoints left that miss by more than 40 ps or are ports.
  [INFO FLW-0984] ECO: 2141 cells new, resized or moved, on 5305 nets.
  [INFO GRT-0009] rerouting 692 nets.
  [INFO FLW-0985] ECO: 4104 changed nets kept a wire after the global route and lost it, 5309 nets left to the detailed router.

The incremental global route ended with no overflow, and every net without
a wire had a guide. The repair's own figures below read the extracted
parasitics on the kept nets and no wire on the changed ones, so they are
not a routed result.

=======================  ========  ========  ==============
Item                     Corner    Before    Repair's view
=======================  ========  ========  ==============
Worst setup (ps)         SS        -253.8    10.2
Worst setup (ps)         FF        -79.4     125.8
Worst hold (ps)          SS        -123.3    -123.3
Worst hold (ps)          FF        -149.8    -149.8
Slew violations          SS        114       0
Slew violations          FF        102       0
Capacitance violations   both      0         0
=======================  ========  ========  ==============

The detailed router failed. Its first pass left the kept wires alone, as
intended, and still met violations in steps of about 300,000. Its warnings
name places all over the die, not only the repaired cells::

      Completing 20% with 0 violations.
      Completing 30% with 517251 violations.
      Completing 60% with 822380 violations.
      Completing 80% with 1125467 violations.
      Completing 100% with 1308182 violations.
  Error: checkConnectivity break, net part_ready

1,351 nets were reported broken after the pass. The run had been limited to
that one pass (``DETAILED_ROUTE_END_ITERATION=0``) to reach a database and a
violation report, but the process ended with exit 2 while it listed the
broken nets, and wrote neither. A like count at 30% with 323 delay buffers
(517,251) and with 2,543 (541,812) shows that the hold buffers were not the
cause. Round
four's incremental trials failed the same way (1,311,604 at 80% of the
first pass) with cells free to move, so locking the cells did not cure it
either. We have not found the cause.

=============================  ============  ============
Step                           Time          Peak memory
=============================  ============  ============
Read, extract, SDC, figures    131 s         1.7 GB
Incremental route started      8 s           2.2 GB
Design repair and far loads    29 s          2.3 GB
Setup repair and hold buffers  36 s          2.3 GB
Legalization                   5 s           2.4 GB
Incremental global route       3 s           2.4 GB
Detailed route, first pass     46 min 47 s   18.7 GB
=============================  ============  ============

With ``repair_timing -hold`` the global route took 521 s. The detailed
router grew to 18 GB on four threads, where round five's full route was
killed at 16.9 GB. Its first start on the committed round was killed by the
kernel's out-of-memory killer at 18.1 GB while other jobs held the rest of
the machine. The round's logs are ``5_4_eco.log`` (up to the global route)
and ``5_4_eco_route_pass0.log`` (the detailed route) in
``build/h4/logs/asap7/snapbuf_part/base``, and those of the earlier runs
are kept in ``build/h4/trial1`` and ``build/h4/trial2``.

Not run or failed
~~~~~~~~~~~~~~~~~

- The round has no routed result, so fill, the extracted figures after the
  route, the table of the script's last step, ``part-final`` with
  ``PART_FINAL_FROM=eco``, the GDS and the sign-off run
  (``signoff run signoff/snapbuf_part.toml --only slack,electrical,routing``
  with ``-D part_build=build/h4``) were not reached. The define in the
  configuration was checked by ``signoff validate`` and by ``lock`` and
  ``design`` runs, which read no layout.
- The ``DRT-1231`` restart never ran, since no run stopped on it.
- 212 hold endpoints are left to the repair before routing, most of them
  the channel's inputs at up to -149.8 ps.
- The script was not run at the top, whose wrapper does not exist yet.
- The second route stays the layout of record, and its misses stay open in
  ``signoff/pending``.

Round seven, kept wires rewritten by extraction
-----------------------------------------------

We ran the stage on the third route (``build/snapbuf_part``) to find why
round six's first pass failed. All runs are in ``build/h8b``, on three
threads, with the ORFS command of the ``part-eco`` stage from a copy of the
checkout at 79b4363 with the round's own ``flow/common/eco.tcl``, and
``ECO_INPUT`` set to the third route's routed database. The second run
(``eco2``) used the script as committed in b4248d3. ``make part-eco`` itself
did not run, since the third route's stage hashes no longer match the
checkout.

Guides
~~~~~~

We first counted guides. The routed database keeps the global route guides
of every net, 428,637 of them on all 42,614 signal nets of the third route.
Round six's database before its detailed route had guides on all 49,499
nets, the 44,190 that kept a wire among them. So no net lacked guides.

A first try (``eco1``) cleared the guides of the 39,810 nets that kept a
wire and failed like round six (table below), so we stopped it at 40% of the
first pass. A detailed route of the unchanged third route with every guide
kept ended its first 26 workers, along the west edge, with no violation. The
guides were not the cause, and the stage keeps them, since the router rips
up only a net that has guides.

Cause
~~~~~

The stage extracts the routed database before its repair. Extraction writes
every net's wire again as one ordered path and drops the detailed router's
patches and wire ends. In the DEF of the third route the nets hold 73,146
patch rectangles and 950,800 wire segments, and after ``extract_parasitics``
none and 66,573. The detailed router's own check (``drt::check_drc``) of one
4 um square at the west edge, from (0, 79.8) to (4.0, 83.8) um, reads:

=========================================================  ==========
Database                                                   Violations
=========================================================  ==========
Third route, routed                                        2
Third route after ``extract_parasitics`` alone             6,531
Round seven's first try after its global route             6,335
Round seven with the wires put back, after global route    2
Second route, routed (round six's input)                   0
Round six after its global route                           7,089
=========================================================  ==========

In the first try's square there were 2,234 shorts, 2,121 non-rectangular
shapes and 838 minimum area violations on the kept wires, for example::

  violation type: Short
    srcs: net:VDD net:clknet_2_1__leaf__35329__clone_1
    bbox = (2.3040, 80.1810) - (2.3220, 80.1990) on Layer M2

The router leaves a net that kept its wire alone in its first three passes,
so these violations stay. A detailed route of the first try's database ended
its first workers at the west edge with up to 9,009 markers each.

Fix
~~~

``eco_extract`` now copies each routed wire to its net's global wire before
extraction and puts it back after it, for the extraction before the repair
and for the one after the route. On the third route that takes about a
second for the 42,614 nets, and the DEF written after it equals the routed
one.

Result
~~~~~~

At SS the round read the setup and slew misses of sign-off, and the repair
stayed small::

  ECO before, slow: setup -33.8 ps, hold 10.2 ps, slew violations 45, capacitance violations 0
  ECO before, fast: setup 124.3 ps, hold 1.2 ps, slew violations 70, capacitance violations 0
  [INFO FLW-0983] ECO: 7 buffers split the far loads of 2 nets.
  [INFO FLW-0987] ECO: 26 delay buffers in front of 24 hold endpoints, 0 endpoints left that miss by more than 40 ps or are ports.
  ECO timing repair, slow: setup -5.2 ps, hold 27.6 ps, slew violations 0, capacitance violations 0
  ECO timing repair, fast: setup 161.5 ps, hold 6.9 ps, slew violations 0, capacitance violations 0
  [INFO FLW-0984] ECO: 1006 cells new, resized or moved, on 2863 nets.
  [INFO FLW-0985] ECO: 2551 changed nets kept a wire after the global route and lost it, 2868 nets left to the detailed router.

The setup miss left in the repair's view is ``nibble_product[3][30]`` of the
window multiplier. The detailed route (``eco2``) then ran half its first
pass with few violations::

      Completing 20% with 0 violations.
      Completing 30% with 2883 violations.
      Completing 50% with 2883 violations.
      elapsed time = 00:19:38, memory = 14999.87 (MB).

Our watch script ended it there, when another engineer's route left 3.97 GB
available. The count at 30% compares with 5,552 in the third route's own
first pass and with the failed runs below.

=================================  ================  ================  ================
Item                               Third route       Round seven,      Round seven,
                                                     before            repair's view
=================================  ================  ================  ================
Worst setup, SS (ps)               -33.8             -33.8             -5.2
Worst setup, FF (ps)               124.9             124.3             161.5
Worst hold, SS (ps)                9.2               10.2              27.6
Worst hold, FF (ps)                1.8               1.2               6.9
Slew misses, SS                    45                45                0
Slew misses, FF                    70                70                0
=================================  ================  ================  ================

The third route's column is its sign-off run ``build/signoff/snapbuf_part_p7b``,
the worse of its register and output checks. The repair's view reads the extracted parasitics on the kept nets and no
wire on the changed ones, so it is not a routed result.

==========================================  ================  =============
Detailed route, first pass                  Violations at     Peak memory
                                            30%               (GB)
==========================================  ================  =============
Round six (second route, 4 threads)         517,251           18.7
Round seven, first try (guides cleared)     599,720           19.5
Round seven with the wires put back         2,883             15.2
==========================================  ================  =============

Round six ran the whole pass, and the two runs of round seven were stopped
at 40% and 50% of it.

=============================  ===========  =============
Step (``eco2``)                Time         Peak memory
=============================  ===========  =============
Read, extract, SDC, figures    124 s        1.7 GB
Incremental route started      6 s          2.1 GB
Design repair and far loads    28 s         2.2 GB
Setup repair and hold buffers  26 s         2.2 GB
Legalization                   6 s          2.2 GB
Incremental global route       3 s          2.3 GB
Pin access and track assign    4 min 3 s    2.0 GB
Detailed route, half a pass    19 min 38 s  15.2 GB
=============================  ===========  =============

Not run or failed
~~~~~~~~~~~~~~~~~

- No round has a routed result yet. The first pass was stopped at 50%, so
  its violations after the pass, the later passes, the ``DRT-1231`` restart,
  the figures after the route, fill, ``part-final`` with
  ``PART_FINAL_FROM=eco``, the GDS and the sign-off run (``signoff run
  signoff/snapbuf_part.toml -D part_build=build/h8b/eco2 --only
  slack,electrical,routing``) were not reached.
- The route needs about 15 GB at three threads, most of it held through each
  quarter of the first pass, and it could not run beside the other routes of
  the same hours.
- The repair cannot mend the multiplier's setup, whose RTL is changed for the
  next layout.
- The extraction fix was shown in the router's check of one square, in the
  DEF of the whole block and in the first half of a pass, not by a finished
  route.
- With both corners loaded, the SDC takes the AXI inputs' budget from the
  fast corner's ``mem_clk`` latency (151.0 ps against 222.8 ps at SS), so at
  SS the round reads them 71.8 ps tighter than sign-off does, one corner at
  a time. ``return_write_data[36]`` then misses by 18.3 ps in the round and
  passes in sign-off. The repair may mend such paths that sign-off does not
  need.
- The stage has not run on a layout built by ``make`` through ``part-eco``.

Round eight, on the fourth route
--------------------------------

The stage ran on a copy of the fourth route (``build/p8e``) from a checkout of
commit 79b4363 with ``flow/common/eco.tcl`` of round seven's fix, through
``make -f flow/flow.mk part-eco`` and then ``part-abstract`` with
``PART_FINAL_FROM=eco``. The target would have fixed the 37 slew pins of the
fourth route. Its detailed route's first pass read 8,013 violations, against
26,630 after the full route's first pass::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 8013.
  [INFO DRT-0195] Start 1st optimization iteration.

Both attempts, at four and then eight threads, were ended by our memory guard
when available memory fell below 3 GB, the first beside the top's detailed
route and a CI run, the second beside the top's sign-off run. The route held
about 17.5 GB. So this round has no routed result either, and the fourth
route's slew misses stay open.

Round nine, on the fifth route
------------------------------

The round ran through ``make -f flow/flow.mk part-eco`` on the fifth route
(``build/p9``, commit 8cdb0b8) at ten threads, alone on the machine for its
detailed route. It finished, mended every slew miss and routed clean, and the
layout's sign-off run passes. Its figures are in
``runs/snapbuf_part_fifth_route.rst``. The final stage now takes the round's
database by default.
