Top fifth route
===============

This run places the top on the partition's fourth-route views and GDS for the
first time, with the fixes that the fourth routed top's sign-off run asked
for. It ran by ``make -f flow/top.mk`` from a checkout of commit f35fb50
(``build/t9``), four threads up to global routing and ten for the detailed
route. The views are those of ``build/p8``. The partition's fifth route keeps
the fourth route's outline and pins, so its GDS and views serve the final
stage and the sign-off run of this layout.

Changes since the fourth route
------------------------------

- South strip. The opcode and range checks of a configuration packet run
  ahead of the port register, which now holds a kind and an accept bit
  beside the data (commit 57bce21). Decoded behind it, they drove the select
  of all 512 lane muxes, and sign-off read -59.1 ps at SS from
  ``u_south.port_data[0]`` to ``row0_data[441]``.
- Dump merge. Each 16 bits of the dump port take a read pointer copy of
  their own (commit 57bce21), for the -41.1 ps on ``dump_data``.
- Resets. The trigger intake has a reset synchronizer of its own beside its
  pins (commit 2560667), and the dump chain's stages and the merge register
  the north strip's reset once more (commit 6d10b72). The north reset crossed
  the die to ``trig_ready`` and to the chain's stages through 490 to 790 ps
  of wire repeaters from a late tap.
- Tree step. Design repair aims 20% under the slew limit (commit 59d61a7).
  The balance sizes each delay chain from its own measured buffer delay, the
  tree buffers below the taps are SLVT, and each tap's clock gates hang on a
  tap of their own (commits 41db5a7 and 70678c3,
  ``runs/snapbuf_top_clock_balance.rst``).
- Grid. V5 cuts stand on the M5 strap's centre line and each horizontal
  channel has two M8 straps of each net (commit 43f8b36,
  ``runs/snapbuf_top_supply_vdd.rst``).
- Global route. Hold is repaired again on global routing's parasitics, with
  the constraints read again on them (commits 7313294 and f35fb50).

Trials on the way
-----------------

The run was started five times from earlier commits, and each start was
read at the tree step or the global route before the next.

- At 59d61a7 the hold margin at the tree step was 25 ps. It inserted 7,821
  hold buffers against 2,341, one of them a 134 ps ``HB4`` cell on
  ``dump_ready`` ahead of all its loads, and the read pointer copies then
  missed setup by 79.7 ps. Hold still ended at -23.3 ps on ``scan_in[6]`` of
  every partition. The margin went back to 10 ps. The same start showed
  ``trig_ready`` at -139.4 ps from ``u_reset_north.stage2``.
- At 2560667 the tree step met setup (+0.4 ps) with 1,117 hold buffers, and
  the clock was still the fourth route's (skew 122.7 ps).
- At 70678c3 the global route read setup -42.5 ps at SS from
  ``u_reset_north.stage2`` to the read pointer copies and the chain's
  stages, the launching flop on a tap at 540 ps and the stages on channel
  taps at 410 ps.
- At 6d10b72 a session on the global route read hold -14.2 ps at FF on the
  trigger intake's ``trig_data`` inputs. That session read the constraints
  before the parasitics, so its port delays came from the wrong arrivals,
  and the figure overstates the miss. It led to the hold repair after
  global routing.
- At 7313294 that repair ran against the tree step's SDC. It found 55
  endpoints and inserted 49 buffers, none on the trigger inputs.

Tree step and global route
--------------------------

``clock_report.tcl`` at SS with placement parasitics, on each run's own
placement:

==============================================  ===============  ===============
Item                                            Fourth route     Fifth route
==============================================  ===============  ===============
Top registers, ``clk`` (ps)                     486.6-609.4      505.5-578.5
``clk`` skew through the hierarchy (ps)         122.7            77.1
Port registers from their mean (ps)             -62.4, +42.3     -35.5, +26.2
``mem_clk`` skew through the hierarchy (ps)     53.7             50.5
Hold buffers at the tree step                   2,341            159
Setup after the tree step's repair (ps)         -54.7            -2.1
==============================================  ===============  ===============

