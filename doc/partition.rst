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
  length, the epoch and the ring generation, and passes coefficient packets and
  triggers on to the read path. Beat counting continues while the ring is
  stopped by a memory reset, so alignment is kept.
- Drain reads the full bank, row by row, into the write FIFO (``regfile_64x128``,
  written on ``clk`` and read on ``mem_clk``) and sends the bank's descriptor
  (absolute row, base, ring length, generation) through a small crossing FIFO.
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
``ring_generation``    4       advances at every ring restart (epoch, geometry, memory reset, dropped bank)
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
``complete_valid``     1       ``complete_row`` is meaningful (some bank of this generation is done)
``issued_row``         45      newest row whose first write burst has been issued
``issued_valid``       1       ``issued_row`` is meaningful
``write_generation``   4       generation of the newest bank descriptor received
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
ring restarts at the next bank boundary with a new generation.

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
phase (start time mod 16, ties by lane), which is the order in which the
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

No read is issued while ``write_pending`` is high. The write path raises it as
soon as a bank is full on the core side and drops it once the bank's 64 write
bursts have been issued, so a bank waits behind at most 128 beats of reads.
Reads issued after that are served after the writes, and their data follows
the write group on the bus.

Write path rules
----------------

- A geometry packet that takes effect at a bank boundary leaves the bank that
  has just filled with the old geometry and generation. The new generation
  starts with the next bank.
- A geometry packet still pending when an epoch arrives takes effect with the
  epoch.
- An epoch or geometry packet that arrives during a clear takes effect at the
  first bank boundary after the clear. ``ring_running`` stays low until then,
  so a trigger in that gap gets a header-only dump.
- ``write_generation``, ``issued_row`` and ``issued_valid`` follow the bank
  descriptor as soon as the memory side takes it, a few cycles before the
  bank's first write burst. ``complete_valid`` falls when the first descriptor
  of a new generation is taken.
- The write FIFO's Gray pointers count whole rows, so the memory side never
  sees part of a row.
- The core side of the clear handshake trusts an acknowledge only after its
  request has been high for 15 ``clk`` cycles, which covers the round trip
  through both synchronizers while the ``mem_clk`` period is below 2.5 ``clk``
  periods (true in both modes).
- A bank that fills while the other is still draining, or while the
  descriptor FIFO is full, is dropped and the ring restarts. Neither happens at
  full input against the benchmark memory.

Read path rules
---------------

- The memory side compares ``write_generation`` with the dump's generation.
  Equal, the chunk is checked normally. Behind (never matched yet, distance of
  8 or more modulo 16), its rows count as not written and the wait bound
  applies. Ahead, or changed after it had matched, the rest of the dump is
  flagged. So a trigger just after an epoch waits for the first bank of the
  new generation instead of being flagged.
- The core side flags every sample it assembles after ``ring_generation``
  changes during a dump. Up to two beats already assembled leave unchanged.
- The newest sample is ``next_time - 1``, and the oldest valid row is the
  later of ``valid_from_row`` and the newest row less ``2^log2`` plus one.
- Rows that are old or overwritten are flagged one by one, and a chunk is read
  if either of its rows is usable. Unwritten, timed-out, generation and
  whole-window flags cover both rows.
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
- ``arvalid`` rises only while ``write_pending`` is low, and an address already
  offered stays until it is taken.
