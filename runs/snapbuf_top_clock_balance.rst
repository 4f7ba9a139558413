Top clock balance at the tree step
==================================

The fourth route's tree step left ``clk`` with 122.7 ps of skew through the
hierarchy, its top registers at 486.6 to 609.4 ps against the partitions'
flops at 500.1 to 554.6 ps, and the port registers up to 62.4 ps from their
mean. We ran the tree step again on a copy of that run's placement
(``build/t8``, ``3_place.odb``, on the partition's third route views) in
``build/ha9``, once for each change, and judged it by the figures of
``clock_report.tcl`` at SS on placement parasitics. The unchanged flow
(``build/ha9/base``, three threads) writes the fourth route's clock report
line for line.

Causes
------

- The balance step lost chains in its last pass. It sized every chain with
  one step, the mean gain of the tap chains in the pass before, and that step
  moved from pass to pass while the four passes never settled::

    [INFO FLW-0974] Balance pass 1: 72 delay buffers, 26.4 ps each.
    [INFO FLW-0974] Balance pass 2: 69 delay buffers, 31.2 ps each.
    [INFO FLW-0974] Balance pass 3: 73 delay buffers, 18.6 ps each.
    [INFO FLW-0974] Balance pass 4: 81 delay buffers, 27.4 ps each.

  One buffer ahead of ``clock_tap_clk_channel1_2`` took its latest entry
  from 506.2 to 538.7 ps, 11.4 ps over the target of 527.3 ps. The fourth
  pass divided that by 18.6 ps, removed the buffer and ended without
  measuring, so the tap's registers stayed early.
- The thread count plays no part. The fourth route (four threads) and two
  earlier sessions on the same placement at one and three threads log the
  same four lines above. Those sessions had read the tap's chain once at the
  start of the fourth pass and once after it, which looked like two outcomes.
- The gated flops come late because of the tree's depth. The two middle
  north taps each drove about 1,500 sinks, 31 clock gates among the
  registers, and TritonCTS put the gates three LVT buffers below the tap and
  their flops two more below the gate. Those flops came at 582.9 to
  609.4 ps, up to 48 ps after the tap's latest plain register. A delay
  chain cannot make a register earlier.
- The port registers spread for the same reason. The dump chain's 1,053
  gated registers under those two taps are most of the 1,654 port registers.
  They came with the other gated flops above, while the south strip's input
  registers came at 517.3 to 535.4 ps.

Fix
---

- ``clock_balance.tcl`` sizes each chain from the delay per buffer that its
  own chain measured in the pass before, and a pin without a chain takes the
  mean of all chains. A pin whose next length it has tried already keeps the
  tried length that came nearest. The loop runs until nothing changes, at
  most eight passes, and warns (``FLW-0980``) if it still changes then.
- ``clock_tree.mk`` gives the trees below the taps SLVT buffers
  (``BUFx16f_ASAP7_75t_SL``, ``BUFx12_ASAP7_75t_SL``). SLVT is 9.4% of the
  logic cells after the tree step (3,687 of 39,277), against 32% allowed.
- ``clock_trunk.tcl`` hangs the clock gates of each register tap on a tap of
  their own beside it, on the same branch net. The gates of a middle north
  tap now sit two buffers below their tap. The top has 36 taps instead of 20.

The trunk guard still holds with two taps on a branch net. A trial that put
a buffer between the trunk and the input of ``clock_tap_clk_channel1_2``
ahead of the hook (``build/ha9/guard``) stopped as before::

  [ERROR FLW-0979] trunk net branch_clk_channel1_2_1_output changed in the tree step: branch_clk_channel1_2_1/Y clock_tap_clk_channel1_2_gates/A guard_trial/A

The changed tree step gives the same log and the same clock report at one
thread (``build/ha9/v5t1``) and at three (``build/ha9/v5``). The top's flow
pins four threads up to global routing (``TOP_CORES``).

Results
-------

Figures of ``clock_report.tcl`` at SS and of the tree step's own repair, on
the fourth route's placement. The columns are the folders ``bases``,
``v3s`` and ``v5`` under ``build/ha9``, the flow of commits 43f8b36, 41db5a7
and 70678c3. The first has the fourth route's tree, and its repair aims 20%
under the slew limit, unlike the fourth route's (-54.7 ps, 2,341 hold
buffers):

