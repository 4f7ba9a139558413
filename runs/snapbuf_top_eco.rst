Top ECO stage
=============

The top's misses after routing stayed open, since its flow repairs only at
the tree step and hold again on global routing parasitics. The top now has
the partition's ECO stage on the same script. ``make -f flow/top.mk
top-eco`` runs ``flow/common/eco.tcl`` through the top's wrapper
``flow/snapbuf/eco.tcl`` on the route stage's copy ``snapbuf.routed.odb``,
and ``make -f flow/top.mk top-final TOP_FINAL_FROM=eco`` finishes the
round's database. The default stays ``route``. The stage hash covers the
wrapper, the common round, the top's parasitics file, the padding and the
supply connection. A round stopped with ``ECO_STOP_AFTER_GLOBAL_ROUTE``
fails the stage, because the route's database would still stand in
``5_route.odb``.

What the top adds
-----------------

- The constraints are the tree step's. The wrapper reads
  ``TOP_SDC_FILE`` with ``clock_tree_built`` set, propagates the clocks
  and leaves ``scan_en`` untimed, after the extracted parasitics.
- The top keeps its trunk. The wrapper finds the 62 trunk and branch nets
  as the route stage's hook finds them and keeps them all. On the fourth
  route 15 of them had lost their keep in the balance step, the two clock
  ports' nets and 13 branch outputs.
- The route stage's hook before global routing also routes the trunk alone
  and blocks its tracks. The round takes only that hook's layers and
  adjustments.
- A delay buffer in front of one pin made the round count every net of
  that pin's cell as changed. For a partition these are thousands of nets
  with its clock trunk, for a flop its clock leaf net. With
  ``eco_pin_nets`` a cell that keeps its master and its place changes only
  the nets of its pins connected anew.
- The scan port buffers stay free, as the tree step left them for its hold
  delay cells. The round removes no buffer.
- The top's parasitics file ``flow/snapbuf/clock_wire_rc.tcl`` is the
  flow's ``LAYER_PARASITICS_FILE``, which the round sources. New cells get
  their supplies from ``flow/common/supply_connect.tcl``.
- Before the global route's database is written, the round checks that
  each trunk net has its pins and its wire, that each partition stands in
  place and that no supply pin is open. On the routed database the check
  was seen to fail once for each cause, with a trunk net marked changed, a
  kept buffer without supplies and a partition's recorded place moved.

Hold and slew margins are the tree step's, 10 ps and 20%. Setup keeps the
common 10 ps.

The common script got three hooks that a wrapper may define and the
``eco_pin_nets`` setting, off by default. The partition's wrapper defines
none of them, so its round runs the same commands. We ran the partition's
round with the committed script on a copy of the route of ``build/p9``, on
one thread and stopped after the global route. Its log gave the same
figures and counts as the round of ``build/p9``, and the DEF of its global
route database was byte-identical. The partition's ECO stage hash covers
the common script, so ``part-eco`` runs again in a build folder where it
ran before.

Trials on the fourth route
--------------------------

We ran the ``top-eco`` stage's command on a copy of the top's fourth route
(``build/t8``, commit 4184f49) with the partition's third route views, on
two threads in ``build/hd9``, with ``ECO_STOP_AFTER_GLOBAL_ROUTE`` set.
The stage hash chain was not built there, so ``make top-eco`` itself did
not run. The round's first figures match the fourth route's sign-off run.

The first trial counted every net of a changed cell and stopped at the
trunk check::

  [INFO FLW-0984] ECO: 2205 cells new, resized or moved, on 5251 nets.
  Error: eco.tcl, 98 eco.tcl: 2 trunk nets changed in the round: trunk_clk_tree_2_1_1_output trunk_mem_clk_tree_2_1_1_output

