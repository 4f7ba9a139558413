Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the benches must catch 26 and 14 of them. We ran the draw at both levels with
``signoff run ... --only design,bench,mutants`` and answered survivors with
better tests.

===========  =====================  =====================  ===============================
Level        All modules            Control logic          Bench state
===========  =====================  =====================  ===============================
top          25 of 30               15 of 20               before the stall and sweep tests
top          26 of 30               16 of 20               with them, before ``errors`` ran at the top
partition    28 of 30               15 of 20               before the stall and sweep tests
top          27 of 30               18 of 20               final benches, CI run of 379cc82
partition    29 of 30               16 of 20               final benches, CI run of 379cc82
top          27 of 30               19 of 20               reordering memory
partition    29 of 30               16 of 20               reordering memory
top          27 of 30               18 of 20               N6 fix and reset tests, 50c5b3d
partition    29 of 30               16 of 20               N6 fix and reset tests, 50c5b3d
partition    28 of 30               16 of 20               reset sweeps, reordering memory in 8 runs, 12e0c84
partition    29 of 30               16 of 20               multiplier rounds in ``extremes``, 02ef54a
top          27 of 30               18 of 20               same benches, 02ef54a
partition    29 of 30               16 of 20               window unit of 37f845c, trigger sweep, CI run of c8e088c
top          27 of 30               18 of 20               window unit of 37f845c, trigger sweep, CI run of c8e088c
===========  =====================  =====================  ===============================

The tests added for the second top run were a sweep of coefficient packets 1
to 10 slots after each trigger, a memory reset at the start of a bank, and
channel stalls and error responses at the top (the ``errors`` run, which the
top bench now runs too). A clean-clone run of ``.ci/run`` on commit 379cc82 gave
the final figures, with the draw's other mutants proved equivalent (three at
the top, one in the partition) and one set aside at the top.

Survivors
---------

============================================  ===============================================================
Survivor                                      Why it survives
============================================  ===============================================================
``mem_clear`` in WAIT_REQUEST (top)           Every user of ``mem_clear`` is also stopped by ``mem_draining`` in that state, or was cleared by the memory reset.
``queue_head`` reset to 1 (top)               The two-entry response queue is only turned around, and no entry is read before it is written.
write FIFO macro read enable stuck at 1       The model keeps its read data when not enabled, and the engine takes data only the cycle after a real read.
realigner ``SETUP_ENDS`` (top)                The value is reloaded with the same length, which cannot change while a dump is open.
descriptor FIFO Gray bit (partition)          The core side reads one entry too many only while a descriptor waits at a bank end. The bank before it is then still draining, since the write FIFO holds 16 of its 64 rows, so the new bank is dropped whatever the FIFO reports.
``outstanding < READ_LIMIT`` (partition)      Redundant at 16, because the 16 return buffer slots already bound the reads in flight.
descriptor pointer-zero check (partition)     Both pointers clear in one cycle through identical synchronizers, so a simulation without clock skew cannot tell them apart.
``walk_start`` loading every cycle            The core side holds the dump settings until the memory side reports the end of its walk.
``compute_in_flight`` (partition)             The windows are declared ready at most one cycle early, and every consumer samples them later.
============================================  ===============================================================

Reordering memory
-----------------

Two survivors of the earlier runs rested on the bench memory, which served
every burst in the order of its address and gave each write response in the
cycle after the burst. One was ``response_count[4]`` stuck at 1 at the top,
which reports a bank complete about 17 responses early, and the other the
descriptor FIFO's Gray bit. The memory model now has a second mode, chosen with
``+memory=reorder``, which the ``basic`` and ``overwrite`` runs use at both
levels. In that mode the model

- holds one write in eight for up to 100 cycles, and serves a read whose
  latency has passed ahead of older writes that it does not overlap,
- delays each write response by up to 16 cycles, and one in sixteen by up to
  400, which holds back every later response too,
- lets a write take effect only when its response is given, which is the latest
  point that AXI allows.

A read of a row whose response is still held back therefore returns the
older contents. The other ten runs keep the benchmark memory. The
``workload`` and ``deadline`` runs must, since they measure the dump time and
the bank deadline against it, and against the slower channel a bank misses its
683 core cycles. The ``basic`` run also gained a case in which
groups 6 and 7 wait for a bank that is not written yet, so that their reads
follow its write responses closely.

With that, ``response_count[4]`` stuck at 1 fails ``basic`` at both levels,
and the top's sign-off draw catches it::

   110,control,caught,"test=basic,memory=reorder","rtl/part_axi_write.sv:226: u_part7.u_write.u_axi_write.response_count[4] stuck at 1 (Yosys's $dff, pin Q, bit 4 of 6)"

