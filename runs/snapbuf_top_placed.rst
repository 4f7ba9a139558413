Top placement on views of the placed partition
==============================================

This run placed the top on views written by the partition's own abstract script
from a placed partition database (slow, typical and fast Liberty, one session a
corner), with the top RTL as it stood. The views were written to a scratch
folder and not committed. Every figure rests on views of an unrouted partition
with ideal clocks, so all of them are estimates.

Abstract without supply pins
----------------------------

The abstract's ``VDD`` and ``VSS`` pins had no shapes, since the partition
database predates its M6 straps, and the top's grid stopped::

  [WARNING PDN-0232] The grid "partitions - u_part5" (Instance) does not contain any shapes or vias.
  [ERROR PDN-0233] Failed to generate full power grid.

To go on, the scratch copy of the abstract got the M6 straps that the
partition's grid draws (one wire on tracks 4n+1 and 4n+2, every 32 tracks). The
top's M9 straps then joined them by via stacks. A partition abstract written
after its grid has the straps needs no such copy.

The scan enable in global placement
-----------------------------------

With the scan enable free in the flow, the timing-driven passes of global
placement stopped on its 8,703 loads::

  [CRITICAL RSZ-2008] buffering pin input1653/Y: wire step options empty

It happened on these views twice, and not on the stand-in's. With those passes
off, ``repair_design`` strung 40 buffers along the net, so ``scan_en`` reached
its last flops after 3.4 ns. The flow now gives ``scan_en`` the shift period by
a multicycle path (in the flow's mode only, since sign-off holds it by case
analysis). The dump outputs then missed by 121 ps, and a setup repair after
detailed placement closed them.

=======================================  =========  ============  =========
Run                                      WNS (ps)   TNS (ps)      Hold (ps)
=======================================  =========  ============  =========
timing passes off                        -2,563     -9,458,753    -2.4
scan enable on the shift period          -121.1     -12,730       -2.4
setup repair after detailed placement    +4.5       0             -2.4
=======================================  =========  ============  =========

The repair resized 116 cells (86 of them by Vt) and removed one buffer. Hold is
read before the tree with ideal clocks, at the fast corner, and comes from the
zero minimum input delay at the port registers.

Worst paths
-----------

=====================================  ========================  ==========
Start                                  End                       Slack (ps)
=====================================  ========================  ==========
``u_reset_north.stage2``               ``trig_ready``            4.5
``u_dump_merge.entry_valid[1]``        ``dump_hdr``              11.7
dump merge read pointer                ``dump_data[130]``        11.9
``axi7_bvalid``                        ``u_part7``               97.8
=====================================  ========================  ==========

Both clk paths leave through logic after a register. ``trig_ready`` is gated by
the north strip's reset through its buffer tree, and ``dump_data`` is chosen
between two output entries by a read pointer that drives 526 muxes. Taking
both straight from registers would leave the ports their whole budget.

Stage check
-----------

The partition's stage check on the placed top failed::

  Warning: There are 448 unconstrained endpoints.
  CHECK FAIL check_setup is not clean

They were the fixed AXI fields of the eight channels (``awlen``, ``awsize``,
``awburst``, ``wstrb``, ``arlen``, ``arsize``, ``arburst`` and the low read
address bits) and ``scan_out[63:0]``. The partition ties the fields, so its
timing model has no arc to them, and an output delay alone leaves the ports
unconstrained. The constraints now state the tied values at the partition pins
by case analysis, from the interface note's memory channel table. On the same
database ``check_setup`` then counts 64, the scan outputs, which get arcs once
the partition's chains are stitched. An early sign-off run on the synthesized
top with these views passed ``constrained`` and ``exceptions``.

Placement
---------

32,537 cells were placed (5,243 um2), 8,679 of them scan flops and 8,776
buffers, 4,246 of which buffer the ports. Taps, partitions and cells fill 82%
of the core. The picture (``snapbuf_top_placed.png``) shows the south strip in
blue, the lane stages in teal, the trigger stages in orange, the dump chain
stages in green, the north merge in red and the bump feeds in purple.
The picture has since been replaced by the placement on the outline derived
from the larger partition (see "Top outline from the partition abstract").

North strip crossing
--------------------

The global route of the placed top (clock nets included, before the tree)
ended with 177 overflows, at most 3 on one gcell::

  M2   795300   294655   37.05%   3 / 0 / 45
  M4   799439   302695   37.86%   3 / 0 / 74
  M6   405683    78485   19.35%   2 / 0 / 52
  M7   423192    34414    8.13%   0 / 0 / 0
  [INFO FLW-0941] north strip middle: 1109 of 1249 horizontal tracks used

The north strip holds the crossing with 11% of its tracks left at the middle,
where the dump pins are grouped. The overflow lies in the centre channel and in
the two upper horizontal channels beside the die edge, where the dump chains
and the lane stages meet the memory channel pins. M7 carries 8% of its
capacity, because GRT counts M7 as full over a block with an M6 obstruction
when M7 is the top routing layer (see the bring-up record). Buses that should
cross the partitions on M7 crowd the channels instead. The map is
``snapbuf_top_congestion.png``, with the partitions grey and the gcells
coloured at 25, 50, 75, 90 and 100% of capacity.

===========================  ==========  ================  =================
Views                        Overflow    M7 usage          North strip middle
===========================  ==========  ================  =================
stand-in                     0           8.3%              not measured
placed partition             177         8.1%              1109 of 1249
===========================  ==========  ================  =================

Not checked here
----------------

The clock tree, hold repair, detailed routing and the IR drop were not run.
The partition's views come from an unrouted database without scan chains.
