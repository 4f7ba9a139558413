Partition units
===============

The partition ``snapbuf_part`` registers its lane input and splits into a write
path and a read path. The write path stores samples and sends them to memory.
The read path computes the windows, reads them back and sends the dump. This
note fixes the signals between the two paths. Ports and packets are in the
interface note.

Write path
----------

``part_write_path`` holds these units.

- Ingest counts beats (0 to 63) and time steps (0 to 7) and writes each sample
  into the filling bank of staging. A bank is two ``sram_256x64``. Sample of
  time step ``s`` and local beamlet ``k`` goes to macro ``s mod 2`` at address
  ``4*k + s/2``, so one read of both macros at address ``4*k + m`` gives beat
  ``m`` of row ``k`` (the earlier sample in bits 63:0).
- Configuration keeps the geometry in force and the pending one, the window
  length, the epoch and the count of rings that have pushed a bank
  (``pushed_rings``), and passes coefficient packets and triggers on to the
  read path. Beat counting continues while the ring is stopped by a memory
  reset, so alignment is kept.
- Drain reads the full bank, row by row, into the write FIFO (``regfile_64x128``,
  written on ``clk`` and read on ``mem_clk``) and sends the bank's descriptor
  (absolute row, base, ring length, ``first_bank``) through a small crossing
  FIFO. ``first_bank`` marks the first bank that its ring pushed.
- The AXI write engine sends each row as one burst of four beats, collects the
  write responses, and reports progress to the read path.
- The clear controller runs the request and acknowledge that clear both sides
  of every crossing after either reset.

Read path
---------

``part_read_path`` holds these units.

- The window unit takes a trigger, latches the dump's settings, computes the 64
  start times with a pipelined 16x28 multiplier and a 48-bit subtractor, one a
  cycle, from the coefficient memory (``sram_64x28``), and classifies each
  window.
- The read engine walks the dump's chunks in order, checks each one against the
  write path's progress, issues the AXI reads and writes the returned beats
  into the return buffer (``regfile_128x128``, written on ``mem_clk`` and read
  on ``clk``).
- The arbiter holds reads back while a bank waits to be written.
- The realigner reads the return buffer and builds time-major beats, sends the
  header first, and frees each return buffer slot once it has passed its last
  sample.

Signals between the paths
-------------------------

Core domain, from the write path.

=====================  ======  ==========================================================================
Signal                 Width   Meaning
=====================  ======  ==========================================================================
``ring_running``       1       geometry and epoch have arrived, the ring is not stopped
``ring_base``          32      geometry in force in the ring
``ring_log2``          5       ring length in rows, as a power of two
``ring_restart``       1       a ring restart (epoch, geometry, dropped bank, restart after a clear), one cycle
``ring_pushed``        1       the ring in force has pushed a bank
``pushed_rings``       2       first banks pushed since the clear
``valid_from_row``     45      first row of the ring since its last restart
``next_time``          48      sample time of the time step being received
``window_length``      9       ``L`` of the last window packet
``trigger_valid``      1       a trigger transfer, one cycle
``trigger_time``       48      ``T``
``trigger_dm``         16      ``DM``
``coef_write``         1       a coefficient packet, one cycle
``coef_index``         6       local beamlet
``coef_value``         28      coefficient
``core_clear``         1       stop, end an open dump with flagged zeros, then hold core-side crossing state cleared
=====================  ======  ==========================================================================

Core domain, from the read path.

=====================  ======  ==========================================================================
Signal                 Width   Meaning
=====================  ======  ==========================================================================
``read_quiet``         1       no dump is open on the core side
=====================  ======  ==========================================================================

Memory domain, from the write path.

=====================  ======  ==========================================================================
Signal                 Width   Meaning
=====================  ======  ==========================================================================
``mem_draining``       1       issue no read, keep ``rready`` high and drop read data
``mem_clear``          1       hold memory-side crossing state cleared and issue nothing
``crossing_clear``     1       the clear is acknowledged, so the toggles to the core side may be cleared
``write_pending``      1       a full bank is waiting, or its write bursts are not all issued yet
``complete_row``       45      newest row whose 64 write responses have all returned
``complete_valid``     1       ``complete_row`` is meaningful (some bank of the ring counted by ``write_ring`` is done)
``issued_row``         45      newest row whose first write burst has been issued
``issued_valid``       1       ``issued_row`` is meaningful
``write_ring``         2       first banks taken since the clear
=====================  ======  ==========================================================================

Memory domain, from the read path.

