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
``response_count[4]`` stuck at 1 (top)        A bank is reported complete about 17 responses early. The bench memory serves reads in order behind writes, so no read sees the missing rows. A model that lets reads pass writes would catch it.
descriptor FIFO Gray bit (partition)          Shows only if a descriptor waits at a bank end, which needs a memory that holds back write responses.
``outstanding < READ_LIMIT`` (partition)      Redundant at 16, because the 16 return buffer slots already bound the reads in flight.
descriptor pointer-zero check (partition)     Both pointers clear in one cycle through identical synchronizers, so a simulation without clock skew cannot tell them apart.
``walk_start`` loading every cycle            The core side holds the dump settings until the memory side reports the end of its walk.
``compute_in_flight`` (partition)             The windows are declared ready at most one cycle early, and every consumer samples them later.
============================================  ===============================================================

Two weaknesses of the bench follow from this list and stay open: the memory
model never lets a read pass an earlier write, and it never withholds write
responses.
