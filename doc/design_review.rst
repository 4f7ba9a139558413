Design review
=============

The plan was reviewed twice by engineers who had no part in it, working
concrete cases through it. Each row gives the failing case, its severity, the
fix or the reason for none, and the bench run (``+test=NAME``) or flow run that
covers it. Rows M1 to M3 come from the ordering models of the specification.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The realigner holds each chunk until all eight beamlets pass it, so only
       about 64 beats can be in flight, and with 80 cycles of latency the dump
       took 43,000 to 82,000 core cycles in a beat-level model, against a
       planned 27,000.
     - serious
     - Space reserved per burst at issue, reads issued during the write group,
       dump figure derived from a beat-level model. The model gives about
       45,000 for unaligned windows, inside 48,000 with little margin (see the
       specification, Dump time).
     - ``workload`` (``dump_cycles``), ``model/dump_time.py``
   * - O2
     - Group 7 of a window 480 rows back in a 512-row ring is read about
       23,600 cycles after the trigger, when its first rows are rewritten, yet
       the header said good.
     - serious
     - As E1. The header carries only predicted status, and each sample
       carries its own flag.
     - ``overwrite``
   * - E1
     - With ``dump_ready`` low for 110,000 cycles the ring wraps over the
       later groups of a window, which were sent as good because the status
       had already gone out in the header.
     - serious
     - ``dump_err`` per lane and beat. A row is flagged when its slot is
       written again before its last read beat returns, or already at issue,
       in which case no read is made.
     - ``overwrite``
   * - E2
     - ``rst_n`` released at beat 37 stores beamlet 37 as beamlet 0, and
       partitions leaving reset a cycle apart count different first beats.
     - serious
     - After a core reset ingest waits for geometry and an epoch packet, which
       precedes beat 0 and zeroes the beat count everywhere. Earlier triggers
       get a "not running" header.
     - ``core_reset``, ``basic``
   * - E3
     - A core reset truncates a write burst and leaves read data arriving into
       a cleared buffer, separately reset pointers in two domains show stale
       entries, and a memory reset leaves a dump without ``dump_last``.
     - serious
     - AXI engines reset only by ``mem_rst_n``. A request and acknowledge
       drains the memory side and clears both sides of every crossing with
       both stopped. A memory reset ends the open dump with flagged zeros and
       ``dump_last``.
     - ``core_reset``, ``mem_reset``, ``both_resets``, message model
   * - E4
     - DM 65,535 with coefficient 2^28 - 1 puts the start 253 days ahead, and
       a beamformer that stops mid-bank leaves rows never written, so a dump
       waits forever.
     - serious
     - Signed 48-bit classification at acceptance, windows at most one ring
       span ahead, bounded wait of 4096 ``mem_clk`` cycles, then flagged
       zeros.
     - ``extremes``
   * - E5
     - A ring length change without an epoch, a ``mem_clk`` read of core
       registers, and a window length reaching ``u_part0`` before the trigger
       and ``u_part7`` after it each give wrong or mixed dumps.
     - serious
     - Settings latched at the trigger, geometry changes restart the ring at a
       bank boundary, geometry crosses with each bank descriptor, triggers
       follow earlier configuration (see R1).
     - ``config_race``, crossing report
   * - B1
     - Insertion delay charged against the 455 ps dump budget gives -164 ps.
       Only part holds: port budgets count from the mean arrival, but port
       registers may sit only about 30 ps from it.
     - moderate
     - Top trunk about 300 ps, partition tree at most 200 ps with LVT
       buffers, strip port registers on balanced branches of their own.
     - routed timing of the port paths at both corners, insertion and skew
       script
   * - B2
     - 32 outstanding bursts of 8 beats put 256 beats in flight against a
       128-entry buffer and push a bank drain to 520 memory cycles.
     - serious
     - Read beats in flight never exceed the 128 entries. The burst length is
       now fixed at 8 beats (see R4) and the deadline rule includes the
       latency (see R5).
     - ``deadline``, ``model/dump_time.py``
   * - B3
     - With ``dump_*`` pins spread along the north edge about 580 wires cross
       a 16 um strip with 390 usable tracks.
     - serious
     - ``dump_*`` pins grouped at the middle of the north edge, strips about
       20 um, outline about 254 um by 508 um.
     - top global route congestion map
   * - B4
     - Under MY, M1/M3 and M5 cannot all align, leaving about 480 M5 pins off
       the top's tracks.
     - moderate
     - North and south pins on M5 only, east-column origin chosen for M5, M1
       and M3 of the east column not used at the boundary.
     - pin access check in the top's global and detailed route

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Triggers travelled south while configuration travelled north, so a
       window packet one cycle after a trigger reached ``u_part0`` before it
       and ``u_part7`` after it, and one dump mixed two lengths.
     - serious
     - Triggers are carried to the south strip and inserted into the lane bus,
       so every partition sees configuration and triggers in one order.
     - ``config_race``
   * - R2
     - Halving the ring during a dump makes the new rows of beamlet 63 land on
       the slot of an old row of beamlet 31, which the dump then sends as
       good. A trigger between the packet and the bank boundary had no
       defined geometry.
     - serious
     - Ring generation. After a restart every sample of the open dump not yet
       sent is flagged, the memory side stops reading once the generation
       changes, and triggers latch the geometry in force.
     - ``restart``, message model ``no_generation_check``
   * - R3
     - Rows lost in a memory reset still counted as valid, so a later dump
       sent the older row left in their slots as good.
     - serious
     - The same clearing handshake after a memory reset, then a new
       generation whose first valid row is the first bank written after it.
     - ``mem_reset``, message model ``no_restart_after_reset``
   * - R4
     - With ``OUTSTANDING_READS`` at 8 the bursts were 16 beats, one chunk row
       filled the buffer, and an unaligned group deadlocked.
     - serious
     - Every read burst is 8 beats whatever the parameter, which now only
       bounds the bursts outstanding.
     - ``workload``, slot model ``bursts_16_one_row``
   * - R5
     - The deadline rule left out the read latency, so reads issued just
       inside it pushed the last write beat to 512 or 560 memory cycles,
       against 497.
     - serious
     - ``write_pending`` rises as soon as a bank is full, so a bank waits
       behind at most the 128 beats in flight: 80 + 128 + 8 + 256 = 472
       memory cycles plus about 4 of crossing.
     - ``deadline``, ``model/dump_time.py``
   * - R6
     - A coefficient written during the start-time computation changed the
       later beamlets of the current dump, with no flag.
     - serious
     - A coefficient write during the computation makes the unit compute that
       beamlet's start from the old value first.
     - ``config_race``

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A memory reset after the core has dropped its clear request but before
       the acknowledge falls leaves the core waiting for the stop status to
       fall and the memory side waiting for a request.
     - serious
     - The core side resumes on the fall of the acknowledge alone, sees the
       memory side stopped and clears again. ``mem_clear`` falls two memory
       cycles before the acknowledge.
     - ``both_resets``, message model ``both_resets``
   * - M2
     - After a core reset ``ring_generation`` starts again and can equal the
       memory side's old generation, whose ``complete_row`` then lets a
       trigger read the old ring.
     - serious
     - The clearing handshake also empties ``issued_valid``,
       ``complete_valid`` and ``write_generation``.
     - ``core_reset``, message model ``clear_keeps_progress``
   * - M3
     - A memory reset that cleared the slot toggles at once could show the
       core side slots turning full before it has seen the stop.
     - serious
     - Crossing state is cleared only inside the handshake, never by the
       reset of its own domain alone.
     - ``mem_reset`` (not model-checked)