=====================  ======  ==========================================================================
Signal                 Width   Meaning
=====================  ======  ==========================================================================
``read_idle``          1       no read burst is outstanding
=====================  ======  ==========================================================================

Clearing
--------

After a core reset the write path holds ``core_clear`` high. The memory side
raises ``mem_draining``, finishes the write burst it has started, collects the
outstanding write responses, waits for ``read_idle``, then raises ``mem_clear``
and acknowledges. The core side then drops the request and holds its write
pointers at zero. Once the memory side sees the request low and both write
pointers at zero, ``mem_clear`` and the acknowledge fall together, and
``core_clear`` falls once the core side has seen the acknowledge fall.

After a memory reset the memory side starts with ``mem_clear`` high and raises
``memory_restarted`` until it sees a request. The core side sees
``memory_restarted`` and raises ``core_clear``. The read path ends
any open dump with flagged zero beats and ``dump_last`` and raises
``read_quiet``. The same request and acknowledge then clear both sides, and the
ring restarts at the first bank boundary after the clear, unless an epoch
restarts it first.

The toggles that the memory side sends to the core side (the return buffer's
full toggles and the end of the walk) keep their values through a memory reset.
They are cleared only by ``crossing_clear``, which is the acknowledge, when the
core side has stopped reading them. Cleared by the reset itself, a pair of
toggles at one would look like a full slot to the core side in the cycles
before its own clear takes effect.

Return buffer
-------------

A read burst is one chunk of 16 samples (eight beats, two rows), aligned to 16
samples, so a chunk never crosses the ring's wrap. The return buffer holds 16
slots of eight entries. Slot ``(h, i)`` sits at entries ``64*h + 8*i`` to
``64*h + 8*i + 7`` and holds a chunk of beamlet ``i`` of the current group of
eight. Chunk rows of a dump are numbered across groups, and chunk row ``q``
uses half ``h = q mod 2``. Beamlet ``i`` of a group needs chunks
``S/16`` to ``(S + L - 1)/16``, where ``S`` is its start time.

The read engine issues chunk row by chunk row, skipping chunks that a beamlet
does not need. Within a row it issues the chunks in order of falling start
phase (start time mod 16, ties by rising lane), which is the order in which the
realigner frees their slots. A burst waits until its slot is free, which means
that no read into it is in flight and its full and free toggles are equal. The memory side marks a slot full, with one error bit per row of
the chunk, when the burst's last beat has been written or when the chunk is
flagged without a read. The core side frees it once the realigner has passed
the chunk's last sample. Full and free are toggles, one pair per slot, each
passed through a two-stage synchronizer, and the slot's data and error bits are
read only after its full toggle has been seen.

At most ``OUTSTANDING_READS`` bursts are outstanding. The return buffer limits
the beats in flight to 128 whatever the parameter.

Arbiter
-------

No read is taken from the read engine while ``write_pending`` is high. The
write path raises it as soon as a bank is full on the core side and drops it
once the bank's 64 write bursts have been issued. The arbiter holds the address
offered on AR and a spare behind it, so that ``arready`` reaches no further
than these two registers. Up to two reads taken before ``write_pending`` rose
may therefore still go out after it. They count among the outstanding reads, so
a bank still waits behind at most 128 beats of reads.
Reads issued after that are served after the writes, and their data follows
the write group on the bus.

Write path rules
----------------

- A geometry packet that takes effect at a bank boundary leaves the bank that
  has just filled in the old ring, with the old geometry. The new ring starts
  with the next bank.
- A geometry packet still pending when an epoch arrives takes effect with the
  epoch.
- An epoch or geometry packet that arrives during a clear takes effect at the
  first bank boundary after the clear. ``ring_running`` stays low until then,
  so a trigger in that gap gets a header-only dump. An epoch after the clear
  and before that boundary restarts the ring at once.
- ``issued_row`` and ``issued_valid`` follow the bank descriptor when the
  memory side takes it, 2 to 7 ``mem_clk`` cycles before the bank's first
  ``awvalid``, or earlier while the bank's first row waits for room in the
  write FIFO, which only W frees.
- ``pushed_rings`` counts the descriptors pushed with ``first_bank`` and
  ``write_ring`` those taken, and ``complete_valid`` falls when such a
  descriptor is taken. Both counts are zeroed within the clear handshake
  (``pushed_rings`` during ``core_clear``, ``write_ring`` by ``mem_clear`` or
  the memory reset), and no descriptor is pushed or taken in between, so they
  stay in step.
- The write FIFO's Gray pointers count whole rows, so the memory side never
  sees part of a row.
