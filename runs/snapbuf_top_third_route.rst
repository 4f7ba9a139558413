Top third route, clock trunk of the plan
========================================

This run takes the top from synthesis to GDS with the clock trunk of
``runs/snapbuf_top_clock_trunk.rst``, the grid of the second route and the
partition's second route, on ten threads (``build/t7``). It ran by ``make -f
flow/top.mk top-final`` from a checkout of commit b066d2e, so its stage
hashes hold for that commit.

Changes since the second route
------------------------------

- All eight top scan chains shift on ``clk``. The SDC times chains 64 to 71
  on ``clk``, and sign-off no longer lists ``scan_in[71:70]`` and
  ``scan_out[71:70]`` as unused.
- The memory channels counted their budget from the partition's port
  registers, as the partition does. The top reaches only the partition's
  ``mem_clk`` pin, so the partition tree's 200 ps share moved the maximum
  delays, and the minimum input delay as well. With the minimum input delay
  at the pin, the tree step of a first attempt of this run put 8,920 hold
  buffers on the channels' inputs and left hold at -120.0 ps. Sign-off's
  ``sdc`` check then refused these budgets on 2,600 ports, since it holds a
  port to at least 500 ps outside and a minimum of zero against the clock at
  the partition's pin::

    fail output_delay/func: axi0_araddr[10], axi0_araddr[11], axi0_araddr[12] and 1493 more: [0, 0.3] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)

  The SDC counts from the pin again (commit b8dffd4), and the sign-off run
  below judges this layout with it. The room for the partition's tree has to
  come from the partition's own budgets, its outputs at 700 ps outside and
  its inputs' minimum at -200 ps, which needs a new partition run.
- The M6 blockage over each partition reaches 0.5 um past its edge, against
  the edge shorts of the second route.

Tree and repair
---------------

The trunk step reported the same figures as the trial of the plan's trunk::

  clk      pins  361.9 to  364.2 ps, mean  363.0 ps, spread   2.3 ps
  mem_clk  pins  349.6 to  352.2 ps, mean  351.0 ps, spread   2.6 ps
  clk      port registers 604,  620.0 to  650.0 ps, mean  633.2 ps, -13.2 and +16.8 ps from it

The repair after the tree found 4,979 endpoints under hold and added 5,142
buffers, mostly on scan paths between the top's flops and on the
beamformer port registers' inputs. Hold then met its 10 ps margin, and setup
stood at -211.9 ps on ``scan_out[61]``.

Route
-----

Global routing took 26 minutes and left 137 overflows, 128 on M6, against
61 in the trial of the trunk without the wider blockage. Detailed routing
took 1 h 53 min for eight passes::

  [INFO DRT-0199]   Number of violations = 14048.
  [INFO DRT-0199]   Number of violations = 1628.
  [INFO DRT-0199]   Number of violations = 237.
  [INFO DRT-0199]   Number of violations = 184.

All 184 lie at the centre channel's edges (x = 146.9 um and 158.8 um):
66 end-of-line keepouts and 60 shorts on M6, 25 shorts each on M4 and M5
where a via stack stands on the partition's edge. The wider blockage did not
remove them, and the end-of-line rules now also meet its edge. The global
route shows the cause. The centre channel uses 32 of its 37 vertical tracks
per gcell, so nets climb M7 over a partition's edge column, free for the
buses that cross, and then step sideways into the channel where no
horizontal layer is free::

  145350 163020 145920 214890 M7
  145350 214320 152760 214890 M4

That is ``row1_data[278]``, up M7 over ``u_part2`` and across its edge on M4.
``snapbuf_top_third_route.png`` shows M2 to M7 of the GDS.

Netlist faults
--------------

The first two sign-off starts on this layout stopped on two faults of the
trunk steps. Its Yosys refused the netlist, since each trunk and delay
buffer's output net had the buffer's name. Its grid check then found 502
supply pins of those buffers on no net, since global connection skips cells
kept from repair. ``scripts/repair_trunk_cells.tcl`` renamed the 271 nets
and tied the pins on the final database before the sign-off run of record,
and the trunk and balance steps now do both themselves (commits 432dcea and
ae2d892).

Results
-------

