Scan chains and the project's own checks
========================================

Our own scripts cover what the signoff command does not measure: the scan
stitching for the layout flow, a shift simulation of the stitched netlist, a
four-state simulation of the top, the rule report, flat timing with the clock
targets, the design targets, the two fixed latencies and the IR drop split.
``make signoff`` runs them all after the two signoff runs. The first four were
run on the partition as it stood after placement (7,951 scan flops, 143 clock
gates, 39,268 instances), and the later ones on copies of the placed and clock
tree databases of both levels, all outside the flow's own build folders. Each
script prints a one-line verdict, exits with 1 when a target is missed or when
it cannot run, and was seen to fail on a bad input.

Scan stitching
--------------

``flow/common/scan_stitch.tcl`` is an odb script for the hook after global
placement (``POST_GLOBAL_PLACE_TCL``). It traces each scan flop's clock pin
through clock gates and buffers to ``clk`` or ``mem_clk``, walks each clock's
flops in horizontal bands, alternately east and west, and cuts the walk into
that clock's chains (0 to 5 on ``clk``, 6 and 7 on ``mem_clk``, from
``SCAN_CHAIN_CLOCKS``). When a chain would end on the first stage of a
``sync_bit`` or ``reset_sync`` (a register named ``stage1``), the nearest other
flop of the chain moves to the end. The tie that the RTL puts on each
``scan_out`` bit is removed and the port joins the last flop's ``QN`` net. The
order goes to ``scan_chains.txt`` in the results folder. The top uses the same
script with ``SCAN_FIRST_CHAIN`` at 64.

The stitched copy of the placed partition::

  [INFO FLW-0951] Scan chain 0 on clk: 1006 flops.
  [INFO FLW-0951] Scan chain 5 on clk: 1005 flops.
  [INFO FLW-0951] Scan chain 6 on mem_clk: 960 flops.
  [INFO FLW-0951] Scan chain 7 on mem_clk: 959 flops.
  [WARNING FLW-0952] The longest scan chain has 1006 flops, more than 1000.

=========================  ==========================  =============================
Item                       Before                      After
=========================  ==========================  =============================
``SI`` of each flop        its own ``QN``              the previous flop's ``QN``
``scan_out``               tie cell                    last flop's ``QN``
Chains on ``clk``          none                        1,006, 1,006 and 4 of 1,005
Chains on ``mem_clk``      none                        960 and 959
Flop to flop distance      not applicable              11.6 mm, 1.1 to 2.6 mm a chain
Chains ending on a         not applicable              none of the 54 first stages
synchronizer
=========================  ==========================  =============================

The 6,032 flops on ``clk`` cannot fit in six chains of 1,000, so the longest
shift takes 10.06 us at 100 MHz, just over the 10 us target. The script warns
and goes on. Meeting the figure needs fewer ``clk`` flops or a ninth chain.

``tests/scan/run.sh`` checks that a stitched database is refused a second time
and that a chain whose last flop is renamed as a first stage ends on the flop
before it.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh NETLIST CHAIN_ORDER`` runs Icarus on a netlist
written after stitching, with the kit's RVT cell models for every Vt and the
project's macro models. Flop outputs get 10 ps, since a zero-delay flop behind
a clock gate takes its neighbour's new value. With ``scan_en`` at 1 and both
clocks at 100 MHz, a random pattern goes into every chain, and each output bit
must equal the bit applied exactly the chain's length earlier, inverted once
for each flop. On a mismatch the testbench searches for the delay that does
fit, or reports that the pattern never arrives.

===========================================  ==============================================
Input                                        Result
===========================================  ==============================================
stitched partition                           ``SCAN PASS 8 chains``, 2 min 46 s
``SI`` of the 501st flop of chain 3 open     ``chain 3: 257 of 257 bits wrong, the pattern
                                             never arrives at scan_out[3]``
===========================================  ==============================================

Four-state simulation
---------------------