===============================================  ===============  ===============  ===============
Item                                             Fourth route's   Balance and      Gate taps
                                                 tree             SLVT
===============================================  ===============  ===============  ===============
Top registers, ``clk`` (ps)                      486.6 to 609.4   508.0 to 588.1   507.8 to 576.5
Registers of ``clock_tap_clk_channel1_2`` (ps)   486.6 to 513.3   524.5 to 540.2   520.0 to 536.9
Port registers, mean (ps)                        567.1            555.2            546.3
Port registers from their mean (ps)              -62.4, +42.3     -43.5, +32.9     -34.5, +28.0
Top registers at TT (ps)                         391.0 to 499.2   403.2 to 486.8   402.8 to 479.3
Port registers from their mean at TT (ps)        -52.4, +34.7     -38.3, +28.5     -32.1, +25.9
Top registers at FF (ps)                         336.9 to 442.2   345.3 to 435.6   345.1 to 430.7
Port registers from their mean at FF (ps)        -47.5, +31.1     -36.4, +26.8     -37.8, +25.5
``clk`` through the hierarchy (ps)               486.6 to 609.4   500.1 to 588.1   500.1 to 576.5
``clk`` skew through the hierarchy (ps)          122.7            88.0             76.4
``mem_clk`` skew through the hierarchy (ps)      53.7             53.7             53.7
Balance passes                                   4, not settled   5                3
Delay buffers                                    81               92               132
Hold buffers                                     2,345            1,986            2,176
Setup WNS after the repair (ps)                  -54.6            -77.2            -81.0
Hold WNS after the repair (ps)                   9.5              9.6              9.6
===============================================  ===============  ===============  ===============

The TT and FF rows were read on each tree step's final database with that
corner's libraries alone, by the same walk as ``clock_report.tcl``. The insertion
delay stays under 600 ps, the skew meets 100 ps and the port
registers stay within 40 ps of their mean. The latest top registers are
still the dump chain's gated flops under the middle north taps, at 550.0 to
576.5 ps.

Setup got worse on one path only. Every endpoint that misses after the
repair, seven registers and ``trig_ready`` by 2.7 ps, is reached from
``u_reset_north.stage2``, placed in the middle of the die. This is the north
reset's release to the dump chain's skid and merge registers in the north
strip. The path runs through six wire repeaters of about 90 ps,
and its launch register now comes at 537.8 ps behind a delay chain, while
the north strip's plain registers come sooner. We left it, since the cause
is the reset's wire across the die, which the clock cannot absorb.

The top run on the partition's fourth route views (``build/t9``, from
commit 70678c3, with the top's new placement and its own reset synchronizer
for the trigger intake) ran the same tree step at four threads. Its balance
settled in five passes, and its clock report reads::

  clk      top registers 8717,  507.8 to  582.6 ps, mean  532.6 ps
  clk      port registers 1690,  509.8 to  574.2 ps, mean  545.4 ps, -35.5 and +28.8 ps from it
  clk      through the hierarchy  501.4 to  582.6 ps, skew  81.2 ps

Setup met after its repair (+0.4 ps) with 1,411 hold buffers. Its global
route ended without overflow and kept the trunk off the lower layers::

  [INFO FLW-0946] clk trunk: placed 3193.2 um, routed 3196.0 um on M6-M7 (+0.1%) and 0.0 um below

Not checked
-----------

- No global route, detailed route or sign-off with these changes here. In
  the fourth route the routed arrivals came earlier than the tree step's
  estimate.
- The changed tree step at four threads on the placement of these trials.
  Four threads ran only in ``build/t9``, on its own placement.
- Hold after the repair ends 0.4 ps inside the 10 ps margin, as it does
  with the fourth route's tree.
