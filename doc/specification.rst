Specification
=============

The snapshot buffer keeps the most recent stretch of every beamlet of the
station beamformer in a ring in external memory, and dumps a dedispersed window
of all 512 beamlets when a trigger arrives. It is the top level ``snapbuf`` and
eight instances of the hardened partition ``snapbuf_part``. Each partition
serves 64 beamlets and one LPDDR5X x16 channel over AXI4.

The ports, packets, dump format, window rules and the outcome wherever two
requests meet are given in the Interface note. The signals between the two
paths of a partition, the clearing handshake and the return buffer layout are
given in the Partition units note. This specification gives the data flow, the
units, the rules that the two notes rest on, the floorplan, clocking and power,
and the sizes and margins derived from them.

Data flow
---------

The beamformer sends a 512-bit beat of eight 64-bit lanes on at most three core
cycles in four, with no backpressure. Lane ``j`` belongs to partition ``j``, so
every partition receives one sample per beat.

- The south strip registers the beamformer port, decodes configuration packets
  and sends each partition its lane as a lane transfer (sample, trigger or
  decoded configuration) northward through one register stage in each
  horizontal channel.
- In a partition, ingest writes each sample into the filling bank of staging.
  A bank holds one row of eight samples for each of the 64 beamlets. When a
  bank is full, the drain moves it row by row into the write FIFO, and the AXI
  write engine sends each row as one 4-beat burst on ``mem_clk``.
- On a trigger, the window unit computes the 64 start times, one a cycle, and
  classifies every window. The read engine reads the windows chunk by chunk in
  groups of eight beamlets into the return buffer. The realigner builds
  time-major beats, and the dump output sends each beat as two 256-bit
  transfers.
- Each column has a dump chain with one merge stage in the channel above each
  partition. The north strip merges the two columns onto ``dump_*``.

Units
-----

==========================  ===========  ===========================================================
Unit                        Clock        Function
==========================  ===========  ===========================================================
south strip                 ``clk``      port register, configuration decode, trigger insertion, lane bus start
lane stages                 ``clk``      one register stage per horizontal channel, northward
trigger intake              ``clk``      holding register for one waiting trigger, ``trig_ready``
dump chain stages           ``clk``      one merge stage above each partition, valid/ready with skid
north merge                 ``clk``      takes the two columns in turn, one beat each
ingest and configuration    ``clk``      beat and time-step counts, staging writes, geometry, epoch, ``pushed_rings``
drain                       ``clk``      full bank into the write FIFO, bank descriptor
AXI write engine            ``mem_clk``  AW and W, write responses, progress to the read path
clear controller            both         request and acknowledge after either reset
window unit                 ``clk``      settings latch, 16x28 multiplier, start times, classification
read engine and arbiter     ``mem_clk``  chunk walk, checks, AR issue, return buffer writes
realigner and dump output   ``clk``      header, time-major beats, flagged lanes, slot release
==========================  ===========  ===========================================================

The window unit's multiplier is proved, stage by stage, by ``tests/multiplier/run.sh`` in CI.
SAT proves each stage's lemma on the RTL with its flops cut, the second stage's through one
lemma per carry-save level, and z3 chains the stages into the product by integer arithmetic
modulo 2^44.

Clocks and crossings
--------------------

``clk`` runs at 1.1 GHz (0.909 ns) and ``mem_clk`` at 800 MHz (1.25 ns). They
are asynchronous. In the ``shift`` mode both run at 100 MHz with ``scan_en``
high. Scan chains stay within one clock domain.

- Each partition has six chains on ``clk`` of 1,053 or 1,054 flops and two on
  ``mem_clk`` of 1,089 or 1,090, stitched after the clock tree in clock leaf
  order. The longest shift takes 10.90 us at 100 MHz, and the scan shift
  simulation passes on all eight chains (run record Partition fifth route,
  commit 8cdb0b8).
- Every scan port meets a buffer of its own, which repair may not remove. An
  input's buffer stands at its pin and an output's at the chain's last flop.
- The top's eight chains, 64 to 71, are on ``clk``, since the top has no
  ``mem_clk`` flops. On the top's fifth route they hold 1,045 to 1,147
  flops, so the longest shift takes 11.47 us at 100 MHz (run record Top
  fifth route, commit f35fb50). That record lists no scan shift simulation
  of the layout.
- The top's chains walk the west and the east half through strips and
  channels and never cross a partition. Each chain's ports sit on the side
  edge beside its first and last flop. A partition's chain ports sit on its
  column's side edge, level with the channel or strip below it.
- After the tree each top chain keeps its flops, its first and its last, and
  is stitched again by clock leaf. The leaves follow a nearest-neighbour walk
  by their middles, and the flops of a leaf a walk from the one nearest the
  leaf before, so that a flop's scan input comes from its own leaf or the
  next. Of the 8,672 steps between flops, 987 then join two leaves,
  where the placement order joined two leaves in 5,354. On one placement the
  tree's hold repair then put 624 buffers on scan inputs, against 3,831 with
  the placement order (tree step trials of commit 20f8b59).

Every crossing of a partition is one of the following, and no multi-bit value
is sampled across the domains without a qualifier.

- The write FIFO and the return buffer are two-clock macros with pointers or
  slot toggles passed through two-stage synchronizers.
- The bank descriptor FIFO carries the absolute row, base, ring length and
  ``first_bank`` of each bank, so the memory side never reads core
  configuration.
- The dump settings are held in core registers and qualified by a toggle. The
  memory side reports the end of its walk by a toggle.
- The clear request and acknowledge, the memory side's stop status and
  ``dump_replaced`` are single bits through synchronizers. ``write_pending``
  is a ``mem_clk`` register built from the descriptor FIFO's synchronized
  write pointer, and has no crossing of its own.

Configuration and triggers
--------------------------

The south strip inserts every accepted trigger into the northward lane bus, in
the same pipeline as the configuration packets. A trigger accepted at the north
strip is carried south to the south strip first. Every partition therefore
sees configuration packets and triggers in one order, and a packet that
follows a trigger at the port can never reach a partition before that trigger.
Had the trigger been broadcast southward from the north strip, a window packet
leaving the south strip one cycle after the trigger left the north strip would
reach the southern partitions before the trigger and the northern ones after
it, and one dump would mix two window lengths.

The trigger is held in the north strip until no dump is in progress, as the
Interface note states. The trip south adds its channel stages to the trigger's
latency, which no requirement bounds.

Each partition latches, when the trigger reaches its window unit, the window
length, the ring geometry in force in the ring (not a pending geometry),
whether the ring runs, ``dump_ring``, the first valid row and the time of the
next sample. It does so also for a trigger that then waits for a clear or for
the previous dump to close. The window unit then scans the coefficient memory,
one beamlet a cycle, and computes each start time. The scan counts as running
from the trigger's arrival, including the wait of a trigger that arrives while
the ring runs.

- A coefficient packet for a beamlet that the scan has already read is written
  to the memory at once.
- A packet for a beamlet not yet read is parked in that beamlet's start
  register. When the scan reaches the beamlet it reads the old value, and the
  parked value is written to the memory after that read. A later packet for
  the same beamlet replaces the parked value.
