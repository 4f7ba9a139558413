Interface
=========

The snapshot buffer has one top level, ``snapbuf``, and eight instances of the
partition ``snapbuf_part``. This note gives what is seen at the ports of both
levels. The timing of the ports is in the constraints, and the sizes and
latencies behind the rules below are derived in the specification.

Every signal is active high unless its name ends in ``_n``. Every port of the
top except the resets is synchronous to ``clk`` or to ``mem_clk``.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  =====================================================
Port              Dir    Width   Description
================  =====  ======  =====================================================
``clk``           in     1       core clock, 1.1 GHz
``mem_clk``       in     1       memory clock, 800 MHz, asynchronous to ``clk``
``rst_n``         in     1       core reset, asynchronous at the pin, synchronized in both directions
``mem_rst_n``     in     1       memory reset, asynchronous at the pin, synchronized in both directions
``scan_en``       in     1       scan shift enable, 0 in functional mode
``scan_in``       in     72      scan chain inputs
``scan_out``      out    72      scan chain outputs
================  =====  ======  =====================================================

Chains 0 to 63 belong to the partitions (chain ``8*p + k`` is chain ``k`` of
``u_part<p>``) and chains 64 to 71 to the top. Chains 0 to 5 of a partition and
all eight chains of the top are clocked by ``clk``, chains 6 and 7 of a
partition by ``mem_clk``. The top has no ``mem_clk`` flops.