Both nets end on the clock pins of ``u_part4`` and ``u_part5``, and four
delay buffers stood in front of data pins of these two partitions. A second
trial spared the partitions alone and passed the check, with 3,803 nets
left to the detailed router, 212 of them clock nets. Each of their changed
cells had kept its master and place. The third trial, with ``eco_pin_nets``
as committed, ended after the global route::

  [INFO RSZ-0038] Inserted 603 buffers in 359 nets.
  [INFO FLW-0983] ECO: 3 buffers split the far loads of 1 nets.
  [INFO RSZ-0051] Resized 212 instances: 50 up, 0 up match, 0 down, 162 VT
  [INFO FLW-0987] ECO: 556 delay buffers in front of 221 hold endpoints, 0 endpoints left that miss by more than 40 ps or are ports.
  [INFO FLW-0984] ECO: 2205 cells new, resized or moved, on 2183 nets.
  [INFO GRT-0009] rerouting 1729 nets.
  [INFO FLW-0985] ECO: 0 changed nets kept a wire after the global route and lost it, 2183 nets left to the detailed router.
  [INFO FLW-0989] ECO: 62 trunk nets unchanged, 8 partitions in place, every supply pin connected.

No clock net is among the 2,183. The incremental global route ended
without overflow, with 71,838 um of wire on the 1,729 nets that it routed,
and every net without a wire had a guide. The repair's own figures follow.
They read the extracted parasitics on the kept nets, the old wire on the
changed nets that kept their name and no wire on the new ones:

=======================  ======  ======  ==============  ==============
Item                     Corner  Before  Design repair   Timing repair
=======================  ======  ======  ==============  ==============
Worst setup (ps)         SS      -59.1   -59.1           9.0
Worst setup (ps)         FF      140.8   140.8           149.2
Worst hold (ps)          SS      1.3     1.3             19.7
Worst hold (ps)          FF      -16.9   -21.6           9.3
Slew violations          SS      94      30              30
Slew violations          FF      1       0               0
Capacitance violations   both    0       0               0
=======================  ======  ======  ==============  ==============

The 30 slew pins left are the inputs of the repair's own wire buffers,
each driven by a ``NAND2x1`` over a changed net.

We read the round's database again in a separate session, with the kept
wires extracted and no wire on the 2,183 nets left to the router. The same
session reads the fourth route's own figures on the fourth route. On the
round's database it gives setup 10.2 ps at SS and 201.8 ps at FF, no slew
pin and 0.0 ps of setup TNS, against -2,776.7 ps before. Hold reads
-20.3 ps at SS and -28.0 ps at FF. The worst path at FF runs from
``chain_data[1328]`` through two of the round's delay buffers to the scan
input of ``u_dump_merge.g_column[1].low_data[106]``, with every clock net
on it extracted. Read with the fourth route's SPEF in place of the new
extraction, the database gives 19.7 ps at SS and 10.0 ps at FF, close to
the round's view. So this reading is a bound for hold with no wire at all
on the changed nets. In the partition's round of ``build/p9`` the view
before the detailed route read 10.1 ps of hold at FF and the routed layout
10.2 ps.

=============================  ===========  =============
Step (third trial)             Time         Peak memory
=============================  ===========  =============
Read, extract, SDC, figures    108 s        1.7 GB
Incremental route started      17 s         2.8 GB
Design repair and far loads    23 s         2.9 GB
Setup repair and hold buffers  34 s         2.9 GB
Legalization                   7 s          3.3 GB
Incremental global route       5 s          3.4 GB
=============================  ===========  =============

Not run or failed
-----------------

- The detailed route did not run, since the machine's memory was taken by
  another detailed route. So the routed figures, the ``DRT-1231`` restart,
  fill, ``top-final`` with ``TOP_FINAL_FROM=eco``, the GDS and sign-off
  were not reached. The partition's round needed 19.7 GB at ten threads for
  2,263 nets.
- We have no reading on global routing parasitics for the changed nets
  alone. ``estimate_parasitics`` replaced the extraction of every net, and
  on that estimate the trunk read under a tenth of its extracted load.
- A VT swap keeps a cell's pins in place, yet its nets count as changed and
  lose their wires.
- Legalization moved one new cell 59.5 um. We did not find which.
- The trunk and supply checks run before the global route's database is
  written, not after the detailed route.
- ``make ci`` was not run for this change.