``scripts/four_state_sim.sh`` runs the top RTL in Icarus for about 700 ns.
Both resets are held for 8 cycles of their own clock and released. After 300
idle cycles a trigger arrives before the ring runs, the geometry, window and
epoch packets follow with 24 sample beats, then a second trigger and 300 more
cycles. From the last reset cycle on, the testbench reports every control
output of the top, and every control port of each partition instance, that is
unknown or floating.

The first run failed::

  unknown: dump_src at 7264 ps
  unknown: axi0_wlast at 10000 ps
  unknown: dut.u_part0.axi_wlast at 10000 ps
  16 dump beats taken
  FOUR STATE FAIL 17 control ports unknown after reset

``dump_src`` is read from the output entry of the north merge, which has no
reset and is known only once the first beat has passed. ``axi_wlast`` is the
top bit of the write engine's data buffer word and stays unknown until the
first write. Both need a reset or a gate by their valid in the RTL. With the
reset of the merge's read pointer removed from a copy of the RTL, the check
adds ``dump_valid``, ``dump_hdr`` and ``dump_last`` (20 ports). The RTL now
passes (``FOUR STATE PASS no control port unknown after reset``).

Rule report
-----------

``scripts/rule_report.tcl`` reads the database named by ``RULE_DESIGN`` at the
level named by ``RULE_LEVEL`` and exits with 1 on any violation. A database of
the other level, a missing file or a layer without tracks stops it with
``RULE FAIL cannot run``.

==========  ================  ===============  ================
Level       ``RULE_LEVEL``    Reserved layers  Trunk layers
==========  ================  ===============  ================
partition   ``part``          M6               M5, M6
top         ``top``           M6, M7           M6, M7
==========  ================  ===============  ================

- Padding. Every scan flop, clock gate and cell with four or more signal
  inputs needs a gap of one site (0.054 um) to the next cell in each row that
  it covers. Filler and decap cells are left out. Tap cells and macros count.
- Reserved tracks. Every wire segment and via metal of a signal net, and every
  supply strap and via, on a reserved layer fails where it overlaps tracks 0,
  4, 8 and so on of the die's grid, one wire width wide. The report counts the
  offending shapes by supply or signal, wire or via, and layer.
- Clock trunks. We follow the clock network from ``clk`` and ``mem_clk``
  through buffers, inverters and clock gates. A net of that network is a trunk
  when one of its loads is a buffer, inverter or clock gate that drives a
  further net, or, at the top, a partition's clock pin. Leaf nets, which reach
  only flops and macro clock pins, are left out, and so are the tree builder's
  dummy loads. On a trunk net every wire segment counts. Vias are left out, and
  so is wire below the trunk layers that lies within 1 um of one of the net's
  pins, which we count as pin access and report as a total.
- A database with any signal net of two or more pins and no wire is not
  routed, and the second and third parts then fail.

==========================  =========  ===========================  ============================
Database                    Padding    Reserved tracks              Clock trunks
==========================  =========  ===========================  ============================
partition, placed           0          not routed, no M6 strap yet  2 trunk nets, not routed
partition, clock tree       0          not routed, no M6 strap yet  412 trunk nets, 822 leaf nets
top, placed                 0          not routed, 11,035 supply    2 trunk nets (``clk`` and
                                       shapes on reserved tracks    ``mem_clk`` to the partitions)
==========================  =========  ===========================  ============================

The placed top already shows supply metal on its reserved tracks::

  RULE reserved tracks: 8602 supply via M7 shapes on reserved tracks
  RULE reserved tracks: 811 supply wire M6 shapes on reserved tracks
  RULE reserved tracks: 1622 supply via M6 shapes on reserved tracks

The M6 and M7 metal of the top's supply vias and its M6 straps cross the
reserved phase, so the top's grid must keep them off those tracks, as the
partition's grid does. ``tests/rule_report/run.sh`` checks that the placed
partition fails as not routed, that it fails as ``cannot run`` when judged as
the top, and that one scan flop moved against its right neighbour gives a
padding violation (0, then 1).

