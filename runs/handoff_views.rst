Hand-off views
==============

This record holds three trials of ``make handoff`` and ``make handoff-check``.
The first, on the third routes, found the faults of the timing views and the
SDC files. The second, on the fourth routes, times the views as they were
and as they are written now (section Views written again, on the fourth
routes). The third writes the hand-off from the fifth routes, on which the
partition signs off (section Hand-off on the fifth routes).

We ran the first trial on the layouts of record, which are not signed off.
The partition is its third route
(``build/snapbuf_part``, built from commit df0b4ca, sign-off run
``build/signoff/snapbuf_part_p7b``). The top is its third route
(``build/t7/top``, built from commit b066d2e on the partition's second route
views, sign-off run ``build/signoff/snapbuf``). The views went to
``build/h8a/handoff`` from a checkout of commit 91c5e09, two threads at most.
None of them is committed.

::

  make handoff HANDOFF=build/h8a/handoff PART_WORK=build/snapbuf_part TOP_BUILD=build/t7/top \
    PART_SIGNOFF=build/signoff/snapbuf_part_p7b TOP_SIGNOFF=build/signoff/snapbuf OWN_CHECKS=build/h8a/own_checks
  make handoff-check HANDOFF=build/h8a/handoff HANDOFF_CHECK=build/h8a/check

Checks
------

``make handoff-check`` runs three kinds of check, each with a verdict line.

- The LEF abstract of each level against its GDS in KLayout: every pin's
  name, layer and rectangles against the GDS's labels and pin shapes, the
  macro size against the GDS's ``DIEAREA`` outline, and every shape that the
  GDS draws on a routing layer, in any cell below the level's, inside that
  layer's obstructions or pins. The top's abstract must also leave the
  reserved M6 and M7 tracks free.
- Each Liberty view read back by OpenSTA, at SS, TT and FF: ports,
  directions and bus ranges against the RTL port list (yosys ``portlist``)
  and the LEF's pins, the clock pins and their tree arcs, and a setup, hold
  or delay arc at every port where the level's own netlist and SDC time a
  path. A second step holds the tree arcs of each clock pin in order from
  the slow view to the fast one.
- The top timed on the partition's Liberty views, with the top's netlist,
  SPEF and SDC, against flat timing of both netlists from
  ``scripts/flat_timing.tcl``. For each partition and port group it takes
  the worst setup and hold slack through the partition's pins, at SS and FF
  in both modes, and fails where the two differ by more than 10 ps. The
  sign-off tool's notes on ASAP7 (``signoff help closing``) give hold
  inside a block 4 to 6 ps worse in flat timing than alone, and the bound
  leaves room for that and little more.

Results
-------

=================================  ==============================================
Check                              Result
=================================  ==============================================
LEF against GDS                    pass at both levels, 735 and 4,266 pins
Liberty at SS, TT and FF           pass at both levels, 42 and 212 ports
Tree arcs in corner order          partition pass, top fail on ``clk``'s minimum
Top on the views against flat      cannot run on the third route's netlist
The same on the renamed netlist    fail, 36 of 40 port group checks beyond 10 ps
=================================  ==============================================

The verdicts of ``build/h8a/check``, with their lists cut short::

  HANDOFF ABSTRACT snapbuf_part PASS 735 pins, outline and obstructions
  HANDOFF ABSTRACT snapbuf PASS 4266 pins, outline and obstructions
  HANDOFF LIBERTY snapbuf_part slow PASS 42 ports against the RTL, 733 bits against the LEF, arcs at every timed port
  HANDOFF LIBERTY snapbuf_part typical PASS 42 ports against the RTL, 733 bits against the LEF, arcs at every timed port
  HANDOFF LIBERTY snapbuf_part fast PASS 42 ports against the RTL, 733 bits against the LEF, arcs at every timed port
  HANDOFF LIBERTY snapbuf slow PASS 212 ports against the RTL, 4264 bits against the LEF, arcs at every timed port
  HANDOFF LIBERTY snapbuf typical PASS 212 ports against the RTL, 4264 bits against the LEF, arcs at every timed port
  HANDOFF LIBERTY snapbuf fast PASS 212 ports against the RTL, 4264 bits against the LEF, arcs at every timed port
  HANDOFF LIBERTY snapbuf_part corners PASS the tree arcs of both clocks fall from slow to fast
  HANDOFF LIBERTY snapbuf corners FAIL 1 tree arcs out of corner order
  HANDOFF TIMING flat func SS FAIL cannot run: flat_timing.tcl stopped before timing the design
  HANDOFF TIMING FAIL a session did not end or a port group was missing
  HANDOFF CHECK FAIL 2 of 11 checks

- The Liberty check found every RTL port in the views with its direction and
  bus range, every LEF signal pin as a bit, ``clk`` and ``mem_clk`` as the
  only clock pins with tree arcs, and an arc at each of the 676 partition
  ports and 3,821 top ports that the layouts time. The 55 partition ports
  and 440 top ports that the SDC constrains without a path are the AXI
  fields that the burst format ties. Both levels' views give ``VDD`` and
  ``VSS`` as plain inputs without arcs.
- The top's abstract passes with the reserved tracks cut out of it. On the
  abstract as ``write_abstract_lef`` writes it, the reserved-track test
  fails (below).

Flat timing cannot read the third route's netlist
-------------------------------------------------

Every flat session stopped before timing::

  FLAT func SS: 88 loaded drivers without full parasitics, 4827 unloaded drivers left out
  FLAT FAIL func SS cannot run: 88 drivers without full parasitics, first {trunk_clk_tree_1_1_1/Y (partially unannotated)} {u_part0/clkbuf_0_clk/A (partially unannotated)} ...