- The core side of the clear handshake trusts an acknowledge only after its
  request has been high for 15 ``clk`` cycles, which covers the round trip
  through both synchronizers while the ``mem_clk`` period is below 2.5 ``clk``
  periods (true in both modes).
- A bank is dropped, and the ring restarts, when the write data of earlier
  banks still to be sent on W is more than the 16 rows (64 beats) that the
  write FIFO holds as the bank fills. It is dropped when more than 67 beats
  remain in the cycle in which its last beat reaches the partition, and kept
  when at most 64 remain four ``clk`` cycles before that cycle. This does not
  happen at full input against the benchmark memory.

Read path rules
---------------

- When the trigger arrives, the window unit latches ``dump_ring`` as
  ``pushed_rings`` + 1 if the ring in force has pushed no bank yet, else as
  ``pushed_rings``.
- The memory side takes ``issued_row`` and ``complete_row`` as the dump ring's
  only while ``issued_valid`` is high and ``write_ring`` equals ``dump_ring``.
  Then the chunk is checked normally. Otherwise its rows count as not written,
  the overwrite checks do not apply, and the wait bound applies. So a trigger
  just after an epoch waits for the first bank of the new ring instead of
  being flagged.
- The window unit clears ``dump_replaced`` when a trigger arrives and sets it
  at every ring restart or core clear after that, a restart in the cycle of
  arrival included. Once it is set the realigner flags every sample it
  assembles, and up to two beats already assembled leave unchanged. The read
  engine sees it through a two-flop synchronizer, and from then on flags every
  later chunk without a read and every read that returns.
- The newest sample is ``next_time - 1``, and the oldest valid row is the
  later of ``valid_from_row`` and the newest row less ``2^log2`` plus one.
- Rows older than the ring's first row or overwritten are flagged one by one,
  and a chunk is read if either of its rows is usable. Unwritten, timed-out,
  replaced-ring and whole-window flags cover both rows.
- The overwrite check after the last beat compares the low 24 bits of the row
  threshold, which is exact while a dump lasts less than 2^24 rows.
- Bursts are always eight beats. ``OUTSTANDING_READS`` above 16 acts as 16,
  because the 16 slots bound the reads in flight.
- A coefficient write during the start-time computation parks its value in the
  start register of its beamlet and reaches the memory after the scan has read
  the old value. It never stalls, and the computation can stretch from about
  70 cycles to about 500 under the heaviest write traffic.
- Under ``core_clear`` the header waits for the start-time computation, so its
  status is final.
- ``dump_last`` waits for the memory side's done toggle, so a new trigger never
  finds the memory side still walking the previous dump.
- A read is taken only while ``write_pending`` is low, and an address already
  offered stays until it is taken.

Clock tree
----------

Each clock enters at the middle of the east edge. The tree builder puts the
clock gates on one tree of their own and the flops on another, and balances the
flops to the gated branches with delay buffers, so the deepest branch sets the
insertion delay of all. The flow shapes the tree around that.

- ``pre_cts.tcl`` takes the macro clock pins off, clones each clock gate that
  drives more than 64 flops, places every gate in the middle of its flops and
  gives it the ``ICGx2_ASAP7_75t_SL`` master. From about 130 flops a gate's
  subtree took three buffers instead of two.
- The builder uses ``BUFx12_ASAP7_75t_SL`` only, leaf clusters of at most 16
  sinks within 25 um.
- ``post_cts.tcl`` puts a ``BUFx16f_ASAP7_75t_SL`` beside each clock port,
  moves each flop that the builder left on a trunk net to the nearest leaf net
  below it, hangs every macro clock pin on a buffer of its own one level above
  the nearest flop's leaf, takes the builder's non-default rules off and
  stitches the scan chains.

A gated flop passes the port buffer, three buffers to its gate, the gate and
two buffers below it. An ungated flop passes four or five buffers and the delay
buffers that match it to the gated ones. We measured the stages with
``scripts/clock_tree_report.tcl`` on the tree step's database, one corner at a
time, with parasitics estimated from placement. The figures come from a trial
of the present flow from the floorplan of record through the tree step. A wire
delay runs from the driver's output to the load's input, and the level counts
nets from the port.

