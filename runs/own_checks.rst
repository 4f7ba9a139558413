Scan chains and the project's own checks
========================================

We added four scripts of our own: the scan stitching for the layout flow, a
shift simulation of the stitched netlist, a four-state simulation of the top
RTL and the rule report. Each was run on the partition as it stood after
placement (7,951 scan flops, 143 clock gates, 39,268 instances), on a copy
outside the flow's own build folder, and each was seen to fail on a bad input.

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

The design as it stands fails::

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
adds ``dump_valid``, ``dump_hdr`` and ``dump_last`` (20 ports).

Rule report
-----------

``scripts/rule_report.tcl`` reads the database named by ``RULE_DESIGN`` and
exits with 1 on any violation. The level follows the block's name, with M6
reserved and trunks on M5 and M6 in the partition, M6 and M7 for both in the
top.

- Padding. Every scan flop, clock gate and cell with four or more signal
  inputs needs a gap of one site (0.054 um) to the next cell in each row that
  it covers. Filler and decap cells are left out. Tap cells and macros count.
- Reserved tracks. Every wire segment and via metal of a signal net, and every
  supply strap and via, on a reserved layer fails where it overlaps tracks 0,
  4, 8 and so on of the die's grid, one wire width wide.
- Clock trunks. The clock network runs from ``clk`` and ``mem_clk`` through
  buffers, inverters and clock gates. A trunk net has a buffer or clock gate
  that drives something among its loads, so leaf nets to flops and macros and
  the tree builder's dummy loads are left out. Vias are left out, and so is
  wire below the trunk layers that lies within 1 um of one of the net's pins,
  which is counted as pin access. All other trunk wire must be on the trunk
  layers.
- A database with any signal net of two or more pins and no wire is not
  routed, and the second and third parts then fail.

On the placed partition::

  RULE padding: 12197 padded cells checked, site 0.054 um
  RULE padding: 0 violations
  RULE reserved tracks: not routed (37635 of 37635 signal nets have no wire), 0 supply shapes on reserved tracks so far
  RULE clock trunks on M5, M6: 2 trunk nets, 143 leaf nets left out
  RULE clock trunks: not routed (2 of 2 trunk nets have no wire)
  RULE FAIL reserved_tracks, clock_trunks

One flop moved against its right neighbour gives two padding violations, one
on each cell. The grid of this database ends on M5, so no supply shape lies on
M6 yet.

What is not checked yet
-----------------------

- No routed database of this design exists, so the reserved tracks and the
  trunk layers have not been judged on it. Both parts ran only on a small
  block of the flow's own examples, routed outside this project. Routed with
  stock settings it gave 33 padding violations, 12 supply shapes on reserved
  M6 tracks and 6.5 um of trunk wire on M4. With our padding, reserved tracks
  and clock layers it gave no padding or trunk violation (14.6 um on M5 and
  M6, 1.6 um of pin access), and its signal wire kept off the reserved tracks
  while the stock straps still lay on them.
- The shift simulation has run on the placed netlist only, not on one after
  the clock tree and hold repair.
- The chain length of 1,006 flops is over the target of 1,000.
- The four-state simulation fails on ``dump_src`` and ``axi_wlast``.