The descriptor FIFO's Gray bit still survives, for the reason in the table,
and no memory behaviour can change that. A run of the ``basic`` bench on a
copy of the RTL with the counter bit forced to one showed the mutant in the
partition bench too::

   ERROR 57072000: partition 5 dump 8 beamlet 48 time 0000000003c8 (row 121): got 9386255e0df08730, expected abd143feb947ebdf

Both draws used the default seed, as before.

Memory reset on a slot at one
-----------------------------

The ``mem_reset`` run now ends with the case of review row N5. Right after the
clear of a memory reset every slot toggle is zero, and a dump with aligned
windows of 16 then sends group 2 to the slots that group 0 left with both
toggles at one. The bench counts read addresses at the channel and stops
taking them after the 23rd, so that lanes 0 to 6 of group 2 have their data
and lane 7 waits on its slot when the memory reset comes. The run passes at
both levels. On a copy of the RTL whose full toggles are cleared by the memory
reset itself, as before the fix, the stale slot leaves unflagged::

   ERROR 90193000: partition 5 dump 7 beamlet 23 time 000000005440 (row 2696): got eb12f1c701a9aad0, expected 7f5a1439bb854594

The top bench fails the same way in ``u_part0``, whose read addresses it
counts, and in ``u_part1``.

After the N6 fix
----------------

Two RTL changes followed the freeze candidate: eight copies of the write
buffer's head pointer, and the read engine's wait for the first descriptor
after a clear or a memory reset (design review N6). The benches
gained the N6 cases, the ``scan_enable_low`` check and the reset tests of the
Specification, section Reset tests. We ran both draws again on a clean clone
of commit 50c5b3d with ``signoff run signoff/NAME.toml --only
design,bench,coverage,mutants -j 2``. The partition gave the same figures and
the same five survivors as before. The top lost one control mutant::

   survivor 110 (control): rtl/part_ingest.sv:159: u_part3.u_write.u_ingest.ring_generation[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 4)

With the bit stuck, every restart adds two to ``ring_generation``. The benches
caught this only through the N6 fault. With the same bit stuck in
``part_ingest``, the partition bench at 69fb6b0 fails ``mem_reset`` on its
bank-start case, whose dump comes back flagged as in review row N6::

   ERROR 64559000: partition 5 dump 6 beamlet 0 time 000000005365 (row 2668) flagged, expected delivered

and at 50c5b3d every partition run passes. A reset no longer depends on the
generation's value, and every other use compares two generations. A step of
two changes only the wrap, after 8 restarts instead of 16, and only for a
chunk that waits while the ring restarts four times or more. The core side's
own generation rule flags such a dump in any case, so the mutant changes at
most when the flagged zeros leave. We found no test that sees it.

The bench memory needed no change. Its reordering mode already lets a due
read pass older writes to other rows and holds write responses back (section
Reordering memory). In ``basic`` at the partition it served 203 reads ahead
of older writes and held back 6,317 write responses. None of the survivors in
either draw rests on the memory's order.

Reset sweeps and the reordering memory in more runs
---------------------------------------------------

The release list asked for a bench memory that lets a read pass a write to
another address and holds write responses back, and for the draws again. The
model has both behaviours in its reordering mode (section Reordering memory),
which only ``basic`` and ``overwrite`` used. From 12e0c84 the partition runs
``extremes``, ``restart``, ``core_reset``, ``both_resets`` and ``errors`` use
it as well, with its choices drawn from the run's seed, and so did
``mem_reset`` until c8e088c. In those five runs at c8e088c
(``build/ha11/bench``) it served 640 reads ahead of older writes and held back
32,435 write responses, but no read met a row whose response was still held
back, which only ``overwrite`` does (12 times). ``mem_reset`` went back to
the benchmark memory because against the reordering one its held dump no
longer began the flush with a beat that needs no read, and the realigner's
``flush_zero`` branch (``part_realigner.sv:367``) went uncovered. The top bench keeps the benchmark memory in them, since its twelve
runs already take 36.3 s (``build/signoff/snapbuf_t11``) against the 40 s that
sign-off asks of all runs together. ``config_race`` runs past its watchdog
against the slower channel, and ``reset_sweep`` times its resets from one
calibrated dump, so both stay on the benchmark memory. The same commit added
the dump and handshake sweeps of ``reset_sweep`` (specification, section Reset
tests) and the power-up at the minimum reset lengths.

