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