This is the clock port naming fault of the partition's third route
(``signoff/pending``, ``snapbuf_part:structure:undriven``). The netlist
drives ``clk`` from both the port and the port buffer, while the SPEF keeps
the port's net as ``clk_pin``, so the partition's clock nets are only partly
annotated in every instance. The step is fixed (commit db40999) and the
partition not rebuilt.

To compare the views anyway, we ran sign-off's parasitics check alone on the
copy of the database with the two nets renamed (``build/p7m``)::

  signoff run signoff/snapbuf_part.toml -D part_build=build/p7m --only parasitics --out build/h8a/signoff_p7m -j 2
  PASS  parasitics   3 of 3 items passed, 405 s

Its GDS is the third route's (the same SHA-256), so the views are unchanged.
``build/h8a/handoff_renamed`` links every file of the trial and takes the
partition's netlist and SPEF from that run. The timing check below ran on
it.

Views against flat timing
-------------------------

The table gives the worst slack over the eight partitions for each port
group, from the top timed on the partition's views and from flat timing, in
the functional mode (``build/h8a/check_renamed``). The difference is the
largest over the partitions, positive where the view claims slack that flat
timing does not find.

==============================  ========  ========  ==========  ========  ========  ==========
Port group, check (ps)          View SS   Flat SS   Largest     View FF   Flat FF   Largest
==============================  ========  ========  ==========  ========  ========  ==========
memory channel inputs, setup    75.6      22.9      +52.9       392.6     365.3     +27.5
memory channel inputs, hold     165.2     139.4     +25.8       30.5      11.8      +18.8
memory channel outputs, setup   0.9       10.3      -9.6        263.6     269.3     -5.8
memory channel outputs, hold    340.5     320.0     +20.6       205.8     194.2     +11.6
lane inputs, setup              191.6     74.1      +117.5      511.3     451.9     +59.4
lane inputs, hold               146.5     134.1     +14.6       25.4      15.2      +10.8
dump ports, setup               -123.6    -112.9    +11.6       163.4     168.2     -4.8
dump ports, hold                268.2     31.0      +243.9      118.7     -7.0      +135.9
scan ports, setup               7911.2    7908.5    -37.5       8093.5    8063.0    +30.5
scan ports, hold                -162.5    -174.4    -34.5       -130.8    -138.4    -20.2
==============================  ========  ========  ==========  ========  ========  ==========

In the functional mode only the memory channel outputs' setup and, at FF,
the dump ports' setup stay within 10 ps, so the check fails. We traced the
three largest differences on the partition alone, with its netlist, SPEF
and SDC in the view's settings.

- Memory channel inputs, setup. The path from ``axi_rdata[36]`` through five
  hold buffers to ``return_write_data[36]`` needs 611.9 ps before the clock
  edge at the pin with the SDC's derates (data 1.05, clock 0.95), and the
  view's setup arc holds 563.9 ps, which is the same path without them.
  ``write_timing_model`` leaves the derates out, so the view loses the 5%
  inside the partition, and would lose the macros' 10% in the same way.
- Lane inputs, setup. The view's constraints are scalar, taken at the zero
  slew of an input without a driving cell. In the top the lane inputs see
  22.5 to 327.0 ps (323.2 ps at ``u_part7/in_valid``). On the partition
  alone, the path from ``in_valid`` loses 29.8 ps of slack as its input slew
  goes from 0 to 90 ps. The memory channel inputs see 9.1 to 70.5 ps.
- Dump ports, hold. Each output has one clock-to-output arc, and it is the
  latest path. ``dump_data[118]`` leaves the partition 674.7 ps after the
  clock through the read pointer's multiplexer and 309.2 ps after it
  straight from an entry register, and the view gives 656.5 ps at 5.76 fF
  for both. Hold at the top is then judged on the late arrival.

In the ``shift`` mode the differences reach -355.7 ps at the scan ports and
-102.4 ps at the memory channel outputs. The views are written with the
functional mode's constraints, and we did not trace these. Flat timing of the pair gave the lines below, where
the top third route's record, which paired the top with the partition's
second route, read -311.8 ps of setup and -212.3 ps of hold at SS::

  FLAT func SS setup: WNS -125.6 ps, TNS -41872.1 ps, 625 violating endpoints
  FLAT func SS hold: WNS -174.4 ps, TNS -3005.7 ps, 46 violating endpoints
  FLAT func FF hold: WNS -138.4 ps, TNS -5513.6 ps, 587 violating endpoints

The views need the derates folded into their arcs, constraints indexed by
input slew and a separate early arc at each output before the timing check
can pass. We have not changed ``flow/snapbuf_part/abstract.tcl`` or
``scripts/top_views.tcl`` for this.

Reserved tracks in the top's abstract
-------------------------------------

The new reserved-track test of the abstract check failed on the top's LEF as
``write_abstract_lef`` writes it::

  HANDOFF ABSTRACT snapbuf: 2358 of 2358 reserved M6 tracks lie under the LEF's M6 obstructions
  HANDOFF ABSTRACT snapbuf: 1195 of 1195 reserved M7 tracks lie under the LEF's M7 obstructions

With ``-bloat_occupied_layers`` every layer that the block uses is obstructed
over the whole outline, so a chip router would see none of the tracks that
the block keeps for it. ``make handoff`` now runs
``scripts/handoff_reserved_lef.py`` on the top's abstract, which cuts each
reserved track out of the M6 and M7 obstructions from the wire of the track
below to that of the track above (0.096 um, 2,358 M6 and 1,195 M7 slots).
The GDS coverage test then checks every M6 and M7 shape of the top's GDS,
partitions included, against what remains::

  HANDOFF ABSTRACT snapbuf: M6 drawn within (0.229,0.192;303.544,603.616), covered shape by shape
  HANDOFF ABSTRACT snapbuf: M7 drawn within (2.432,0.181;303.52,603.627), covered shape by shape
  HANDOFF ABSTRACT snapbuf: 2358 reserved M6 tracks from 0.016 um every 0.256 um, 0 under an obstruction