Flat timing and clock targets
-----------------------------

``scripts/flat_timing.sh TOP PART`` times the whole chip in ``sta`` from the
two levels' signoff folders. Each session reads the kit's Liberty of one corner
for every Vt and the macros' views, the partition's ``layout/final.v`` and the
top's, and links ``snapbuf``, so the partitions are timed from their own cells.
It reads the top's ``parasitics/CORNER.spef`` and the partition's once for each
of ``u_part0`` to ``u_part7`` with ``-path``. Every driver that has a load must
be annotated. Only the tree builder's dummy loads and unused ports may be left
without parasitics. It then reads ``constraints/snapbuf.sdc`` in the session's
mode, with the tree taken as built, and adds the partition's own crossing
bounds between ``clk`` and ``mem_clk`` and the 10% derate of the memories,
since the top's SDC sees the partition only as a view. There is one session
for each of ``func`` and ``shift`` at SS and at FF, two at a time. Each
reports setup and hold WNS, TNS and the count of violating endpoints, and any
negative slack fails. Each session also counts the registers at whose clock
pin both edges of a clock arrive. A register without a clock has no check
and no path, so a single one fails the session. In ``shift`` the clock
gates' ``SE`` pins are kept out of the SDC's case on ``scan_en`` (section
Registers behind clock gates in shift). Port budgets refer to the register
nearest the mean clock arrival of both levels together, not of the top alone
as in signoff's run of the top.

The memory channels' delays refer to ``u_partN/mem_clk``, a hierarchical pin
in the flat design, on which OpenSTA 3.1.0 crashes at the first timing update.
The script therefore moves each such reference to the cell input inside the
partition that the clock reaches first, and prints both candidates with their
arrivals. A session that ends with any status but 0 fails, whatever its log
says. The cause and the first results on the routed layouts are in
``runs/flat_timing_first.rst``.

``scripts/clock_targets.tcl`` is sourced by the ``func`` session at SS, so it
shares its parasitics and propagated clocks. Its sinks are the clock pins of
every flop and every memory macro in the top and the eight partitions, clock
gates left out. For each domain it takes the late arrival of the rising edge
at each sink, derates included. Insertion delay is the latest arrival (at
most 600 ps) and skew is the latest less the earliest (at most 100 ps). It
prints each level's range and its own verdict, which ``flat_timing.sh``
repeats.

No routed database exists, so we ran it on the partition's netlist after the
clock tree and the top's netlist after placement, once without parasitics
(``--dry-run``) and once with SPEF written by ``estimate_parasitics
-placement`` in the folder layout of a signoff run. The top has no clock tree
yet, so its clock nets are unbuffered and the figures only show that the
scripts read, link, annotate and fail.

======================  ======================  ======================
Figure                  No parasitics           Placement estimate
======================  ======================  ======================
func SS setup WNS       -3,119.8 ps             -24,354.6 ps
func FF hold WNS        -1,199.0 ps             -23,602.3 ps
shift SS setup WNS      -3,154.4 ps             -19,769.5 ps
shift FF hold WNS       -634.5 ps               -22,412.1 ps
drivers without SPEF    not applicable          0 loaded, 5,184 unloaded
``clk`` insertion       5,367.9 ps              39,737.4 ps
``clk`` skew            2,323.7 ps              36,765.6 ps
``mem_clk`` insertion   317.8 ps                3,320.8 ps
``mem_clk`` skew        104.5 ps                1,435.0 ps
one session             105 to 195 s            237 to 414 s
======================  ======================  ======================

A signoff folder without ``parasitics`` stops every session before it reads
anything, and the clock targets are then missing too
(``tests/cases/flat_timing/run.sh`` repeats this, and an empty folder)::

  FLAT FAIL func SS cannot run: missing .../snapbuf/parasitics/SS.spef
  CLOCK TARGETS FAIL not measured
  FLAT TIMING FAIL, logs in .../flat_nospef