- Packets never stall. Each one takes the memory port for a cycle, so the scan
  stretches from about 70 cycles to about 500 under the heaviest packet
  traffic.

The dump therefore uses exactly the coefficients in force at the trigger, and
the next dump uses the new ones.

Ordering over AXI
-----------------

Every transaction uses ID 0, so reads are returned in order and write responses
in order, but the memory may serve reads and writes in any order between them.
The message model checks the rules below, the ring count among them (see
Ordering models). They hold for each chunk of 16 samples (two rows) of a
beamlet, with ``R`` the ring length in rows.

- Each bank descriptor carries ``first_bank``, set on the first bank that its
  ring pushes. The core side counts the first banks it pushes in
  ``pushed_rings`` and the memory side those it takes in ``write_ring``, two
  bits each. When a trigger arrives, the window unit latches ``dump_ring`` as
  ``pushed_rings`` + 1 if the ring in force has pushed no bank yet, else as
  ``pushed_rings``.
- Write progress (``issued_row``, ``complete_row``) is the dump ring's only
  while ``issued_valid`` is high and ``write_ring`` equals ``dump_ring``.
  Without that match the chunk waits, because the dump's ring has not reached
  memory yet, and the overwrite tests below do not apply.
- A row is read only after its write response has returned
  (``complete_row``), never on the strength of its burst having been issued.
- Before issue, a row whose slot the dump's ring has issued again
  (``issued_row >= row + R``) is flagged. A chunk whose two rows are both
  flagged is not read, and its slot is marked full with both error bits.
- After the last read beat returns, the same test is made again, since a write
  issued after the read may have been served before it.
- The window unit clears ``dump_replaced`` when a trigger arrives and sets it
  at every ring restart (epoch, geometry, dropped bank, restart after a clear)
  and every core clear after that, a restart in the cycle of arrival included.
  Once it is set, the core side flags every sample of the open dump not yet
  sent. It keeps taking the return buffer slots in order while it does, so
  that the memory side can end its walk.
- The memory side sees ``dump_replaced`` through a two-flop synchronizer.
  From then on every later chunk of the dump is flagged without a read, and so
  is every read that returns.
- The next trigger is taken only after the memory side has reported the end of
  the previous walk.
- The wait bound counts ``mem_clk`` cycles in which a chunk waits and no bank
  reaches memory, and is 4096. Once it has run out, every later chunk that is
  not written yet is flagged without a wait.

Two bits of ring count suffice. The descriptor FIFO holds two descriptors, so
while the dump's ring is in force ``dump_ring - write_ring`` is 0 to 3 modulo
4, and 0 means the match. A later ring needs a whole bank, at least 512 ``clk``
cycles, before its first descriptor is pushed, while ``dump_replaced`` reaches
the memory side within three ``mem_clk`` cycles. So ``write_ring`` cannot come
round to ``dump_ring`` before the memory side knows that the dump's ring was
replaced, whatever the number and spacing of epochs, geometry restarts,
dropped banks, memory stalls and memory resets before or during the dump. In
the message model two bits hold through two restarts around a trigger, and one
bit lets a later ring's rows out as the dump's (runs ``two_restarts`` and
``one_bit_ring_count``).

We count first banks, not ring starts. Four ring starts without a bank
reaching memory bring a count of starts back to the value of a ring still in
memory, and that ring's rows then go out unflagged (run ``count_ring_starts``).

The ring count alone does not keep stale rows out of a dump, even with a
single restart. When a trigger arrives before its ring has pushed a bank and
a bank is then dropped, the next ring's first bank takes the count that the
trigger predicted, and its progress passes for the dump's (run
``no_replaced_flags``). The two flag rules on ``dump_replaced`` close that
case.

- Either rule alone is enough in the message model (runs
  ``core_flags_alone`` and ``memory_flags_alone``).
- The memory rule alone is enough only because ``dump_replaced`` reaches the
  memory side before the later ring's first bank (run
  ``replaced_crosses_late``).

We keep both, the core rule because it gives the outcome that the Interface
note states and the memory rule because it stops reads into a ring that has
been replaced.

Resets and clearing
-------------------

Both resets are asynchronous at the pins, and both the assertion and the
release of each pass a two-stage synchronizer, ``reset_sync``, in each
partition. The top synchronizes the core reset three times, once for each
strip and once for the trigger intake beside its pins, since ``trig_ready`` is
masked by the reset in the cycle it asserts. The three may release a cycle
apart. Nothing is in flight between them then, because the intake forwards a
trigger only once every partition reports ready after its clear. Every flop
has a synchronous reset or none. Each reset must be held low for at least 8
cycles of its own clock with that clock running. The synchronizer needs two of
them to pass the assertion, the synchronous reset needs one edge to act, and
the remaining five are margin. Nothing in the
clearing depends on the length beyond that, because the handshake that clears
the crossings continues after the release. The cycles in which each port is
held quiet are given in the Interface note, section Resets.

A core reset alone does the following.

- Every core-side control register is reset, except the write pointers of the
  write FIFO and of the descriptor FIFO, because the memory side still reads
  the rows already committed. Ingest stops until a geometry and then an epoch
  packet arrive, and ``trig_ready`` is low until the clearing is done.
- An open dump is lost without ``dump_last``, and the dump port is idle while
  ``rst_n`` is low.
- The memory side raises ``mem_draining``. It issues no new write address and
  no read, sends the data of every write address already offered, collects
  every write response, and drops read data until no read is outstanding.
  Then it raises ``mem_clear`` and acknowledges.

A memory reset alone does the following.

- The AXI engines and their outstanding counts are reset, and so are the
  memory controller's queues, so transfers in flight are lost. The memory
  keeps its contents, so a slot whose row never arrived still holds an older
  row, and the rows lost must be flagged rather than read.
- The memory side raises ``memory_restarted`` and holds ``mem_clear`` until
  the handshake ends. The core side sees ``memory_restarted``, ends an open
  dump with flagged zero beats and ``dump_last``, and requests the same clear.
  The request is dropped only once the dump has closed, so a dump held at the
  output also holds back the clear and the restart of the ring.
- The partitions keep counting beats. At the first bank boundary after the
  handshake the bank just filled is dropped and the ring restarts, its first
  valid row being the first row of the bank that starts filling, unless an
  epoch has restarted it first. Rows from before the reset, and rows that
  could not reach memory, are never read again.
- The ring is stopped from the clear until that restart. A partition opens a
  dump only once the clear has ended (``part_ready`` high), and a trigger that
  arrives while the ring is stopped is answered with the header alone.
- A trigger that reaches the window unit during the clear waits there and
  opens its dump when the clear ends, with the settings latched at its
  arrival. The top forwards a trigger only while every partition is ready,
  but a memory reset can start a clear while the trigger travels south.

The handshake is the one of the Partition units note, with these rules.

- The core side raises its request at a core reset, or when it sees
  ``memory_restarted`` while not requesting. It trusts an acknowledge only
  after a dwell longer than a round trip through both synchronizers, and only
  while no dump is open. It then drops the request and holds its write
  pointers at zero. The memory side leaves the cleared state once it sees the
  request low and both write pointers at zero, and drops ``mem_clear`` and the
  acknowledge together.