==========================================  ===================  =========
Top's abstract                              write_abstract_lef   Cut
==========================================  ===================  =========
Reserved M6 tracks under an obstruction     2,358 of 2,358       0
Reserved M7 tracks under an obstruction     1,195 of 1,195       0
GDS shapes on M6 and M7 left uncovered      0                    0
==========================================  ===================  =========

The partition's abstract keeps its M6 obstruction whole, since only the top
reads it and removes that layer itself.

Tree arcs of the top's fast view
--------------------------------

The corner test of the Liberty check fails on the top's views::

  HANDOFF LIBERTY snapbuf corners: clk min_clock_tree_path 349.8, 288.7, 366.8 ps at slow, typical, fast, out of order

We timed the top on the partition's views at SS and at FF with the
hand-off's netlist and SPEF, outside the check, and read OpenSTA's clock
latency report and each ``clk`` sink's arrival.

=================================================  ========  ========
``clk`` (ps)                                       SS        FF
=================================================  ========  ========
earliest arrival at a partition pin (``u_part0``)  339.0     245.4
that partition's earliest tree path (view)         172.5     116.2
minimum latency in the report                      511.5     351.8
the view's ``min_clock_tree_path``                 349.8     366.8
=================================================  ========  ========

At SS the report's minimum is the partition pin plus its tree, and at FF a
top register (``chain_data[662]``). Neither view's figure is that minimum,
the slow one lies near the partition pin's arrival alone, and the fast one
lies above the slow one, which no sink's arrival does. We have not found how
``write_timing_model`` takes this figure. The partition's views pass the
same test.

Each check on a spoiled view
----------------------------

``make handoff-check-faults`` copies the hand-off with one view spoiled
and runs the check that should see it, at SS in the functional mode for
timing (``build/h8a/check_renamed/faults``, on the renamed hand-off, with
the corner case that commit 2a21cf6 added to the script). Each check failed
on its spoiled view::

  HANDOFF FAULTS abstract: HANDOFF ABSTRACT snapbuf_part FAIL 1 GDS labels without a LEF pin: axi_rvalid
  HANDOFF FAULTS liberty: HANDOFF LIBERTY snapbuf_part slow FAIL 1 RTL ports missing from the view: dump_ready; 1 view ports not in the RTL: dump_ready_renamed; ...
  HANDOFF FAULTS corners: HANDOFF LIBERTY snapbuf_part corners FAIL 4 tree arcs out of corner order
  HANDOFF FAULTS timing: HANDOFF TIMING FAIL 10 port groups differ from flat timing by more than 10 ps, ...
  HANDOFF FAULTS PASS each check failed on its spoiled view

=========================  =============================================  ==========================
Spoiled copy               Fault                                          Check that failed
=========================  =============================================  ==========================
abstract                   pin ``axi_rvalid`` taken out of the LEF        LEF against GDS
liberty                    ``dump_ready`` renamed in the slow view        Liberty at SS
timing                     the fast view written as the slow one          tree arcs, timing
=========================  =============================================  ==========================

The timing check fails on the good views as well, so the spoiled copy is
shown by a group that passes there. The memory channel outputs' setup at
SS, -9.6 ps from flat timing with the good views, is +238.2 ps with the
fast view in the slow one's place. The reserved-track test failed on the
abstract as ``write_abstract_lef`` writes it and passes on the cut one, and
the corner test failed on the top's own views (above).

Not run or unchecked on the third routes
----------------------------------------

- The timing check compares SS and FF. TT was not timed, and the Liberty
  check holds arc values only in the clock pins' tree arcs.
- Only the partition's views were timed against flat timing. The top's own
  views, which the chip reads, were not, and they come from the same
  ``write_timing_model``.
- The abstract check compares routing layers. Cut layers are not compared,
  and the abstracts carry no antenna figures, which nothing here checks.
- The top's GDS holds the partition of the second route, the partition's
  GDS its third route, and no check here compares the two.
- The SDC files are copies of ``constraints/``. They take their mode from
  ``SIGNOFF_MODE`` and their port references from the sign-off tool's
  ``/opt/signoff/sdc.tcl``, so they do not stand alone for the chip team,
  and no SDC is written per mode.
- ``make handoff-views`` wrote the twelve small views of this trial, 13 MB,
  into ``build/h8a/views`` and refused ``handoff/``, since both sign-off
  runs are SIGNOFF OPEN::

    HANDOFF VIEWS FAIL snapbuf_part is not signed off on this GDS (OPEN), so its views stay out of handoff/

- The layouts being built now (``build/p8`` and ``build/t8``) were not
  checked.

Views written again, on the fourth routes
-----------------------------------------

We ran the hand-off on the fourth routes with the views as they were and as
they are written now. The partition is its fourth route (``build/p8``,
commit 79b4363, sign-off run ``build/signoff/snapbuf_part_p8``) and the top
its fourth route (``build/t8``, commit 4184f49, sign-off run
``build/signoff/snapbuf_t8``). The top was placed on the partition's third
route, so the check pairs two layouts that have not been built together.
Each run had two threads at most.

=============  ==================================================  ============================
Run            Views                                               Folder
=============  ==================================================  ============================
before         ``build/p8/views`` and ``make handoff`` at 8cdb0b8  ``build/hc9/before``
after          the partition's views written again at 126368d on   ``build/hc9/final2``
               a copy of its final database (``build/hc9/p8``),
               ``make handoff`` at the same commit
=============  ==================================================  ============================