Without parasitics the partitions' own trees spread ``clk`` over 114.7 ps
(3,819.7 to 3,934.4 ps behind the top's unbuffered net) and ``mem_clk`` over
104.5 ps. The 5,184 unloaded drivers are the 647 dummy loads of each
partition's tree and the eight unused top scan inputs.

Registers behind clock gates in shift
-------------------------------------

In ``shift`` the SDC holds ``scan_en`` at 1. OpenSTA 3.1.0 turns off a
cell's unconditional arc as soon as a conditional arc between the same pins
evaluates to 1, and the kit's ``ICGx2`` has conditional ``CLK`` to ``GCLK``
arcs that carry only the falling edge (``when`` ``ENA + !ENA * SE`` and
``!ENA * !SE``). With ``SE`` at 1 the gated clock keeps its falling edge and
loses the rising one, so the registers behind a gate had no clock, no check
and no path in flat timing in ``shift``. In silicon a gate with ``SE`` high
passes its clock. Holding ``ENA`` at 1 does the same in OpenSTA. Nothing
counted these registers, so the ``shift`` sessions passed on the rest.

The two-register netlist of ``tests/cases/flat_timing/run.sh`` shows the
cause and the fix::

  GATED port held: 1 clocked, 1 without a clock (gated_flop/CLK)
  GATED gates free: scan_en at 1 on 2 loads, 1 clock gate SE pins left free, 2 clocked, 0 without a clock

The fix lies in ``scripts/register_clocks.tcl``, which both flat timing and
the hand-off check's timing sessions source.

- Before the SDC is read, a ``shift`` session follows ``scan_en`` through
  its buffers to its loads and sets the gates' ``SE`` pins to don't care
  (``set_logic_dc``). The SDC's own case on the port then reaches the other
  loads, and the gates keep both edges. A cell other than a buffer between
  the port and its loads stops the session, since its loads might then not
  see 1.
- Every session counts the register clock pins at which both a rising and
  a falling clock edge arrive. One edge proves nothing, because the gate
  above still passes the falling one. Any register without a clock fails
  the session.
- After the count, a ``shift`` session checks that the SDC holds ``scan_en``
  at 1 and that each load apart from the gates is at 1.

The gates are set aside before the SDC because the SDC takes its mean clock
arrival for the port budgets while it is read. We first held the scan flops'
``SE`` pins at 1 after the SDC and took the case off the port (commit
af4fa28). That clocked every register too, but the mean had been taken over
the 17,834 registers outside the gates, and the trigger inputs' hold at FF
came out 7.5 ps worse than in ``func`` (``u_trigger_intake.held_data[6]``
at -4.1 ps, ``build/hd10/flat_af4fa28``).

On the fifth routed top with the partition's fifth route::

  FLAT shift SS registers: 76782 clocked, 0 without a clock
  FLAT shift SS: scan_en at 1 on 76710 loads, 1698 clock gate SE pins left free
  FLAT shift SS hold: WNS 13.9 ps, TNS 0.0 ps, 0 violating endpoints
  FLAT shift FF hold: WNS -9.8 ps, TNS -9.8 ps, 1 violating endpoints

==============================  ======================  ======================
``shift`` session               Before                  After
==============================  ======================  ======================
Registers with a clock          17,834 of 76,782        76,782 of 76,782
SS setup WNS                    +175.1 ps               +175.1 ps
SS hold WNS                     +32.7 ps                +13.9 ps
FF setup WNS                    +362.8 ps               +362.8 ps
FF hold WNS, endpoints          -9.8 ps, 1              -9.8 ps, 1
==============================  ======================  ======================

The before column is the fifth routes' own-check run of flat timing (its
logs copied to ``build/hd10/flat_before``), which did not count registers.
Its count comes from a session of the same netlists without parasitics,
with the gates' ``SE`` pins held at 1 (below), which gives the gates the
constants that the case on the port gave them. The after column is
``build/hd10/flat`` at commit 0177f48. The ``func`` sessions are unchanged
(+1.9 ps of setup at SS, -9.8 ps of hold at FF) and count every register.
In ``shift`` hold at SS now equals that of ``func``, and the miss at FF is
the top's ``row3_data[65]`` as in ``func``. Setup does not move at either
corner, and we did not read which paths set it.