- The core side resumes on the fall of the acknowledge alone. A memory reset
  during the handshake drops the acknowledge and raises
  ``memory_restarted``, so the core side resumes, sees the memory side
  stopped, and starts the handshake again. Waiting for the stop status to fall
  as well deadlocks in this case (found by the message model).
- The core side never reads ``mem_clear``. Its stop status is
  ``memory_restarted``, which falls as soon as the memory side sees the
  request, before the acknowledge rises. A stale stop status after the
  acknowledge has fallen therefore cannot occur, and the plan's rule that
  ``mem_clear`` falls two cycles ahead of the acknowledge is not needed.
- The clear empties the memory side's progress (``issued_valid`` and
  ``complete_valid``) and zeroes both ring counts, ``pushed_rings`` during
  ``core_clear`` and ``write_ring`` by ``mem_clear`` or the memory reset. No
  descriptor is pushed or taken in between, so the two counts stay in step.
  Run ``clear_keeps_progress`` keeps both the progress and ``write_ring``
  through the clear and fails on the model's check that every descriptor
  taken carries the memory side's own count.
- The write pointers of the write FIFO and of the descriptor FIFO, the return
  buffer's full toggles and the walk's done toggle are cleared only inside
  the handshake (``crossing_clear``). The read pointers, the free and start
  toggles and the synchronizer flops are also reset by the reset of their
  own domain, against the model's rule that crossing state is cleared only
  inside the handshake.

A trigger taken after either reset, before the first bank of the new ring
has reached memory, finds ``write_ring`` behind ``dump_ring`` and waits for
that bank like any row not yet written, and its rows are flagged only once the
wait bound runs out. Rows not yet written are always waited for, so a reset
does not change the outcome.

Both resets together behave as a core reset followed by a memory reset, with
one handshake for both.

Reset tests
~~~~~~~~~~~

Every reset in the benches lasts exactly the minimum of 8 cycles of its own
clock, the power-up reset included. Both resets are low from the start of a
run and each is released after its own 8 edges, except in ``core_reset``,
which holds the core reset 40 cycles longer so that the memory side leaves
reset first, in ``mem_reset``, which holds the memory reset 40 cycles longer,
and in ``workload`` and ``deadline``, which keep the release of their first
benches (17 ``clk`` and 12 ``mem_clk`` edges) because their figures are
recorded and the phase of ``mem_clk`` against the beat stream moves the dump
time by 2%.

The runs below are the sign-off runs unless the table says otherwise. The
partition runs ``extremes``, ``restart``, ``core_reset``, ``both_resets`` and
``errors`` meet the reordering memory of the bench (reads served ahead of
older writes, write responses held back), while the top bench keeps the
benchmark memory in them to stay within its run time. ``mem_reset`` keeps the
benchmark memory at both levels, because its held dump must begin the flush with a beat that
needs no read, which only the benchmark memory's timing gives. We read the
outcomes in these logs.

=======================================================  ========  =====================================
Log                                                      Commit    Outcome
=======================================================  ========  =====================================
``tb/run.sh``, ``build/ha11/bench``                      1ceae1e   24 of 24 runs pass
``tb/run.sh``, ``build/s19/bench``                       a537c56   24 of 24 runs pass
``trigger_race`` in both benches, ``build/ha11/bench``   1ceae1e   passes at both levels
``tests/power_up/run.sh``, ``build/ha11/power_up``       1ceae1e   36 of 36 runs pass
CI run, ``build/ha11/ci_c8e088c``                        c8e088c   13 of 13 steps pass
gate-level check of ``build/signoff/snapbuf_part_p9``    094e601   every run passes from four starts
gate-level check of ``build/signoff/snapbuf_t11``        6d10b72   every run passes from four starts
=======================================================  ========  =====================================

The gate-level check of sign-off runs every sign-off run on the synthesized
and the final netlist from three random register states and from all ones.
Both checks above ran with the benches before 12e0c84, whose power-up held
both resets for 17 ``clk`` and 12 ``mem_clk`` edges, and the run of the top
read the RTL of 6d10b72, before the window unit's changes of 010b81c and
37f845c. The dump counts below are those of the top bench, in which each dump
covers all eight partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 14 42 24

   * - Case
     - Run
     - What the run does
     - Outcome
   * - Core reset alone, mid-traffic
     - ``core_reset``
     - Resets 1,000 to 1,500 cycles into a dump and, after a geometry
       restart, 100 to 600 cycles into traffic without one (review row N6).
       Each time the ring is restarted and a dump checked.
     - passes at both levels, 6 dumps, no sample flagged
   * - Memory reset alone, mid-traffic
     - ``mem_reset``
     - Resets during a dump, during a dump held at the output, at a random
       cycle with a window across the reset, at a bank start after geometry
       restarts (review row N6), and while a lane waits on a slot (review
       row N5).
     - passes at both levels, 9 dumps, every flagged sample expected by the
       bench
   * - Access in the first cycle after a core reset
     - ``core_reset``, ``both_resets``, ``reset_sweep``
     - A beat in the first ``clk`` cycle after ``rst_n`` rises, and at the
       top a trigger offered in that cycle, which is answered with the
       header alone. The partition bench sends its trigger once
       ``part_ready`` is high, as the top does.
     - passes at both levels
   * - Epoch before any geometry
     - ``basic``, ``core_reset``
     - An epoch packet with no geometry packet since the last core reset,
       after power-up in ``basic`` and after the first core reset in
       ``core_reset``. Two banks of beats follow in ``basic`` and one in
       ``core_reset``, then a trigger, which is answered with the header
       alone.
     - passes at both levels at a537c56 (``build/s19/bench``)
   * - Access in the first cycle after a memory reset
     - ``mem_reset``
     - A trigger in the first ``clk`` cycle after ``mem_rst_n`` rises, while
       beats go on. It is taken once the clear has ended and answered with
       the header alone. The bench memory is ready on every channel from the
       first ``mem_clk`` cycle after the release.
     - passes at both levels
   * - Both resets together
     - ``both_resets``, ``reset_sweep``
     - Both at once during a dump, then both at each of eight successive
       cycles after a bank end, and both at each cycle of the dump's
       crossings below.
     - passes at both levels, 3 and 40 dumps, no sample flagged
   * - Minimum length from a random start state
     - every run, ``tests/power_up/run.sh``
     - Power-up with both resets at their minimum, released together, memory
       side first (``core_reset``) or core side first (``mem_reset``). The
       script runs each partition run from two random register states and
       from all ones.
     - 36 of 36 pass, partition RTL only. The top starts from random states
       only in the gate-level check.
   * - Each cycle of the bank's crossing
     - ``reset_sweep``
     - Core reset, memory reset and both, each at 6 to 13 ``clk`` cycles
       after a bank ends, which moves the reset one cycle at a time across
       the crossing of the bank's descriptor and first write.
     - passes at both levels, 40 dumps, no sample flagged
   * - Each cycle of a dump's crossings
     - ``reset_sweep``, partition bench
     - Core reset, memory reset and both at each cycle from one before to
       three after the dump's start toggle, its first full toggle, its first
       free toggle and the walk's done toggle move (80, 418, 518 and 2,026
       cycles after the trigger), 60 dumps, each followed by a checked dump.
     - passes
   * - Each cycle of the clear handshake
     - ``reset_sweep``, partition bench
     - A second reset at each cycle from two before the first's release until
       ``part_ready`` rises again: a memory reset after a core reset (29
       pairs), a core reset after a memory reset (23) and a memory reset
       after a memory reset (23). Each pair must end with ``part_ready`` high
       within 5,000 cycles, and a dump is checked after each kind.
     - passes
   * - Memory reset around a trigger
     - ``reset_sweep``, and ``trigger_race`` (not a sign-off run)
     - A memory reset from 12 cycles before to 23 cycles after a trigger is
       taken, one cycle apart, in the partition's ``reset_sweep`` and in
       ``trigger_race`` at both levels (36 dumps). The top's ``reset_sweep``
       takes five of these points, from 6 cycles before the trigger
       handshake to 8 after it.
     - passes at both levels since the window unit keeps a trigger that
       arrives during the clear (review row N11). On the window unit before
       that change ``reset_sweep`` fails at both levels (``dump not finished
       within 20000 cycles``, ``build/ha11/bad_nofix``)

