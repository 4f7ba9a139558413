Partition fourth route
======================

This run takes the partition from synthesis to GDS with the fixes that the
third route's sign-off asked for. It ran from commit 79b4363 in a checkout of
its own, with its build folder ``build/p8``, four threads up to global routing
and ten after, and its whole sign-off run is ``build/signoff/snapbuf_part_p8``
(``--record``). It is the partition's layout of record.

Changes since the third route
-----------------------------

- Window multiplier. The first stage keeps each nibble product as a sum and
  a carry vector, with no carry chain (commit 5af7e46), for the third route's
  setup miss of -33.8 ps on ``nibble_product``.
- Dump output. Sixteen copies of the read pointer and the half flag select
  the port's data, one pair per 16 bits (commit d5366a2). On the third route
  one read pointer reached 1,024 mux inputs through a ``BUFx6f`` with 59
  loads and missed the 430 ps output budget by 16.7 ps.
- Design repair aims 20% under the 320 ps slew limit (``SLEW_MARGIN``).
- Clock port buffers keep the port's name on the port's net (commit
  db40999), which the netlist writer had broken in the third route.
- The scan ports' functional-mode exceptions apply only to ports that reach a
  flop (commit 8b4cc24).

Tree step and global route
--------------------------

``scripts/clock_tree_report.tcl`` on the tree step's database, one corner at a
time, with placement parasitics:

=================================  ===========  ===========  ===========
Item                               SS           TT           FF
=================================  ===========  ===========  ===========
Mean ``clk`` arrival (ps)          212.2        167.6        143.3
Mean ``mem_clk`` arrival (ps)      230.6        182.7        156.5
``clk`` skew (ps)                  27.9         23.5         23.6
``mem_clk`` skew (ps)              41.5         32.4         29.4
Clock tree pins over 60 ps         44           32           30
=================================  ===========  ===========  ===========

The slew misses are again the macro clock buffers' inputs, worst 93.6 ps at
``macro_clock_buffer_1/A`` at SS. Global routing ended without overflow. Its
repair started from -70.3 ps on ``u_read.return_write_data`` and ended at
+5.6 ps, with 24 hold buffers more. The multiplier no longer shows among the
worst paths. The detailed route took 80 minutes and ended with no violation.

Sign-off
--------

The whole run ends in SIGNOFF FAIL, and structure and slack fail only on
pending rows that have nothing left to fail::

  FAIL  structure    7 of 9 items passed, 55 s
          fail pending/undriven: nothing fails under the pending row snapbuf_part:structure:undriven: remove the row
  FAIL  slack        36 of 38 items passed, 677 s
          fail pending/setup/func/SS: nothing fails under the pending row snapbuf_part:slack:setup/func/SS: remove the row
  OPEN  electrical   7 of 13 items passed, 675 s
          fail slew/func/SS: 37 pins over; worst u_read.u_engine.threshold_queue[3][8]$_DFFE_PP_/SE 0.357 ns (at most 0.32)

The four rows are gone from ``signoff/pending``. Electrical stays open on
slew. The worst pins are the SE pins of enable flops that synthesis mapped to
scan cells, behind one ``BUFx10`` from placement repair with 66 loads. Repair
on global route parasitics aimed at 256 ps, and the routed and extracted net
reaches 357 ps at SS and 365 ps at FF. The other 24 checks pass, among them
slack in both modes at every corner, lvs, drc, routing, ir and gatesim.

``snapbuf_part_fourth_route.png`` shows the routed metal, drawn from the GDS
by ``flow/snapbuf/routed_image.py``.

Results
-------

Sign-off figures of the whole runs, and the own checks on the final database.

=======================================  ==================  ==================
Item                                     Third route         Fourth route
=======================================  ==================  ==================
Synthesized cells                        37,768              38,220
Cells after routing                      42,368              41,492
Core utilization after routing           58.0%               57.5%
Hold buffers                             1,558               1,407
SLVT share of cells                      9.4%                6.2%
Setup at SS, func (ps)                   -33.8               +12.5
Outputs at SS, func (ps)                 -16.7               met
Hold at FF, func (ps)                    +1.8                +4.9
Pins over 320 ps, SS / TT / FF           45 / 47 / 70        37 / 33 / 37
Mean clock arrival at SS, clk (ps)       206.5               201.1
Mean clock arrival at SS, mem_clk (ps)   222.8               218.9
Clock skew (ps)                          45.3                42.2
Clock slew at TT (ps)                    43.9                41.8
Power at the workload (mW)               81.0                81.3
Static drop                              0.85%               0.84%
Trunk wire breaking the layer rule       449.7 um, 198       571.4 um, 237
Longest scan chain at 100 MHz            10.90 us            10.90 us
Checks passing                           25                  25
=======================================  ==================  ==================

The own checks ran on ``build/p8/snapbuf_part.final.odb``: the design targets
pass (SLVT 6.2%, start utilization 54%), the scan shift simulation passes on
all eight chains, and the rule report fails on the trunk layers alone, with no
padding or reserved track violation. The trunk fix of commit 0bed190 came
after this run and is not in it.

Open
----

- Slew on 37 pins. The ECO stage, which repairs on the routed database's
  extracted parasitics, showed no slew miss in its own view on the third
  route. Its run on this layout is recorded with the ECO rounds.
- The partition's mean ``clk`` arrival is 1.1 ps over its 200 ps share, and
  ``mem_clk`` 18.9 ps over.
- Trunk wire on M2 to M4, as above.