A copy of the SDC that holds the gates' ``SE`` pins at 1 fails the session
(``build/hd10/dry2``, without parasitics)::

  FLAT shift SS registers: 17834 clocked, 58948 without a clock
  FLAT FAIL shift SS 58948 registers without a clock, hold

What is left:

- OpenSTA keeps the scan flops' unconditional ``D`` checks with ``SE`` at 1,
  so ``shift`` still times the functional paths into ``D``, as before. The
  FF miss is one of them.
- The gates are found by cell name (``ICG*``) and pin ``SE``. A clock gate
  of another name would stay under the case, and the count would then fail.
- The SDC file that the hand-off writes for ``shift`` takes its reference
  register with the gates under the case. Its ``clk`` budgets refer to
  ``u_dump_stage5.skid[200]``, and those of the ``func`` file to
  ``row2_data[130]``. Both sessions of the hand-off check read the same
  file, so its comparison is not moved by this.
- We did not check how the sign-off command's own ``shift`` runs clock these
  registers.

Design targets
--------------

``scripts/design_targets.tcl`` runs in OpenROAD on one database, with
``TARGET_LEVEL`` (``part`` or ``top``) and ``TARGET_STAGE`` (``floorplan`` or
``final``).

- SLVT share. Logic cells whose master ends in ``_ASAP7_75t_SL``, over all
  logic cells of the level, at most 32%. Filler, decap, tap and end cells are
  not counted, and tie cells are. The top does not count the cells inside the
  partitions, so each level is held to the limit alone, which also holds the
  chip. It is judged at ``final`` and printed at ``floorplan``.
- Utilization. Standard cells (taps included) and macros over the core of the
  partition's floorplan database, 54% within one point. It is judged at
  ``floorplan`` and printed later.
- Channels. At the top, the gap from each placed partition to its nearest
  facing neighbour to the east and to the north, at most 12 um. Two columns
  of four give ten channels, and another count fails.

==========================  ====================================  ==========
Database                    Figures                               Verdict
==========================  ====================================  ==========
partition floorplan         utilization 54.7% (5,933 um2 cells,   pass
                            3,927 um2 macros, 18,037 um2 core),
                            SLVT 7.9% of 38,416 cells
partition after the tree    SLVT 4.1% of 49,634 cells,            pass
                            utilization 60.5%
top placed                  SLVT 5.3% of 32,537 cells, channels   pass
                            11.880 um between the columns and
                            11.808 um within them
top, ``u_part7`` moved      channel ``u_part6`` to ``u_part7``    fail
20 um east                  31.880 um
partition judged as top     cannot run                            fail
==========================  ====================================  ==========

``tests/cases/design_targets/run.sh TOP_ODB PART_FLOORPLAN_ODB`` runs the
last four rows.

Latency targets
---------------

``scripts/latency_targets.sh LATENCY_LOG BENCH_LOG_DIR`` reads the two fixed
latencies from the benches. The port to staging figure is the line
``FIGURE port_to_staging_cycles`` of ``tests/latency/run.sh`` (at most 9 core
cycles). The full bank to memory figure is the worst of the closing line of
every top bench run (``run NAME: ... banks measured, worst bank to memory N``,
at most 683 core cycles), and the workload and deadline runs must be among
them. A missing log, a missing or unreadable line, or no measured bank fails.

On the latency bench and a top bench run it gave::

  port to staging: 8 core cycles (at most 9)
  full bank to memory: deadline 556 core cycles over 57 banks
  full bank to memory: workload 558 core cycles over 117 banks
  LATENCY TARGETS PASS port to staging 8, bank to memory 558 core cycles