The toggle times were read once with a probe of the RTL and stand in the
bench as offsets from the trigger or from the returned bursts, since a bench
may not look inside the design. The dump and handshake sweeps run in the
partition bench alone, because every crossing lies inside the partition and
the top bench has no run time left for them. With them and the trigger sweep
the partition's ``reset_sweep`` takes 2.4 s of the 5.8 s that its twelve
runs take one after another at 1ceae1e (``build/ha11/part_sequential.txt``).
The top's twelve runs take 24.8 s that way (``build/ha11/top_sequential.txt``),
and 41.4 s in the bench check of the CI run of c8e088c, beside the CI's
other steps, against the 40 s that sign-off asks of all runs together.

We saw the new sweeps fail on bad inputs. The clear controller as it was
before the message model's finding (no new request while the pointers are
held) fails the handshake sweep with ``input not ready within 5000 cycles
after reset`` and passes ``core_reset``, ``mem_reset`` and ``both_resets``. A
bench that does not tell the checker of the sweep's memory resets fails the
dump sweep at its first memory reset. Seven changes that drop the clear from
the crossing synchronizers' resets, clear the done toggle at a memory reset or
remove the acknowledge dwell pass every reset run, so those parts are either
redundant or not reached by any test.

Return buffer
-------------

The return buffer holds 128 entries of 128 bits in 16 slots of eight entries,
two chunk rows of the eight beamlets of a group. Its use is given in the
Partition units note.

- Every read burst is 8 beats (one chunk of 16 samples) whatever
  ``OUTSTANDING_READS`` is. The parameter only bounds the bursts in flight, and
  the 16 slots bound them too, so the read beats in flight never exceed 128.
- A slot is reserved when its burst is issued and released by the realigner
  when it has passed the chunk's last sample. ``rready`` therefore stays high.
- The read engine walks the chunk rows in order and, within a row, the lanes
  in order of falling start phase (start time mod 16, ties by rising lane),
  skipping chunks that a lane does not need. That is the order in which the
  realigner frees the slots. A chunk waits at the head of the walk until its slot is
  free, so no later chunk overtakes it.
- At any output offset a group needs at most two adjacent chunk rows, so the
  in-order walk over two rows of slots never deadlocks. A 16-beat burst would
  leave one chunk row of slots, and an unaligned group deadlocks
  (run ``bursts_16_one_row``).

Derived sizes and margins
-------------------------

Rates and deadlines
~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================================
Figure                                 Derivation
=====================================  ==========================================================
Bank fill                              64 beamlets x 8 time steps = 512 beats, at 3 in 4 cycles 683 core cycles
Bank drain                             64 rows x 4 beats = 256 beats of 128 bits
Write share                            683 core cycles = 497 mem cycles, so 256 / 497 = 52% of the bus
Drain deadline                         a bank must reach memory before the other bank is full, 683 core cycles
Worst wait of a bank                   80 latency + 128 read beats + 8 turnaround + 256 write beats = 472 mem cycles
Margin                                 472 + about 4 of crossing = 476 mem cycles, under 497
=====================================  ==========================================================

The worst wait holds because ``write_pending`` rises as soon as a bank is full
and no read is taken while it is high. The two reads that the arbiter may still
hold count as outstanding, so a bank waits behind at most the 128 read beats
already in flight.

Dump time
~~~~~~~~~

We derive the dump time from a beat-level model of one partition
(``model/dump_time.py``). It has the bench's memory (one beat per memory cycle,
80 cycles of latency, 8 cycles per turnaround, AW and AR in one in-order queue
of 32), a bank every 683 core cycles at a random phase, the read engine's
chunk walk with the 16 slots reserved at issue, toggles seen after
three edges of the receiving clock, and a realigner that takes at most one beat
per 4 core cycles. The dump time counts from the trigger to the last data beat,
with 80 core cycles allowed for the start times.

::

   $ python3 model/dump_time.py
   window 256, 8 runs, seed 1, 128 return buffer entries, read beats per dump 8680 (first run)
   outstanding         min       mean        max bank to memory
   8                 44715      45819      47092            556
   16                44109      45215      46284            620
   32                44109      45215      46284            620
   dump limit 48000 core cycles, bank to memory limit 683 core cycles

The dump of unaligned windows takes about 45,000 core cycles, within 48,000 by
a small margin. The earlier estimate of about 32,000 does not hold for
unaligned windows. At every output offset a group needs two adjacent chunk
rows, so the two rows of slots leave no room to fetch ahead, and each chunk row
exposes the full read latency. Windows that all start on a chunk boundary
(``--aligned``) take about 30,400 core cycles, and a return buffer of four
chunk rows (``--halves 4``, 256 entries) takes about 26,000. Above 8,
``OUTSTANDING_READS`` changes nothing, because the slots bound the reads in
flight.

The top bench's workload run (``+test=workload``) measures 39,545 core cycles
from the trigger handshake to the last data beat of the last partition, with
256-sample windows at random start phases and full input. The model walks each
chunk row by lane, while the RTL issues each row in order of falling start
phase (see Return buffer), which is the order in which the realigner frees the
slots. Fewer chunks then wait behind a slot that is still held, and we take
this difference as the reason that the measured figure lies under the model's.
The model has not been changed to the RTL's order, so it stays a pessimistic
estimate.

The sign-off benches run the value 16 alone, because they may not override
parameters. The read path's unit test (``tests/unit/run_read.sh``) runs 8 and
32 as well.

Latencies
~~~~~~~~~

The beamformer port to the staging write of the farthest partition takes 8
core cycles, against 9 allowed: port register, decode, three channel stages,
partition input register, ingest, macro write. The fixed timestamp offset of
the dump header rests on this bound.

Floorplan
---------