Global routing ended without overflow, with the trunk routed first and no
trunk wire below M6::

  [INFO FLW-0943] global route without overflow
  [INFO FLW-0946] clk trunk: placed 3276.4 um, routed 3281.5 um on M6-M7 (+0.2%) and 0.0 um below
  [INFO FLW-0946] mem_clk trunk: placed 1072.8 um, routed 1072.2 um on M6-M7 (-0.1%) and 0.0 um below

The hold repair on global routing's parasitics, now with the constraints
read again on them, again found 55 endpoints and added 49 buffers, so
reading the constraints again changed nothing that the repair saw. A
separate session that reads the constraints after the global route's
parasitics, as sign-off does, gives setup -8.7 ps at SS on
``u_dump_merge.read_pointer``, hold -6.5 ps at FF on ``row3_data[100]`` and
-2.1 ps on the trigger inputs, and 68 slew violators on estimated wire. We
have not found why the flow's session and this one differ by up to 15 ps of
hold on the same database.

Detailed route
--------------

The detailed route took 2 hours 12 minutes on ten threads with the global
route, and about 19 GB. It ended with no violation after five passes::

  [INFO DRT-0199]   Number of violations = 12362.
  [INFO DRT-0199]   Number of violations = 1480.
  [INFO DRT-0199]   Number of violations = 704.
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 0.

The final stage took the GDS of the partition's fifth route.

Sign-off
--------

The whole run ``build/signoff/snapbuf_t9`` (``--record``, twelve jobs) reads
the partition's fifth-route views and GDS. It started at 16:21 and stopped
with the working session before drc, mutants and levels reported, so it
wrote no ``report.json``. Of the checks that reported, setup inside the top
is met at every corner, and three classes stay open::

  OPEN  slack        27 of 30 items passed, 186 s
          fail output_setup/func/SS: -0.003324 ns (at least 0), u_part4/axi_wdata[68] to axi4_wdata[68]; 8 of 2079 endpoints miss
          fail hold/func/FF: -0.009772 ns (at least 0), row2_data[193]$_DFF_P_/QN to row3_data[65]$_DFF_P_/D; 7 of 19299 endpoints miss
  OPEN  electrical   7 of 13 items passed, 184 s
          fail slew/func/SS: 43 pins over; worst _35690_/SE 0.4038 ns (at most 0.32)

- The outputs that miss are the memory channels' ``axi*_wdata[67:68]``,
  whose time is the partition view's clock-to-output arc and the top's port
  buffer. The partition meets its own output budget there.
- Hold at FF misses on seven lane-stage paths in the horizontal channels,
  by up to 9.8 ps, where the repair on global routing's parasitics had left
  10 ps.
- The slew misses are the SE pins of enable flops that synthesis mapped to
  scan cells, on routed nets that the repair's 20% margin did not cover.
  None of the three is repaired after routing, which the top's ECO round
  (``runs/snapbuf_top_eco.rst``) is for.

Checks that reported later in the same run:

- clocks: port register skew passes at every corner. Clock slew at TT
  misses on 7 of 8,726 pins, up to 106.2 ps at
  ``u_dump_stage7.skid[140]`` against 60 ps.
- ir passes on both rails, and fails only on the pending row that it
  emptied, which has left ``signoff/pending``.
- lvs, routing, gatesim, power, exceptions, constrained and sdc pass.