==========================================  ========  ========  ========
Item (ps)                                   SS        TT        FF
==========================================  ========  ========  ========
``BUFx16f_ASAP7_75t_SL`` at the port        20.8      15.3      12.5
``BUFx12_ASAP7_75t_SL``, mean               26.6      20.2      16.5
``BUFx12_ASAP7_75t_SL``, worst              38.3      28.3      22.5
``ICGx2_ASAP7_75t_SL``, mean                16.6      12.2      9.8
Port buffer to the roots, worst wire        13.4      13.2      13.2
Gate tree trunk (level 3), worst wire       18.2      18.3      18.8
Leaf wire to a flop, worst                  11.3      11.2      11.5
Mean ``clk`` arrival at the flops           216.7     170.8     145.9
``clk`` skew at the flops                   34.6      27.7      24.0
Mean ``mem_clk`` arrival at the flops       219.9     174.0     148.9
``mem_clk`` skew at the flops               34.2      30.7      30.3
==========================================  ========  ========  ========

The LVT tree of the second route measured 35.1 ps a buffer and 29.3 ps a gate
(``ICGx1_ASAP7_75t_R``) at SS on the same script, with a mean ``clk`` arrival
of 284.6 ps. Its port net took 31 ps (``clk``) and 37 ps (``mem_clk``) at SS,
since the SDC's driving cell (``BUFx4``) drove it across the block to the roots
of both trees.

Still open at the tree step of that trial:

- The mean arrival at SS was about 17 ps over the plan's 200 ps share. The
  specification's budget of 230 ps, derived from the measured stages, holds it.
- 28 clock pins are over 60 ps of slew at TT. The worst (85 ps) is the input of
  the write FIFO's macro clock buffer, which hangs up to 46 um of wire on a
  ``mem_clk`` trunk net. The other loads of the two ``mem_clk`` trunk nets that
  feed macro clock buffers see 65 to 69 ps. Moving that buffer to its feed
  branch moved the worst pin to the macro (88 ps), left 21 over and cost
  33 ps of setup, so it was not kept.

The routed fifth route settles both (sign-off run
``build/signoff/snapbuf_part_p9``, commit 8cdb0b8).

======================================  ========  ========  ========
Item (ps)                               SS        TT        FF
======================================  ========  ========  ========
Mean ``clk`` arrival at the flops       201.1     158.0     134.7
Mean ``mem_clk`` arrival at the flops   218.9     172.4     147.0
======================================  ========  ========  ========

The skew of either clock is at most 42.2 ps, and the worst clock pin slew at
TT is 42.0 ps against the 60 ps limit.

Scan order
----------

``flow/common/scan_stitch.tcl`` runs in ``post_cts.tcl``, before hold repair.
It walks each clock's tree depth first from the port. The flops of one net are
taken together, nearest first, and the clock cells below a net are visited
nearest first from the last flop, so a flop's scan input comes from a flop on
its own leaf net or a neighbouring one. A net with more than 64 flops, as
before the tree exists, is walked in horizontal bands. The walk is cut into
the clock's chains as before, and no chain ends on a synchronizer's first
stage.

We compared it with the band walk of all flops, on one placement and one tree
of the trial above. The flow's own repair after the tree reported:

====================================  ============  ============
Item                                  Band walk     Leaf order
====================================  ============  ============
Hops within one leaf net              2,172         7,566
Scan wire, Manhattan (um)             13,897        31,434
Hold endpoints before repair          5,036         933
Hold buffers added                    1,753         1,232
Hold slack after repair (ps)          +9.2          +9.0
Setup slack after repair (ps)         -40.8         -14.2
Global route overflow                 673           1,028
Global route wire (um)                397,871       408,833
====================================  ============  ============

The leaf clusters of the gated subtrees overlap, so the leaf order more than
doubles the scan wire. Global routing overflows with either order on this
placement. The tree and chains of the second route, repaired against the same
constraints, overflowed by 499, so the overflow does not come from the order.

Trunk layers
------------

The rule report counts as trunk every clock net with a buffer or clock gate
among its loads. It adds up the wire segments of each trunk net by layer and
leaves the vias out, so a via stack down to a cell's pin never counts. A wire
segment below M5 counts as pin access, not as a violation, when it lies inside
the box of one of the net's pins grown by 1 um on each side. The leaf nets,
which reach only flops and macros, are routed as signal nets and are left out.
In the third route 20.8 mm of their 22.0 mm lay on M2 to M4.

The third route's 490 trunk nets have 1,122.9 um of wire below M5. Of it,
673.2 um is pin access, and 449.7 um in 198 segments on 83 nets breaks the
rule. We compared each of these segments with the guides that its net had
from the route stage's global route.