The outline is 305.856 um by 603.648 um, 1.974 times as tall as wide. The
partitions sit in two columns of four, ``u_part0`` at the southwest and
numbered row-major. The west column is placed R0 and the east column MY, so
every memory port lies on the die edge.

- Channels between partitions are at most 12 um wide. They hold the lane bus
  register stages and the dump chain merge stages.
- The south strip holds the port registers and the decoder, the north strip
  the trigger intake and the north merge.
- Top-level buses cross the partitions on M7.
- Partition origins keep the horizontal tracks (M4, M6 and the reserved M6
  phase) on the top's grid. North and south partition pins are on M5 alone,
  and the east column's origin is chosen so that its M5 tracks match. The top
  does not route to M1 or M3 of the east column.

=================  =====  ===================================================
Edge               Layer  Pins
=================  =====  ===================================================
West (outer, R0)   M4     ``axi_*``
South              M5     lane input
North              M5     dump output
East (inner, R0)   M4     clocks, resets, scan, ``part_id``, ``part_ready``
=================  =====  ===================================================

At the top, ``bf_*`` pins sit on M5 along the south edge under the column of
their lane. ``dump_*`` pins are grouped on M5 at the middle of the north edge
where the two column chains meet, with the ``trig_*`` pins beside them to the
west. Each ``axi<p>_*`` group is on M4 on the outer edge beside its
partition. The clocks, the resets and ``scan_en`` are on M4 at the south end
of the west edge. The Integration notes give the positions.

- A partition's ``scan_in`` and ``scan_out`` pins sit on its column's side
  edge, level with the channel or strip below it. A chain net then runs at
  most half a partition down the centre channel. On the south edge under the
  centre channel, the 128 chain nets and their repeaters ran the channel's
  whole length.
- M6 is blocked over each partition on its outline, in place of the
  abstract's M6 obstruction, so that M7 over the partitions stays open for
  the buses that cross them.
- A net from one horizontal channel to the next crosses the partition row
  between them on M7. Repair puts the repeaters of such a net over the
  partition, and legalization moved them sideways into the centre channel,
  where the route followed them and came back along the channel's edge.
  After placement and again after the tree, the flow moves every repeater of
  a single chain that crosses one row within 40 um of straight to the ends
  of its crossing, the first half beside the driver and the rest beside the
  loads. Buffer trees stay where repair put them.

Partition size
~~~~~~~~~~~~~~

21,000 cells of about 0.13 um2 is 2,730 um2, and the nine macros (four
``fakeram_256x64``, two ``fakeregfile_64x64``, two ``fakeregfile_128x64``, one
``fakeram7_64x28``) are 3,930 um2. At 54% utilization the partition is about
12,300 um2, about 114 um by 108 um. Two columns and one channel give 240 um of
width, and four rows, three channels and two strips give 508 um of height.

The first synthesis replaced the estimate. At ``OUTSTANDING_READS`` 16 the
partition has 37,953 cells, about 1.8 times the estimate, and 8 or 32 move the
count by less than 1% (run record Cell counts and the outstanding reads). We
keep 16. The partition outline follows the synthesized area at 54% (run
record Partition outline from the synthesized area). The partition's fifth
route (commit 8cdb0b8) synthesizes to 38,220 cells, and its outline is
139.968 um by 131.760 um (sign-off run ``build/signoff/snapbuf_part_p9``).

The top outline is built from that outline. The table gives the placement of
the top's fifth route (commit f35fb50).

=======================  ============  ===========================================
Part                     Size (um)     Contents
=======================  ============  ===========================================
west margin              6.912         west edge pins
partition column         139.968       ``u_part0``, 2, 4, 6 at x = 6.912
centre channel           11.880        trigger stages, clock trunk
partition column         139.968       ``u_part1``, 3, 5, 7 (MY) from x = 158.760
east margin              7.128         east edge pins
south strip              19.968        port registers, decoder
four partition rows      4 x 131.760   rows at y = 19.968, 163.584, 307.200, 450.816
three row channels       3 x 11.856    lane and dump chain stages, clock branches
north strip              21.072        trigger intake, north merge
=======================  ============  ===========================================

Inside a partition the staging macros lie along the south, the write FIFO,
return buffer and AXI engines at the outer edge, the realigner and the dump
pins at the north, and the coefficient macro near the trigger logic. Macro pins
face the standard cells.

- The two halves of the write FIFO and of the return buffer face each other
  across a 17.28 um channel under a soft placement blockage, which keeps room
  for the hold buffers of their inputs.
- The ``axi_*`` pins take the west edge above the return buffer, so that no
  pin stands beside a macro.

Clocking
--------

Both clocks enter at the southwest corner. Each runs east along the south
strip to the central channel and north to the middle of the die, and then
through a balanced H-tree in the central and horizontal channels to a clock pin
at the middle of each partition's inner edge.

=============================  ================================================
Budget                         Value
=============================  ================================================
Insertion delay, per domain    at most 600 ps through the hierarchy
Top trunk                      at most 345 ps, SLVT repeaters
Partition tree                 at most 230 ps, SLVT buffers and gates
Skew, per domain               at most 100 ps through the hierarchy
Trunk layers                   M6 and M7 in the top, M5 and M6 in partitions
=============================  ================================================

The shares follow measured stages at SS. The trunk's SLVT repeaters take
185 ps and its wire 151 ps at the top's tree step, with the wire figures of
the third routed top's extracted trunk. The partition's SLVT tree gives a mean
arrival of 206.5 ps on ``clk`` and 222.8 ps on ``mem_clk`` with 45.3 ps of
skew at sign-off on its third route. A partition's latest flop then stands
about 570 ps from the clock port. The routed trunk came out 20 to 28 ps
longer than this estimate on the third routed top, so the budget left no
more than a few picoseconds.

The fifth routes hold it. Flat timing of both final netlists gives these
late arrivals, with the 5% derate, at the slow and the fast corner
(``scripts/flat_timing.tcl`` of commit cc346d4 on the sign-off runs
``build/signoff/snapbuf_t9`` and ``build/signoff/snapbuf_part_p9``, logs in
``build/hc10``). The partition's own means come from its sign-off run.

====================================================  ================  ================
Item (ps)                                             SS                FF
====================================================  ================  ================
Top trunk, ``clk`` at a partition's port buffer       268.0 to 276.6    202.8 to 210.0
Top trunk, ``mem_clk`` at a partition's port buffer   244.7 to 268.2    181.2 to 202.2
Partition tree, mean ``clk`` arrival after its pin    201.1             134.7
Partition tree, mean ``mem_clk`` arrival              218.9             147.0
``clk`` insertion and skew through the hierarchy      524.8, 96.5       388.1, 88.8
``mem_clk`` insertion and skew                        515.2, 69.3       370.4, 52.9
====================================================  ================  ================

The latest ``clk`` sink is a top register of the dump chain
(``chain_data[1681]``), and the latest ``mem_clk`` sink a return buffer
macro of ``u_part2`` at SS.

Port budgets count from the mean clock arrival at the port registers, and
ASAP7 allows those registers about 30 ps from that mean. The port registers of
the south and north strips therefore hang on balanced branches of their own,
matched to the partitions' flops.

