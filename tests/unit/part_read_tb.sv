// Smoke test of the partition read path against a small AXI memory and a write-progress model.
`timescale 1ps/100fs

module part_read_tb #(
  parameter int OUTSTANDING = 16
);

  // CLOCKS
  logic clk     = 1'b0;
  logic mem_clk = 1'b0;

  always #454.5 clk = !clk;
  always #625   mem_clk = !mem_clk;

  // DEVICE
  logic         core_reset;
  logic         mem_reset;
  logic         ring_running;
  logic [31:0]  ring_base;
  logic [4:0]   ring_log2;
  logic         ring_restart;
  logic         ring_pushed;
  logic [1:0]   pushed_rings;
  logic [44:0]  valid_from_row;
  logic [47:0]  next_time;
  logic [8:0]   window_length;
  logic         trigger_valid;
  logic [47:0]  trigger_time;
  logic [15:0]  trigger_dm;
  logic         coef_write;
  logic [5:0]   coef_index;
  logic [27:0]  coef_value;
  logic         core_clear;
  logic         read_quiet;
  logic         mem_clear;
  logic         mem_draining;
  logic         crossing_clear;
  logic         read_idle;
  logic         write_pending;
  logic [44:0]  complete_row;
  logic         complete_valid;
  logic [44:0]  issued_row;
  logic         issued_valid;
  logic [1:0]   write_ring;
  logic [31:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         dump_valid;
  logic         dump_ready;
  logic [255:0] dump_data;
  logic [3:0]   dump_err;
  logic         dump_hdr;
  logic         dump_last;

  part_read_path #(
    .OUTSTANDING_READS (OUTSTANDING)
  ) dut (
    .clk              (clk),
    .mem_clk          (mem_clk),
    .core_reset       (core_reset),
    .mem_reset        (mem_reset),
    .part_id          (3'd5),
    .ring_running     (ring_running),
    .ring_base        (ring_base),
    .ring_log2        (ring_log2),
    .ring_restart     (ring_restart),
    .ring_pushed      (ring_pushed),
    .pushed_rings     (pushed_rings),
    .valid_from_row   (valid_from_row),
    .next_time        (next_time),
    .window_length    (window_length),
    .trigger_valid    (trigger_valid),
    .trigger_time     (trigger_time),
    .trigger_dm       (trigger_dm),
    .coef_write       (coef_write),
    .coef_index       (coef_index),
    .coef_value       (coef_value),
    .core_clear       (core_clear),
    .read_quiet       (read_quiet),
    .mem_clear        (mem_clear),
    .crossing_clear   (crossing_clear),
    .mem_draining     (mem_draining),
    .read_idle        (read_idle),
    .write_pending    (write_pending),
    .complete_row     (complete_row),
    .complete_valid   (complete_valid),
    .issued_row       (issued_row),
    .issued_valid     (issued_valid),
    .write_ring       (write_ring),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_data        (dump_data),
    .dump_err         (dump_err),
    .dump_hdr         (dump_hdr),
    .dump_last        (dump_last)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // SAMPLES
  // Every stored sample names its beamlet and time, so a misplaced one shows.
  function automatic logic [63:0] sample_value(int beamlet, logic [47:0] when);
    return {8'ha5, 2'b0, 6'(beamlet), when};
  endfunction

  // MEMORY MODEL
  // One beat per memory cycle, 80 cycles of latency and 8 cycles for each turn of the
  // bus. Banks are written every 497 cycles for 256 cycles of the bus when enabled.
  localparam int LATENCY    = 80;
  localparam int TURNAROUND = 8;

  longint      mem_cycle = 0;
  longint      bus_free  = 0;
  bit          bus_reads = 1'b1;
  logic [44:0] written_row;        // newest row stored in every slot
  bit          write_traffic = 1'b0;
  longint      next_bank;
  longint      bank_pending_until;
  longint      bank_complete_at;
  logic [44:0] bank_row;
  bit          bank_open;
  bit          reads_forbidden = 1'b0;
  int          error_address = -1;  // a read of this address answers SLVERR on one beat
  int          error_beat;

  typedef struct {
    longint      due;
    logic [31:0] address;
    int          beat;
  } scheduled_beat_t;

  scheduled_beat_t beats [$];

  function automatic logic [127:0] memory_beat(logic [31:0] address, int beat);
    logic [31:0] row_index;
    logic [44:0] span;
    int          beamlet;
    logic [44:0] ring_row;
    logic [44:0] stored;
    logic [47:0] first;
    row_index = (address - ring_base) >> 6;
    span      = 45'd1 << ring_log2;
    beamlet   = int'(row_index >> ring_log2);
    ring_row  = 45'(row_index) & (span - 45'd1);
    ring_row  = ring_row + 45'(beat / 4);
    stored    = written_row - ((written_row - ring_row) & (span - 45'd1));
    first     = {stored, 3'b0} + 48'(2 * (beat % 4));
    return {sample_value(beamlet, first + 48'd1), sample_value(beamlet, first)};
  endfunction

  assign axi_arready = 1'b1;

  // A new read address follows a cycle with no bank waiting.
  logic last_write_pending = 1'b0;
  logic last_arvalid       = 1'b0;

  always @(posedge mem_clk) begin
    if (!mem_reset && axi_arvalid && !last_arvalid && last_write_pending) begin
      fail("read address offered while a bank waits");
    end
    last_write_pending <= write_pending;
    last_arvalid       <= axi_arvalid && !axi_arready;
  end

  always @(posedge mem_clk) begin
    mem_cycle <= mem_cycle + 1;
    if (mem_reset) begin
      beats.delete();
    end
    if (!mem_reset && axi_arvalid && axi_arready) begin
      longint start;
      if (reads_forbidden) begin
        fail("read issued for a ring replaced or not yet in memory");
      end
      start = mem_cycle + LATENCY;
      if (start < bus_free + (bus_reads ? 0 : TURNAROUND)) begin
        start = bus_free + (bus_reads ? 0 : TURNAROUND);
      end
      for (int k = 0; k < 8; k++) begin
        beats.push_back('{start + k, axi_araddr, k});
      end
      bus_free  = start + 8;
      bus_reads = 1'b1;
    end
  end

  always @(posedge mem_clk) begin
    axi_rvalid <= 1'b0;
    axi_rlast  <= 1'b0;
    axi_rresp  <= 2'b00;
    if (beats.size() != 0 && beats[0].due <= mem_cycle) begin
      if (!axi_rready) begin
        fail("rready low while read data is due");
      end
      axi_rvalid <= 1'b1;
      axi_rdata  <= memory_beat(beats[0].address, beats[0].beat);
      axi_rlast  <= beats[0].beat == 7;
      axi_rresp  <= int'(beats[0].address) == error_address && beats[0].beat == error_beat ? 2'b10 : 2'b00;
      void'(beats.pop_front());
    end
  end

  // WRITE PROGRESS MODEL
  always @(posedge mem_clk) begin
    begin
      if (write_traffic && mem_cycle == next_bank) begin
        longint start;
        start = mem_cycle;
        if (start < bus_free + (bus_reads ? TURNAROUND : 0)) begin
          start = bus_free + (bus_reads ? TURNAROUND : 0);
        end
        bus_free           = start + 256;
        bus_reads          = 1'b0;
        bank_row           = written_row + 45'd1;
        bank_pending_until = mem_cycle + 64;
        bank_complete_at   = start + 256 + 20;
        bank_open          = 1'b1;
        write_pending     <= 1'b1;
        issued_row        <= written_row + 45'd1;
        next_bank          = next_bank + 497;
      end
      if (mem_cycle == bank_pending_until) begin
        write_pending <= 1'b0;
      end
      if (bank_open && mem_cycle == bank_complete_at) begin
        written_row  = bank_row;
        complete_row <= bank_row;
        bank_open    = 1'b0;
      end
    end
  end

  // COEFFICIENTS
  logic [27:0] coefficients [64];

  // Stimulus changes on the falling edge of clk, away from both rising edges.
  task automatic write_coefficient(int index, logic [27:0] value);
    @(negedge clk);
    coef_write = 1'b1;
    coef_index = 6'(index);
    coef_value = value;
    coefficients[index] = value;
    @(negedge clk);
    coef_write = 1'b0;
  endtask

  // DUMP COLLECTION
  logic [511:0] beat_data [$];
  logic [7:0]   beat_err [$];
  bit           beat_hdr [$];
  bit           collected_last;
  logic [255:0] first_half;
  logic [3:0]   first_err;
  bit           first_hdr;
  bit           have_first = 1'b0;
  bit           ready_random = 1'b0;

  always @(posedge clk) begin
    dump_ready <= !ready_random || ($urandom_range(0, 3) != 0);
    if (core_reset) begin
      have_first = 1'b0;
    end else if (dump_valid && dump_ready) begin
      if (!have_first) begin
        first_half = dump_data;
        first_err  = dump_err;
        first_hdr  = dump_hdr;
        have_first = 1'b1;
        if (dump_last) begin
          fail("dump_last on a first transfer");
        end
      end else begin
        if (dump_hdr != first_hdr) begin
          fail("dump_hdr differs between the transfers of a beat");
        end
        beat_data.push_back({dump_data, first_half});
        beat_err.push_back({dump_err, first_err});
        beat_hdr.push_back(first_hdr);
        have_first = 1'b0;
        if (dump_last) begin
          collected_last = 1'b1;
        end
      end
    end
  end

  // REFERENCE
  logic [27:0] trigger_coefficients [64];
  longint      trigger_cycle;
  longint      last_cycle;
  int          core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (dump_valid && dump_ready && dump_last) begin
      last_cycle = core_cycle;
    end
  end

  function automatic logic [47:0] start_of(int beamlet, logic [47:0] when, logic [15:0] dm);
    logic [43:0] product;
    product = 44'(dm) * 44'(trigger_coefficients[beamlet]);
    return when - 48'(product[43:16]);
  endfunction

  // Expected flag of one sample for a ring that does not move during the dump.
  function automatic bit expected_flag(logic [47:0] start, logic [47:0] when, int length,
                                       logic [44:0] newest_complete, logic [44:0] timeout_row);
    logic [44:0] span;
    logic [44:0] newest_row;
    logic [44:0] ring_oldest;
    logic [44:0] oldest;
    logic [47:0] last;
    logic [47:0] difference;
    logic [44:0] row;
    logic [44:0] chunk_last;
    span        = 45'd1 << ring_log2;
    newest_row  = 45'((next_time - 48'd1) >> 3);
    ring_oldest = newest_row - span + 45'd1;
    oldest      = $signed(ring_oldest - valid_from_row) < 0 ? valid_from_row : ring_oldest;
    last        = start + 48'(length) - 48'd1;
    difference  = last - {oldest, 3'b0};
    if (difference[47]) begin
      return 1'b1;
    end
    difference = last - (next_time - 48'd1) - {span, 3'b0} - 48'd1;
    if (!difference[47]) begin
      return 1'b1;
    end
    row        = 45'(when >> 3);
    chunk_last = {row[44:1], 1'b1};
    if ($signed(row - valid_from_row) < 0) begin
      return 1'b1;
    end
    if ($signed(newest_complete - (row + span)) >= 0) begin
      return 1'b1;
    end
    if ($signed(chunk_last - newest_complete) > 0 || $signed(chunk_last - timeout_row) > 0) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  int          error_beamlet = -1;  // the chunk read with an error response
  logic [43:0] error_chunk;

  int restart_beat;

  // A loose check accepts any flag, but an unflagged sample must be right.
  task automatic check_dump(logic [47:0] when, logic [15:0] dm, int length, logic [3:0] status,
                            bit header_only, bit loose, logic [44:0] timeout_row);
    int flagged = 0;
    int expected_beats;
    expected_beats = header_only ? 1 : 1 + 8 * length;
    if (beat_data.size() != expected_beats) begin
      fail($sformatf("dump has %0d beats, expected %0d", beat_data.size(), expected_beats));
      return;
    end
    if (!beat_hdr[0] || beat_err[0] != 8'd0) begin
      fail("first beat is not a clean header");
    end
    if (loose) begin
      status = beat_data[0][75:72];
    end
    if (beat_data[0][47:0] != when || beat_data[0][63:48] != dm || beat_data[0][66:64] != 3'd5
        || beat_data[0][79:72] != {4'd0, status} || beat_data[0][88:80] != 9'(length)
        || beat_data[0][100:96] != ring_log2) begin
      fail($sformatf("header fields wrong: status %h expected %h", beat_data[0][79:72], status));
    end
    for (int g = 0; g < 8 && !header_only; g++) begin
      for (int t = 0; t < length; t++) begin
        logic [511:0] data;
        logic [7:0]   err;
        data = beat_data[1 + g * length + t];
        err  = beat_err[1 + g * length + t];
        if (beat_hdr[1 + g * length + t]) begin
          fail("data beat marked as header");
        end
        for (int i = 0; i < 8; i++) begin
          int          beamlet;
          logic [47:0] start;
          bit          flag;
          beamlet = 8 * g + i;
          start   = start_of(beamlet, when, dm);
          flag    = expected_flag(start, start + 48'(t), length, complete_row, timeout_row)
                 || (beamlet == error_beamlet && 44'((start + 48'(t)) >> 4) == error_chunk);
          flagged += int'(err[i]);
          if (err[i] && data[64*i +: 64] != 64'd0) begin
            fail($sformatf("flagged sample not zero: group %0d beat %0d lane %0d", g, t, i));
          end
          if (err[i] != flag && !loose) begin
            fail($sformatf("flag %0d expected %0d: group %0d beat %0d lane %0d start %0h", err[i], flag,
                           g, t, i, start));
          end else if (!err[i] && data[64*i +: 64] != sample_value(beamlet, start + 48'(t))) begin
            fail($sformatf("sample wrong: group %0d beat %0d lane %0d got %h expected %h", g, t, i,
                           data[64*i +: 64], sample_value(beamlet, start + 48'(t))));
          end
        end
      end
    end
    $display("dump T=%0h DM=%0d L=%0d: %0d beats, %0d flagged samples, %0d core cycles", when, dm,
             length, beat_data.size(), flagged, last_cycle - trigger_cycle);
  endtask

  task automatic trigger(logic [47:0] when, logic [15:0] dm);
    beat_data.delete();
    beat_err.delete();
    beat_hdr.delete();
    collected_last = 1'b0;
    for (int b = 0; b < 64; b++) begin
      trigger_coefficients[b] = coefficients[b];
    end
    @(negedge clk);
    trigger_valid = 1'b1;
    trigger_time  = when;
    trigger_dm    = dm;
    trigger_cycle = core_cycle;
    @(negedge clk);
    trigger_valid = 1'b0;
  endtask

  task automatic wait_dump(int limit);
    int waited = 0;
    while (!collected_last && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!collected_last) begin
      fail("dump did not end");
      $display("engine state %0d group %0d lane %0d row %0d half %0d desc %0d slot %0d check %0d free %0d outstanding %0d",
               dut.u_engine.walk_state, dut.u_engine.group, dut.u_engine.lane, dut.u_engine.chunk_row,
               dut.u_engine.half, dut.u_engine.desc_valid, dut.u_engine.desc_slot, dut.u_engine.check_valid,
               dut.u_engine.check_free, dut.u_engine.outstanding);
      $display("realigner state %0d group %0d beat %0d due %b zero %0d half %0d lane %0d slot %0d full %b free %b held %0d",
               dut.u_realigner.state, dut.u_realigner.group, dut.u_realigner.beat_offset,
               dut.u_realigner.lanes_due, dut.u_realigner.zero_pending, dut.u_realigner.half,
               dut.u_realigner.lane, dut.u_realigner.lane_slot, dut.u_realigner.full_sync,
               dut.u_realigner.slot_free_toggle, dut.u_realigner.beats_held);
      for (int i = 0; i < 8; i++) begin
        $display("  lane %0d position %0d end %0d", i, dut.u_realigner.position[i], dut.u_realigner.lane_end[i]);
      end
    end
    repeat (4) @(posedge clk);
    if (!read_quiet) begin
      fail("read_quiet low after the dump");
    end
  endtask

  // SEQUENCE
  initial begin
    logic [47:0] when;
    core_reset       = 1'b1;
    mem_reset        = 1'b1;
    ring_running     = 1'b0;
    ring_base        = 32'h1234_0000;
    ring_log2        = 5'd10;
    ring_restart     = 1'b0;
    ring_pushed      = 1'b1;
    pushed_rings     = 2'd3;
    valid_from_row   = 45'd1000;
    next_time        = 48'd0;
    window_length    = 9'd256;
    trigger_valid    = 1'b0;
    trigger_time     = '0;
    trigger_dm       = '0;
    coef_write       = 1'b0;
    coef_index       = '0;
    coef_value       = '0;
    core_clear       = 1'b0;
    mem_clear        = 1'b0;
    crossing_clear   = 1'b1;
    mem_draining     = 1'b0;
    write_pending    = 1'b0;
    complete_row     = '0;
    complete_valid   = 1'b0;
    issued_row       = '0;
    issued_valid     = 1'b0;
    write_ring       = 2'd3;
    written_row      = '0;
    repeat (10) @(posedge mem_clk);
    mem_reset = 1'b0;
    repeat (10) @(posedge clk);
    core_reset = 1'b0;
    crossing_clear = 1'b0;
    repeat (5) @(posedge clk);

    // header only while the ring is stopped
    trigger(48'h1_0000, 16'd7);
    wait_dump(1000);
    check_dump(48'h1_0000, 16'd7, 256, 4'b0001, 1'b1, 1'b0, '0);

    // coefficients
    for (int b = 0; b < 64; b++) begin
      write_coefficient(b, 28'($urandom_range(0, 32'h3f_ffff)));
      @(posedge clk);
    end

    // ring of 1024 rows, rows 1000 to 4000 written
    ring_running   = 1'b1;
    written_row    = 45'd4000;
    complete_row   = 45'd4000;
    issued_row     = 45'd4000;
    complete_valid = 1'b1;
    issued_valid   = 1'b1;
    next_time      = 48'd32014;
    repeat (10) @(posedge clk);

    // full windows against the benchmark memory
    write_traffic = 1'b1;
    next_bank     = mem_cycle + 100;
    when = 48'd31700;
    trigger(when, 16'd100);
    wait_dump(60000);
    check_dump(when, 16'd100, 256, status_of(when, 16'd100, 256), 1'b0, 1'b0, 45'h0fff_ffff_ffff);
    write_traffic = 1'b0;
    repeat (600) @(posedge mem_clk);
    $display("FIGURE dump_cycles %0d", last_cycle - trigger_cycle);
    if ($test$plusargs("benchmark")) $finish;

    // all starts equal, with a random ready on the dump port
    ready_random = 1'b1;
    when = 48'd31000;
    trigger(when, 16'd0);
    wait_dump(60000);
    check_dump(when, 16'd0, 256, 4'b0000, 1'b0, 1'b0, 45'h0fff_ffff_ffff);
    ready_random = 1'b0;

    // windows wholly and partly older than the ring
    next_time     = {written_row + 45'd2, 3'd5};
    window_length = 9'd64;
    when = {written_row - 45'd1022, 3'd0} + 48'd64;
    repeat (10) @(posedge clk);
    trigger(when, 16'd4);
    repeat (3) @(posedge clk);
    window_length = 9'd256;
    wait_dump(60000);
    check_dump(when, 16'd4, 64, status_of(when, 16'd4, 64), 1'b0, 1'b0, 45'h0fff_ffff_ffff);

    // coefficient writes at full rate while the start times are computed
    window_length = 9'd32;
    when = {written_row, 3'd0} - 48'd2000;
    trigger(when, 16'd100);
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      coef_write = k % 4 != 3;
      coef_index = 6'(63 - (k - k / 4) % 64);
      coef_value = 28'($urandom_range(0, 32'h3f_ffff));
      if (coef_write) begin
        coefficients[coef_index] = coef_value;
      end
    end
    @(negedge clk);
    coef_write = 1'b0;
    wait_dump(60000);
    check_dump(when, 16'd100, 32, status_of(when, 16'd100, 32), 1'b0, 1'b0, 45'h0fff_ffff_ffff);
    trigger(when, 16'd100);
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      coef_write = k % 4 != 0;
      coef_index = 6'(k - k / 4);
      coef_value = 28'($urandom_range(0, 32'h3f_ffff));
      if (coef_write) begin
        coefficients[coef_index] = coef_value;
      end
    end
    @(negedge clk);
    coef_write = 1'b0;
    wait_dump(60000);
    check_dump(when, 16'd100, 32, status_of(when, 16'd100, 32), 1'b0, 1'b0, 45'h0fff_ffff_ffff);
    trigger(when, 16'd100);
    wait_dump(60000);
    check_dump(when, 16'd100, 32, status_of(when, 16'd100, 32), 1'b0, 1'b0, 45'h0fff_ffff_ffff);

    // an error response flags its chunk
    error_beamlet = 9;
    error_chunk   = 44'(start_of(9, when, 16'd100) >> 4) + 44'd1;
    error_address = int'(ring_base + 32'(((45'd9 << ring_log2) + ({error_chunk, 1'b0} & ((45'd1 << ring_log2) - 45'd1))) << 6));
    for (int k = 3; k < 8; k += 4) begin
      error_beat = k;
      trigger(when, 16'd100);
      wait_dump(60000);
      check_dump(when, 16'd100, 32, status_of(when, 16'd100, 32), 1'b0, 1'b0, 45'h0fff_ffff_ffff);
    end
    error_beamlet = -1;
    error_address = -1;

    // rows not written yet are waited for, then flagged after the bound
    when = {written_row, 3'd0} + 48'd8;
    trigger(when, 16'd0);
    wait_dump(60000);
    check_dump(when, 16'd0, 32, status_of(when, 16'd0, 32), 1'b0, 1'b0, complete_row);
    if (last_cycle - trigger_cycle < 4096 * 1250 / 909) begin
      fail("unwritten rows flagged before the wait bound");
    end

    // a ring restart during the dump flags the rest
    window_length = 9'd256;
    when = {written_row, 3'd0} - 48'd3000;
    trigger(when, 16'd100);
    repeat (3000) @(posedge clk);
    @(negedge clk);
    ring_restart = 1'b1;
    ring_pushed  = 1'b0;
    restart_beat = beat_err.size();
    @(negedge clk);
    ring_restart = 1'b0;
    repeat (20) @(posedge mem_clk);
    reads_forbidden = 1'b1;
    wait_dump(60000);
    reads_forbidden = 1'b0;
    check_dump(when, 16'd100, 256, 4'b0000, 1'b0, 1'b1, 45'h0fff_ffff_ffff);
    // Two beats may already be assembled when the restart is seen.
    for (int k = restart_beat + 3; k < beat_err.size(); k++) begin
      if (beat_err[k] != 8'hff) begin
        fail($sformatf("beat %0d after a restart not flagged", k));
      end
    end

    // a ring whose first bank has not reached memory is waited for
    // The bench's memory stands for the new ring's rows.
    trigger(when, 16'd100);
    reads_forbidden = 1'b1;
    repeat (2000) @(posedge mem_clk);
    @(negedge clk);
    reads_forbidden = 1'b0;
    ring_pushed     = 1'b1;
    pushed_rings    = pushed_rings + 2'd1;
    write_ring      = write_ring + 2'd1;
    wait_dump(60000);
    check_dump(when, 16'd100, 256, status_of(when, 16'd100, 256), 1'b0, 1'b0, 45'h0fff_ffff_ffff);

    // a memory reset during the dump, then the clearing and a normal dump
    trigger(when, 16'd100);
    repeat (3000) @(posedge clk);
    mem_reset = 1'b1;
    repeat (10) @(posedge mem_clk);
    mem_clear = 1'b1;
    mem_reset = 1'b0;
    repeat (2) @(posedge clk);
    core_clear = 1'b1;
    wait_dump(60000);
    check_dump(when, 16'd100, 256, 4'b0000, 1'b0, 1'b1, 45'h0fff_ffff_ffff);
    if (beat_err[beat_err.size() - 1] != 8'hff) begin
      fail("samples after a memory reset not flagged");
    end
    crossing_clear = 1'b1;
    repeat (20) @(posedge clk);
    core_clear = 1'b0;
    @(posedge mem_clk);
    mem_clear = 1'b0;
    crossing_clear = 1'b0;
    repeat (20) @(posedge clk);
    trigger(when, 16'd100);
    wait_dump(60000);
    check_dump(when, 16'd100, 256, status_of(when, 16'd100, 256), 1'b0, 1'b0, 45'h0fff_ffff_ffff);

    // a core reset during the dump drains the memory side, then a normal dump
    trigger(when, 16'd100);
    repeat (3000) @(posedge clk);
    core_reset = 1'b1;
    @(posedge mem_clk);
    mem_draining = 1'b1;
    repeat (10) @(posedge clk);
    if (dump_valid) begin
      fail("dump_valid during a core reset");
    end
    core_reset = 1'b0;
    core_clear = 1'b1;
    wait (read_idle);
    repeat (2) @(posedge mem_clk);
    mem_clear = 1'b1;
    crossing_clear = 1'b1;
    mem_draining = 1'b0;
    repeat (20) @(posedge clk);
    if (!read_quiet) begin
      fail("read_quiet low after a core reset");
    end
    core_clear = 1'b0;
    @(posedge mem_clk);
    mem_clear = 1'b0;
    crossing_clear = 1'b0;
    repeat (20) @(posedge clk);
    trigger(when, 16'd100);
    wait_dump(60000);
    check_dump(when, 16'd100, 256, status_of(when, 16'd100, 256), 1'b0, 1'b0, 45'h0fff_ffff_ffff);

    $display("part_read_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  function automatic logic [3:0] status_of(logic [47:0] when, logic [15:0] dm, int length);
    logic [3:0]  status = '0;
    logic [44:0] span;
    logic [44:0] newest_row;
    logic [44:0] ring_oldest;
    logic [44:0] oldest;
    span        = 45'd1 << ring_log2;
    newest_row  = 45'((next_time - 48'd1) >> 3);
    ring_oldest = newest_row - span + 45'd1;
    oldest      = $signed(ring_oldest - valid_from_row) < 0 ? valid_from_row : ring_oldest;
    for (int b = 0; b < 64; b++) begin
      logic [47:0] start;
      logic [47:0] last;
      logic [47:0] difference;
      bit          old;
      start      = start_of(b, when, dm);
      last       = start + 48'(length) - 48'd1;
      difference = last - {oldest, 3'b0};
      old        = difference[47];
      status[1]  = status[1] || old;
      difference = last - (next_time - 48'd1) - {span, 3'b0} - 48'd1;
      status[2]  = status[2] || !difference[47];
      difference = start - {oldest, 3'b0};
      status[3]  = status[3] || (difference[47] && !old);
    end
    return status;
  endfunction

  // TRACE
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(posedge mem_clk) begin
    if (trace && dut.u_engine.desc_load) begin
      $display("%0t engine describe group %0d row %0d lane %0d half %0d", $time, dut.u_engine.group,
               dut.u_engine.chunk_row, dut.u_engine.lane, dut.u_engine.half);
    end
    if (trace && dut.u_engine.desc_consume) begin
      $display("%0t engine slot %0d %s", $time, dut.u_engine.desc_slot,
               dut.u_engine.decide_flag ? "flagged" : "read");
    end
    if (trace && dut.u_engine.finish_valid) begin
      $display("%0t engine slot %0d filled", $time, dut.u_engine.finish_slot);
    end
  end

  always @(posedge clk) begin
    if (trace && (trigger_valid || dut.u_window.dump_accept || dut.u_window.windows_ready)) begin
      $display("%0t trigger %0d accept %0d windows %0d window state %0d open %0d", $time, trigger_valid,
               dut.u_window.dump_accept, dut.u_window.windows_ready, dut.u_window.state, dut.u_realigner.dump_open);
    end
    if (trace && dut.u_realigner.return_read_enable) begin
      $display("%0t realigner group %0d beat %0d lane %0d slot %0d entry %0d release %0d", $time,
               dut.u_realigner.group, dut.u_realigner.beat_offset, dut.u_realigner.lane,
               dut.u_realigner.lane_slot, dut.u_realigner.lane_entry, dut.u_realigner.lane_releases);
    end
  end

  // PROFILE
  longint realigner_starved = 0;
  longint realigner_credit  = 0;
  longint engine_slot_wait  = 0;
  longint engine_write_wait = 0;
  longint engine_rows_wait  = 0;
  longint engine_no_desc    = 0;
  longint read_beats        = 0;

  always @(posedge clk) begin
    if (dut.u_realigner.state == 5 && !dut.u_realigner.issue) begin
      if (dut.u_realigner.has_read && !dut.u_realigner.lane_full) realigner_starved++;
      else realigner_credit++;
    end
  end

  always @(posedge mem_clk) begin
    if (dut.u_engine.walk_state != 0) begin
      if (!dut.u_engine.desc_valid) engine_no_desc++;
      else if (dut.u_engine.check_valid && !dut.u_engine.check_free) engine_slot_wait++;
      else if (dut.u_engine.request_valid && !dut.u_engine.request_taken) engine_write_wait++;
      else if (dut.u_engine.waiting) engine_rows_wait++;
    end
    if (axi_rvalid) read_beats++;
  end

  final if ($test$plusargs("profile")) begin
    $display("profile: realigner starved %0d credit %0d, engine no desc %0d slot %0d write %0d rows %0d, beats %0d",
             realigner_starved, realigner_credit, engine_no_desc, engine_slot_wait, engine_write_wait,
             engine_rows_wait, read_beats);
  end

  // WATCHDOG
  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