Beamformer input (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  =====================================================
Port              Dir    Width   Description
================  =====  ======  =====================================================
``bf_valid``      in     1       a beat is on ``bf_data``
``bf_cfg``        in     1       the beat is a configuration packet, not samples
``bf_data``       in     512     eight lanes of 64 bits
================  =====  ======  =====================================================

There is no backpressure. In any four consecutive ``clk`` cycles at most three
carry a beat (``bf_valid`` high). A sample beat carries one dual-polarization
sample in each lane. Beat ``k`` of a time step (``k`` = 0 to 63) carries global
beamlet ``64*j + k`` in lane ``j``, so lane ``j`` belongs to ``u_part<j>``. A
time step is 64 sample beats, and the sample time advances by one with each
time step. Configuration beats are not counted.

A sample occupies its lane as follows, with each value two's complement.

=========  ===========
Bits       Field
=========  ===========
15:0       X real
31:16      X imaginary
47:32      Y real
63:48      Y imaginary
=========  ===========

The buffer stores and returns samples without looking at their fields.

Trigger input (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  =====================================================
Port              Dir    Width   Description
================  =====  ======  =====================================================
``trig_valid``    in     1       a trigger packet is offered
``trig_ready``    out    1       the packet is taken when both are high
``trig_data``     in     64      bits 63:16 sample time ``T``, bits 15:0 dispersion measure ``DM``
================  =====  ======  =====================================================

``trig_ready`` is high when the trigger holding register is empty and every
partition has finished its reset clearing. It is low from the 4th ``clk`` edge
of ``rst_n`` low (Resets), and a trigger taken at an earlier edge of the reset
is lost with it. It follows the partitions' readiness two cycles late, and is
low for at least one cycle after each accepted trigger. A trigger is held until
no dump is in progress and every partition is ready, and is then forwarded, so
one trigger can wait while a dump runs. A dump is in progress from the cycle
its trigger is forwarded until the beat with ``dump_last`` of the last of the
eight partitions has been taken at the dump port.

A forwarded trigger enters the beamformer's stream in the south strip. When
no dump is in progress, every beat that is on ``bf_`` in the cycle of the
trigger handshake or in the five cycles after it goes ahead of the trigger, and
the trigger takes the first cycle without a beat from the sixth after the
handshake on. So a configuration packet up to six cycles after the handshake
applies to the dump, and a later one applies only while every cycle from the
sixth up to it carries a beat. A trigger that waits behind a dump is forwarded
in the cycle in which the last ``dump_last`` is taken, and counts these cycles
from that cycle as from a handshake.

Dump output (``clk``)
~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  =====================================================
Port              Dir    Width   Description
================  =====  ======  =====================================================
``dump_valid``    out    1       a beat is offered
``dump_ready``    in     1       the beat is taken when both are high
``dump_data``     out    512     header or eight samples
``dump_err``      out    8       lane ``i`` of the beat could not be delivered and is zero
``dump_src``      out    3       partition that sent the beat
``dump_hdr``      out    1       the beat is a header
``dump_last``     out    1       last beat of that partition's dump
================  =====  ======  =====================================================

``dump_hdr`` and ``dump_last`` are zero whenever ``dump_valid`` is low, and
the other dump outputs are then of no meaning. A beat offered stays unchanged
until it is taken.

Each forwarded trigger gives one dump from each partition. A partition's dump is
one header beat and then ``8*L`` data beats, where ``L`` is the window length
latched when the trigger reached the partition. Data beat ``g*L + t`` (group
``g`` = 0 to 7, offset ``t`` = 0 to ``L``-1) carries in lane ``i`` the sample
of local beamlet ``b = 8*g + i`` at sample time ``S[b] + t``, where ``S[b]`` is
that beamlet's window start. Global beamlet is ``64*dump_src + b``. When the
ring is not running at the trigger's arrival, the dump is the header alone, with
``dump_last`` set.

Beats of one partition leave in order. Beats of different partitions interleave
at beat granularity in an order that is not specified, and the receiver sorts
them by ``dump_src``.

The header beat has these fields. Bits not listed are zero, and ``dump_err`` is
zero on a header.

=========  ==============================================================================
Bits       Field
=========  ==============================================================================
47:0       trigger sample time ``T``
63:48      dispersion measure ``DM``
66:64      partition
79:72      status
88:80      window length ``L``
100:96     ring length in rows, as a power of two, of no meaning when status bit 0 is set
=========  ==============================================================================

============  ====================================================================================
Status bit    Meaning
============  ====================================================================================
0             the ring was not running at the trigger's arrival, so the header is the whole dump
1             some window lies wholly before the oldest valid row and is sent as zeros
2             some window ends more than one ring span after the newest sample and is sent as zeros
3             some window starts before the oldest valid row without lying wholly before it
============  ====================================================================================

A sample with its ``dump_err`` bit set is zero. It could not be delivered
because its row was never written, was overwritten before or while it was read,
was lost to a memory reset or a ring restart, was not written within the wait
bound, or was read with an AXI error response.

Memory channels (``mem_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of ``axi0_`` to ``axi7_`` is an AXI4 master of 128 data bits, with
``axi<p>_`` belonging to ``u_part<p>``. Every transaction uses ID 0, so there
are no ID ports, and the slave returns reads in order and responses in order.
Cache, protection, lock, QoS and region signals are not driven, and
integration ties them to their defaults.

========================  =====  ======  ================================================================
Port (after the prefix)   Dir    Width   Value or use
========================  =====  ======  ================================================================
``awaddr``                out    32      row address, a multiple of 64
``awlen``                 out    8       3, four beats
``awsize``                out    3       4, 16 bytes a beat
``awburst``               out    2       INCR
``awvalid``               out    1
``awready``               in     1
``wdata``                 out    128
``wstrb``                 out    16      all ones
``wlast``                 out    1
``wvalid``                out    1
``wready``                in     1
``bvalid``                in     1       each response completes one write burst
``bready``                out    1       high while the memory side is out of reset (see Resets)
``araddr``                out    32      chunk address, a multiple of 128
``arlen``                 out    8       7, eight beats
``arsize``                out    3       4
``arburst``               out    2       INCR
``arvalid``               out    1
``arready``               in     1
``rdata``                 in     128
``rresp``                 in     2       a response other than OKAY flags the burst's samples
``rlast``                 in     1
``rvalid``                in     1
``rready``                out    1       high while the memory side is out of reset (see Resets)
========================  =====  ======  ================================================================

There is no ``bresp`` port. A write is counted as done when its response
arrives, whatever the response.

Configuration packets
---------------------

A beat with ``bf_cfg`` high is a configuration packet. Bits 7:0 hold the
opcode. A packet with any other opcode, or with a field out of its range, is
ignored as a whole. Bits that no field uses are ignored.

==========  ============  ========================================================
Opcode      Packet        Fields
==========  ============  ========================================================
``0x01``    geometry      bits 63:32 ring base address (bits 38:32 are taken as zero, so the base is a multiple of 128), bits 12:8 ring length as a power of two of rows, 6 to 20
``0x02``    window        bits 24:16 window length ``L``, a multiple of 8 from 8 to 256
``0x03``    epoch         bits 63:16 sample time of the next sample beat (bits 18:16 are taken as zero)
``0x04``    coefficient   bits 13:8 local beamlet ``k``, and for each lane ``j`` bits ``64*j+63`` to ``64*j+36`` the coefficient of global beamlet ``64*j + k``
==========  ============  ========================================================

The ring of a partition is beamlet-major. Row ``r`` (sample times ``8*r`` to
``8*r+7``) of local beamlet ``b`` lies at byte address
``base + (b * 2^log2 + (r mod 2^log2)) * 64``, modulo 2^32. The row holds its
eight samples in time order, two to a beat, the earlier one in bits 63:0.

Rules:

- The epoch packet restarts the ring. It must arrive before beat 0 of a time
  step, and it zeroes the beat count in every partition. Samples already in a
  partly filled bank are dropped.
- A geometry packet takes effect at the next bank boundary while the ring
  runs, and restarts the ring there. While the ring is stopped it takes effect
  at once, and it does not start the ring. The next epoch does. Either way rows
  written before it are no longer valid.
- A window or coefficient packet affects only dumps whose trigger reaches the
  partitions after it.
- The ring runs once a geometry packet and then an epoch packet have arrived
  after a core reset. An epoch before any geometry sets the beat count but
  does not start the ring.
- After a core reset the window length is 256 until a window packet arrives.

Start times
-----------

The start of the window of local beamlet ``b`` is
``S[b] = T - ((DM * coef[b]) >> 16)``, computed in 48 bits modulo 2^48, with
``DM`` and ``coef[b]`` unsigned. The window covers ``S[b]`` to ``S[b] + L - 1``.

The coefficients, ``L`` and the ring geometry in force in the ring are latched
when the trigger reaches the partition, also when the trigger then waits there
for a clear or for the partition's previous dump to close. Configuration
packets that arrive later, including one that arrives while the trigger waits
or while the start times are still being computed, change only later dumps.

Windows and validity
--------------------

Rows are numbered by sample time divided by 8. When the trigger reaches a
partition, the newest sample is the last sample time of the time step before
the one being received, and the oldest valid row is the later of the ring's
first row (set by the epoch, a geometry restart or the recovery from a memory
reset) and the newest row less the ring length plus one. Comparisons use
signed 48-bit differences, so a start time that wrapped below zero lies before
the oldest valid row and its window is wholly old.

A window is sent as zeros, with every ``dump_err`` bit set and no read issued,
when it lies wholly before the oldest valid row (status bit 1) or when it ends
more than one ring span after the newest sample (status bit 2). Otherwise each
16-sample chunk is handled on its own:

- A chunk whose rows are older than the ring's first row is flagged.
- A chunk whose ring slots the dump's ring has written again, or is writing,
  when its read would be issued is flagged and not read. Writes of an earlier
  ring do not count.
- A chunk whose slots start to be written again before its last read beat
  returns is flagged after the read.
- A chunk whose rows the dump's ring has not written yet is waited for,
  whatever restarts came before the trigger. A bank reaches memory when the
  response of its last write burst returns. If no bank reaches memory for 4096
  ``mem_clk`` cycles while a chunk waits, that chunk and every later chunk of
  the dump that is not yet written are flagged.
- After a ring restart by a packet or a bank's last beat that reaches the
  partition after the trigger, or after a memory reset, every sample of the
  open dump that has not been sent yet is flagged, and the dump still ends
  with ``dump_last``. Up to two beats that the partition had assembled, and at
  the top up to seven beats of each partition already in its column chain and
  the north merge (one fewer for each row north of the south row), leave
  unchanged. For a ring restart these are the beats assembled or in the chain
  at the end of the 2nd ``clk`` cycle after the one in which the restarting
  packet, or the bank's last beat, reaches the partition.

Where requests meet
-------------------

================================================================  ===========================================================================
Case                                                              Outcome
================================================================  ===========================================================================
A ring row is read while its slot is written                      The chunk is flagged. A read is issued only after the row's write response has returned.
A trigger arrives while a dump is in progress                     It waits in the top's holding register. A second waiting trigger is refused by ``trig_ready``.
Configuration during a dump                                       It takes effect for the next dump only.
Configuration one cycle before a trigger                          The top carries triggers in the same pipeline as configuration, so every partition applies the packet before the trigger.
A coefficient packet while start times are computed               The dump uses the old coefficient, the next dump the new one.
Two columns offer a beat in one cycle                             The north merge takes them in turn, one beat each, so neither column waits more than one beat.
A chain stage is offered a beat from below and its own partition  The stage alternates between them beat by beat.
Partitions leave reset a cycle apart                              No sample is stored until the epoch packet, which every partition sees at the same position in the stream.
A trigger before the ring runs                                    Every partition answers with a header whose status bit 0 is set.
A memory reset's clear starts while a forwarded trigger travels   The trigger waits in the partition's window unit and opens its dump, with the settings of its arrival, when the clear ends.
================================================================  ===========================================================================

Resets
------

``rst_n`` resets the core side of the top and the partitions. ``mem_rst_n``
resets the AXI engines and their counts of outstanding transfers, and
integration uses it for the memory controller too. Each must be held low for at
least 8 cycles of its own clock, with that clock running. The other reset may
stay high.

- A core reset alone stops ingest until the geometry and an epoch arrive again.
  No ``awvalid`` or ``arvalid`` of a new address rises after the 7th
  ``mem_clk`` edge after ``rst_n`` falls at the pin, while the ``mem_clk``
  period is at least 0.75 ``clk`` periods (true at the rated clocks and in scan
  shift), and at most one further read address follows the one then offered on
  AR. The memory side completes any write burst it has started, collects every
  write response, drops read data until no read is outstanding, and then
  acknowledges. Until the acknowledge, ``trig_ready`` is low and the ring is
  stopped. An open dump is lost without ``dump_last``, and the dump output is
  idle while ``rst_n`` is low. The coefficients are kept, except a coefficient
  packet taken between a trigger's arrival and the end of its start-time
  computation, which the reset may lose.
- A memory reset alone ends an open dump with flagged zero beats and
  ``dump_last``. The partitions keep counting beats, drop the rows that cannot
  reach memory, and clear both sides of each crossing by the same acknowledge.
  The ring restarts at the first bank boundary after ``part_ready`` rises again
  (at the top, each partition at the first bank boundary after its own clear,
  which can come before ``trig_ready`` rises and is at the latest the first
  after it), unless an epoch restarts it first.
  Rows from before the reset are no longer valid.
- The memory keeps its contents through ``mem_rst_n``, and only the memory
  controller's queues are dropped. A slot whose row was lost therefore still
  holds an older row, which is why lost rows are flagged.
- No port accepts a transfer while the logic behind it is in reset. Edges are
  counted from the first edge of the reset's own clock that samples its pin
  low, or high after the release.

  ====================================================  ===============================================
  Ports                                                 Held or taken
  ====================================================  ===============================================
  ``trig_ready``, ``dump_valid``, ``part_ready``        low from the 4th ``clk`` edge of ``rst_n`` low
                                                        until the 2nd edge after its release
  ``bf_*``, and a partition's ``in_*``                  taken from the 3rd ``clk`` edge after the
                                                        release of ``rst_n``
  ``awvalid``, ``wvalid``, ``arvalid``                  low from the 4th ``mem_clk`` edge of
                                                        ``mem_rst_n`` low until its release
  ``bready``, ``rready``                                low from the 4th ``mem_clk`` edge of
                                                        ``mem_rst_n`` low, high from the 5th edge after
                                                        its release
  ====================================================  ===============================================

Partition ports
---------------

The partition's ports are named as seen from the partition. Its clocks, resets
and test ports are those of the top, with eight scan chains.

================  =====  ======  =====================================================
Port              Dir    Width   Description
================  =====  ======  =====================================================
``part_id``       in     3       partition number, tied in the top
``part_ready``    out    1       the reset clearing is done, so a trigger opens its dump at once
``in_valid``      in     1       a lane transfer
``in_kind``       in     3       0 sample, 1 trigger, 2 geometry, 3 window, 4 epoch, 5 coefficient
``in_data``       in     64      the lane's sample, or the decoded packet
``dump_valid``    out    1
``dump_ready``    in     1
``dump_data``     out    256     lanes 0 to 3 of a beat, then lanes 4 to 7
``dump_err``      out    4       per lane of the transfer
``dump_hdr``      out    1       both transfers of a header
``dump_last``     out    1       second transfer of the last beat
``axi_*``         \-     \-      the memory channel, as at the top
================  =====  ======  =====================================================

The top decodes configuration and places the fields in ``in_data`` as follows.

==============  =====================================================================
``in_kind``     ``in_data``
==============  =====================================================================
sample          the lane's 64 bits
trigger         bits 63:16 ``T``, bits 15:0 ``DM``
geometry        bits 31:0 base address, bits 36:32 ring length as a power of two
window          bits 8:0 ``L``
epoch           bits 47:0 sample time
coefficient     bits 27:0 coefficient, bits 37:32 local beamlet
==============  =====================================================================

The top forwards only packets whose fields are in range. A partition accepts
one transfer per cycle and never stalls its input. A trigger may follow the
partition's previous ``dump_last`` from the next cycle.

A partition's beat leaves as two transfers, lanes 0 to 3 first. As at the top,
``dump_hdr`` and ``dump_last`` are zero while ``dump_valid`` is low. The two
transfers of a beat are never separated by another partition's transfer in the
column chains.