==========================================  ===================  ===================
Item                                        Second route         Third route
==========================================  ===================  ===================
Hold buffers after the tree                 13,892               5,142
Global route overflow                       281                  137
Router violations after eight passes        70                   184
Longest top scan chain                      1,654 flops          1,134 flops
Setup WNS, func SS (sign-off)               not run              -209.9 ps
Output setup WNS, func SS (sign-off)        not run              -309.5 ps
Hold WNS, SS and FF (sign-off)              not run              -193.0, -137.5 ps
Static drop VSS, VDD (sign-off)             3.49%, 1.99%         3.50%, 1.85%
``clk`` through the hierarchy, skew         999.1 ps, 467.2 ps   732.8 ps, 104.4 ps
``mem_clk`` through the hierarchy, skew     803.7 ps, 257.8 ps   703.8 ps, 116.3 ps
Clock trunk wire off M6 and M7              1,625 um             1,056 um
==========================================  ===================  ===================

The clock figures of the second route are those of the first routed top's
flat run, the only one with the stock tree. The third route's come from
``scripts/flat_timing.sh`` on both sign-off runs (``build/lead/s6``).

Our own top-level timing at SS, with sign-off's netlist and SPEF and the
committed SDC, groups the misses:

================================  ==========  ============  ==========  ============
Endpoints                         Setup       Worst (ps)    Hold        Worst (ps)
================================  ==========  ============  ==========  ============
Memory channel ports              888         -238.2        1,088       -193.0
Partition scan ports              63          -308.4        8           -170.7
``dump_data`` and ``dump_err``    325         -62.9         \-          \-
``chain_data`` of the dump chain  42          -158.7        \-          \-
``row0_data`` channel stage       30          -81.7         \-          \-
Trigger intake ``held_data``      \-          \-            34          -35.0
Others                            29          -90.0         \-          \-
================================  ==========  ============  ==========  ============

- The memory channels miss by the partition's tree. The top counts the
  channel from the partition's ``mem_clk`` pin and the partition from its
  port registers, 273 ps later at SS. This layout was built with the shifted
  budgets, so it also lacks the hold buffers that the pin-referenced minimum
  asks for.
- The scan ports of the partitions' chains sit under the centre channel on
  the die's south edge. A chain of ``u_part7`` reaches its port through
  330 ps of repeaters, and both levels give the port 500 ps outside.
- The rest are paths the flow repaired on placement parasitics and routed
  longer, 275 pins over the slew limit among them. Nothing was repaired
  after routing.

Flat timing of both levels' netlists (``scripts/flat_timing.sh``) agrees::

  FLAT func SS setup: WNS -311.8 ps, TNS -117376.8 ps, 1430 violating endpoints
  FLAT func SS hold: WNS -212.3 ps, TNS -231974.1 ps, 1746 violating endpoints
  FLAT shift SS hold: WNS -179.6 ps, TNS -47392.3 ps, 656 violating endpoints

The scan shift simulation (``scripts/scan_shift_sim.sh``) on both levels'
sign-off netlists shifted a pattern through all 72 chains, the top's eight
among them::

  SCAN PASS 72 chains

The four-state simulation (``scripts/four_state_sim.sh``) on the same
netlists left no control port unknown after reset::

  FOUR STATE PASS no control port unknown after reset

Sign-off
--------

``signoff run signoff/snapbuf.toml -D top_build=build/t7/top`` on ten
cores, with ``--record``, after the repair of the database::

  SIGNOFF OPEN snapbuf (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Structure, crossings, grid and sdc pass, where the first routed top failed
the first two. Of the judged DRC rules only ``M8.L.1`` fails, on 31 short M8
supply shapes in the centre channel, against 12 of 15 rules on the first
routed top. LVS traced one short, VDD to VSS through a clock leaf net at a
router violation on a partition's edge, against 40. Each open check has its
row in ``signoff/pending``.

Not run or open
---------------

- No repair after routing.
- The 184 router violations stay in the GDS.
- The DRC deck ran on 379 of the die's 1,891 windows, as sign-off draws
  them.
- The hand-off views were not rebuilt from this layout.
- The first attempt of this run, stopped after the tree, and the sign-off
  run with the shifted budgets are kept in ``build/t7/first`` and
  ``build/signoff/snapbuf_t7_shifted`` outside the repository.
