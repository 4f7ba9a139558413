Top clock trunk on its layers
=============================

The rule report fails the fifth routed top (``build/t9``, ``6_final.odb``)
on the trunk layers::

  RULE clock trunks on M6, M7: 596 trunk nets, 849 leaf nets left out
  RULE clock trunks: wire by layer M2 244.980 um, M3 342.261 um, M4 689.067 um, M5 315.504 um, M6 5296.904 um, M7 3693.440 um, pin access 859.821 um
  RULE clock trunks: 356 violations

Of the 1,591.8 um below M6 the report takes 859.8 um as pin access and
counts the other 732.0 um as violations. We read every counted net's wire
in the final database and its guides in the global route's database
(``5_1_grt.odb``) with a session script of our own in ``build/hb10/analysis``.

Where the wire comes from
-------------------------

The rule counts every clock net that drives a buffer, an inverter, a clock
gate or a partition's clock pin. Beside the 62 trunk and branch nets that
are kept and routed first, that takes in the trees that TritonCTS builds
below the taps and the gates.

=====================================  ====  ==============  =====================
Counted nets on the fifth route        Nets  Violation (um)  Guide runs below M6
=====================================  ====  ==============  =====================
Trunk and branch nets                  62    4.9             none
Tap outputs                            20    none            1.7 um on 1 net
Gate tap outputs                       17    5.3             none
Delay chain nets                       118   9.6             none
Nets inside the trees                  238   698.6           635.5 um on 26 nets
Clock gate outputs                     141   13.5            1.1 um on 1 net
Total                                  596   732.0           638.4 um on 28 nets
=====================================  ====  ==============  =====================

By layer the violations hold 35.6 um on M2, 73.8 um on M3, 462.0 um on M4
and 160.5 um on M5. The largest lie on the first levels of the north and
channel taps' trees, such as 62.7 um of M4 on
``clknet_0_clock_tap_clk_north_1_output`` under 62.7 um of M4 guide.

We split the 356 violating shapes by their nets' guides and by the
distance from each shape to the nearest pin of its net.

==============================================================  ======  =========
Violating shapes                                                Shapes  Wire (um)
==============================================================  ======  =========
On 27 nets with guide runs on M4 or M5                          163     580.5
Guides on M6-M7 only, touching or within 1 um of a pin          89      135.1
Guides on M6-M7 only, farther from every pin                    104     16.4
==============================================================  ======  =========

- The first group follows its guides, which the global route put there.
- The second is the way from a via stack down to a pin, 70 of the shapes on
  M2 and M3 and most of them 1 to 2 um long. The report leaves wire out only
  when the whole shape lies within 1 um of a pin's box, so a stretch of
  1.5 um from a pin counts in full. Vias are left out.
- The third is 102 steps of M4 and M5 under 0.5 um in the middle of an M6
  or M7 run, 55 of them within 0.1 um of a supply stack's M6 or M7 shape.

Cause
-----

The main route put those guides on M4 and M5. A route of the same tree
database up to the main route alone, before the hold repair and its
incremental route, gave the same 638.4 um on the same 28 nets. The router
gives a net that reaches no register clock pin the clock layers M6 and M7,
but its layer assignment lowers the net's bottom layer where an edge has no
upper track left at the net's turn, as in the partition (Partition units,
section Trunk layers). The route that went first held only the 62 trunk and
branch nets. At the end of the main route only 60 of the 949 gcells under
the M4 guides had M6 full, so the lowering does not show in the final
usage.

Fix
---

- ``pre_global_route.tcl`` walks the clock network as the rule report does
  and routes all 596 counted nets first, alone, on M6 and M7. Each of their
  M6 and M7 runs holds a track for the main route, as the trunk's did, so
  the main route sees their wire and cannot lower them.
- ``post_global_route.tcl`` holds every cell on those nets in place during
  the hold repair's legalization, since the nets keep their own guides
  through the incremental route. On the fifth route that legalization had
  moved five delay buffers by up to 1.2 um. The hook then frees the tracks
  as before and reports the trees' guides (``FLW-0990``).

Global route before and after
-----------------------------

