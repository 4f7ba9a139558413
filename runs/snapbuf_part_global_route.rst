Partition clock tree and global routing
=======================================

This is the first run of the partition past detailed placement, with
``make part-route``. The scan chains are now stitched in the flow, after
global placement. The run reached global routing, which overflows beside the
return buffer, so we stopped it there. The clock tree also misses its
insertion and skew targets, and hold is not closed at the fast corner. No
routed database exists, so the sign-off run was not started.

Flow
----

- ``flow/common/scan_stitch.tcl`` now runs after global placement, ahead of
  the supply connection. It gives six ``clk`` chains of 1,018 or 1,019 flops
  and two ``mem_clk`` chains of 1,071, over the target of 1,000
  (FLW-0952). ``make part-gplace`` and the floorplan check's failure cases
  still pass on the stitched database.
- ``part-cts``, ``part-route`` and ``part-final`` follow ``part-place``. Each
  reuses its database while the content of its inputs and of the stage before
  it is unchanged. The final database and GDS are copied to
  ``build/snapbuf_part/snapbuf_part.final.odb`` and ``.final.gds``.
- The tree uses ``BUFx12_ASAP7_75t_L`` alone, and its wire is estimated on M5.
  Global routing takes M5 and M6 for clock nets above the leaf level
  (``MIN_CLK_ROUTING_LAYER``).
- The tree builder puts the macros on a tree of their own. After the tree,
  ``post_cts.tcl`` moves each of the 13 macro clock pins to the leaf net of
  the nearest flop on an ungated branch of its clock (2.2 to 33.4 um away) and
  removes the 46 buffers that were left without loads.
- The hook then sets ``::clock_tree_built``, reads the SDC again from
  ``PART_SDC_FILE``, so that the port delays refer to the mean clock arrival,
  and repairs setup and hold at the slow and fast corners with a hold margin
  of 10 ps, followed by detailed placement and the supply connection.

The ``PRE_CTS_TCL`` hook stays the padding script, which the floorplan check
requires, so the macro pins are moved after the tree rather than taken off
before it.

Clock tree
----------

Figures are from the tree stage's database with parasitics estimated from
placement, one corner at a time.

=====================  ===========  ===========  ============  ============
Clock                  SS min (ps)  SS max (ps)  SS skew (ps)  FF skew (ps)
=====================  ===========  ===========  ============  ============
``clk``                256.7        425.9        169.3         98.5
``mem_clk``            240.8        386.1        145.3         89.6
=====================  ===========  ===========  ============  ============

The target for the partition's share is at most 200 ps of insertion at SS
with small skew, so both clocks miss it by about a factor of two. The tree
builder reported::

  [INFO CTS-0011]  Clock net "clk" for macros has 102 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1072 sinks.
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 45 delay buffers

