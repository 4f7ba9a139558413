Top fifth route, ECO rounds
===========================

The top's fifth route (``runs/snapbuf_top_fifth_route.rst``) missed hold
at FF by 9.8 ps, its memory channel outputs by 3.3 ps at SS, the slew limit
on 43 pins at SS and the clock pin slew at TT on 7 pins. Nothing repaired it
after routing. We ran the top's ECO stage (``runs/snapbuf_top_eco.rst``) on
it twice and finished the second round's database. This is now the top's
layout of record.

How it was run
--------------

Both rounds ran the ``top-eco`` stage's command by hand, on copies of the
fifth route's build folder (``build/t10``, then ``build/t11``), at ten
threads, from a checkout of commit cc346d4. The stage hash then held the
checkout's path, so a copied folder started synthesis again under ``make``
(fixed in cc346d4 itself). The final stage's commands ran by hand the same
way with the partition's fifth-route GDS. The first round read the fifth
route's ``snapbuf.routed.odb``, the second the first round's database.

The partition's views that the sign-off run reads are the fifth route's,
written again with the committed view writer (``build/p9v/views``, the
record Hand-off views). Those of ``build/p9/views`` came from an older
writer, which counted the SDC's output load into the clock-to-output arcs,
and the fifth route's 3.3 ps output miss came from them.

Clock leaf
----------

Six of the 7 clock pins that slewed up to 106.2 ps at TT hang on one leaf
net. Its ``BUFx16f`` stood 103.5 um from its six flops, with a dummy load
beside it, so the whole leaf wire lay on the far side of the driver. The
round now has a clock leaf step (commit ac70034). A leaf whose slowest sink
slews over 60 ps at SS and whose driver stands more than 30 um from the
centre of its sinks gets its driver moved to that centre, and the
legalizer places it. Two leaves read over 60 ps at SS, and only this one
was far from its sinks::

  ECO clock leaf: clknet_leaf_21_clock_tap_clk_channel2_1_output, 5 sinks, slowest 107.8 ps, driver clkbuf_leaf_21_clock_tap_clk_channel2_1_output 11.9 um from their centre
  ECO clock leaf: clknet_4_10__leaf_clock_tap_clk_channel3_2_output, 7 sinks, slowest 107.7 ps, driver clkbuf_4_10__f_clock_tap_clk_channel3_2_output 103.5 um from their centre
  [INFO FLW-0982] ECO: 1 clock leaf drivers moved to the centre of their sinks.

First round
-----------

The first round inserted 67 buffers for slew, split two far-load nets with
5 buffers, put 174 delay buffers in front of 112 hold endpoints and resized
78 cells. 897 cells changed on 515 nets, and the detailed route took 102
minutes and 25.1 GB to reach zero violations in six passes (2,659 after
the first). Its own figures, before the route on the old parasitics and
after on the new extraction:

========================  ======  ======  ==================  ============
Item                      Corner  Before  Repair (no wire)    Routed
========================  ======  ======  ==================  ============
Worst setup (ps)          SS      0.5     6.5                 6.5
Worst hold (ps)           FF      -9.8    10.0                -27.9
Slew violations           SS      44      3                   1
Slew violations           FF      28      0                   0
========================  ======  ======  ==================  ============

Hold fell at the moved leaf. The round's repair had timed it on the leaf's
old extracted parasitics, which stay annotated to a net that keeps its
name. On the routed database the leaf's flops launch 31.3 ps earlier at
FF, with a slew of 11.4 ps at the clock pin against 101.3 ps::

  313.0 ^ u_dump_stage7.skid[144]$_DFF_P_/CLK   (fifth route)
  281.7 ^ u_dump_stage7.skid[144]$_DFF_P_/CLK   (first round)
  -27.9   slack (VIOLATED)   chain_data[1930]$_DFFE_PP_/SI

Second round
------------

The second round found no leaf to move, put 40 delay buffers in front of 14
hold endpoints and changed 91 cells on 77 nets. Its detailed route took 99
minutes and 21.2 GB and ended with one violation, a short of 11 by 32 nm
between ``net1767`` and the M6 routing blockage that stands in for a
partition's own M6 at (146.869, 578.880)::

  violation type: Short
          srcs: obstruction:  net:net1767
          bbox = (146.8690, 578.8800) - (146.8800, 578.9120) on Layer M6

========================  ======  ======  ============
Item                      Corner  Before  Routed
========================  ======  ======  ============
Worst setup (ps)          SS      6.5     10.1
Worst hold (ps)           FF      -27.9   9.3
Slew violations           SS      1       0
========================  ======  ======  ============

``make -f flow/top.mk top-eco`` now runs the second round itself when the
first has moved a clock leaf driver (commit 0fedde3).

Sign-off
--------

