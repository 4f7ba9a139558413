Partition eighth route
======================

This partition carries the ring count that replaces the 4-bit generation,
the settings latched at the trigger's arrival, the registered ``axi_bvalid``
and the read address spare register (commit 9d8f4ad). Its AXI inputs are
timed at 500 ps from the port registers' mean clock arrival, plus the top's
30 ps port buffer. The seventh route had timed them at 500 ps less the tree's
latency, about 311 ps at SS. The build ran as
``make -f flow/flow.mk part-abstract NUM_CORES=12`` at twelve threads. Synthesis
to the detailed route ran in a checkout of commit 9d8f4ad carrying the flow
files of commit ac16a57, on an empty build folder. The ECO round, the VT
swap, the final stage and the views ran in the main checkout at commit
d1175d1, which reused the earlier stages by their inputs' content.

Synthesis gave 38,105 cells, 453 fewer than for the seventh route.

AXI inputs at the full budget
-----------------------------

An AXI input may change as the clock enters the partition and is due 530 ps
after the registers' mean arrival. Its path must therefore be longer than
the tree's latency at FF, about 185 ps with the uncertainty and hold time,
and shorter than about 640 ps at SS. The window allows 3.4 times at SS what
hold needs at FF, and every delay cell spends between 2.5 and 2.9 times.
The tree step builds a delay chain at each input. Its first build at the new
budget ended the global route with 37 AXI inputs failing setup. We changed
the tree step four times and judged each try after the tree or the global
route, with the parasitics of that stage and the SDC read after them
(``build/lead/s14``).

====================================  =============  ===============  ==========  ===============
Tree step                             Judged after   Worst AXI setup  Worst hold  Inputs failing
====================================  =============  ===============  ==========  ===============
HB4 at the pin, flop where placed     global route   -284.7 ps        +10.1 ps    37
Flop at the pin, four HB4             global route   -83.0 ps         +10.0 ps    20
19 BUFx2 packed at the pin            tree           -182.9 ps        +4.5 ps     67
BUFx2 spread to the flop 20 um in     global route   +22.7 ps         -7.9 ps     0
====================================  =============  ===============  ==========  ===============

- With the flop placed by its other pins, the chain's last HB4 drove up to
  60 um of wire to it, 237 ps on ``axi_rdata[37]``.
- Four HB4 cells fell about 25 ps short of hold. The global route's repair
  then put a BUFx2 behind each of them, which cost 200 ps at SS for 73 ps at
  FF.
- 2,424 BUFx2 cells packed at the pins were scattered by the legalizer over
  25 um, and the wires between them cost up to 180 ps at SS.

The tree step now moves each flop that an AXI input feeds alone, with its
input buffer and reset gate, 20 um in from its pin before the tree is built.
After the tree it spaces the chain's BUFx2 cells evenly between pin and
flop, sized with the delays it measures, 11 ps at FF and 29 ps at SS a cell::

  [INFO FLW-0909] 132 AXI input flops and their input buffers moved to their pins.
  [INFO FLW-0992] 2415 delay cells on 136 AXI inputs.

The ready inputs still get fewer cells than hold wants and leave the rest to
the repair inside their logic. The last hold miss, -7.9 ps at FF from
``axi_awready`` into the write counter ``writes_outstanding``, is left to the
ECO round.

Global route
------------

The global route ended without overflow at +2.3 ps of setup at SS and
-7.9 ps of hold at FF (``build/lead/s14/grt_sta9.log``).

Detailed route
--------------

The detailed route reached zero violations after 37 passes in 150.3
minutes at twelve threads and 19.5 GB, against 82.6 minutes for the seventh
route. Its passes went from 28,366 violations to 821 by the fourth and then
took 33 more passes over the last few::

  [INFO DRT-0199]   Number of violations = 0.

ECO round
---------

The round read the routed database with its extraction. Its figures
before repair and its plan, from ``5_4_eco.log``::

  ECO before, slow: setup -5.3 ps, hold 28.8 ps, slew violations 24, capacitance violations 0
  ECO before, fast: setup 188.6 ps, hold -10.5 ps, slew violations 38, capacitance violations 0
  [INFO FLW-0983] ECO: 17 buffers split the far loads of 6 nets.
  [INFO FLW-0995] ECO: 2 clock leaves split between two drivers.
  [INFO FLW-0987] ECO: 38 delay buffers in front of 27 hold endpoints, 0 endpoints left that miss by more than 40 ps or are ports.
  [INFO FLW-0984] ECO: 1098 cells new, resized or moved, on 3048 nets.

Its first router call stopped at 70% of the first pass on two pins
without an access point, at flops whose place, master and row neighbours
the round had not changed::

  [ERROR DRT-1231] Pin u_read.start_offsets\[1141\]$_DFFE_PP_/SE does not have access point
  [ERROR DRT-1231] Pin u_read.start_offsets\[715\]$_DFFE_PP_/D does not have access point

The round then called the router again in the same process, as the
top's sixth route round had done before it failed. The second call began
at 5,782 violations and reached 9,153 at 30%, so we stopped it. The
top's guard, which refuses a second call in one process and resumes the
round from its global route's database in a new one, now serves both
levels (commit 5a82cfa). The resumed call passed both pins and reached
zero violations after 35 passes in 103 minutes, 18.5 GB at twelve
threads. It went from 10,373 to 1,505, 957 and 205 in its first passes and
spent its last 25 passes on 1 to 33.