A memory channel's port registers lie inside its partition, where the top
cannot see them through the partition's timing model. The top counts the
channel's 500 ps budget each way from the clock at the partition's
``mem_clk`` pin, so the partition's tree counts against the channel at the
top. The partition derives its own channel budgets from the top's, with
``L`` the mean ``mem_clk`` arrival at its registers, measured on the built
tree at each corner.

=====================  ====================  =====================================
Partition port         Limit                 Derivation
=====================  ====================  =====================================
AXI output, maximum    500 ps + ``L`` + 30   the top's budget, the partition's tree and the top's port buffer
AXI output, minimum    0                     the top's minimum, met by the tree's own delay
AXI input, maximum     500 ps - ``L`` + 30   the top's budget and port buffer, less the partition's tree
AXI input, minimum     ``-L``                data may change at the pin as the clock enters the partition
=====================  ====================  =====================================

The 30 ps stands for the top's port buffer, 23 ps on the outputs and 24 ps on
the inputs of the third routed top. The inputs' negative minimum puts the
channel's hold buffers in the partition, beside its AXI pins, and the HB
delay cells serve there. With the two corners of the flow loaded, the
maximum budgets take the corner that makes them tighter and the inputs'
minimum takes the fast corner, where hold binds. The partition's sign-off
configuration holds the inputs' maximum to at least 250 ps.

The tree step builds these hold buffers itself before the generic hold
repair runs. Each AXI input gets a chain of ``HB4xp67`` delay cells beside
its pin, as many as its hold slack at FF asks for, counted at 48 ps a cell,
but no more than its setup slack at SS allows at 116 ps a cell. The repair
may not add to the chain's nets. Left to itself, the repair inserted a cell
at the port and another behind the input buffer in each pass, and on one
build it stacked six cells on ``axi_rdata[18]`` and missed setup by 113 ps.
The ready and valid inputs also feed logic with little setup slack, so their
chains stop short and the repair places the rest of their hold delay inside
that logic.

Scan ports carry data only in the ``shift`` mode. In functional mode
``scan_en`` is low, so every SI pin is deselected and ``scan_in`` reaches
nothing that is used, and ``scan_out`` is read only by test equipment in the
``shift`` mode. Both levels therefore hold the scan ports' setup to the shift
period in functional mode, 10 ``clk`` or 8 ``mem_clk`` cycles, and keep their
hold checks at the launch edge. The benches assert that ``scan_en`` stays low
through every functional test.

In the top the flow places the trunk before the tree builder runs.

- SLVT ``BUFx12f`` repeaters at most 150 um apart carry each clock from its
  port to the die's middle, and an H-tree halves the rows down to one buffer
  a row, which drives the clock pins of that row's two partitions.
- ``clk`` branches from the H-tree's inner nodes to the south strip, the
  north strip and each horizontal channel, and ends there in taps at the
  quarter points of the columns. Each top register hangs on its nearest tap,
  a strip's registers on taps of their own strip. The clock gates of a tap
  hang on a second tap beside it, so that a gated register sits as few
  levels below the branch as an ungated one.
- The tree builder grows one tree below each tap and each clock gate. Chains
  of delay buffers ahead of them then bring the top's registers to the
  middle of the partition's own range of arrivals after its ``clk`` pin.
  Each chain is sized from its own measured buffer delay, and the balance
  ends when no chain changes, after at most eight passes.
- Trunk and branch buffers and their nets are kept from later repair.
- Global routing takes the trunk and branch nets alone first, each of them
  on M6 and M7, and keeps one track for each of their runs while it routes
  the other nets. The trunk nets keep the guides of that first route.

The partition's range comes from its slow Liberty view, which the tree step
reads. The view gives the earliest and the latest arrival at the partition's
registers after each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``). The clock report adds that range to the earliest
and the latest partition pin for its estimate through the hierarchy. The
earliest arrival is an early one, with the derate of 0.95 where the latest
has 1.05, so the estimate's range is about 10% of the earliest arrival
wider than that of the late arrivals that sign-off compares. The views of
the partition's second route give 204.6 to 275.0 ps on ``clk`` and 195.5 to
292.2 ps on ``mem_clk``, which puts the top's registers 239.8 ps after the
mean ``clk`` pin, where the figure typed in before was the sign-off mean of
268 ps.

The table gives the ``clk`` trunk stage by stage at SS, from the port to the
latest partition pin (``u_part5``). Each row holds the wire delay into the
buffer and the buffer's own delay. The routed figures are the third routed
top's with LVT repeaters, read from its sign-off SPEF. The estimate is the
tree step's clock report with SLVT repeaters and the clock wire at 15.3 ohm
and 0.175 fF per um, the median of that SPEF's trunk nets per um of placed
distance (tree step of the trial in ``build/h3a/cal``, with the flow of commit
16bdb2a).

===================================  =========  ================  ================
Stage (ps at SS)                     Distance   Routed, LVT       Estimate, SLVT
===================================  =========  ================  ================
Port buffer                          0          4.1 + 22.6        4.5 + 21.7
First repeater, south strip          148 um     15.3 + 28.9       29.4 + 29.8
Second repeater, central channel     150 um     43.6 + 39.8       30.0 + 30.0
Third repeater, H-tree root          147 um     41.9 + 46.8       34.0 + 38.2
First H-tree level                   145 um     62.6 + 50.3       41.6 + 34.9
Row buffer                           72 um      15.5 + 40.4       11.3 + 30.7
Partition pin                        8 um       3.7               4.3
Total                                670 um     415.7             340.5
===================================  =========  ================  ================

On one placement with the M6 table's wire, SLVT took the trunk's cells from
235.6 to 184.1 ps at the tree step. Wire is 187 ps of the routed trunk and 151 ps of
the estimate. Per um of placed distance the routed trunk nets came to 13.1 to
20.2 ohm and 0.10 to 0.22 fF, with the most capacitance in the central
channel. The H-tree root's net, which spans both halves with seven loads, had
0.217 fF per um and gives the largest gap, 21 ps. The central channel's
second segment and the north strip's branch were routed 40% and 53% longer
than placed. Global routing took both vertical runs out of the crowded
central channel onto M7 over the east partitions, 30 um to the side, and a
detailed route of the trunk nets alone on the same guides gave the same
lengths. Routed first, the trunk keeps its placed course. At global route
the ``clk`` trunk's guides run 3,168.1 um on M6 and M7 for 3,168.8 um of
placed distance and ``mem_clk``'s 1,075.0 um for 1,073.5 um, none of it
below M6 (run record Top centre channel, supply grid and bumps, section Row
crossings and trunk routing). The route with the other nets of that
record's first trial had taken 3,224.5 um on M6 and M7 and 50.7 um below
M6 on ``clk``.

On the third route's own tree step the extracted figures bring the estimate
of the partition pins closer to the routed arrival at SS.

===========  ======================  ======================  ======================
Clock        M6 table                Extracted figures       Routed
===========  ======================  ======================  ======================
``clk``      363.5 to 365.8 ps       385.5 to 388.0 ps       399.9 to 415.7 ps
``mem_clk``  351.1 to 353.7 ps       370.9 to 373.5 ps       365.9 to 389.3 ps
===========  ======================  ======================  ======================