We ran each draw on a clone of the commit with ``signoff run signoff/NAME.toml
--only design,bench,mutants -j 4``. At 12e0c84 the partition gave 28 of 30 and
16 of 20 (``build/ha11/mutants_part``, 392 s), with the six survivors of the
sign-off draw of the partition's fifth route (``build/signoff/snapbuf_part_p9``,
commit 094e601). None of them changed with the memory, so none rests on the
memory's order. One of them had no entry above::

   survivor 3 (all): rtl/part_multiplier.sv:29: bit 21 of 'multiplicand & {28{multiplier[4*k + j]}}' stuck at 1 in 'first_sum & row[3]', in the logic of u_read.u_window.u_multiplier.nibble_carry (Yosys's $and, pin B, bit 24 of 30)

It changes the second carry of one nibble at bit 25 when that nibble's sum bit
24 is one and both its carry and its fourth row are zero there, which needs a
coefficient with bits 24:22 at 100 against a DM nibble of 7, or a like pattern.
The bench's coefficients are small except in ``extremes``. Placed by hand in
each nibble of a copy of the RTL, the mutant failed the older ``extremes`` in
nibbles 0 and 1 only.
``extremes`` in the partition bench now adds four dumps in which nibble k of
the DM is 7 and the coefficient's bits 24:22 are 100, and four with random DMs
and coefficients. Each placement of the mutant then fails::

   ERROR 64729000: partition 5 header status 02, expected 00

and at 02ef54a the draw catches it (``build/ha11/mutants_part2``, 397 s)::

   3,all,caught,test=extremes,"rtl/part_multiplier.sv:29: bit 21 of 'multiplicand & {28{multiplier[4*k + j]}}' stuck at 1 in 'first_sum & row[3]', ..."

The partition's survivors are now the descriptor FIFO's Gray bit,
``outstanding < READ_LIMIT``, the descriptor pointer-zero check, ``walk_start``
loading every cycle and ``compute_in_flight``, each for the reason in the
table above.

The top draw at 02ef54a gave 27 of 30 and 18 of 20
(``build/ha11/mutants_top``, 1,693 s), with the five survivors of the sign-off
draw of the top's layout of record (``build/signoff/snapbuf_t11``): the
``mem_clear`` term in ``WAIT_REQUEST``, the ``queue_head`` reset value, the write
FIFO's read enable, ``SETUP_ENDS`` and ``ring_generation[0]``. The top bench
runs neither the new sweeps nor the multiplier rounds. We placed the first and
the last of these by hand in a copy of the RTL and ran ``reset_sweep``,
``mem_reset``, ``core_reset``, ``both_resets`` and ``restart`` in the partition
bench, and all five runs pass with each, as the table's reasons lead one to
expect.

The window unit changed at 37f845c (design review N11), and ``reset_sweep``
gained the trigger sweep at 2a49e03. The clean-clone CI run of c8e088c
(``build/ha11/ci_c8e088c``, 1,414 s, all 13 steps pass) drew again at both
levels. The partition gave 29 of 30 and 16 of 20 and the top 27 of 30 and 18
of 20, with the same survivors as above, and coverage is 100% of lines and
branches at both levels (1,036 lines and 485 branches in the partition). At
2a49e03, with ``mem_reset`` still on the reordering memory, the partition's
coverage had missed the realigner's ``flush_zero`` branch.

Epoch before any geometry
-------------------------

A fault that sets ``geometry_seen`` to 1 at a core reset in
``rtl/part_ingest.sv`` passes all 24 runs of ``tb/run.sh`` with the benches
of c044b65 (``build/s19/m41old``). No run sent an epoch packet before the
first geometry packet after a reset, so a partition that takes any epoch as
the start of its ring looked the same as the RTL.

``basic`` now sends an epoch alone after power-up and ``core_reset`` one after
its first core reset, each followed by beats and a trigger that must get the
header alone (Specification, Reset tests). We placed the fault by hand in a
copy of the RTL and ran all 24 runs of ``tb/run.sh`` at a537c56
(``build/m41``). Both new cases fail at both levels, and the other 20 runs
pass::

   part_tb     +test=basic +memory=reorder        0.01 s  BENCH FAIL
   part_tb     +test=core_reset                   0.05 s  BENCH FAIL
   snapbuf_tb  +test=basic +memory=reorder        0.02 s  BENCH FAIL
   snapbuf_tb  +test=core_reset                   0.13 s  BENCH FAIL

The first error in the top's ``core_reset`` comes from the ring that the epoch
starts with the ring length that the reset leaves::

   ERROR 7162000: write to 10000000 on channel 0 is no ring slot of a recent bank

The RTL passes all 24 runs (``build/s19/bench``). The sign-off draw picks its
mutants at random, so the figures in the table above are not changed by this
fault, which we ran by hand and not through the draw.
