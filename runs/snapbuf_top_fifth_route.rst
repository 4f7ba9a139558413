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

==========================================  ===============  ===============
Item                                        Fourth route     Fifth route
==========================================  ===============  ===============
Top registers, ``clk`` (ps)                 486.6-609.4      505.5-578.5
``clk`` skew through the hierarchy (ps)     122.7            77.1
Port registers from their mean (ps)         -62.4, +42.3     -35.5, +26.2
``mem_clk`` skew through the hierarchy (ps) 53.7             50.5
Hold buffers at the tree step               2,341            159
Setup after the tree step's repair (ps)     -54.7            -2.1
==========================================  ===============  ===============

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