``tests/cases/latency_targets/run.sh`` holds six bad inputs, each of which
fails: a port figure of 10, no port figure, a deadline run at 702 cycles, no
deadline run, a deadline log without its closing line, and no bench logs.

IR drop split
-------------

``scripts/ir_split.py PART_REPORT TOP_REPORT`` reads the ``ir`` check of each
level's ``report.json``. Its items ``drop/VDD`` and ``drop/VSS`` give each
rail's drop as a share of the supply, and the check's figure
``ir_drop_pct`` must equal the worst of them. The partition may take 1.0%,
the top 1.5% and both together 2.5% of each rail. A report of the wrong level,
an ``ir`` check that did not run, a rail without a figure or rails that differ
between the levels fail.

No signoff run has reached ``ir`` yet. ``tests/cases/ir_split/run.sh`` feeds
it reports written in the same form: the good pair passes (1.880% together on
the worse rail), and a partition at 1.04%, a top at 1.55%, a report without
``ir``, a rail without a figure and two swapped reports fail.

Scan enable arrival
-------------------

Both sign-off modes hold ``scan_en`` constant, so no sign-off run times its
paths. ``scripts/scan_enable_arrival.tcl`` runs in OpenROAD on one database,
with ``SCAN_ENABLE_LEVEL`` (``part`` or ``top``), ``SCAN_ENABLE_DESIGN``, the
slow corner's Liberty in ``SCAN_ENABLE_LIBS`` and, for a routed database,
the level's SS parasitics from its sign-off run in ``SCAN_ENABLE_SPEF``.

- It reads the level's SDC with ``scan_en`` free, with propagated clocks
  on a routed database, and bounds every path from ``scan_en`` by the
  settling time of the integration notes, section Scan (10,000 ps, or
  ``SCAN_ENABLE_BOUND``).
- The pins are the ``SE`` pins of every scan flop and clock gate and, at the
  top, each partition's ``scan_en`` pin, which its view times with the
  partition's own ``SE`` pins behind it.
- It prints the ten worst pins, the latest arrival after the port and the
  worst slack. A pin with negative slack fails it. A missing port, no scan
  flop or clock gate, a pin that ``scan_en`` does not reach, a library of
  another corner, a missing view or SPEF, or a database of the other level
  stop it as ``cannot run``.

On the partition of commit ef8e419 placed through global placement
(``build/c14_part``, placement estimate, ideal clocks)::

  SCAN ENABLE part: 8509 scan flop and 129 clock gate SE pins, 0 partition pins, placement estimate, ideal clocks
  SCAN ENABLE PASS part latest arrival 391.3 ps, worst slack 9095.4 ps against 10000 ps

=================================  ==================================================
Input                              Result
=================================  ==================================================
placed partition                   pass, slack 9,095.4 ps
the same, bound of 500 ps          fail, 8,638 of 8,638 pins late, slack -404.6 ps
``scan_en`` port removed           fail, cannot run, no port ``scan_en``
FF libraries                       fail, cannot run, not of the slow corner
judged as the top                  fail, cannot run, the database holds
                                   ``snapbuf_part``
``make signoff`` step, no SPEF     fail, cannot run, missing ``SS.spef``
=================================  ==================================================

The slack adds the partition's 430 ps input delay of ``scan_en`` and the
``SE`` setup time to the arrival. The check has not run on a routed
database of either level, nor at the top.

Sign-off and hand-off targets
-----------------------------

``flow/signoff.mk`` adds ``make signoff`` and ``make handoff``.
``make signoff`` empties ``build/own_checks`` and runs every step below even
when an earlier one fails. Each step writes ``NAME.log`` and ``NAME.result``
there, and the verdict at the end lists every step with its own verdict line
and fails if any failed.

- Builds: ``part-final``, ``part-views`` and ``top-final``.
- ``signoff run`` of the partition, then of the top. Only ``SIGNOFF PASS``
  passes, so an open level fails the step.