We ran the tree step and the global route of the committed flow (commit
00badf3) from a copy of the fifth route's placement in ``build/hb10/cts``,
two threads. The tree step gave the fifth route's tree again (the same seven
balance passes, 118 delay buffers and 159 hold buffers). A global route of a
copy of ``build/t9/4_cts.odb`` (``build/hb10/grt1``) gave the same guides.
The first route reads::

  [INFO GRT-0018] Total wirelength: 11870 um
  [INFO GRT-0014] Routed nets: 596
  [INFO FLW-0944] 62 trunk nets and 534 tree nets routed first, 2574 M6 and M7 runs hold a track

and the hook after the main route::

  [INFO FLW-0943] global route without overflow
  [INFO FLW-0946] clk trunk: placed 3276.4 um, routed 3291.7 um on M6-M7 (+0.5%) and 0.0 um below
  [INFO FLW-0946] mem_clk trunk: placed 1072.8 um, routed 1072.2 um on M6-M7 (-0.1%) and 0.0 um below
  [INFO FLW-0990] 534 tree nets: guides 6039.7 um on M6-M7 and 0.0 um below

Timing and clock arrivals come from a separate session on each global route
database that reads the constraints after the global route's parasitics.
The arrivals are the latest at SS.

=============================================  ====================  ====================
Item                                           Fifth route           Counted nets first
=============================================  ====================  ====================
Counted nets' guide runs below M6              638.4 um, 28 nets     none
Counted nets' guide runs on M6-M7              9,742.4 um            10,403.6 um
Guide runs of all nets                         731,092.9 um          731,169.2 um
Overflow after the main route                  0                     0
M6 resource of the main route (``GRT-0053``)   596,633               587,793
Clock cells moved after the hold repair        5                     0
Hold buffers of the hook's repair              49                    15
``clk`` at the partition pins                  290.5 to 291.2 ps     291.9 to 292.6 ps
``mem_clk`` at the partition pins              274.1 to 274.8 ps     274.6 to 275.3 ps
Top registers below the taps                   470.6 to 550.0 ps     472.3 to 549.8 ps
Setup WNS (``u_dump_merge.read_pointer``)      -8.7 ps               -9.7 ps
Hold WNS                                       -6.5 ps               -1.9 ps
=============================================  ====================  ====================

Over all layers the counted nets' guides grow by 22.8 um and those of all
nets by 76.3 um. Below each of the 37
taps the mean delay of the tree to its registers moved by -1.7 to +1.2 ps.
The partition pins come 1.1 to 1.7 ps later on ``clk``, whose trunk route
grew by 10.2 um, and 0.5 ps later on ``mem_clk``. The worst setup endpoints
lose 1 to 4 ps. On the path from ``dump_ready`` to the trigger intake's
``dump_active`` 3.1 ps of the 4.0 ps are data wire of the main route
(``wire4462`` takes 2.7 ps more), and about 1 ps comes from the port
registers' mean arrival, from which the input delay counts. The hold WNS
moves from ``row3_data[100]`` to the trigger intake's ``held_data[23]``.

Trunk keep
----------

``clock_balance.tcl`` read the keep of a tap's input net at the tap's pin.
Once a chain stood ahead of the tap, that pin's net was the chain's own,
which is kept only at the end, and a chain that changed in a later pass
cleared the keep of the branch output ahead of it. The clock ports' nets
were never on the list. The balance now reads the keep of the net ahead of
the chain, and ``clock_trunk.tcl`` lists the ports' nets with the trunk.

==========================  ============  ==================
Tree step database          ``build/t9``  ``build/hb10/cts``
==========================  ============  ==================
Trunk and branch nets kept  55 of 62      62 of 62
==========================  ============  ==================

The seven nets without the keep on the fifth route were ``clk``,
``mem_clk`` and five branch outputs with two delay chains on each. The ECO
record counted 15 on the fourth route.

Not checked
-----------

- The detailed route has not run with this change, so the rule report has
  not either. If the detailed router treats these nets as it did on the
  fifth route, the 151.5 um on nets whose guides were already on M6 and M7
  stays, and the rule still fails.
- The ECO round routes the nets that it changes with the route stage's
  layers but without its first route. A tree net whose driver or load the
  round moves can be lowered again there.
- The hook's hold repair runs while the 596 nets are special. We have not
  checked what wire it estimates for them. After its repair the flow's
  session reads setup -1.2 ps and hold +10.0 ps, where the separate session
  reads -9.7 and -1.9 ps. The fifth route showed a gap of the same kind.
- A session that marked the counted nets special on a loaded global route
  database, to see what the repair sees, crashed in the global router's
  ``mergeSegments``.
