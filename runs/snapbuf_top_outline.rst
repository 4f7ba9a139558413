Top outline from the partition abstract
=======================================

The top's die was fixed at 254.016 um by 508.032 um, laid out for a partition
of 114.048 um by 108.0 um. The partition outline now follows its netlist at 54%
utilization and is 139.104 um by 131.76 um, so two columns of it no longer fit,
and the placed top of the previous record used views of the smaller partition.

Derivation
----------

``flow/snapbuf/outline.tcl`` runs before the floorplan is initialized
(``PRE_FLOORPLAN_TCL``), reads the size of the ``snapbuf_part`` abstract that
the floorplan loads, and sets ``DIE_AREA`` and ``CORE_AREA``. Synthesis does not
read it, so ``make top-synth`` still runs without partition views.

- Width: two partitions, a centre channel of 11.904 um (12 um less two M5
  tracks, as ``partitions.tcl`` places the east column) and a side strip of
  7 um for the memory ports at each outer edge.
- Height: four partitions, three channels of 12 um and strips of 20 um at the
  south and north ends, the sizes that the placed top needed.
- The width is rounded up to 1.728 um, the common multiple of the site and of
  the M3, M5 and M7 pitches. The height is rounded up to 2.304 um, the common
  multiple of the M2 and M4 pitches and of four M6 tracks, so the reserved
  track phase and the row step of ``partitions.tcl`` (0.768 um) fit whole.
- The core keeps the margin of 1.08 um on every side.

Pitches and the site come from the technology by query. On the current
abstract the hook reads::

  [INFO FLW-0971] Outline 304.128 by 603.648 um (height over width 1.985) from partitions of 139.104 by 131.760 um.

and the partition grid places the rows 11.856 um apart::

  [INFO FLW-0902] u_part0 at 6.912 19.968 R0
  [INFO FLW-0902] u_part1 at 157.896 19.968 MY
  [INFO FLW-0906] south strip 19.968 um, north strip 21.072 um
  [INFO FLW-0908] every partition M4 and M5 pin lies on the top's tracks

Bumps at the north edge
-----------------------

The first floorplan of the new outline stopped in the bump feeds::

  [ERROR FLW-0931] no M9 VSS strap under the bump at 50.0 600.0

The grid trims each M9 strap after its last via to M8, so the VSS straps end
at 598.58 um, 1.42 um short of the bump row at 600 um. A bump now feeds the
nearest strap that its pad overlaps, and the pin is the part of the strap under
the pad (592.0 um to 598.58 um for that row). The outline takes 72 bumps of
each rail, against 50 before.

Views
-----

The views are a copy of the partition's current abstract and timing models
(slow and fast), written from its placed database. The abstract's ``VDD`` and
``VSS`` pins again had no shapes. As in the previous record, the copy got the
M6 pairs that the partition's grid script draws (64 pairs, 2.048 um apart),
since the top's grid joins the partitions only through them. These pairs are
not in the partition's current database, where every M5 to M6 via failed::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (0.7200, 0.8320) - (0.8400, 0.8640) on VSS

The same log puts ``VSS`` on the lower wire of each pair, while the copy has
``VDD`` there, as in the previous record. Placement and timing do not depend on
it. Every figure below rests on an abstract of an unrouted partition with ideal
clocks and is an estimate.

Results
-------

The top ran through placement with three threads.

==============================  =====================  =====================
Item                            Fixed outline          Derived outline
==============================  =====================  =====================
Partition (um)                  114.048 by 108.0       139.104 by 131.76
Die (um)                        254.016 by 508.032     304.128 by 603.648
Height over width               2.000                  1.985
Core (um2)                      127,366                181,570
WNS, slow corner (ps)           +4.5                   -9.1
TNS (ps)                        0                      -17.0
Hold, fast corner (ps)          -2.4                   -1.5
Cells (no taps)                 32,537                 33,000
Cell area (um2)                 5,243                  5,472
Buffers                         8,776                  9,239
Utilization with partitions     82%                    84%
Reserved M6 and M7 tracks       2,978                  3,546
==============================  =====================  =====================

The setup repair after detailed placement left two groups of failing ports::

  trig_ready (output)                   429.00  438.09   -9.09 (VIOLATED)

``trig_ready`` is gated by the north strip's reset register through a buffer
tree, and eight bits of ``dump_data`` between 122 and 133 miss by 0.3 ps to
1.3 ps behind the merge's read pointer. These are the two logic paths after a
register that the previous record found with 4.5 ps to spare. The north strip is now 50 um wider and the
merge spreads into the centre channel (``snapbuf_top_placed.png``), so both
need more wire. Taking both ports straight from registers would leave the
ports their whole budget.

Not run
-------

The global route for the congestion record was stopped after 30 minutes,
in its 18th of 30 overflow iterations, so the overflow and the north strip
crossing of this outline are not measured. ``snapbuf_top_congestion.png``
still shows the fixed outline. The stage check, the clock tree, hold repair,
detailed routing and the IR drop were not run on this outline either.