- Flat timing, the clock targets from its SS session, the design targets on
  the partition's floorplan and final databases and the top's final one, the
  latency bench and the latency targets on the top's signoff bench logs, the
  IR split, the rule report and the scan enable arrival at both levels, the
  scan shift simulation of the partition's and the whole chip's final
  netlists, and the four-state bench on both final netlists.

``make handoff`` copies into ``build/handoff/snapbuf_part`` and
``build/handoff/snapbuf`` each level's GDS, LEF, Liberty at slow, typical and
fast, netlist and SPEF at SS, TT and FF from its signoff folder, and SDC. The
top's LEF and Liberty come from ``scripts/top_views.tcl``, one OpenROAD
session a corner, on signoff's SPEF of that corner and a copy of the top's SDC
without ``set_driving_cell``.

We ran ``make handoff`` with its folders pointed at copies of the partition's
clock tree netlist and views, the placed top, and the placement estimate as
every corner's SPEF. It filled both folders, and ``scripts/top_views.tcl``
wrote ``snapbuf.lef`` (254.016 um by 508.032 um, 4,266 pins) and the three
Liberty views of the top, in 1 min 51 s for the whole target.

The scan shift simulation of the partition's netlist after the clock tree
gives ``SCAN PASS 8 chains``, with chains of 1,018 and 1,019 flops on ``clk``
(10.19 us) and 1,071 on ``mem_clk`` (10.71 us).

The four-state bench on the final netlists is built from both netlists, each
Vt read as its RVT twin, with ``scripts/four_state_sim.sh`` unchanged. On the
partition's netlist after the clock tree and the top's after placement it
fails, while the same bench on the RTL passes::

  unknown: dut.u_part0.dump_hdr at 542984 ps
  unknown: dut.u_part0.dump_valid at 542984 ps
  unknown: dut.u_part0.dump_last at 543892 ps
  FOUR STATE FAIL 36 control ports unknown after reset

``dump_valid``, ``dump_hdr`` and ``dump_last`` of all eight partitions, their
``dump_ready`` and the top's dump outputs become unknown in the second half of
the run. We traced ``u_part0`` from 500 ns on and found two sources.

- ``dump_valid`` follows ``entry_valid[0]`` of the output stage, which
  follows ``operation_valid`` and ``lane_full_now[0]`` of the realigner. That
  one compares ``position[0]``, a register without reset that is unknown from
  before 500 ns. The bench sends no coefficient packet, so the coefficient
  macro returns unknowns, which is one likely origin of the start positions.
  We did not trace it further.
- From 520.6 ns ``wait_cycles`` of the read engine counts unknown. Its
  ``bank_event`` compares ``complete_row[0]`` with ``last_complete_parity``,
  its copy one ``mem_clk`` later. ``complete_row`` is written in the AXI write
  engine only when a bank completes, has no reset, and no bank completes in
  this run. In silicon the two bits agree one cycle after reset.

In both, the RTL takes an unknown condition as false and goes on, while the
gates keep it unknown. The netlist check passes only once these registers get
a reset or a qualifier, or the bench writes the coefficients before its
trigger.

What is not checked yet
-----------------------

- No routed database of either level exists, so neither make target has run
  in full. The partition's views are built by ``part-abstract``, so the step
  ``part-views`` fails until a target of that name exists.
- Flat timing, the clock targets and the rule report's routing parts ran here
  only on placed or clock tree databases. Their figures above are not results
  of the design. The results on the routed layouts are in
  ``runs/snapbuf_top_first_gds.rst`` and ``runs/flat_timing_first.rst``.
- The IR split ran only on written reports.
- The top's scan chains are not stitched yet, and ``scan_shift_sim.sh``
  refuses a chain that is not in the chain order. The top's chains 70 and 71
  are empty by design, so the whole chip's shift simulation fails until the
  script accepts empty chains.
- The four-state bench passes on the RTL and fails on the netlists (see
  above).
- The longest chain now has 1,071 flops, and its shift takes 10.71 us against
  the target of about 10 us.
