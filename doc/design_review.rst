Design review
=============

Reviewers with no part in the plan worked cases through it, in two rounds.
Rows M1 to M4 come from the ordering models of the specification, and rows
N1 to N11 from the implementation: the flow runs in ``runs/`` and a reading of
the RTL against the specification. Each row gives the failing case, its
severity, its outcome, the fix or the reason for none, and the bench run
(``+test=NAME``), model configuration or flow run that covers it, with that
run's present outcome. Flow runs are named by the title of their record.

Every bench run exists in both the partition bench and the top bench. The 12
runs of each bench pass in the sign-off runs of the layouts of record,
``build/signoff/snapbuf_part_p9`` (commit 094e601) and
``build/signoff/snapbuf_t9`` (commit f35fb50), and all 24 pass in
``tb/run.sh`` at commit cc346d4 (``build/hc10/bench``). The RTL and both
benches are the same at the three commits. At cc346d4
``model/dump_time.py`` gives the table of the specification's Dump time
section. On the RTL of the ring count (commit 9d8f4ad) the ordering models
end as the specification states (``model/run_models.sh``,
``build/model_ring/run_models.log``), and ``tests/unit/run_read.sh`` passes
with ``OUTSTANDING_READS`` at 8, 16 and 32 (``build/unit_ring``). The reset
tests of the specification (section Reset tests) were extended at 12e0c84,
where all 24 runs pass again in ``tb/run.sh`` (``build/ha11/bench``) and the
run ``trigger_race`` fails at both levels (row N11). With the fix of row N11
all 24 runs and ``trigger_race`` at both levels pass in ``tb/run.sh``
(``build/lead/s11/bench``), and ``trigger_race`` fails at both levels on a
copy of the RTL without it (``build/lead/s11/nofix``). From 2a49e03 the
sign-off run ``reset_sweep`` carries the trigger sweep at both levels, and at
1ceae1e all 24 runs and ``trigger_race`` pass (``build/ha11/bench``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 9 29 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix or reason for none
     - Covered by
   * - O1
     - The realigner holds each chunk until all eight beamlets pass it, so only
       about 64 beats can be in flight, and with 80 cycles of latency the dump
       took 43,000 to 82,000 core cycles in a beat-level model, against a
       planned 27,000.
     - serious
     - fixed
     - Space reserved per burst at issue, reads issued during the write group,
       dump figure derived from a beat-level model and measured by the bench
       (see the specification, Dump time).
     - ``workload`` passes, 39,545 cycles (``dump_cycles``).
       ``model/dump_time.py`` gives 44,109 to 46,284 at 16.
   * - O2
     - Group 7 of a window 480 rows back in a 512-row ring is read about
       23,600 cycles after the trigger, when its first rows are rewritten, yet
       the header said good.
     - serious
     - fixed
     - As E1. The header carries only predicted status, and each sample
       carries its own flag.
     - ``overwrite`` passes
   * - E1
     - With ``dump_ready`` low for 110,000 cycles the ring wraps over the
       later groups of a window, which were sent as good because the status
       had already gone out in the header.
     - serious
     - fixed
     - ``dump_err`` per lane and beat. A row is flagged when its slot is
       written again before its last read beat returns, or already at issue,
       in which case no read is made.
     - ``overwrite`` passes
   * - E2
     - ``rst_n`` released at beat 37 stores beamlet 37 as beamlet 0, and
       partitions leaving reset a cycle apart count different first beats.
     - serious
     - fixed
     - After a core reset ingest waits for geometry and an epoch packet, which
       precedes beat 0 and zeroes the beat count everywhere. Earlier triggers
       get a "not running" header.
     - ``core_reset`` and ``basic`` pass
   * - E3
     - A core reset truncates a write burst and leaves read data arriving into
       a cleared buffer, separately reset pointers in two domains show stale
       entries, and a memory reset leaves a dump without ``dump_last``.
     - serious
     - fixed
     - AXI engines reset only by ``mem_rst_n``. A request and acknowledge
       drains the memory side and clears the write pointers of both
       crossing FIFOs with both sides stopped. A memory reset ends the open
       dump with flagged zeros and ``dump_last``.
     - ``core_reset``, ``mem_reset``, ``both_resets`` and ``reset_sweep``
       pass, the last with a reset at each cycle of the bank's and the
       dump's crossings. The message model's reset configurations pass.
   * - E4
     - DM 65,535 with coefficient 2^28 - 1 puts the start 253 days ahead, and
       a beamformer that stops mid-bank leaves rows never written, so a dump
       waits forever.
     - serious
     - fixed
     - Signed 48-bit classification at acceptance, windows at most one ring
       span ahead, bounded wait of 4096 ``mem_clk`` cycles, then flagged
       zeros.
     - ``extremes`` and ``errors`` pass
   * - E5
     - A ring length change without an epoch, a ``mem_clk`` read of core
       registers, and a window length reaching ``u_part0`` before the trigger
       and ``u_part7`` after it each give wrong or mixed dumps.
     - serious
     - fixed
     - Settings latched at the trigger, geometry changes restart the ring at a
       bank boundary, geometry crosses with each bank descriptor, and the
       memory side registers the dump settings once their toggle is seen.
       Triggers follow earlier configuration (see R1).
     - ``config_race`` and ``restart`` pass. Sign-off's crossings check
       passes at both levels of record.
   * - B1
     - Insertion delay charged against the 455 ps dump budget gives -164 ps.
       Only part holds: port budgets count from the mean arrival, but port
       registers may sit only about 30 ps from it.
     - moderate
     - fixed, one port group open
     - Strip port registers on balanced branches of their own. The shares
       were derived again from measured stages, at most 345 ps for the top's
       SLVT trunk and 230 ps for the partition's SLVT tree (specification,
       Clocking).
     - Top fifth route with the partition's fifth route. The clock targets
       pass at SS, and sign-off's port register skew passes at every corner
       at both levels. The top's memory channel outputs miss setup by 3.3 ps
       at SS on the partition views of 8cdb0b8 and meet with 8.5 ps on those
       written at cc346d4 (run record Hand-off views).
   * - B2
     - 32 outstanding bursts of 8 beats put 256 beats in flight against a
       128-entry buffer and push a bank drain to 520 memory cycles.
     - serious
     - fixed
     - Read beats in flight never exceed the 128 entries. The burst length is
       fixed at 8 beats (see R4) and the deadline rule includes the latency
       (see R5). The values 8 and 32 run in the unit test only (see N2).
     - ``deadline`` passes, worst bank 556 of 683 core cycles.
       ``tests/unit/run_read.sh`` passes at 8 and 32.
   * - B3
     - With ``dump_*`` pins spread along the north edge about 580 wires cross
       a 16 um strip with 390 usable tracks.
     - serious
     - fixed
     - ``dump_*`` pins grouped at the middle of the north edge, north strip
       21.072 um. The overflow that the first global routes had elsewhere is
       N3.
     - Top fifth route. Global routing ends without overflow and detailed
       routing with no violation.
   * - B4
     - Under MY, M1/M3 and M5 cannot all align, leaving about 480 M5 pins off
       the top's tracks.
     - moderate
     - fixed
     - North and south pins on M5 only, east-column origin chosen for M5, M1
       and M3 of the east column not used at the boundary.
     - Top fifth route. Detailed routing ends with no violation, and
       sign-off's routing and LVS checks pass.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 9 29 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix or reason for none
     - Covered by
   * - R1
     - Triggers travelled south while configuration travelled north, so a
       window packet one cycle after a trigger reached ``u_part0`` before it
       and ``u_part7`` after it, and one dump mixed two lengths.
     - serious
     - fixed
     - The north strip sends the accepted trigger south through the central
       channel's trigger stages, and ``top_south_strip`` inserts it into the
       lane bus in the first cycle without a beat, so every partition sees
       configuration and triggers in one order.
     - ``config_race`` passes
   * - R2
     - Halving the ring during a dump makes the new rows of beamlet 63 land on
       the slot of an old row of beamlet 31, which the dump then sends as
       good. A trigger between the packet and the bank boundary had no
       defined geometry.
     - serious
     - fixed
     - A 4-bit ring generation in ``part_ingest`` at the time, now the ring
       count and ``dump_replaced`` of the specification's Ordering over AXI.
       After a restart the realigner flags every sample of the open dump not
       yet assembled, the read engine flags the rest of the walk, and triggers
       latch the geometry in force while a pending one waits apart.
     - ``restart`` passes. The message model's ``no_replaced_flags``,
       ``count_ring_starts`` and ``one_bit_ring_count`` fail, as
       configurations without those rules must, and ``two_restarts``
       passes.
   * - R3
     - Rows lost in a memory reset still counted as valid, so a later dump
       sent the older row left in their slots as good.
     - serious
     - fixed
     - ``part_clear_memory`` raises ``memory_restarted``, the core side runs
       the clear, and ``part_ingest`` drops the next full bank and restarts
       the ring, whose first valid row is the bank after it. The bench's
       memory keeps its contents through the reset.
     - ``mem_reset`` passes. The message model's ``no_restart_after_reset``
       fails, as it must.
   * - R4
     - With ``OUTSTANDING_READS`` at 8 the bursts were 16 beats, one chunk row
       filled the buffer, and an unaligned group deadlocked.
     - serious
     - fixed
     - ``arlen`` is 7 for every parameter value, and ``part_read_engine``
       bounds the bursts in flight by the parameter and by the 16 slots.
     - ``workload`` passes, and ``tests/unit/run_read.sh`` passes at 8 and
       32. The slot model's ``bursts_16_one_row`` fails, as it must.
   * - R5
     - The deadline rule left out the read latency, so reads issued just
       inside it pushed the last write beat to 512 or 560 memory cycles,
       against 497.
     - serious
     - fixed
     - ``part_axi_write`` raises ``write_pending`` as soon as a bank
       descriptor arrives and ``part_arbiter`` issues no read while it is
       high, so a bank waits behind at most the 128 beats in flight.
     - ``deadline`` passes, and ``workload`` passes with 558 core cycles
       (``bank_to_memory_cycles``) against 683.
   * - R6
     - A coefficient written during the start-time computation changed the
       later beamlets of the current dump, with no flag.
     - serious
     - fixed
     - ``part_window`` parks a write to a beamlet not yet read in that
       beamlet's start register and writes it to the memory after the scan
       has read the old value.
     - ``config_race`` passes

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 9 29 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix or reason for none
     - Covered by
   * - M1
     - A memory reset after the core has dropped its clear request but before
       the acknowledge falls leaves the core waiting for the stop status to
       fall and the memory side waiting for a request.
     - serious
     - fixed
     - ``part_clear_core`` resumes on the fall of the acknowledge alone and
       requests again when it sees ``memory_restarted``.
     - ``reset_sweep`` passes with a second reset at each cycle of the clear
       handshake. On the controller without the fix it fails (``input not
       ready within 5000 cycles after reset``) while ``core_reset``,
       ``mem_reset`` and ``both_resets`` pass, so only the sweep covers the
       case. The message model's ``both_resets`` passes.
   * - M2
     - After a core reset ``ring_generation`` started again and could equal
       the memory side's old generation, whose ``complete_row`` then let a
       trigger read the old ring.
     - serious
     - fixed
     - The clear empties ``issued_valid`` and ``complete_valid`` in
       ``part_axi_write``, and zeroes both ring counts (``pushed_rings``,
       ``write_ring``).
     - ``core_reset`` passes. The message model's ``clear_keeps_progress``
       fails, as it must.
   * - M3
     - A memory reset that cleared the slot toggles at once could show the
       core side slots turning full before it has seen the stop.
     - serious
     - fixed (N5)
     - The full toggles and the walk's done toggle keep their values through
       ``mem_rst_n`` and are cleared only while the clear is acknowledged.
     - ``mem_reset``, which lands a memory reset on such a slot, passes, and
       so does ``reset_sweep`` with a memory reset at each cycle around the
       first full and free toggles of a dump. The case is not model-checked.
   * - M4
     - A stop status still seen after the acknowledge has fallen would start
       a second clear.
     - minor
     - not needed
     - The core side watches ``memory_restarted``, which falls before the
       acknowledge rises, not ``mem_clear``.
     - ``both_resets``, ``reset_sweep``, which pass