::

  make handoff HANDOFF=build/hc9/final2/handoff PART_WORK=build/hc9/p8 TOP_BUILD=build/t8 \
    PART_SIGNOFF=build/signoff/snapbuf_part_p8 TOP_SIGNOFF=build/signoff/snapbuf_t8 OWN_CHECKS=build/hc9/final2/own_checks
  make handoff-check HANDOFF=build/hc9/final2/handoff HANDOFF_CHECK=build/hc9/final2/check

Causes and fixes
----------------

Each cause was fixed where the views are written.
``write_timing_model`` still writes each view, one corner a session, and
``scripts/handoff_model.tcl`` then takes its check and clock-to-output arcs
again in the same session, with the level's own constraints, and rewrites
them in the file. Both ``flow/snapbuf_part/abstract.tcl`` and
``scripts/top_views.tcl`` call it.

- Derates. ``write_timing_model`` moves the SDC's derates aside while it
  builds the model, so each check arc held its path without OCV. A check arc
  is now read from the required time at the input, with the level's derates
  (5%, 10% on the memory macros), each clock launching at its edge there,
  no uncertainty and single-cycle paths. One timing update gives every
  input's margin, and the margins equalled those of a search from each input
  alone at the seven inputs compared that end in register checks. The reader does not derate a check
  arc.
- Input slew. The model's constraints are scalars taken at zero slew. The
  arcs are now tables over six data slews (5 to 400 ps) and four clock pin
  slews (5 to 120 ps). The clock pin's slew moves every arc through the
  tree's first stage, 6.3 ps for ``in_valid``'s setup between 0 and 30 ps at
  SS, and ``axi_rdata[36]``'s path grows by 107.6 ps between 0 and 320 ps of
  input slew.
- Early arcs. The model gives each output one clock-to-output arc, from its
  latest path. Each output now has a late and an early arc over clock pin
  slew and load. Their times are the derated arrivals with the reader's 5%
  taken out, since the reader derates a delay arc as it does its own cells,
  and their load dependence is the model's. In a test cell with a 300 ps and
  a 100 ps arc between the same pins, OpenSTA kept only the first and timed
  both setup and hold at 300 ps. The early arc therefore carries a mode value
  of its own (``timing_view``, ``early``), with which OpenSTA keeps both and
  takes the smaller for hold, and ``min_delay_flag`` marks it for other
  readers.
- Output loads. The model and the times above are read with the output
  loads set to zero, where the model's load tables start. OpenSTA went on
  timing the SDC's 5 fF that ``set_load 0`` had replaced until the
  parasitics were read again, which they now are. On the partition alone
  this moved ``axi_wdata[67]`` from 671.5 to 657.0 ps at SS, and a first
  run without it read the views 12.9 to 19.3 ps late at every output group
  at SS (``build/hc9/after``).
- The top's tree arcs. ``write_timing_model`` chooses the earliest and
  latest sink with the partitions' own trees counted, and then writes only
  the arrival at that sink's pin. ``scripts/top_views.tcl`` now takes each
  clock pin's arcs over the top's registers and every partition's clock pin
  plus the tree arcs of its view, without derates, as the model writes them.
- SDC files. ``make handoff`` writes each level's SDC for ``func`` and
  ``shift`` with ``scripts/handoff_sdc.tcl``. It reads the level's
  constraints on its final database with the slow and fast corners loaded,
  writes them out with ``write_sdc``, so that every port budget stands as a
  number against a named register or pin, and puts its reason above each
  exception. An exception without a known reason stops the file, which it
  did on a copy of the partition's constraints with one false path added.
  The timing check now reads the top's written SDC of the mode in both
  sessions, the view's and the flat one, so that both time the same
  references. Before, flat timing took its mean clock arrival over both
  levels' registers and the top on the views over the top's alone.

The partition's LEF abstract is byte-identical to that of ``build/p8``
(SHA-256 e19a775e...).

The partition's views are still written with ``scan_en`` free, so both modes
read the arcs of all paths. We tried to take the arcs once with ``scan_en``
held low and once high and to set those that differ under ``when``
conditions on ``scan_en``, which OpenSTA follows under case analysis
(commit fb6f6c0). With ``scan_en`` held high the view session found no
check arc at any input, while flat timing in ``shift`` times the channel
inputs (154.3 ps of hold at ``u_part5``), so the split was taken out again
(commit 126368d). We did not trace why.

Results on the fourth routes
----------------------------

The verdicts of ``build/hc9/final2/check``::

  HANDOFF ABSTRACT snapbuf_part PASS 735 pins, outline and obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6...
  HANDOFF ABSTRACT snapbuf PASS 4266 pins, outline and obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7...
  HANDOFF LIBERTY snapbuf_part slow PASS 42 ports against the RTL, 733 bits against the LEF, clocks clk, mem_...
  HANDOFF LIBERTY snapbuf_part typical PASS 42 ports against the RTL, 733 bits against the LEF, clocks clk, m...
  HANDOFF LIBERTY snapbuf_part fast PASS 42 ports against the RTL, 733 bits against the LEF, clocks clk, mem_...
  HANDOFF LIBERTY snapbuf slow PASS 212 ports against the RTL, 4264 bits against the LEF, clocks clk, mem_clk...
  HANDOFF LIBERTY snapbuf typical PASS 212 ports against the RTL, 4264 bits against the LEF, clocks clk, mem_...
  HANDOFF LIBERTY snapbuf fast PASS 212 ports against the RTL, 4264 bits against the LEF, clocks clk, mem_clk...
  HANDOFF LIBERTY snapbuf_part corners PASS the tree arcs of both clocks fall from slow to fast
  HANDOFF LIBERTY snapbuf corners PASS the tree arcs of both clocks fall from slow to fast
  HANDOFF TIMING FAIL 17 port groups differ from flat timing by more than 10 ps, logs in /var/cache/addax-tsb...
  HANDOFF CHECK FAIL 1 of 11 checks, logs in /var/cache/addax-tsb/build/hc9/final2/check

