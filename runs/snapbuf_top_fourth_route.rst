Top fourth route
================

This run takes the top from synthesis to GDS with the flow changes of the
centre channel, grid and trunk trials (``runs/snapbuf_top_channel_grid.rst``)
and of this record's tree step. It ran by ``make -f flow/top.mk top-final``
from a checkout of commit 4184f49 (``build/t8``), four threads up to global
routing and ten after, on the views and GDS of the partition's third route.
The partition's fourth route came too late for the top's detailed route, and
it cannot stand in for the third route under this layout: its outline
follows its synthesized area and came out 0.432 um wider (139.968 um), with
its pins moved. The sign-off run is ``build/signoff/snapbuf_t8``.

Tree step
---------

The first two tree steps stopped. TritonCTS connected a clone of the tap
``clock_tap_clk_channel1_2`` to the kept trunk net at the tap's input::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net branch_clk_channel1_2_1_output

The clone drove one flop, ``row1_kind[2]``, a crossing repeater at the south
end of row 0, 1 um inside the central channel. The tap step held every
register between the rows to the channel taps, so the flop went to a tap
136 um away, and TritonCTS cloned the tap for it and put a long wire buffer
ahead of the clone. Registers between the rows may now take a strip's tap
(commit d1f850c), and the farthest register from its tap is 108.6 um. The
trunk nets are kept from ``clock_balance.tcl`` on, after TritonCTS, and the
hook stops if the tree step changed any of the 60 trunk nets (commit aa3f15b).
A trial that moved one tap's input off its trunk net ahead of the hook stopped
there::

  [ERROR FLW-0979] trunk net branch_clk_channel1_2_1_output changed in the tree step: branch_clk_channel1_2_1/Y

The first complete tree step gave ``clk`` a skew of 183.4 ps through the
hierarchy. The latest flops sat behind the 16 clock gates of 130 to 133 flops,
each an RVT ``ICGx1`` driving a tree of two levels, at 604 to 684 ps against
549 to 561 ps on the ungated taps and a 527 ps target. As in the partition,
the gates are now cloned above 64 flops and take the SLVT ``ICGx2`` (commit
8cfc7c7), and the gates of a tap cluster eight to a leaf buffer within 100 um
(commit 4184f49). Figures of ``clock_report.tcl`` at SS with placement
parasitics, on the same placement:

============================================  ============  ============  ============
Item                                          ICGx1, 140    ICGx2, 64     and gate
                                                                          clusters
============================================  ============  ============  ============
Clock gate clones added                       56            127           127
Top registers, ``clk`` (ps)                   502.5-683.5   486.6-615.5   486.6-609.4
``clk`` skew through the hierarchy (ps)       183.4         128.8         122.7
Port registers from their mean (ps)           -77.4, +49.2  -61.8, +49.0  -62.4, +42.3
``mem_clk`` skew through the hierarchy (ps)   53.7          53.7          53.7
============================================  ============  ============  ============

The trunk reaches the partitions' ``clk`` pins at 327.7 to 328.9 ps and their
``mem_clk`` pins at 312.0 to 312.6 ps. Two causes of the remaining skew are
known and not fixed:

- The gated flops still come latest, at 588 to 609 ps. A north tap reaches
  its output at 376 ps, and a gated flop sits three buffer levels, the gate
  and two more levels below it.
- The 260 flops of tap ``clock_tap_clk_channel1_2`` come at 486.6 to 490.1 ps,
  under the 527 ps target, with no delay chain ahead of them. The balance step
  run alone on the same tree gives that tap's registers a chain and brings
  them to 538.7 ps, so the chain goes missing later in the flow's tree step.
  We did not find where.

The tree step's repair added 2,341 hold buffers and left setup at -54.7 ps, on
``u_dump_stage7.skid_valid`` from ``u_reset_north.stage2``. The path is the
north reset's synchronous release, which crosses from the central channel to
the north strip through six wire repeaters of about 90 ps each, with 64 ps of
clock skew against it.

Global route
------------

Global routing ended without overflow, with the trunk routed first::

  [INFO FLW-0944] 62 trunk nets routed first, 178 M6 and M7 runs hold a track
  [INFO FLW-0943] global route without overflow
  [INFO FLW-0946] clk trunk: placed 3085.2 um, routed 3087.7 um on M6-M7 (+0.1%) and 0.0 um below
  [INFO FLW-0946] mem_clk trunk: placed 1072.6 um, routed 1074.5 um on M6-M7 (+0.2%) and 0.0 um below

Detailed route
--------------

The detailed route took 2 hours on ten threads, with a peak of 24.0 GB. It
ended with no violation after seven passes, where the third route left 184
after its limit of eight::

  [INFO DRT-0199]   Number of violations = 12875.
  [INFO DRT-0199]   Number of violations = 1333.
  [INFO DRT-0199]   Number of violations = 734.
  [INFO DRT-0199]   Number of violations = 27.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The whole run (``build/signoff/snapbuf_t8``, ``--record``) read the
partition's third route views and GDS. Against the third route:

- Routing and LVS. Both pass, the traced short of the third route gone, and
  fail only on the rows that they emptied::

    FAIL  lvs          7 of 8 items passed, 1376 s
            fail pending/shorts: nothing fails under the pending row snapbuf:lvs:shorts: remove the row
    FAIL  routing      6 of 7 items passed, 2453 s
            fail pending/*: nothing fails under the pending row snapbuf:routing: remove the row

- Drop. VSS meets the top's 1.5% and VDD misses it::

    OPEN  ir           1 of 2 items passed, 1456 s
            fail drop/VDD: 1.6189 % (at most 1.5), 11.3 mV at clkbuf_0_clock_tap_clk_channel3_2_output_regs (206.496, 445.77)

- Slack. The channel budgets no longer miss. What is left is a row
  channel stage fed from the south strip, the dump merge's outputs and hold
  on the dump chain::

    fail setup/func/SS: -0.059148 ns (at least 0), u_south.port_data[0]$_DFF_P_/QN to row0_data[441]$_DFF_P_/D; 29 of 19222 endpoints miss
    fail output_setup/func/SS: -0.04113 ns (at least 0), u_dump_merge.read_pointer$_SDFFE_PN0P_/QN to dump_data[255]; 201 of 2079 endpoints miss
    fail hold/func/FF: -0.016908 ns (at least 0), u_dump_stage5.skid[193]$_DFF_P_/QN to chain_data[1473]$_DFFE_PP_/D; 55 of 19204 endpoints miss

  The merge's outputs have the partition's old ``dump_data`` pattern, one
  read pointer selecting every output bit.
- Clocks. The port registers stand up to 60.9 ps from their mean at SS,
  against 45.5 ps, on 444 of 1,652.
- Electrical. 94 pins over the slew limit at SS, one at TT and at FF.

The run stopped with the machine's session after its routing check, at
2,453 s, so drc, mutants and levels never reported and the run has no
verdict. The DRC had judged 72 of its 379 windows by then. Of the 25 checks
that reported, 19 pass, lvs and routing fail only on the rows that they
emptied, which have left ``signoff/pending``, and slack, clocks, electrical
and ir stay open. The next top is routed on the partition's fourth route,
so this layout's DRC is not run again.

Results
-------

=========================================  ===================  ===================
Item                                       Third route          Fourth route
=========================================  ===================  ===================
Global route overflow                      137                  0
Router violations after detailed routing   184                  0
LVS                                        one short            clean
Longest top scan chain                     1,134 flops          1,142 flops
Hold buffers at the tree step              5,142                2,341
Setup WNS, func SS (sign-off)              -209.9 ps            -59.1 ps
Output setup WNS, func SS (sign-off)       -309.5 ps            -41.1 ps
Hold WNS, SS and FF (sign-off)             -193.0, -137.5 ps    met, -16.9 ps
Port register skew at SS                   46.4 ps              60.9 ps
Pins over the slew limit at SS             275                  94
Static drop VSS, VDD (sign-off)            3.50%, 1.85%         1.41%, 1.62%
``clk`` through the hierarchy, skew         732.8 ps, 104.4 ps   543.3 ps, 120.0 ps
``mem_clk`` through the hierarchy, skew     703.8 ps, 116.3 ps   497.0 ps, 51.4 ps
Flat setup at SS, hold at FF                -311.8, -146.1 ps    -59.1, -16.9 ps
Clock trunk wire below M6 and M7           1,056 um             1,251.9 um, of it
                                                                810.4 um pin access
=========================================  ===================  ===================

The rule report on ``build/t8/snapbuf.final.odb`` finds no padding and no
reserved track violation, and 293 trunk violations: 1,251.9 um of the 546
trunk nets' wire lies below M6 (M2 233.2, M3 333.7, M4 481.1 and M5
203.9 um), 810.4 um of it pin access. The rule counts every clock net that
drives a buffer or a gate, so the trees that TritonCTS builds below the taps
count as trunk as well, while only the 62 trunk and branch nets are routed
first on M6 and M7. The design targets pass (SLVT 6.6%, channels 11.856 and
11.880 um). The drop split had not run when this record was written.

Flat timing of both final netlists (``scripts/flat_timing.sh`` on this run
and on the partition's third route, the copy with its clock port nets
renamed) misses far less than on the third route, and no longer on the
memory channels, whose outputs keep 11.3 ps::

  FLAT func SS setup: WNS -59.1 ps, TNS -2538.2 ps, 174 violating endpoints
  FLAT func SS hold: WNS 8.5 ps, TNS 0.0 ps, 0 violating endpoints
  FLAT func FF hold: WNS -16.9 ps, TNS -386.1 ps, 41 violating endpoints
  FLAT shift FF hold: WNS -3.1 ps, TNS -3.1 ps, 1 violating endpoints
  CLOCK clk: 58320 sinks, insertion 543.3 ps at chain_data[1950]$_DFFE_PP_/CLK, earliest 423.4 ps at chain_data[662]$_DFFE_PP_/CLK, skew 120.0 ps
  CLOCK TARGETS FAIL clk skew 120.0 ps

Insertion now meets 600 ps in both domains (``mem_clk`` 497.0 ps with
51.4 ps of skew), and ``clk``'s skew misses by 20 ps, set by the top's own
registers (423.4 to 543.3 ps) against the partitions' 454.9 to 510.6 ps. The
routed arrivals come out earlier than the tree step's estimate.

Open
----

- The top stands on the partition's third route. The fourth route is wider
  and the top must be placed again on it.
- The tree step's two clock causes above, the port register skew and the
  north reset's release path.
- The dump merge's output mux, in the RTL, with this run's report as the
  reason.
- No repair after routing at this level.