Implementation findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 9 29 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix or reason for none
     - Covered by
   * - N1
     - The partition synthesizes to about 38,000 cells against the 21,000 of
       the plan, so the outline sized for the estimate ran at 79.7%.
     - serious
     - fixed
     - The partition outline follows the synthesized area at 54%. No function
       is cut to reach the estimate. The top outline is built from the
       partition's, 305.856 um by 603.648 um (specification, Floorplan).
     - Cell counts and the outstanding reads, Partition outline from the
       synthesized area. On the fifth routes sign-off's size checks pass at
       both levels, and the top's design targets pass with channels of
       11.856 and 11.880 um.
   * - N2
     - ``OUTSTANDING_READS`` at 8 and 32 cannot run in a sign-off bench,
       because a bench may not override parameters.
     - minor
     - accepted
     - The read path's unit test builds the read path at 8 and 32 and runs a
       dump at each.
     - ``tests/unit/run_read.sh``
   * - N3
     - The global route of the top does not converge. On the derived outline
       it ends with 311,564 overflows, and 19,809 of the 20,000 congested
       gcells of its report lie over the partitions. The router gives M7 over
       a partition no capacity, so the buses that should cross the
       partitions on M7 go through them on blocked layers. The top's scan
       chains and the partitions' scan ports on the outer edge add nets that
       cross a partition.
     - serious
     - fixed
     - The global router takes the layer above a block's topmost full-area
       obstruction as blocked too. The top reads the abstract without its M6
       obstruction and blocks M6 over each partition on its outline, so M7
       over the partitions carries the buses. The top's chains stay in the
       strips and channels, and each partition's chain ports sit on its
       column's side edge level with the channel below it. The repeaters of
       single chains that cross one row stand at the ends of their crossing
       instead of in the centre channel, and the clock trunk is routed
       first. The global route of the top now ends without overflow, from
       81 (80 on M6, 53 of them along the south edge of ``u_part6``). The
       dump merge still spills into the centre channel beside the top row.
     - Top through routing, Top third route, clock trunk of the plan, Top
       centre channel, supply grid and bumps. On the top's fifth route global
       routing ends without overflow and detailed routing with no violation
       after five passes.
   * - N4
     - Stitched in the flow after global placement, the six ``clk`` chains
       of a partition hold 1,018 or 1,019 flops and the two ``mem_clk``
       chains 1,071, so the longest shift takes 10.71 us at 100 MHz against
       10 us.
     - minor
     - open
     - Fewer flops or more chains. On the fifth routes a partition's chains
       hold 1,053 or 1,054 flops on ``clk`` and 1,089 or 1,090 on
       ``mem_clk`` (10.90 us), and the top's eight chains 1,045 to 1,147
       (11.47 us).
     - Partition fifth route, Top fifth route. Both lengths stand open in
       ``signoff/pending``.
   * - N5
     - A memory reset sets every full toggle of the return buffer to zero in
       the cycle that raises ``memory_restarted``. A slot whose full and free
       toggles were both high then looks full to the core side, whose clear
       takes effect a cycle later, so one beat of old data can leave with
       ``dump_err`` at 0. Found by reading the RTL.
     - serious
     - fixed
     - ``part_read_engine`` now holds the full toggles and the walk's done
       toggle through ``mem_rst_n`` and clears them only while the clear
       handshake is acknowledged (``crossing_clear``), when the core side
       has stopped reading them.
     - ``mem_reset`` lands the reset while lane 7 waits on such a slot, and
       passes. When the fix was made it failed on a copy of the RTL without
       the fix.
   * - N6
     - The clear kept ``write_generation``, and a memory reset set it to
       zero. A trigger after either reset, before the first bank of the new
       ring reached memory, found the dump's generation 1 to 7 behind it,
       and the whole dump was flagged instead of waiting. Found by reading the
       RTL.
     - minor
     - fixed
     - Rows not yet written are waited for, reset or not. The read engine then
       counted no generation as equal or ahead until the first descriptor
       after the clear or the reset (``issued_valid``). Now the clear zeroes
       both ring counts, and the chunk waits until ``write_ring`` equals
       ``dump_ring`` with ``issued_valid`` high.
     - ``mem_reset`` with eight ring restarts before the reset and
       ``core_reset`` with two, each with a window just ahead of the
       first bank. Every sample is delivered and both pass. When the fix was
       made both failed on a copy of the RTL without it.
   * - N7
     - In a four-state simulation of the partition's netlist, control
       outputs go unknown after reset. ``complete_row`` in the AXI write
       engine and the realigner's ``position`` have no reset, and the read
       engine's ``bank_event`` compares ``complete_row[0]`` with its delayed
       copy. Found by ``scripts/four_state_sim.sh`` on the netlists.
     - minor
     - fixed
     - Both registers reset now. In silicon the first compare after reset
       could raise one extra bank event, which only restarted the wait timer.
       The four-state run of the rerun's synthesized partition netlist with
       the top's netlist passes.
     - ``scripts/four_state_sim.sh`` on the netlists
   * - N8
     - pdngen inserts no via from M5 to a 0.032 um M6 strap (PDN-0110 at all
       1,001 crossings) and then drops the straps, so the partition had no
       M6 supply pins and its abstract had empty supply ports.
     - serious
     - fixed
     - ``post_pdn.tcl`` draws the M6 straps on tracks 32n+13 and 32n+14
       with the kit's ``VIA56`` to the narrow M5 straps, and makes each a
       supply pin. The reserved tracks allow no wider M6 strap.
     - Sign-off's ``grid``, ``ir`` and ``lvs`` checks pass on the
       partition's fifth route.
   * - N9
     - With ``scan_en`` free in the layout flow, hold repair covers the scan
       inputs, and 8,221 buffers go onto them, about a sixth of the partition's
       cells.
     - minor
     - fixed
     - The chains are stitched after the tree in clock leaf order, ahead of
       hold repair. The partition's third route has 1,558 hold buffers in all,
       most of them on the AXI inputs. At the top's tree step the leaf order
       took the buffers on scan inputs from 3,831 to 624 on one placement.
     - Partition third route, specification's Clocking section
   * - N10
     - In the four-state run of the fifth routes' netlists, the partitions'
       ``dump_valid``, ``dump_hdr``, ``dump_last`` and ``dump_ready`` and
       the top's dump outputs go unknown from 526.6 ns, 36 ports in all, in
       the second dump. ``length_less_span`` in the window unit has no reset
       and is loaded only in ``DIFFERENCES``, but the synthesized logic of
       ``bound_new`` reads it in ``DIFFERENCES`` too. The first windows are
       then unknown, and ``window_flagged`` carries that through the read
       engine's descriptor into the full toggles. No 0 or 1 of the register
       changes the result, so the RTL run passes. Found by
       ``scripts/four_state_sim.sh`` on the netlists and traced through a
       dump of ``u_part0``.
     - minor
     - fixed
     - ``length_less_span`` resets with ``core_reset``. The four-state run of
       the synthesized partition netlist with the top's netlist of its ECO
       rounds passes with the fix and reports the same 36 ports without it
       (``build/lead/s11/fsloop``, runs ``it1`` and ``base``).
     - ``scripts/four_state_sim.sh`` on the netlists
   * - N11
     - A memory reset whose start the partition sees just after the top
       forwards a trigger loses that trigger. The intake forwards when every
       ``part_ready`` is high, two cycles late, and the trigger reaches the
       window unit several cycles later, where it is taken only while the
       clear is not running. No partition answers, so the top's dump never
       ends and ``trig_ready`` stays low until a core reset. Found by the
       reset tests.
     - serious
     - fixed
     - A trigger that reaches the window unit during the clear waits there
       (``trigger_waiting``) and opens its dump when the clear ends
       (specification, Resets, and the Interface note's table of requests
       that meet).
     - ``reset_sweep`` passes at both levels with a memory reset around a
       trigger (specification, Reset tests), and fails at both levels on the
       window unit before the fix (``build/ha11/bad_nofix``).
       ``trigger_race`` (not a sign-off run) passes at both levels with the
       fix. Before it, the run failed at both levels with a memory reset
       starting 7 core cycles before the trigger handshake:
       ``dump not finished within 20000 cycles``. A copy of the run that
       recovers by a core reset after each loss (``build/ha11/race``) loses
       the trigger at the top for a memory reset starting from 6 core cycles
       before to 8 after the handshake, and at a partition's lane port for
       one starting 4 to 7 cycles before a trigger sent with ``part_ready``
       high.