We ran levels again alone on the same layout and views
(``build/signoff/snapbuf_t9_levels``, from f35fb50). It passes, and fails
only on its pending row, which has left ``signoff/pending``::

  FAIL  levels       1 of 2 items passed, 10 s
          fail pending/*: nothing fails under the pending row snapbuf:levels: remove the row

drc and mutants were not judged on this layout. The drc had finished 28
of its 379 windows when the run stopped. The IR split between the
levels needs the run's ``report.json`` and was not made.

Own checks
----------

The design targets pass on ``build/t9/snapbuf.final.odb`` (SLVT 15.6% of
38,065 cells, channels 11.856 and 11.880 um). The rule report finds no
padding and no reserved track violation and fails on the trunk layers::

  RULE clock trunks: wire by layer M2 244.980 um, M3 342.261 um, M4 689.067 um, M5 315.504 um, M6 5296.904 um, M7 3693.440 um, pin access 859.821 um
  RULE clock trunks: 356 violations

The 62 trunk and branch nets route on M6 and M7 alone. The rule counts the
trees that TritonCTS builds below the taps as trunk as well, and there are
more of them now that the gates have taps of their own (596 counted nets
against 546). Their wire below M6 outside pin access grew from 441.5 to
732.0 um.

Flat timing of both final netlists (``scripts/flat_timing.sh`` on this run
and the partition's fifth route) meets setup at SS (+1.9 ps) and hold at SS
in both modes, and misses hold at FF by 9.8 ps on one endpoint in both
modes. The clock targets pass through the hierarchy at SS::

  CLOCK clk: 59350 sinks, insertion 524.8 ps at chain_data[1681]$_DFFE_PP_/CLK, earliest 428.3 ps at u_south.port_data[290]$_DFF_P_/CLK, skew 96.5 ps
  CLOCK mem_clk: 17464 sinks, insertion 515.2 ps at u_part2/u_read.u_return_buffer.g_half[0].u_macro/wclk, earliest 445.9 ps at u_part7/u_read.return_write_data[122]$_DFFE_PP_/CLK, skew 69.3 ps
  CLOCK TARGETS PASS insertion at most 600.0 ps, skew at most 100.0 ps

The top's eight scan chains hold 1,045 to 1,147 flops, 11.47 us at 100 MHz.

Results
-------

=========================================  ===================  ===================
Item                                       Fourth route         Fifth route
=========================================  ===================  ===================
Router violations after detailed routing   0                    0
Setup WNS inside, func SS (sign-off)       -59.1 ps             met
Output setup WNS, func SS (sign-off)       -41.1 ps             -3.3 ps
Hold WNS at FF (sign-off)                  -16.9 ps             -9.8 ps
Port register skew at SS                   60.9 ps              passes
Pins over the slew limit, SS / TT / FF     94 / 1 / 1           43 / 28 / 28
Clock pins over 60 ps at TT                0                    7
Static drop (sign-off)                     VDD 1.62% over       both rails pass
``clk`` through the hierarchy, skew         543.3 ps, 120.0 ps   524.8 ps, 96.5 ps
``mem_clk`` through the hierarchy, skew     497.0 ps, 51.4 ps    515.2 ps, 69.3 ps
Flat setup at SS, hold at FF               -59.1, -16.9 ps      +1.9, -9.8 ps
Trunk rule violations                      293                  356
=========================================  ===================  ===================

The fourth route's flat figures used the partition's third route, this
route's the fifth.

Open
----

- Hold at FF on seven lane-stage paths, the memory channel outputs by
  3.3 ps, slew on 43 pins at SS and clock slew at TT on 7 pins. The top's
  ECO round is written and tried up to its global route
  (``runs/snapbuf_top_eco.rst``), and its detailed route has not run.
- The balance step leaves 15 of the 62 kept trunk nets without their
  dont_touch (the port nets and 13 branch outputs), found by the ECO trial
  on the fourth route. The tree step's guard compares the nets themselves,
  and no change to them has been seen, but the flag should hold.
- The flow's session and a session that reads the constraints after the
  parasitics differ by up to 15 ps of hold on the same global route.
- Trunk rule, scan chain length, drc, mutants and the IR split, as above.

The README's picture, ``snapbuf_top_overview.png``, is drawn from this
route's final database and the partition's fifth route by
``flow/snapbuf/overview_image.tcl`` and ``overview_image.py``.
