Top seventh route
=================

This is the first top laid out to the end on the partition's eighth route,
and so the first on the present RTL. It was built by ``make -f
flow/top.mk top-route``, ``top-eco`` and ``top-final`` at twelve threads in
the checkout of commit 2bc8116, on the partition views of
``build/snapbuf_part/views``. The top's flow inputs last changed at commit
5a82cfa. Synthesis, floorplan, placement and the tree step came from an
earlier build of the same inputs, which the flow reused by content. No
database was mended by hand.

Global and detailed route
-------------------------

The route stage routes the trunk and the tree nets first on M6 and M7, then
the signal nets (``build/snapbuf/logs/5_1_grt.log``)::

  [INFO FLW-0944] 62 trunk nets and 525 tree nets routed first, 2541 M6 and M7 runs hold a track
  [INFO FLW-0943] global route without overflow
  [INFO FLW-0946] clk trunk: placed 3278.8 um, routed 3280.3 um on M6-M7 (+0.0%) and 0.0 um below
  [INFO FLW-0946] mem_clk trunk: placed 1072.6 um, routed 1072.2 um on M6-M7 (-0.0%) and 0.0 um below

After the repair at global routing the worst setup slack was +4.4 ps at SS
and the worst hold slack +9.1 ps at FF. The detailed route ran alone on the
machine and ended with no violation after seven passes (12,332, 1,345, 805,
9, 5, 5 and 0), in 102.8 minutes and 19.5 GB at its peak.

ECO round
---------

The round read the routed database with its extracted parasitics. It moved
no clock leaf driver, so ``top-eco`` ran one round only, and its router
ended in the first process (``build/snapbuf/logs/5_4_eco.log``)::

  [INFO FLW-0987] ECO: 230 delay buffers in front of 131 hold endpoints, 0 endpoints left that miss by more than 40 ps or are ports.
  [INFO FLW-0984] ECO: 986 cells new, resized or moved, on 523 nets.
  ECO step detailed route: 5238 s, peak memory 23.8 GB

The detailed route took five passes (3,028, 105, 57, 5 and 0 violations).
The slew counts below use the round's 20 ps margin, so they count pins over
300 ps.

==========================  ======  ======  =====
Item                        Corner  Before  After
==========================  ======  ======  =====
Worst setup (ps)            SS      +5.4    +11.7
Worst hold (ps)             SS      +3.9    +14.1
Worst hold (ps)             FF      -4.6    +6.0
Slew violations             SS      34      9
Slew violations             FF      44      0
==========================  ======  ======  =====

The round's repair cleared every slew pin on the estimated wires. The nine
pins left after its detailed route are those that sign-off fails below.

Sign-off
--------

The whole run on the final database, at twelve jobs from the same commit,
took 4,411 s, most of it in drc (``build/signoff/snapbuf``)::

  SIGNOFF FAIL snapbuf (not signed off): 27 passed; failed: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

==============================  ====================================
Check                           Result
==============================  ====================================
slack                           pass, +11.1 ps setup at SS, +4.0 ps
                                hold at FF, both modes
ir                              pass, 1.27% on VDD, 1.47% on VSS
drc, lvs                        pass
mutants                         pass, 6 survivors listed by the run
power at the workload           687.0 mW
record                          pass
==============================  ====================================

Electrical fails on nine pins over the 320 ps slew limit at SS, in both
modes::

  fail slew/func/SS: 9 pins over; worst _35700_/SE 0.3526 ns (at most 0.32), _35700__clone_7/SE 0.3524 ns (at most 0.32)

Eight are the ``SE`` pins of the clock gate ``_35700_`` and its seven clones,
on net ``net12041``, and the ninth is the input of ``wire7364``. A
``BUFx2_ASAP7_75t_L`` at the east edge, at (299.9, 493.3) um, drives
``net12041`` to the eight gates at x 188 to 245 um, y 446 to 449 um, so the
slew is mostly the wire's. Timed with sign-off's SS parasitics
(``build/lead/s16/slew/probe.log``), the driver swapped to its SLVT cell of
the same footprint leaves six of the gate pins over the limit, the worst at
331.2 ps. A mend needs a stronger or a second driver nearer the gates, so a
second ECO round with a new detailed route, which we have not run.

Routing and clocks fail only on their pending rows, ``snapbuf:routing`` and
``snapbuf:clocks``, which described the fifth route: this layout has no
router violation and no clock pin over its slew limit. Both rows are
removed.

Own checks
----------

We ran the top's own checks with the commands of ``make signoff``
(``build/lead/s16/own``), the partition's side from its release run.

- The design targets pass on the final database, 6,486 SLVT cells of
  38,505, 16.8%, and the widest channel 11.880 um.
- ``scan_en`` reaches its last ``SE`` pin 4,389.7 ps after the port at SS,
  within the 10 ns shift period::

    SCAN ENABLE PASS top latest arrival 4389.7 ps, worst slack 5394.1 ps against 10000 ps

- Flat timing of both netlists passes in shift at SS and FF and in
  functional mode at FF, and fails functional setup at SS by 1.7 ps on 3
  endpoints. The worst runs from ``dump_ready`` to
  ``u_dump_merge.read_copy[4]``. Sign-off's slack, which times the top on
  the partition's views, passes.
- The clock targets pass in flat timing. ``clk`` has 523.6 ps of insertion
  and 74.9 ps of skew over 59,302 sinks, ``mem_clk`` 485.9 ps and 44.6 ps
  over 17,600.
- The rule report has no padding and no reserved track violation among
  440,508 M6 and M7 shapes, and fails on 252 clock trunk steps, with 842.9
  um of trunk and tree wire as pin access.

- The scan shift simulation passes through all 72 chains of both final
  netlists, and the four-state simulation passes on the same pair::

    SCAN PASS 72 chains
    FOUR STATE PASS no control port unknown after reset

- The ir split and latency steps of ``make signoff`` and the hand-off were
  not run.

``snapbuf_top_seventh_route.png`` shows the routed metal, drawn from the
GDS by ``flow/snapbuf/routed_image.py``.

What did not run
----------------

- No second ECO round for the nine slew pins, and no mend of the 1.7 ps
  flat setup miss.
- The hand-off views were not written from this layout.
- The release run was not started, since the whole run fails.
