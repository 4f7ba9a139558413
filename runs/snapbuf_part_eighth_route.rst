Partition eighth route
======================

This partition carries the ring count that replaces the 4-bit generation,
the settings latched at the trigger's arrival, the registered ``axi_bvalid``
and the read address spare register (commit 9d8f4ad). Its AXI inputs are
timed at 500 ps from the port registers' mean clock arrival, plus the top's
30 ps port buffer. The seventh route had timed them at 500 ps less the tree's
latency, about 311 ps at SS. The build ran as
``make -f flow/flow.mk part-abstract NUM_CORES=12`` in a checkout of commit
9d8f4ad carrying the flow files of commit ac16a57, on an empty build folder.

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

What did not run
----------------

- The ECO round started on the routed database and was stopped before it
  ended, so that this state could land within the session. It is the next
  stage of the build, and it has the -7.9 ps hold miss from ``axi_awready``
  to mend.
- No final database, GDS, views or sign-off run exists for this partition
  yet, and the top has not been laid out on it. Whether the AXI inputs keep
  their slack with extracted parasitics is not known.
- The route's long tail of passes is not explained yet. The chains add 2,415
  cells in bands 20 um deep beside the AXI pins, and the congestion there
  has not been looked at.