At the tree step of the trial in ``build/h3a/cal`` the 1,653 registers on
port paths stand within the limit of 45.5 ps from their mean at every corner.

======  ==============================
Corner  Port registers about the mean
======  ==============================
SS      -18.6 to +24.6 ps
TT      -19.2 to +11.9 ps
FF      -20.2 to +9.8 ps
======  ==============================

The third route missed that limit at SS by 1.0 ps on the north strip's
registers (46.4 ps). Its north branch carried 47.4 ps of wire where the tree step had
estimated 25.3 ps, from the 53% detour above. The fifth route's registers on
port paths stood -35.5 to +26.2 ps about their mean at SS at its tree step,
and sign-off's port register skew check passes at every corner on the routed
layout (run record Top fifth route, commit f35fb50).

Inside a partition the tree builder makes one tree for each clock gate and one
for the ungated flops, and balances them. Three steps around it keep the
branches even.

- A clock gate with more than 64 flops is cloned, and each clone drives the
  flops of one region.
- Macro clock pins come off before the tree. Afterwards each gets a clock
  buffer of its own, fed one level above the leaf net of the nearest ungated
  flop, so that its load does not slow a branch.
- The builder's non-default rules come off the tree's root nets, which global
  routing could not otherwise place.

Leaf clusters hold at most 16 sinks within 25 um, which keeps the slew at
every clock pin under 60 ps at TT. The partition's fifth route reads 42.0 ps
at its worst clock pin at TT (sign-off run ``build/signoff/snapbuf_part_p9``).
Global routing keeps clock nets above the leaf level on M5 and M6. The router applies that range to every net that
drives only clock buffers, inverters and gates, and leaves leaf nets on the
signal layers.

Power
-----

The top grid is M8 and M9, fed from the bumps above the block, modeled as feed
points on M9. The partition grid uses M1 and M2 rails and M5 and M6 straps,
with supply pins on M6 under the top's M8 straps. Supply straps avoid the
reserved tracks.

The reserved tracks leave room for single-width M6 straps only, one pair on
tracks 32n+13 (VDD) and 32n+14 (VSS) of the die's M6 grid. pdngen inserts no
via from M5 to a strap that narrow, so the flow draws these straps itself,
with the kit's ``VIA56`` where each crosses a 0.024 um M5 strap of its net.
Each 2.688 um gap between two wide M5 straps of a net holds two of these
narrow straps, so that every M6 strap lands on the grid through twice as many
single-cut vias. With one narrow strap a gap, the vias over the register file
macros carried too much current and the static drop read 1.28%.

The top's grid keeps M6 and M7 to single tracks as well.

- M1 and M2 rails and 0.12 um M5 straps every 5.376 um serve the strips and
  channels. The pitch is seven periods of 768 nm, which the M5 tracks and
  the reserved M7 tracks share, so every strap has a free M7 track near its
  middle. Each strap reaches the last rail next to a partition's halo.
- 1.0 um M8 straps repeat every 4.488 um a net, a thirty-second of the
  partition row pitch. Each horizontal channel holds two of each net, VDD
  1.122 um above and 3.366 um below the channel's centre and VSS mirrored, so
  no rail in a channel is more than 3.7 um of M5 from an M8 strap of its net.
  Over each partition, 1.0 um M8 straps repeat every 4.096 um a net.
- 2.0 um M9 straps, one of each net every 6 um, fill M9, which carries no
  signal. Each bump feeds every strap of its rail under its pad.
- Every stack from M5 to M8 is one column of single cuts on a free M7 track.
  Its V5 cuts sit on the M5 strap's centre line, and M6 pads join them to the
  V6 cuts, because sign-off's drop analysis splits a strap at a cut off its
  centre line. A partition's M6 pins reach M8 through sites, each a VDD and
  a VSS M7 strip over the partition's height with a cut to every pin of its
  net. Sites stand in every tenth group of four M7 tracks. Within 2 um of
  the partition's middle, where the drop analysis draws the partition's
  current, every group holds a site that fills all three free tracks, with
  the nets alternating from track to track.
- Where a strap's end overlaps another M8 shape of its net, their edges meet
  exactly or stand at least 40 nm apart, the kit's shortest M8 edge.

The chip's bumps stand above the block with 16 um pads, each rail on a
50 um pitch both ways. Both rails share the same columns, so that every
partition's middle (x = 76.9 um in the west column, 228.7 um in the east)
lies within 4 um of a column of each rail.

==========  ======================  ======================  ======  ==========
Rail        Columns, x (um)         Rows, y (um)            Bumps   Strap pins
==========  ======================  ======================  ======  ==========
VDD         25, 75, 125 ... 275     25, 75, 125 ... 575     72      192
VSS         25, 75, 125 ... 275     50, 100, 150 ... 600    72      192
==========  ======================  ======================  ======  ==========

With the VSS bumps in the other columns of a checkerboard, each partition's
VSS current crossed about 25 um of M8 to reach them.

==========================  ==========  =========  ==========
Macro                       Power       Count      Total
==========================  ==========  =========  ==========
``fakeram_256x64``          6 mW        4          24 mW
two-clock macros            3 mW        4          12 mW
``fakeram7_64x28``          1 mW        1          1 mW
==========================  ==========  =========  ==========

The static IR drop limit of 2.5% per rail is shared as 1.0% inside a partition
and 1.5% in the top, since the drops of the two levels add.

The top's fourth route, on the grid before the centred V5 cuts and the
second channel strap, read 1.41% on VSS and 1.62% on VDD in sign-off's drop
check (run record Top VDD drop in the channels). The top's fifth route
(commit f35fb50) is the first routed on the present grid. The drops of the
two layouts of record are these.

==============================  =======  =======  =======  ===========================================
Level                           VDD      VSS      Limit    Sign-off run
==============================  =======  =======  =======  ===========================================
partition, fifth route          0.84%    0.83%    1.0%     ``build/signoff/snapbuf_part_p9`` (8cdb0b8)
top, fifth route                1.27%    1.47%    1.5%     ``build/signoff/snapbuf_t9`` (f35fb50)
both levels                     2.11%    2.30%    2.5%     sum of the two rows
==============================  =======  =======  =======  ===========================================

The top's worst points lie at a partition's middle, where the drop analysis
draws the partition's current (``u_part1`` on VDD, ``u_part2`` on VSS). We
added the two levels by hand from the ir check's logs.
``scripts/ir_split.py`` reads a run's report, and the top's run wrote none,
so the split check has not run on these layouts.

Manufacturability rules
-----------------------

These are set by script from the installed kit, at both levels.

- One M6 and M7 track in four stays free over the whole outline, reserved by
  routing blockages in the die's track phase.
- Scan flops, clock gates and cells with four or more inputs get one site of
  padding on each side.
- Clock trunks above the leaf level use M5 and M6 in partitions and M6 and M7
  in the top.

