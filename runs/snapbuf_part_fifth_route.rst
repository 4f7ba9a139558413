Partition fifth route
=====================

This run keeps the fourth route's placement and clock tree and builds the
partition again from its route stage, with two changes made after the fourth
route: the route stage routes the clock trunk again alone on M5 and M6 after
its repair (commit 0bed190), and the ECO round now finishes
(``runs/snapbuf_part_eco.rst``). It ran from commit 8cdb0b8 in a checkout of
its own, with the build folder ``build/p9`` started as a copy of
``build/p8``, so the stages up to the tree step were reused by their hashes.
Route and ECO ran at ten threads, through ``make -f flow/flow.mk part-route``,
``part-eco`` and ``part-abstract`` with ``PART_FINAL_FROM=eco``.

The sign-off run ``build/signoff/snapbuf_part_p9`` ran from commit 094e601,
whose partition inputs are those of 8cdb0b8 but for the view writer. It is the
first whole run of the partition that ends in SIGNOFF PASS, and this route is
the partition's layout of record.

Route
-----

Global routing ended without overflow. Its repair added 24 hold buffers, and
the hook after it routed the trunk again::

  [INFO FLW-0998] 484 clock trunk nets routed again alone, guides 7557.6 um on M5-M6 and 3.2 um below

The detailed route took 87 minutes and about 19 GB. Its violations went from
26,680 after the first pass to none after the eighth.

ECO round
---------

The round read the routed database with extracted parasitics, mended slew on
its own and timing after, and routed again only the nets that it changed.
Four nets of 77 to 80 loads whose slowest load was at about 250 ps were split
by the far-load step. Its own table, from the log of the round::

  Scene    Item                       Before      After
  slow     Worst setup (ps)            -12.9       11.3
  slow     Worst hold (ps)              17.0       33.1
  slow     Slew violations                66          0
  fast     Worst hold (ps)               4.3       10.2
  fast     Slew violations                67          0

Its detailed route went from 7,497 violations after the first pass to none
after the seventh, in 2,326 s with a peak of 19.7 GB. The route alone on the
machine is what let it finish, since the two rounds of the fourth route were
ended by our memory guard beside other detailed routes.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed, 790 s
  PASS  slack        36 of 36 items passed, 795 s
  PASS  clocks       16 of 16 items passed, 1481 s
  PASS  ir           2 of 2 items passed, 1934 s
  PASS  drc          3 of 3 items passed, 2309 s
  SIGNOFF PASS snapbuf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run from 8cdb0b8 itself reported electrical failing only on the row
of ``signoff/pending`` that the slew misses had stood under. It was stopped
after its first 14 checks, since that row had to leave before a run could
pass.

Results
-------

Sign-off figures of the whole runs, and the own checks on the final database.

=======================================  ==================  ==================
Item                                     Fourth route        Fifth route
=======================================  ==================  ==================
Cells after routing                      41,492              41,537
Core utilization after routing           57.5%               57.6%
Setup at SS, func (ps)                   +12.5               +16.8
Hold at FF, func (ps)                    +4.9                +6.7
Pins over 320 ps, SS / TT / FF           37 / 33 / 37        0 / 0 / 0
Mean clock arrival at SS, clk (ps)       201.1               201.1
Mean clock arrival at SS, mem_clk (ps)   218.9               218.9
Clock skew (ps)                          42.2                42.2
Port register skew (ps)                  26.4                26.2
Power at the workload (mW)               81.3                81.3
Static drop                              0.84%               0.84%
Trunk wire breaking the layer rule       571.4 um, 237       73.6 um, 84
Trunk wire at pin access                 670.1 um            657.2 um
Longest scan chain at 100 MHz            10.90 us            10.90 us
Sign-off verdict                         FAIL, 25 pass       PASS, 28 pass
=======================================  ==================  ==================

The own checks ran on ``build/p9/snapbuf_part.final.odb`` and the sign-off
run's netlist. The design targets pass (SLVT 6.2% of 41,537 cells,
utilization 57.6% against the 54% start), and the scan shift simulation passes
on all eight chains. The rule report finds no padding or reserved track
violation and fails on the trunk layers alone::

  RULE clock trunks: wire by layer M2 221.346 um, M3 277.494 um, M4 231.987 um, M5 3084.940 um, M6 3933.728 um, pin access 657.204 um
  RULE clock trunks: 84 violations

The 84 are steps of 0.03 to 2.3 um on M2 to M4 beside the pins of leaf
buffers and flops, where the detailed router left the via stack to reach a
pin. They are not pin access by the specification's count, so they stay
violations.

``snapbuf_part_fifth_route.png`` shows the routed metal, drawn from the GDS
by ``flow/snapbuf/routed_image.py``.

Open
----

- The rule report's 84 trunk steps beside pins.
- The longest scan chain shifts in 10.90 us at 100 MHz, near the plan's aim
  of about 10 us.
- The ECO round's script changed after this run (commits 5e78f92 and f043c2f,
  for the top's round). On a copy of this route, stopped after its global
  route, the changed round writes the same figures and a byte-identical DEF.
  ``make`` will still run the round again, and that rerun's detailed route
  has not been made.
- The top has not yet been placed on this route's views. Its pins and
  outline are the fourth route's.
