Partition clock tree and routing fixes
======================================

The first run through the clock tree (run record Partition clock tree and
global routing) missed the partition's insertion budget by a factor of two and
overflowed global routing beside the return buffer. We changed the floorplan,
the clock tree step and the routing settings, and took the partition through
global routing again with ``make part-final`` at 8 threads. Each finding below
comes from a report of a run that we stopped once it showed the cause.

Floorplan
---------

- The two halves of the write FIFO and of the return buffer still face each
  other, but the channel between them is now 17.28 um instead of 8.64 um, and
  a soft placement blockage covers it. Global placement leaves it empty, and
  hold repair and legalization may use it.
- The memory port's pins stand on the west edge above the return buffer, from
  about 75 um up, instead of along the 1.08 um beside the macros.

Clock tree
----------

Three causes set the insertion delay and the skew.

- Synthesis gave each enable one clock gate, and two gates drive 522 flops
  each. ``pre_cts.tcl`` now clones every gate with more than 140 flops and
  gives each clone the flops of one region (7 clones).
- The tree builder put the 13 macro clock pins on a tree of their own. They now
  come off before the tree and go back afterwards. In a first try each pin went
  straight onto a net two levels above the nearest flop's leaf. The macros'
  load then delayed the flops behind those nets: the ungated ``mem_clk`` flops
  arrived at 394 to 458 ps, against 262 to 298 ps for the gated ones. Each
  macro clock pin now has a ``BUFx12_ASAP7_75t_L`` of its own, fed one level
  above the leaf.
- The builder gave the root net of each of its trees a non-default rule. Global
  routing then counted a usage of 204 tracks against a capacity of about 20
  where three such nets met, west of the coefficient macro::

    violation type: Horizontal congestion
        srcs: net:clknet_0__35578_ net:clknet_0__35573_ net:clknet_0__35567_
        comment: capacity:21 usage:204 overflow:183

  Moving every gate to the middle of its flops changed nothing (the database
  came out identical), and neither did opening the clock nets to M4. With the
  rules taken off the 285 nets, global routing ended after two extra
  iterations with no overflow.

The latency balancing buffers that the builder adds (26) stay. Taken out in a
trial, they left the ungated flops up to 60 ps early.

``scan_en`` is now left free of case analysis while the flow reads the SDC, so
``repair_design`` buffers it. Its paths to the early clock gates then missed
setup by 116 ps at the functional period, so ``post_cts.tcl`` bounds them by
the shift period with ``set_max_delay 10000 -from scan_en``. Sign-off does not
see this bound, since it reads ``constraints/snapbuf_part.sdc`` with scan_en
held in each mode.

Figures
-------

Latency is the mean of early and late arrival at each register clock pin at
SS, from the tree step's database with parasitics estimated from placement.

===================================  ==============  ==============
Item                                 Before          After
===================================  ==============  ==============
``clk`` latency at SS (ps)           256.7 to 425.9  254.5 to 307.1
``clk`` skew at SS (ps)              169.3           52.6
``mem_clk`` latency at SS (ps)       240.8 to 386.1  255.1 to 311.8
``mem_clk`` skew at SS (ps)          145.3           56.7
Hold buffers after the tree          1,304           8,221
Hold WNS at FF after repair (ps)     -30.2           +10.0
Setup WNS at SS after global route   not reached     +0.3
Global route overflow (gcells)       148             0
===================================  ==============  ==============

The "before" latencies come from ``report_clock_latency`` one corner at a
time, the "after" ones from the register clock pins alone, so macro pins and
clock gates are left out of the second column.

Hold repair now covers the 8,251 scan inputs, which the functional case
analysis had hidden, and nearly all of the 8,221 buffers sit on them. Freeing
the kit's hold buffer cells (``HB*xp67``) for that repair changed nothing, so
we took that out again. The cells rose from 40,039 after the tree to 48,490
after global routing.

Still open
----------

- The partition tree takes about 310 ps against its 200 ps share of the
  600 ps budget. The top's trunk must then stay under about 290 ps.
- Clock nets are held to M5 and M6 in global routing, leaf nets included,
  because ``global_route`` takes one layer range for every clock net.
- The slack above rests on estimated parasitics and typical-only macro views.
