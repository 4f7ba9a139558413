Top seventh route
=================

This is the first top laid out to the end on the partition's eighth route,
and so the first on the present RTL. It was built by ``make -f
flow/top.mk top-route``, ``top-eco`` and ``top-final`` at twelve threads in
the checkout of commit 2bc8116, on the partition views of
``build/snapbuf_part/views``. The top's flow inputs last changed at commit
5a82cfa. Synthesis, floorplan, placement and the tree step came from an
earlier build of the same inputs, which the flow reused by content. The
mend stage of commit beddc1d then changed four named cells of the ECO
round's database, and ``top-final`` finished the mended database. That is
the top's layout of record.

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
pins left after its detailed route are those that its sign-off run failed.

Sign-off of the ECO round
-------------------------

The whole run on the ECO round's final database, at twelve jobs from commit
2bc8116, took 4,411 s::

  SIGNOFF FAIL snapbuf (not signed off): 27 passed; failed: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Routing and clocks failed only on their pending rows, ``snapbuf:routing``
and ``snapbuf:clocks``, which described the fifth route. Both rows were
removed. Electrical failed on nine pins over the 320 ps slew limit at SS,
in both modes::

  fail slew/func/SS: 9 pins over; worst _35700_/SE 0.3526 ns (at most 0.32), _35700__clone_7/SE 0.3524 ns (at most 0.32)

Our flat timing of both netlists also missed functional setup at SS by
1.7 ps on 3 endpoints, from ``dump_ready`` to ``u_dump_merge.read_copy[4]``
(``build/lead/s16/own``).

Mend
----

Eight of the slow pins are the ``SE`` pins of the clock gate ``_35700_``
and its seven clones, on a ``scan_en`` branch. A ``BUFx2_ASAP7_75t_L``,
``wire12042``, drives them from (299.9, 493.3) um, 60 to 110 um east of the
gates, and its own output already slewed 230 ps. The ninth is the input of
``wire7364``, which another ``BUFx2_ASAP7_75t_L``, ``wire12095``, drives
over 136 um of wire. Timed with sign-off's SS parasitics, an SLVT swap of
``wire12042`` left six gate pins over the limit, while ``BUFx6f`` and
``BUFx4f`` on the same wires brought every pin under it
(``build/lead/s17/slew/probe.log``).

The flat miss runs through ``wire4463`` (``BUFx16f_ASAP7_75t_R``) and
``_35167_`` (``AND2x2_ASAP7_75t_R``). Their SLVT twins have the same outline
and pins, so their wires stay. Hold through both cells at FF was 38.7 ps or
more before the swap, in both modes (``build/lead/s17/slew/hold_*.log``).

``make -f flow/top.mk top-mend`` runs ``flow/snapbuf/mend.tcl`` on the ECO
round's database. It names each cell with the master that it expects, locks
every other cell for the legalizer, and routes again only the nets of the
two wider buffers (``build/snapbuf/logs/5_5_mend.log``)::

  [INFO FLW-0970] Mend: wire12042 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL.
  [INFO FLW-0970] Mend: wire12095 BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL.
  [INFO FLW-0970] Mend: wire4463 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL.
  [INFO FLW-0970] Mend: _35167_ AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_SL.
  [INFO FLW-0971] Mend: 2 cells resized or moved (wire12095 wire12042), 4 nets routed again.

Both buffers kept their origin. The incremental global route saw no changed
net (``GRT-0009 rerouting 0 nets``), since a master swapped in the database
does not reach it, so the four nets kept their earlier guides, which cover
the same cells. The detailed route ended with no violation after two passes
(117 and 0) in 91.2 minutes and 20.5 GB at its peak. Each pass walks the
whole top, so a mend of four nets costs about as much routing time as an
ECO round.

Release run
-----------