Every check except timing passes at both levels, as before the fix
(``build/hc9/before``). The tables give, for each port group, the largest
difference over the eight partitions between the top timed on the
partition's views and flat timing, positive where the view claims slack
that flat timing does not find.

Functional mode:

==============================  =========  =========  =========  =========
Port group, check (ps)          SS before  SS after   FF before  FF after
==============================  =========  =========  =========  =========
memory channel inputs, setup    +51.3      -0.1       +27.1      +0.5
memory channel inputs, hold     +28.3      +2.0       +19.6      +0.6
memory channel outputs, setup   -11.6      -1.0       -5.9       -0.7
memory channel outputs, hold    +21.3      +1.4       +11.5      +0.8
lane inputs, setup              +66.0      +3.0       +34.0      +1.4
lane inputs, hold               +13.0      +3.5       +10.3      +1.7
dump ports, setup               -12.7      +6.5       -5.4       +9.2
dump ports, hold                +168.4     +0.9       +78.0      -1.2
scan ports, setup               -17.4      -0.6       +16.5      +0.6
scan ports, hold                -44.7      +1.4       -19.6      +0.8
==============================  =========  =========  =========  =========

Shift mode:

==============================  =========  =========  =========  =========
Port group, check (ps)          SS before  SS after   FF before  FF after
==============================  =========  =========  =========  =========
memory channel inputs, setup    +24.2      -28.2      +27.1      +0.5
memory channel inputs, hold     +25.7      +0.9       +19.6      +0.6
memory channel outputs, setup   -46.0      -35.4      -50.2      -44.9
memory channel outputs, hold    -14.3      -34.4      -11.7      -22.8
lane inputs, setup              +66.0      +3.0       +34.0      +1.4
lane inputs, hold               +13.0      +3.5       +10.3      +1.7
dump ports, setup               +38.8      +1.8       -5.3       +2.6
dump ports, hold                +130.1     -37.5      +62.3      -14.0
scan ports, setup               -309.3     -301.6     -225.3     -210.0
scan ports, hold                -44.7      -2.3       -19.6      +0.8
==============================  =========  =========  =========  =========

In ``func`` every group is now within 10 ps at both corners, the largest
9.2 ps at the dump ports' setup at FF, where 18 of 20 were beyond before.
In ``shift`` 9 of 20 stay beyond, each with less slack in the view than in
flat timing. The views are written with ``scan_en`` free and hold the paths
of both modes, so each arc takes the latest or the earliest path of either.
The largest is the scan outputs' setup, 301.6 ps at SS with over 8.7 ns of
slack left in both timings. We did not trace which path sets that arc. In
all, 9 of 40 comparisons are beyond 10 ps, against 37 before.

The check's failure line counted a group as differing by the text of its
difference, so it reported 21 groups for ``build/hc9/after`` and 17 for this
run where 14 and 9 were beyond 10 ps. It now counts by value. The counts of the third routes (36)
and of the run before the fix (37) are the same either way.

The top's tree arcs (rising edge) from its views:

==============================  =====================  =====================
Tree arc (ps)                   before                 after
==============================  =====================  =====================
``clk`` earliest, slow to fast  380.3, 300.2, 257.1    380.3, 300.2, 257.1
``clk`` latest                  510.0, 415.8, 367.1    510.0, 415.8, 367.1
``mem_clk`` earliest            214.2, 178.3, 159.9    395.8, 322.5, 283.8
``mem_clk`` latest              221.6, 184.6, 165.7    453.1, 368.9, 324.8
==============================  =====================  =====================

``mem_clk`` reaches only the partitions, and its arcs before held only the
arrival at their pins. Both clocks' arcs fall from slow to fast in both
runs, and those of the third routes did not (above).

The top on the partition's views
--------------------------------

We timed the top's fourth route on the partition's views as they were and
as they are now, with its sign-off netlist and SPEF and
``constraints/snapbuf.sdc`` in ``func`` (``build/hc9/top_effect``).

==============================  ===================  ===================
Top, func (ps)                  ``build/p8/views``   views of 126368d
==============================  ===================  ===================
setup at SS, WNS and TNS        -59.1, -2507.7       -59.1, -2507.7
hold at SS, WNS                 -14.6 (3 endpoints)  +0.8
setup at FF, WNS                +143.6               +143.6
hold at FF, WNS and TNS         -43.4, -624.5        -32.4, -532.4
==============================  ===================  ===================

Setup inside the top is unchanged. The worst hold at both corners is at
``u_part5/scan_in[6]``, whose hold arc was a scalar at zero slew and is now
read at the pin's own slew, and the FF misses after it are the dump chain's
16.9 ps inside the top.

What the views cannot hold
--------------------------

- Modes, as written now. A Liberty model can hold the two modes apart with
  ``when`` conditions, and these views do not (above).
- The block's own OCV. The check arcs carry the level's derates as numbers,
  so a reader that times with another OCV inside the block needs the views
  written again.
- Correlation along the block's tree. Each arc is the worst path of its
  pin, so a path that leaves a block and returns to it through the reader
  would lose the common part of the block's tree. No port group of this
  design has one.
- Slews beyond the tables, 400 ps at a data pin and 120 ps at a clock pin,
  which the reader extrapolates.
- The block's own wire at an output. The load dependence of each output is
  its driver's at a lumped load, as ``write_timing_model`` builds it, and
  the block's wire to the pin counts in the pin's capacitance.
- Early and late arcs are told apart by a mode value, which OpenSTA keeps.
  Other readers were not tried.