VT swap
-------

After the route the round read 9.8 ps of setup missing at SS, where its
estimate before routing had read +11.8 ps. The one failing endpoint is
``writes_outstanding[4]`` behind ``axi_awready``, whose path carries
three placement hold buffers and the round's two new delay buffers::

  u_write.u_axi_write.writes_outstanding[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1411.87 1421.70   -9.83 (VIOLATED)

The same endpoint holds 23.9 ps of hold at FF on another branch.
``repair_timing`` with its VT swap alone mended the setup by swapping two
``HB4xp67`` cells to ``BUFx4``, whose pins differ, and took hold to
-10.2 ps. The new stage ``make part-swap`` (commit f18c37c) swaps cells on
the worst path to the SLVT cell of the same name, which changes no wire,
and undoes a swap that takes hold through its cell under 10 ps::

  [INFO FLW-0910] VT swap: 2 cells swapped to SLVT, 0 swaps undone for hold.
  SWAP axi_awreadydelay_1_cell BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL
  SWAP axi_awreadydelay_2_cell BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL

==========================  ======  ============  ===========  =========
Item                        Corner  Before ECO    After route  After swap
==========================  ======  ============  ===========  =========
Worst setup (ps)            SS      -5.3          -9.8         +10.8
Worst hold (ps)             FF      -10.5         +9.3         +9.3
Slew violations             SS      24            0            0
Slew violations             FF      38            0            0
Router violations                   0             0            0
==========================  ======  ============  ===========  =========

Dense band at the west edge
---------------------------

Both detailed routes spent most of their passes on a few violations
beside the west edge. The route's last reports put them at x 17 to 19 um,
y 78 to 84 um, M4 spacing to the supply straps. Cells fill the band from
the edge to 24 um in at 90 to 93% of its area at those rows, against 60 to
66% from 28 um on (``build/lead/s15/pa/tail2.tcl`` on the routed
database). The band holds the AXI delay chains and the 132 input flops
that the tree step moves 20 um in, with ``return_write_data`` (71 flops in
one 8 by 12 um window), the read engine's queues and the write buffer.
Spreading those flops deeper, or a placement density limit in the band,
needs a new route, and we have not tried either.

Sign-off
--------

The first whole run, on the round's database before the swap, failed
crossings, slack and record (``build/signoff/snapbuf_part_s15a``). The
crossings that commit 9d8f4ad added, ``dump_ring`` and ``dump_replaced``
into the memory side, were not listed, and one entry still named the
removed ``dump_generation``. The configuration now lists both (commit
d1175d1). Slack failed on the 9.8 ps above.

The second whole run, on the swap's database finished by ``make -f
flow/flow.mk part-abstract``, passes every check but the record
(``build/signoff/snapbuf_part``, 2,708 s at six jobs)::

  fail excepted_endpoints: 2012, recorded as 2040 (within 0.02)
  SIGNOFF FAIL snapbuf_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record held the seventh route's figures, and ``runs/signoff.csv`` now
holds this run's. The release run on the same database, with that record,
passes every check in 5,412 s at three jobs
(``build/signoff/snapbuf_part_release``)::

  SIGNOFF PASS snapbuf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================================  ==============  ==============
Item                                  Seventh route   Eighth route
====================================  ==============  ==============
Setup at SS (ps)                      14.1            10.6
Hold at FF (ps)                       7.3             9.3
Mean clock arrival at SS (ps)         223.2           218.4
Clock skew (ps)                       49.9            39.4
Clock pin slew at TT (ps)             46.5            52.8
Static IR drop                        0.839%          0.839%
Placed cells                          41,758          42,918
Power at the workload (mW)            81.44           81.43
Rule report, trunk violations         100             100
====================================  ==============  ==============

Own checks
----------

We ran the partition's own checks with the commands of ``make signoff``
(``build/lead/s15/own``):

- The design targets pass at the floorplan and on the final database,
  SLVT 6.2% of the cells and 58.0% utilization.
- ``scan_en`` reaches its last SE pin 561.8 ps after the port at SS, with
  8,876.3 ps to spare against the 10 ns shift period::

    SCAN ENABLE PASS part latest arrival 561.8 ps, worst slack 8876.3 ps against 10000 ps

- The scan shift simulation passes on all eight chains of the signed-off
  netlist. The longest, chains 6 and 7 on ``mem_clk`` with 1,098 flops,
  load in 10.98 us at 100 MHz.
- The rule report has no padding and no reserved track violation and
  fails on 100 clock trunk steps on M2 to M4, as on the seventh route.

``snapbuf_part_eighth_route.png`` shows the routed metal, drawn from the
GDS by ``flow/snapbuf/routed_image.py``.

What did not run
----------------

- The top has not been laid out to the end on these views. Its global
  route on them ended without overflow at +4.4 ps of setup at SS and
  +9.1 ps of hold at FF (``build/snapbuf/logs/5_1_grt.log``). Its
  detailed route was killed by the kernel for lack of memory after 32
  minutes, at 3,608 violations halfway through the first pass, while a CI
  run and the release run shared the machine (``build/lead/s15/top_route.log``).
- The four-state simulation needs a top routed on this partition.
- The dense west band stays as it is.