The project's rule report, made from the routed databases, shows zero padding
violations, no block wire on reserved tracks and all trunk wire on its layers.
On the fifth routes it finds no padding and no reserved track violation at
either level. It fails on the trunk layers, with 84 violations in the
partition and 356 in the top, where the trees that the tree builder grows
below the taps count as trunk (run records Partition fifth route and Top
fifth route).

Ordering models
---------------

Two Murphi models check the ordering before the AXI engines are trusted.
``model/run_models.sh`` builds each configuration with rumur and runs it on
one thread, and each configuration must end as stated. A run that takes more
than 300 s (``MODEL_SECONDS``) fails. A configuration that must fail has one
rule of this specification taken out, which shows that the checks can see it.

The message model (``ring_messages.m``) has one memory with a write and a read
queue that it may serve in any order between them, in-order write responses
and read data, the write engine, the read engine, a ring of four rows (two
after a geometry change) in two chunks, six rows per ring start and one
beamlet. It carries the ring identity of the RTL.

- Each descriptor has ``first_bank``, and ``pushed_rings``, ``write_ring``
  and ``dump_ring`` are two-bit counts, latched and compared as in Ordering
  over AXI.
- ``dump_replaced`` is cleared by the trigger and set by every ring start and
  every clear. The memory side sees it through a crossing of its own.
- Epochs, geometry restarts, dropped banks, the restart after a clear, both
  resets and the clear handshake are rules of their own.

It checks the following.

- A delivered, unflagged row is exactly the row written for it in the dump's
  ring. The model tells rings apart by a count of its own that never wraps.
- Chunks are delivered in order.
- Every descriptor that the memory side takes carries the count that
  ``write_ring`` reaches with it, so the two ring counts stay in step.
- A message that no state expects is an error.
- From every state every dump can end, the channel can empty and both sides
  can run again.

The model has no clock, so two timing facts of the RTL enter it as guards on
its rules.

- A later ring pushes its first bank only after the memory side has seen
  ``dump_replaced``. In the RTL that bank follows the ring's start by a whole
  bank, far longer than the synchronizer of ``dump_replaced`` takes (see
  Ordering over AXI).
- The memory side takes a dump's settings only after the trigger's clearing
  of ``dump_replaced`` has crossed. In the RTL the start-time scan, at least
  64 ``clk`` cycles, lies between the trigger's arrival and the moment the
  memory side reads the dump's settings.

The slot model (``return_slots.m``) runs the read engine and the realigner
edge by edge on their own clocks, with full and free toggles through two-stage
synchronizers, reservation at issue and the in-order walk. It is scaled to two
beamlets, two groups, chunks of 4 samples, windows of 16 and every start
offset. It checks that the realigner never reads a slot holding another chunk
and that every dump ends.

The runs below end as stated (``build/model_ring/run_models.log``,
``MODELS PASS``). A message run has two triggers unless the table says one.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 12 8 26

   * - Message model run
     - Disturbances
     - Outcome
     - States
     - Seconds
     - Shows
   * - ``restart_and_memory_reset``
     - a restart, a memory reset
     - pass
     - 5,081,194
     - 81
     - a ring restart and a memory reset in one run
   * - ``restart_and_core_reset``
     - a restart, a core reset
     - pass
     - 6,741,403
     - 122
     - a ring restart and a core reset in one run
   * - ``both_resets``
     - both resets
     - pass
     - 1,183,540
     - 19
     - both resets in any order and overlap
   * - ``two_restarts``
     - two restarts, one trigger
     - pass
     - 4,094,105
     - 73
     - two bits of ring count hold through two restarts
   * - ``read_before_response``
     - a restart
     - fail
     - 6,198
     - 0
     - reading on issue sends a row not yet written
   * - ``no_check_after_read``
     - a restart
     - fail
     - 86,634
     - 1
     - a write served before the read is missed
   * - ``no_replaced_flags``
     - a restart
     - fail
     - 22,355
     - 0
     - the ring count alone sends a later ring's rows as the dump's
   * - ``core_flags_alone``
     - a restart
     - pass
     - 788,295
     - 12
     - the core flag rule alone is enough
   * - ``memory_flags_alone``
     - a restart
     - pass
     - 775,780
     - 12
     - the memory flag rule alone is enough
   * - ``replaced_crosses_late``
     - a restart
     - fail
     - 28,316
     - 0
     - the memory flag rule alone needs ``dump_replaced`` to cross before the
       first bank
   * - ``no_restart_after_reset``
     - both resets
     - fail
     - 39,605
     - 0
     - rows lost to a memory reset are sent as good
   * - ``clear_keeps_progress``
     - both resets
     - fail
     - 18,492
     - 0
     - the ring counts fall out of step after a clear
   * - ``count_ring_starts``
     - four restarts, one trigger, windows of one chunk
     - fail
     - 9,454,943
     - 64
     - a count of ring starts comes back to a ring still in memory
   * - ``one_bit_ring_count``
     - two restarts, one trigger
     - fail
     - 659,441
     - 5
     - one bit of ring count sends a later ring's rows as the dump's

===========================  =======  =========  =======  ==============================================
Slot model run               Outcome  States     Seconds  Shows
===========================  =======  =========  =======  ==============================================
``bursts_8_outstanding_2``   pass     207,756    5        8-beat bursts, two bursts in flight
``bursts_8_outstanding_4``   pass     214,672    5        8-beat bursts, four bursts in flight
``bursts_8_outstanding_1``   pass     182,360    4        8-beat bursts, one burst in flight
``bursts_16_one_row``        fail     203,792    5        16-beat bursts deadlock on an unaligned group
===========================  =======  =========  =======  ==============================================

The unit benches test the ring count on the RTL. In the read path's bench
(``tests/unit/run_read.sh``) a ring replaced during a dump is flagged from
then on with no further read, and a trigger whose ring has not reached memory
issues no read for 2,000 ``mem_clk`` cycles and is delivered once the counts
move. Both benches pass (``build/unit_ring``), and each of these changes to
the RTL makes one fail (``build/unit_ring/mut``).

===========================================  =================================
Change                                       Bench that fails
===========================================  =================================
read engine ignores ``dump_replaced``        ``run_read.sh``, 759 errors
ring match ignores ``write_ring``            ``run_read.sh``, 2,422 errors
``pushed_rings`` never counts                ``run_write.sh``, 7 errors
===========================================  =================================

What the models leave out:

- A ring restart, a memory reset and a core reset all in one run take more
  than five minutes, so each pair is checked instead.
- A passing run with three or more ring restarts takes more than five
  minutes. The passing runs have at most two, so for more the two-bit
  argument of Ordering over AXI stands alone.
- The model has no time beyond the two guards above. The wait bound may run
  out at any point of a wait.
- Bursts are atomic in the message model, and the beat order within a burst
  is not modeled. The arbiter and its timing are not modeled, since they do not
  change order.
- The message model abstracts the synchronizer delays of the handshake to
  interleavings. Its stop status is the memory side's cleared state, where
  the RTL has ``memory_restarted``, so the RTL's handshake is close to the
  model's but not the same.
- The model keeps the crossing state through the reset of one domain, which
  the RTL does only for the two write pointers (see Resets and clearing).
- The slot model does not flag chunks without a read and has no reset.