- The tree arcs are nominal, at zero clock pin slew, for the chip's tree and
  not for timing.

Not run or unchecked on the fourth routes
-----------------------------------------

- TT was not timed. Only the partition's views were timed against flat
  timing, and the top's own views, which come from the same writer, were
  not.
- ``make handoff-check-faults`` was not run again on these views, and the
  check scripts changed only in the SDC files that they read.
- The views in ``build/p8/views``, on which the top run in ``build/t9``
  is placed, were written before these changes.
- The top's GDS holds the partition's third route and no check here
  compares it with the partition's GDS.
- ``make handoff-views`` was not run, since neither level signs off.
- ``make ci`` was not run. None of its steps reads the changed files.

Hand-off on the fifth routes
----------------------------

We wrote the hand-off of both levels from the layouts of record with the
scripts of main at commit cc346d4. The partition is its fifth route
(``build/p9``, commit 8cdb0b8, sign-off run
``build/signoff/snapbuf_part_p9``, SIGNOFF PASS). The top is its fifth route
(``build/t9``, commit f35fb50, sign-off run ``build/signoff/snapbuf_t9``),
placed on the partition's fourth-route views and finished with the fifth
route's GDS. That sign-off run stopped before it wrote its ``report.json``.

The views in ``build/p9/views`` were written at 8cdb0b8, before the view
writer's fixes above. We copied the partition's final database and GDS into
``build/ha10/p9`` and wrote its views there again with the recipe of
``make part-abstract``, without its dependency on the final stage, one corner
a session. Every session ran on one thread, three at most at a time.

::

  make -C /opt/orfs/flow DESIGN_CONFIG=flow/snapbuf_part/config.mk WORK_HOME=build/ha10/p9 NUM_CORES=1 ... \
    run RUN_SCRIPT=flow/snapbuf_part/abstract.tcl VIEW_CORNER=$corner \
    VIEW_DESIGN=build/ha10/p9/snapbuf_part.final.odb VIEW_DIR=build/ha10/p9/views
  make handoff HANDOFF=build/ha10/run/handoff PART_WORK=build/ha10/p9 TOP_BUILD=build/t9 \
    PART_SIGNOFF=build/signoff/snapbuf_part_p9 TOP_SIGNOFF=build/signoff/snapbuf_t9 OWN_CHECKS=build/ha10/run/own_checks
  make handoff-check HANDOFF=build/ha10/run/handoff HANDOFF_CHECK=build/ha10/run/check
  make handoff-check-faults HANDOFF=build/ha10/run/handoff HANDOFF_CHECK=build/ha10/run/check

The verdicts of ``build/ha10/run/check``::

  HANDOFF ABSTRACT snapbuf_part PASS 735 pins, outline and obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6...
  HANDOFF ABSTRACT snapbuf PASS 4266 pins, outline and obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7...
  HANDOFF LIBERTY snapbuf_part slow PASS 42 ports against the RTL, 733 bits against the LEF, clocks clk, mem_...
  HANDOFF LIBERTY snapbuf_part typical PASS 42 ports against the RTL, 733 bits against the LEF, clocks clk, m...
  HANDOFF LIBERTY snapbuf_part fast PASS 42 ports against the RTL, 733 bits against the LEF, clocks clk, mem_...
  HANDOFF LIBERTY snapbuf slow PASS 212 ports against the RTL, 4264 bits against the LEF, clocks clk, mem_clk...
  HANDOFF LIBERTY snapbuf typical PASS 212 ports against the RTL, 4264 bits against the LEF, clocks clk, mem_...
  HANDOFF LIBERTY snapbuf fast PASS 212 ports against the RTL, 4264 bits against the LEF, clocks clk, mem_clk...
  HANDOFF LIBERTY snapbuf_part corners PASS the tree arcs of both clocks fall from slow to fast
  HANDOFF LIBERTY snapbuf corners PASS the tree arcs of both clocks fall from slow to fast
  HANDOFF TIMING FAIL 9 port groups differ from flat timing by more than 10 ps, logs in /var/cache/addax-tsb...
  HANDOFF CHECK FAIL 1 of 11 checks, logs in /var/cache/addax-tsb/build/ha10/run/check

``make handoff`` wrote both SDC files of each level (2,248 and 2,239
commands for the partition, 13,259 and 13,251 for the top) and cut the
reserved tracks out of the top's abstract as before. The rule reports beside
the views fail on the trunk layers at both levels, with 84 and 356
violations, the figures of their rows in ``signoff/pending``.

The top's tree arcs now count the fifth route's partition trees.

==============================  =====================  =====================
Tree arc, rising edge (ps)      fourth routes          fifth routes
==============================  =====================  =====================
``clk`` earliest, slow to fast  380.3, 300.2, 257.1    384.9, 316.5, 272.1
``clk`` latest                  510.0, 415.8, 367.1    492.3, 408.0, 366.0
``mem_clk`` earliest            395.8, 322.5, 283.8    402.1, 328.2, 289.1
``mem_clk`` latest              453.1, 368.9, 324.8    479.2, 391.9, 347.3
==============================  =====================  =====================

The partition's views against those of build/p9
-----------------------------------------------

The LEF abstract is byte-identical to ``build/p9/views/snapbuf_part.lef``
(SHA-256 e19a775e...), which is also the fourth route's. The extracted SPEF
files differ only in their date line. The clock pins' tree arcs are the same
to the last digit at every corner.

Every Liberty view goes from 899 to 1,356 timing groups. Each arc of the old
view is still there, now with the level's derates, indexed by slew, and
each output has an early arc beside the late one. The table gives the new
value less the old one, for a check at its first table point (5 ps of data
and clock pin slew) against the old scalar, and for an output at 5 ps of
clock pin slew over the old load axis. A positive check asks more of the
top, a negative output time gives the top more.

