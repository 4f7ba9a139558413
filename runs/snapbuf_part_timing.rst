Partition timing after the multiplier and crossing fixes
========================================================

The first placement of the RTL missed ``clk`` by 153 ps in the first stage of
``part_multiplier`` and the crossing bound by 70 ps in ``part_read_engine``.
Both were fixed in the RTL. The first stage now reduces the four rows of each
nibble product in carry-save form ahead of one 32-bit adder, and the read
engine registers the words that cross from ``clk`` in ``mem_clk`` before any
arithmetic uses them. We reran the partition from the current RTL in the
derived outline and read the slow corner with ideal clocks and parasitics
estimated from placement.

Results
-------

================================  ========  ========  ==========  ==========
Run                               clk (ps)  mem_clk   Crossing    TNS (ps)
                                            (ps)      bound (ps)
================================  ========  ========  ==========  ==========
First RTL, old outline, placed    -153.1    +26.4     -69.9       -6,821
Old RTL, new outline, global pl.  -88.2     +38.0     -49.6       -4,348
Old RTL, new outline, placed      -82.4     +31.1     -53.5       -4,444
Fixed RTL, global placement       -28.2     +124.6    +385.6      -235.0
Fixed RTL, placed and repaired    -0.9      +122.6    +385.8      -0.9
================================  ========  ========  ==========  ==========

The targets at this stage are -45 ps for ``clk`` and -62 ps for ``mem_clk``.
No path exceeds them, at global placement or after detailed placement and
repair, so no path goes back to the RTL owners as a miss. The stage check
after placement reads::

  u_read.u_window.u_multiplier.nibble_product[2][29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  860.81  861.67   -0.86 (VIOLATED)
  u_read.u_engine.chosen_offset[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1177.20 1054.61  122.59 (MET)
  u_read.u_engine.chosen_offset[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  868.18  482.40  385.78 (MET)

Paths for the RTL owners
------------------------

The multiplier's first stage is still the longest ``clk`` logic, and it moves
with the synthesis of unrelated code. Two syntheses with the same
``part_multiplier.sv`` gave -69.0 ps and -28.2 ps at global placement, after
a change in ``part_axi_write`` only. In the second, the worst path runs from
``u_read.u_window.coefficient[10]`` through a buffer and 21 gates to
``u_read.u_window.u_multiplier.nibble_product[1][30]``. The operand arrives
at its first gate 125 ps after the clock, because the register reaches most
of its loads through a buffer. The 19 failing endpoints are upper bits of the
adders (bits 20 to 31, mostly of products 1 and 2). A copy of the operand
registers for each nibble product, or a fourth multiplier stage, would give
the stage margin that does not depend on the repair.

The ``mem_clk`` endpoint ``u_read.u_engine.chosen_offset`` is reached from
the ``clk`` registers ``u_read.start_offsets`` through about nine gates of
selection logic. Its timing has 370 ps to spare, but a sign-off crossing
check may object to logic between the two domains.

Flow remedies
-------------

- Vt choice. The worst path at global placement has eight RVT gates
  (``NOR2x1``, ``XNOR2x2``, ``OA211x2``, ``AO22x1`` and others, 27 to 67 ps
  each), which take 373 ps of its 883 ps. We kept the mapping (LVT flops,
  then RVT and SLVT) and let the repair swap Vt on the failing paths alone.
- Repair settings. ``flow/snapbuf_part/place_repair.tcl`` (``POST_RESIZE_TCL``)
  runs the setup repair after placement buffering, before legalization. It
  made 72 Vt swaps, 2 size-ups and 4 buffers in 19 s and took ``clk`` from
  -28.2 ps to +0.05 ps before legalization. Hold waits for the clock tree,
  since clocks are ideal here. A trial of the flow's own placement repair,
  which repairs hold too, inserted 327 hold buffers at the macros' inputs
  against ideal clocks.
- SLVT use. The placed partition has 3.5% SLVT cells (1,319 of 37,949), far
  under the 32% limit.
- Timing-driven placement. We left it as it is. On the failing paths the
  gates drive 0.5 to 4 fF and the delay is in the logic depth, so
  stronger net weights would not shorten them.

Placement run time
------------------

We turned off routability-driven global placement
(``GPL_ROUTABILITY_DRIVEN = 0``). On the derived outline its loop took 893 of
1,227 placement iterations and lowered the weighted congestion estimate only
from 1.165 to 1.119. ``make part-gplace``, which CI runs, took 8 min 27 s
from a clean build folder at ``NUM_CORES=4`` on a machine shared with other
jobs. A second run on the final RTL took 8 min 42 s, as follows.

==========================================  ==========
Step                                        Time
==========================================  ==========
Synthesis                                   1 min 47 s
Floorplan, macros, taps, grid               1 min 30 s
Placement set-up (pins are already placed)  38 s
Global placement                            3 min 4 s
Three stage checks and the floorplan check  1 min 43 s
==========================================  ==========

``make part-place`` adds placement buffering with the setup repair (1 min
22 s), detailed placement (1 min 12 s) and its checks.

Partition views
---------------

``make part-abstract`` writes the LEF abstract and a Liberty model for the
slow, typical and fast corners into ``build/snapbuf_part/views/``, one
OpenROAD session per corner. For this trial the views come from the placed
database, with ideal clocks and parasitics estimated from placement, so they
carry no clock tree latency and are estimates. The SDC leaves out
``set_driving_cell`` when ``PART_TIMING_VIEW`` is set, since
``write_timing_model`` would count the clock port's driver into every arc.
With ideal clocks that driver changes nothing yet. The clock-to-output arc of
``dump_valid`` starts at 326.8 ps at the slow corner with and without it. It
will count once the views come from the database with a clock tree.

Not checked
-----------

Hold, the fast corner, the clock tree and routing were not run. Global
routing congestion, now that the placer no longer inflates cells for it, is
unchecked.