The 128 clock gates count as macro sinks, next to the 13 macros, and only
1,398 of the 8,251 flops hang on the register trees. The builder balances the
gates' clock pins against the ungated flops, not the flops behind the gates,
and it adds its delay buffers ahead of the gates. A hold path of ``clk`` at
FF shows both effects. The launching flop's gate sees the clock at 103 ps and
the flop at 160 ps. The capturing flop's gate follows five delay buffers and
sees it at 195 ps, and the flop at 234 ps::

  103.3 ^ _65452_/GCLK (ICGx1_ASAP7_75t_R)
  159.9 ^ u_read.dump_time[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  ...
  179.6 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
  194.8 ^ _65449_/GCLK (ICGx1_ASAP7_75t_R)
  234.1 ^ u_read.u_window.bound_new[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  -15.0   slack (VIOLATED)

Two gates drive 522 flops each. The insertion delay is the trunk to the gates,
the delay buffers, the gate and the subtree behind it, one after the other.

Repair after the tree
---------------------

The repair's own figures, with the 10 ps hold margin counted in:

=============================  ==========  ==========
Item                           Before      After
=============================  ==========  ==========
Setup WNS, SS (ps)             -26.4       +0.2
Setup endpoints failing        14          0
Hold endpoints failing         5,562       not counted
Hold WNS, FF (ps)              -102.1      -30.2
Hold TNS, FF (ps)              -58,348     -2,955
Hold buffers                   0           1,304
=============================  ==========  ==========

The repair stopped with RSZ-0064 (unable to repair all hold checks within
margin). The worst endpoints are scan inputs and the write FIFO's write data,
both behind the skew above. Read again without the margin, the tree stage's
database has a setup WNS of -1.6 ps at SS (TNS -1.6 ps) and a hold WNS of
-24.8 ps at FF. Clock and hold buffers took the cell area from 5,910 um2 at
placement to 6,965 um2, so the utilization rose from 54.5% to 60.4%.

The flow does not buffer ``scan_en``. Under the functional case analysis it
is a constant, so the repair leaves it alone, and global routing met it as one
net of 8,380 pins (GRT-0281). In shift mode it will break the slew and
capacitance limits.

Routing
-------

Global routing ran with the stock adjustment of 0.25 on M2 to M6, clock
nets above the leaf level on M5 and M6, and the reserved M6 tracks blocked.
After 30 extra iterations it gave up the tree's non-default rule on one root
net and began another 30 (GRT-0273), and after those on the next one::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_mem_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__35641_

We stopped it 20 minutes in, during the third round. The congestion reports
of the second round:

=================  ==================  ================
Extra iteration    Gcells overflowing  Tracks over
=================  ==================  ================
10                 194                 3,953
15                 199                 1,329
20                 156                 178
25                 148                 164
=================  ==================  ================

All 148 gcells lie between x = 0 and 30.2 um and y = 33.6 and 71.8 um, that
is around the return buffer, and its nets fill them (253 mentions of
``u_read.return_read_data``, 55 of ``u_read.return_write_data``). The two
``fakeregfile_128x64`` halves of the return buffer stand at x = 1.08 um (MY)
and 18.08 um (R0), so both turn their pins into the 8.64 um channel
between them, whose south end meets the 4.32 um gap above the write FIFO.

To see what the tree stage added, we routed the placed database globally in
a separate session with the same layers and adjustment, with no timing loaded,
so the two clock nets routed as signals. It overflows by 17
tracks in 15 gcells only, all at the die's west edge beside the top of the
return buffer, where the memory port's pins (``axi_awaddr``, ``axi_araddr``)
run down the 1.08 um between the macro and the edge. The region of the
overflow then holds these cells:

=================================  ===========  ==============
Cells between x = 0 and 30.2 um,   Placed       After the tree
y = 33.6 and 71.8 um
=================================  ===========  ==============
Logic                              1,071        1,035
Clock buffers                      0            87
Hold buffers                       0            1,156
In the channel between the halves  806          1,805
=================================  ===========  ==============

So 1,156 of the 1,304 hold buffers went to this region, and most of them
into the channel. The repair's worst endpoints there are the macros' write
data inputs (``wdata_in``), whose hold times are about 50 ps at every corner.
The channel has no room for four or five buffers on each such input next to
the logic that is already there, and that, rather than the macro pins alone,
turns the channel into the overflow above.

``runs/snapbuf_part_congestion.png`` shows the placed partition after the
clock tree with the overflowing gcells of the second round's 25th iteration
in red. It was drawn with ``flow/common/layout_image.py``, which now takes
the congestion report in ``IMAGE_MARKERS``.

Next steps
----------

- Give the return buffer room for its hold buffers. Both halves can turn
  their pins east toward the read path (MY), one above the other, or the
  channel between them can widen and take a soft placement blockage, so that
  the placer leaves it to the repair. Clocking the macros a little earlier
  than their neighbours, where setup allows, would lower the number of hold
  buffers. This needs a new floorplan and placement.
- Keep the memory port's pins off the 1.08 um strip beside the return buffer,
  or move the macro further from the west edge.
- Buffer ``scan_en`` in the flow, for instance by leaving it free of case
  analysis when the flow reads the SDC, so that ``repair_design`` sees it.
- Balance the gated branches. Clone the two 522-flop clock gates by
  placement cluster, and rebuild the tree with the gates' own subtree latency
  taken into account (``clock_tree_synthesis -balance_levels``, or sink
  insertion delays on the gates' clock pins), so that the ungated flops are
  not 170 ps early.
- Rerun hold repair on the balanced tree. The buffers on paths between
  flops should then go away, while those at the macro inputs stay.

Not checked
-----------

- Detailed routing, fill, GDS and the sign-off run, since global routing did
  not finish.
- Timing with extracted parasitics. All slack above rests on placement
  estimates, and the macros have typical views only, so it is an estimate.
- The scan shift simulation on the stitched netlist after hold repair.
- The rule report on a routed database (reserved tracks and trunk layers).