===============================  =====  ================  ================  ================
New less old (ps)                pins   slow              typical           fast
===============================  =====  ================  ================  ================
memory channel inputs, setup     136    +31.6 to +47.7    +20.9 to +33.4    +13.7 to +26.4
memory channel inputs, hold      136    +24.0 to +46.0    +17.3 to +31.1    +13.3 to +23.0
lane inputs, setup               68     +14.9 to +16.8    +11.4 to +12.4    +9.3 to +10.0
lane inputs, hold                68     +13.9 to +16.9    +10.5 to +12.3    +8.7 to +9.8
``dump_ready``, setup            1      +24.1 to +24.6    +17.6 to +17.7    +13.9 to +14.1
``dump_ready``, hold             1      +17.3 to +17.4    +12.9 to +13.4    +10.3 to +10.5
scan inputs, setup               8      +13.3 to +18.4    +10.2 to +14.5    +8.4 to +12.4
scan inputs, hold                8      +12.2 to +17.4    +9.1 to +13.5     +7.4 to +11.3
``rst_n``, setup                 1      +185.2            +145.4            +123.7
``mem_rst_n``, setup             1      +208.7            +163.7            +139.0
memory channel outputs, late     185    -14.8 to -10.3    -10.0 to -7.3     -7.8 to -5.3
dump outputs, late               263    -15.4 to -9.8     -10.7 to -6.8     -8.8 to -5.1
scan outputs, late               8      -17.3 to -14.1    -10.5 to -8.8     -7.0 to -6.4
memory channel outputs, early    185    -254.5 to -22.5   -185.4 to -15.8   -145.4 to -11.8
dump outputs, early              263    -259.1 to -99.7   -172.3 to -66.4   -150.2 to -48.8
scan outputs, early              8      -32.7 to -24.4    -21.5 to -16.1    -15.6 to -11.9
===============================  =====  ================  ================  ================

- The checks grow with the derates and the input slew, as on the fourth
  routes. ``part_id`` and ``scan_en`` move alike.
- The late outputs lose the SDC's 5 fF output load that the old writer
  counted into every arc. The reader derates old and new arcs alike.
- The early arcs are new. The old view timed hold at the top on the latest
  path of each output.
- The reset inputs' setup arcs hold the path to the first synchronizer
  stage under the level's ``set_max_delay -ignore_clock_latency`` bound, so
  they no longer take credit for the partition's tree (185.2 ps at SS for
  ``rst_n``). The top bounds ``rst_n`` the same way. No port group of the
  timing check holds the reset pins, so this is not compared with flat
  timing.
- ``scan_en``'s arcs against ``mem_clk`` stay as ``write_timing_model``
  wrote them, since the constraints give ``scan_en`` an input delay on
  ``clk`` only.

We timed the top's fifth route on both sets of views with its sign-off
netlist and SPEF and ``constraints/snapbuf.sdc``, in OpenSTA at SS and FF
(``build/ha10/compare``). The old views give the sign-off run's figures.

==============================  ===================  ===================
Top on the views (ps)           ``build/p9/views``   views written now
==============================  ===================  ===================
func setup at SS, WNS           -3.3 (8 endpoints)   +8.5
func hold at SS, WNS            +5.1                 +5.1
func setup at FF, WNS           +160.7               +160.7
func hold at FF, WNS            -9.8 (7 endpoints)   -9.8 (7 endpoints)
shift setup at SS, WNS          +233.0               +175.5
shift hold at FF, WNS           -9.8 (2 endpoints)   -9.8 (2 endpoints)
==============================  ===================  ===================

- The top's output miss at SS, ``axi4_wdata[68]`` at -3.3 ps, rests on the
  old view's late arc from ``u_part4/axi_wdata[68]``. On the new view the
  same endpoint meets with 8.5 ps, and the timing check below finds the
  memory channel outputs' setup within 1.0 ps of flat timing. A top placed,
  repaired or signed off on ``build/p9/views`` therefore chases about 12 ps
  at SS that the layout does not have.
- The hold misses at FF lie inside the top and do not move.
- The new worst setup in shift is ``u_part7/rst_n`` under the 909 ps reset
  bound, with 175.5 ps left.
- The larger hold arcs at the partition inputs leave the top's hold WNS at
  FF where it was, but a top placed on the new views would repair hold at
  those pins against 8.7 to 23.0 ps more at FF than before.

Views against flat timing on the fifth routes
---------------------------------------------

The largest difference over the eight partitions for each port group,
positive where the view claims slack that flat timing does not find. The
fourth routes' columns are those of ``build/hc9/final2``.

Functional mode:

==============================  ==========  ==========  ==========  ==========
Port group, check (ps)          SS fourth   SS fifth    FF fourth   FF fifth
==============================  ==========  ==========  ==========  ==========
memory channel inputs, setup    -0.1        +0.8        +0.5        +0.5
memory channel inputs, hold     +2.0        +1.0        +0.6        +0.5
memory channel outputs, setup   -1.0        -1.0        -0.7        -0.6
memory channel outputs, hold    +1.4        +1.4        +0.8        +0.9
lane inputs, setup              +3.0        +0.9        +1.4        +1.8
lane inputs, hold               +3.5        +3.5        +1.7        +1.8
dump ports, setup               +6.5        +5.7        +9.2        +5.4
dump ports, hold                +0.9        +0.8        -1.2        +0.3
scan ports, setup               -0.6        -0.7        +0.6        +0.9
scan ports, hold                +1.4        -0.7        +0.8        +0.5
==============================  ==========  ==========  ==========  ==========

Shift mode:

==============================  ==========  ==========  ==========  ==========
Port group, check (ps)          SS fourth   SS fifth    FF fourth   FF fifth
==============================  ==========  ==========  ==========  ==========
memory channel inputs, setup    -28.2       +0.8        +0.5        +0.5
memory channel inputs, hold     +0.9        +1.0        +0.6        +0.5
memory channel outputs, setup   -35.4       -39.4       -44.9       -44.6
memory channel outputs, hold    -34.4       -27.0       -22.8       -17.4
lane inputs, setup              +3.0        +0.9        +1.4        +1.8
lane inputs, hold               +3.5        +3.5        +1.7        +1.8
dump ports, setup               +1.8        +2.3        +2.6        +3.4
dump ports, hold                -37.5       -12.7       -14.0       -6.6
scan ports, setup               -301.6      -287.8      -210.0      -203.3
scan ports, hold                -2.3        -25.0       +0.8        -16.6
==============================  ==========  ==========  ==========  ==========

Every functional comparison is within 10 ps, the largest 5.7 ps at the dump
ports' setup at SS. In shift 9 of 20 are beyond it, each with less slack in
the view than in flat timing, as on the fourth routes.

Registers behind clock gates in shift
-------------------------------------

We traced the shift differences to the clock gates. With ``scan_en`` held
high, OpenSTA carries no clock through the ``ICGx2`` gates, although a gate
with SE high passes its clock. We counted the register clock pins of the
partition that have a clock arrival at SS (``build/ha10/probe``)::

  REGISTERS scan_en free: 8507 clocked, 0 without a clock
  REGISTERS scan_en 1: 1624 clocked, 6883 without a clock
  REGISTERS scan_en 1, every ENA 0: 1624 clocked, 6883 without a clock
  REGISTERS scan_en 1, every ENA 1: 1624 clocked, 6883 without a clock

Holding the enable of all 194 gates either way does not bring the clock
back. The gates' SE pins alone stop it, and holding only the 8,498 scan
flops' SE pins high leaves every register clocked::

  REGISTERS gate SE pins 1: 1624 clocked, 6883 without a clock
  REGISTERS 8498 flop SE pins 1: 8507 clocked, 0 without a clock

Flat timing in shift holds ``scan_en`` high at the top, so it times
only the 1,624 registers of each partition outside the gates. The views are
written with ``scan_en`` free, every register clocked, and each arc takes
the worst path of either mode. Seven of the eight scan outputs leave the
partition from a register behind a gate, and the 287.8 ps at the scan ports'
setup comes from such a path, which flat timing in shift does not time.

This is also why the two-mode views of commit fb6f6c0 found no check arc at
any input with ``scan_en`` high. The constraints give every input delay a
reference register, and both reference registers sit behind gates.

We tried the two-mode views again, with each input's delay set at its
clock's edge without the reference register while the arcs are taken. A
margin does not depend on the input delay, and the slow view written this
way without the split came out byte-identical to that of
``build/ha10/run``. With the split, the arcs for ``scan_en`` low equal the
single-mode arcs at every pin at SS and FF. With ``scan_en`` high 650 arcs
have no path, among them seven of the eight scan outputs. Timed against
flat timing in shift at SS (``build/ha10/quick/check``), every group came
within 3.5 ps::

  HANDOFF TIMING shift SS: scan             setup view    9001.5 ps, flat    9002.0 ps, largest difference    +0.8 ps at u_part1
  HANDOFF TIMING PASS the view is within 10 ps of flat timing at every port group (SS:shift)

We did not keep this writer. Its shift arcs leave out the registers behind
the gates, which a reader that carries the clock through a gate with SE
high would then find without any constraint in shift. The check would pass
because the view leaves out what flat timing leaves out. The shift
comparisons can pass only once the shift timing clocks the gated
registers, for example with the shift mode held on the scan flops' SE pins
in place of the gates', and the views stay written with ``scan_en`` free
until then. The shift constraints are not changed here, and we did not
check whether the sign-off command's shift scenes see the same.

Each check on a spoiled view
----------------------------

``make handoff-check-faults`` on these views (``build/ha10/run/check/faults``)::

  HANDOFF FAULTS abstract: HANDOFF ABSTRACT snapbuf_part FAIL 1 GDS labels without a LEF pin: axi_rvalid
  HANDOFF FAULTS liberty: HANDOFF LIBERTY snapbuf_part slow FAIL 1 RTL ports missing from the view: dump_read...
  HANDOFF FAULTS corners: HANDOFF LIBERTY snapbuf_part corners FAIL 4 tree arcs out of corner order
  HANDOFF FAULTS timing: HANDOFF TIMING FAIL 10 port groups differ from flat timing by more than 10 ps, logs ...
  HANDOFF FAULTS PASS each check failed on its spoiled view

The timing check runs the functional mode at SS here, where the good views
pass, so the spoiled copy shows plainly. With the fast view in the slow
one's place the memory channel outputs' setup differs from flat timing by
+253.1 ps, against -1.0 ps on the good view.

Small views
-----------

``make handoff-views`` wrote the 14 small views and their list, 46 MB,
into ``build/ha10/views`` and refused ``handoff/``, since the top's sign-off
run has no report::

  HANDOFF VIEWS snapbuf_part: layout of 8cdb0b86cdc9, signoff PASS
  HANDOFF VIEWS FAIL snapbuf is not signed off on this GDS (unread report .../snapbuf_t9/report.json: ...), so its views stay out of handoff/

The timing check fails on the same views, so nothing is committed under
``handoff/``.

Not run or unchecked on the fifth routes
----------------------------------------

- TT was not timed, and the top's own views were not timed against flat
  timing.
- The reset pins are in no port group of the timing check.
- The top's ECO round on a copy of this route was not handed off.
- No check here compares the partition's GDS with the copy inside the
  top's GDS.
- ``make ci`` was not run. No script changed, and none of its steps reads
  this record.