We ran ``signoff run signoff/snapbuf.toml --release`` at ten jobs on the
mended final database, from commit beddc1d (``build/signoff/snapbuf``). It
took 5,359 s, most of it in drc, and ended::

  SIGNOFF PASS snapbuf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first start of the same run was stopped after electrical failed on its
``snapbuf:electrical`` pending row, which the mend had made stale. The row
was removed. A second start was killed by the kernel for lack of memory, at
23:37 beside flat timing and the hand-off, and produced no report.

==============================  ==================  ==================
Item                            ECO round           Mended
==============================  ==================  ==================
Verdict                         FAIL, 27 passed     PASS, 30 passed
Pins over the slew limit, SS    9, worst 352.6 ps   0
Setup at SS (ps)                +11.1               +11.7
Hold at FF (ps)                 +4.0                +4.0
Flat functional setup, SS (ps)  -1.7                +11.4
IR drop VDD, VSS                1.27%, 1.47%        1.27%, 1.47%
Power at the workload           687.0 mW            687.0 mW
==============================  ==================  ==================

The record check passes against ``runs/signoff.csv`` as it stands.

Own checks
----------

We ran the top's own checks with the commands of ``make signoff``
(``build/lead/s17/own``), with the partition's side from its release run.
The top's netlist and parasitics are copies of those that the sign-off
run's second start wrote before it was killed
(``build/lead/s17/top_signoff_copy``). They equal the release run's but
for the SPEF date line.

- Flat timing of both netlists now passes in every mode and corner. The
  worst functional setup at SS is +11.4 ps, against -1.7 ps before the
  mend, and the worst hold is +8.9 ps at FF in both modes::

    FLAT TIMING PASS setup and hold at SS and FF in func and shift, every register clocked

- The clock targets pass with the figures of the ECO round's layout, 523.6 ps
  of insertion and 74.9 ps of skew for ``clk``, 485.9 ps and 44.6 ps for
  ``mem_clk``.
- The design targets pass, 6,490 SLVT cells of 38,505, 16.9%, and the widest
  channel 11.880 um.
- ``scan_en`` reaches its last ``SE`` pin 4,389.7 ps after the port at SS, a
  worst slack of 5,394.1 ps against the 10 ns shift period.
- The rule report is unchanged, no padding and no reserved track violation
  among 440,507 M6 and M7 shapes, and 252 clock trunk steps.
- The four-state simulation passes on both final netlists.
- The latency bench and its targets pass, 8 core cycles from port to
  staging and at most 558 from a full bank to memory.
- The scan shift simulation passes through all 72 chains of both final
  netlists::

    SCAN PASS 72 chains

- The ir split passes, with both levels together at 2.11% on VDD and 2.31%
  on VSS against 2.5%.


Hand-off
--------

``make handoff`` wrote both levels' views into ``build/handoff`` from the
layouts of record, the partition's side from its release run and the top's
from the same copies. ``make handoff-check`` then passed
ten of its eleven checks (``build/handoff_check``): both abstracts against
their GDS, the six Liberty views against the RTL and the LEF, and the tree
arcs of both levels. Its timing check failed, since the memory ran out
beside the sign-off run and the two FF flat sessions were killed. Run again
alone for FF (``build/lead/s17/handoff_check_ff``), it passes::

  HANDOFF TIMING PASS the view is within 10 ps of flat timing at every port group (FF:func FF:shift)

Both SS sessions of the first run had passed, and every port group lies
within 3.5 ps of flat timing at SS and FF in both modes (Integration notes,
section Timing views).

What did not run
----------------

- ``make signoff`` as one command did not run. Its steps ran one by one as
  listed above, with the partition's side taken from its release run.
- The scan shift simulation of the top's chains was killed once with the
  memory and ran again alone, and passed.
- The mend's detailed route was judged by the router's own check and by
  sign-off. The stage itself reads no timing after its route.
- ``snapbuf_top_seventh_route.png`` shows the mended layout's routed metal,
  drawn from the GDS by ``flow/snapbuf/routed_image.py``.