==============================  =====  ========  ======  ======  ======  ======  ===========
Nets (lengths in um)            Nets   Segments  M2      M3      M4      Total   Under guide
==============================  =====  ========  ======  ======  ======  ======  ===========
Trees from the ports            16     91        3.5     141.4   143.1   288.0   278.5
Root nets below the gates       53     91        11.8    11.6    121.3   144.7   115.4
Gate outputs                    13     15        9.7     0.0     5.6     15.3    7.2
Port net                        1      1         0.0     0.0     1.6     1.6     0.9
Total                           83     198       25.0    153.0   271.6   449.7   402.0
==============================  =====  ========  ======  ======  ======  ======  ===========

"Under guide" is the length that lies under a guide of its own net on its own
layer. A root net below a gate runs from the root buffer of the gate's
subtree to its two branch buffers. Three ``mem_clk`` nets of 8 to 17 buffers
hold 272.5 um. The segments have these things in common.

- They follow the guides. 402.0 um lies under a guide on the same layer,
  since the global route put 416.1 um of guide below M5, beyond one gcell, on
  27 trunk nets, none of which reaches a register clock pin.
- They start at a pin. 312.9 um starts within 1 um of one of the net's pins,
  where the wire leaves along the low guide instead of rising.
- The 47.7 um outside a same-layer guide is the detailed router's own choice,
  mostly 1 to 2 um steps at a pin (36.5 um within 1 um of it).

The global router gives the clock nets that reach no register clock pin the
range M5 to M6 that ``pre_global_route.tcl`` sets. Its layer assignment takes
the nets in order of wire length per pin, so the signal nets come first and the
long trunk nets late. Where an edge of a net's path has no M5 or M6 track
left, it lowers that net's bottom layer for the rest of the net, and a lower
layer then costs fewer vias from the M1 pins. A global route of the tree
step's database with the flow's settings, before repair, gave the same
416.1 um. The clock-only detailed route of an earlier trial tree, noted here
before, ran its own global route of the clock nets, and that route put
426.1 um of trunk guide below M5 on 33 nets. 423.2 um of its 486.1 um of
violating wire lay under those guides, so that trial did not test guides on
M5 and M6.

``post_global_route.tcl`` therefore routes the trunk nets again once the
repair at global routing is done, alone and with M5 and M6 as the only layers,
so that the layer assignment has no lower layer to fall back to. Their new
guides replace the old, and every other net keeps its own. The repair still
times the trunk on the main route's guides. Run as part of the route stage
from the third route's tree, the repair ended as in the third route (setup
-60.6 ps at SS), and the trunk had 7,818.3 um of guide on M5 and M6 and 4.6 um
below, at the port buffers' pins.

The fourth route, made before the hook, repeats the pattern. 571.4 um of
its trunk wire breaks the rule in 237 segments, 504.1 um of it under guides of
the same layer, and its global route put 528.1 um of trunk guide below M5 on
36 nets. The hook on that global route leaves 3.2 um below M5.

We judged the change by a detailed route of the clock nets alone, every other
net taken out, on the third route's global route with the trunk routed again,
at two threads. It ended after six passes with one violation, a short to a
flop's pin whose net was taken out.

==============================  ==============  ====================
Trunk wire (um)                 Third route     Trunk routed again,
                                                clock nets alone
==============================  ==============  ====================
Trunk guide below M5            416.1           4.6
M2                              217.4           232.3
M3                              408.0           270.8
M4                              497.4           223.9
M5                              3,260.7         3,344.7
M6                              3,732.8         3,903.1
Pin access                      673.2           653.0
Breaking the rule               449.7           74.1
Violations                      198             94
==============================  ==============  ====================

Every one of the 94 segments left is shorter than 2 um, and 65.3 um of them
starts within 1 um of a pin. They are steps on M2 to M4 beside a buffer's or
gate's pin before the via stack rises, 18.9 um of them at the gates' outputs.

The fifth route is the first routed in full with the hook, which routed 484
trunk nets again with 7,557.6 um of guide on M5 and M6 and 3.2 um below. Its
rule report counts 73.6 um of trunk wire that breaks the rule, in 84 steps
of 0.03 to 2.3 um on M2 to M4 beside the pins of leaf buffers and flops,
and 657.2 um of pin access (run record Partition fifth route).

Still open or unchecked:

- The 84 steps stay violations by the count above.
- The detailed router weighs the guides only in its first three passes. Later
  passes repair violations without them, and the third route ran four such
  passes. A trunk net ripped up there can still leave M5 and M6, which a route
  of the clock nets alone cannot show.
- We did not route the clock nets alone on the third route's own guides. The
  trial tree's route of the clock nets alone on its low guides left 486.1 um,
  close to the full route's 449.7 um.
- The ECO stage routes the nets that it changes with the main route's
  settings.