The whole run ``build/signoff/snapbuf_t11`` (``--record``, twelve jobs)
reads the partition's fifth-route GDS and the views of ``build/p9v``.
Setup, hold and slew now pass at every corner in both modes, and so do
drc, lvs, mutants, levels, ir, power, gatesim, exceptions, constrained and
sdc. The run's own verdict also lists slack, electrical, drc and levels as
failed, each only on a pending row of the checkout it ran from that the run
emptied, and these rows have left ``signoff/pending``::

  FAIL  drc          3 of 4 items passed, 4632 s
          fail pending/*: nothing fails under the pending row snapbuf:drc: remove the row
          note: the deck ran on 379 of the die's 1891 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 1767 s
  SIGNOFF FAIL snapbuf (not signed off): 23 passed; failed: routing, drc, slack, electrical, levels; open: clocks

Two checks fail on the layout::

  FAIL  routing      5 of 6 items passed, 1924 s
          fail rules/Short/M6: 1 in .../snapbuf_t11/routing/violations.txt: net1767 and obstruction: at 146.875 578.896 um
  OPEN  clocks       8 of 10 items passed, 1826 s
          fail slew/func/TT: 104.51 ps (at most 60), row0_data[441]$_DFF_P_/CLK; 1 of 8726 pins over

The clock pin left over is the seventh of the fifth route's. It hangs on
``clknet_leaf_21_clock_tap_clk_channel2_1_output``, whose ``BUFx16f``
stands beside three ``u_dump_stage2.skid`` flops and a dummy load, while
``row0_data[441]`` stands 90 um away. The centre of the five sinks lies
11.9 um from the driver, so the leaf step left it. A sink far from a
driver that serves a cluster needs another leaf, not a moved driver, and
the round has no step for that yet.

The short is the second round's last router violation. The round's script
restarts the router only on a missing pin access (``DRT-1231``) and goes on
after any other violation.

=========================================  ===================  ===================
Item (sign-off)                            Fifth route          ECO rounds
=========================================  ===================  ===================
Setup WNS, func SS                         -3.3 ps (outputs)    +14.1 ps
Hold WNS at FF                             -9.8 ps              +4.0 ps
Pins over the slew limit, SS / TT / FF     43 / 28 / 28         0 / 0 / 0
Clock pins over 60 ps at TT                7                    1
Router violations                          0                    1
=========================================  ===================  ===================

The fifth route's output miss was read on the older views. On the views
written again it met with 8.5 ps (the record Hand-off views).

Own checks
----------

The design targets pass on ``build/t11/snapbuf.final.odb`` (SLVT 15.7% of
38,361 logic cells). The rule report finds no padding and no reserved
track violation, and fails on the trunk layers as before, with 362
violations against 356. The first round's moved leaf driver rerouted its
input net, a tree net that the rule counts::

  RULE clock trunks: wire by layer M2 244.242 um, M3 342.513 um, M4 689.412 um, M5 315.676 um, M6 5321.264 um, M7 3754.304 um, pin access 858.932 um
  RULE clock trunks: 362 violations

Flat timing of both final netlists (``scripts/flat_timing.sh`` as of commit
0177f48, on this run and the partition's fifth route) passes at
SS and FF in both modes, with every one of the 76,782 registers clocked.
The clock targets pass through the hierarchy::

  FLAT func SS setup: WNS 3.1 ps, TNS 0.0 ps, 0 violating endpoints
  FLAT func FF hold: WNS 3.5 ps, TNS 0.0 ps, 0 violating endpoints
  CLOCK clk: 59350 sinks, insertion 526.7 ps at chain_data[1681]$_DFFE_PP_/CLK, earliest 428.3 ps at u_south.port_data[290]$_DFF_P_/CLK, skew 98.3 ps
  CLOCK TARGETS PASS insertion at most 600.0 ps, skew at most 100.0 ps
  FLAT TIMING PASS setup and hold at SS and FF in func and shift, every register clocked

``mem_clk`` reads 515.2 ps with 69.2 ps of skew. Against the fifth route,
flat setup at SS went from +1.9 to +3.1 ps, flat hold at FF from -9.8 to
+3.5 ps, and the ``clk`` skew from 96.5 to 98.3 ps, the 1.9 ps coming from
the moved leaf.

The IR split passes with this run's report and the partition's fifth
route::

  IR VDD: partition 0.839 % (at most 1.0), top 1.266 % (at most 1.5), together 2.105 % (at most 2.5)
  IR VSS: partition 0.832 % (at most 1.0), top 1.470 % (at most 1.5), together 2.303 % (at most 2.5)
  IR SPLIT PASS worst together 2.303 %

The route stage's change that routes every counted net first on M6 and M7
(``runs/snapbuf_top_trunk_layers.rst``) came after this route.

Open
----

- The clock pin at ``row0_data[441]`` and the M6 short, as above. The
  round now buffers a far clock sink and routes again the nets that the
  router's report names (commit 2e81514). On this layout, stopped after
  its global route (``build/t12trial``), the new step buffered
  ``row0_data[441]`` and changed 12 nets with hold at FF kept at 10.0 ps.
  Neither change has run through a detailed route.
- The hand-off views were not written from this layout.

- The scan shift simulation of both levels' final netlists shifted a
  pattern through all 72 chains, the top's longest 1,147 flops
  (11.47 us)::

    SCAN PASS 72 chains

- The four-state simulation of the same netlists fails, and fails alike on
  the fifth route's netlists without the rounds (``build/signoff/snapbuf_t9``
  with the partition's fifth route). The partitions' dump handshake goes
  unknown once dumps run, after reset::

    unknown: dut.u_part0.dump_valid at 526640 ps
    unknown: dut.u_part0.dump_last at 527548 ps
    unknown: dut.u_part0.dump_ready at 528456 ps
    FOUR STATE FAIL 36 control ports unknown after reset

  The third route's netlists passed it. We have not traced the cause on the
  fifth routes, and it stays open.
- Both rounds and the final stage ran by hand on copies of the build
  folder, so ``make`` has not yet built this layout from one committed
  state. The route stage and the tree step have changed since
  (``runs/snapbuf_top_trunk_layers.rst``).
- Each round's detailed route took about 100 minutes whatever the number of
  changed nets (515 and 77), most of it in the first pass over the whole
  die.
