// Smoke test of the top with eight stand-in partitions.
`timescale 1ns/1ps

module top_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic mem_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #0.625 mem_clk = ~mem_clk;

  logic         rst_n;
  logic         mem_rst_n;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;
  logic         bf_valid;
  logic         bf_cfg;
  logic [511:0] bf_data;
  logic         trig_valid = 1'b0;
  logic         trig_ready;
  logic [63:0]  trig_data = '0;
  logic         dump_valid;
  logic         dump_ready;
  logic [511:0] dump_data;
  logic [7:0]   dump_err;
  logic [2:0]   dump_src;
  logic         dump_hdr;
  logic         dump_last;

  // The memory channels are left open: the stand-in partitions drive their
  // outputs to zero and read none of their inputs.
  snapbuf dut (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n),
    .mem_rst_n  (mem_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bf_valid   (bf_valid),
    .bf_cfg     (bf_cfg),
    .bf_data    (bf_data),
    .trig_valid (trig_valid),
    .trig_ready (trig_ready),
    .trig_data  (trig_data),
    .dump_valid (dump_valid),
    .dump_ready (dump_ready),
    .dump_data  (dump_data),
    .dump_err   (dump_err),
    .dump_src   (dump_src),
    .dump_hdr   (dump_hdr),
    .dump_last  (dump_last)
  );

  // PARTITION PINS
  logic [7:0]        part_in_valid;
  logic [7:0][2:0]   part_in_kind;
  logic [7:0][63:0]  part_in_data;
  logic [7:0]        part_ready;

  assign part_in_valid = {dut.u_part7.in_valid, dut.u_part6.in_valid, dut.u_part5.in_valid, dut.u_part4.in_valid,
                          dut.u_part3.in_valid, dut.u_part2.in_valid, dut.u_part1.in_valid, dut.u_part0.in_valid};
  assign part_in_kind  = {dut.u_part7.in_kind, dut.u_part6.in_kind, dut.u_part5.in_kind, dut.u_part4.in_kind,
                          dut.u_part3.in_kind, dut.u_part2.in_kind, dut.u_part1.in_kind, dut.u_part0.in_kind};
  assign part_in_data  = {dut.u_part7.in_data, dut.u_part6.in_data, dut.u_part5.in_data, dut.u_part4.in_data,
                          dut.u_part3.in_data, dut.u_part2.in_data, dut.u_part1.in_data, dut.u_part0.in_data};
  assign part_ready    = {dut.u_part7.part_ready, dut.u_part6.part_ready, dut.u_part5.part_ready, dut.u_part4.part_ready,
                          dut.u_part3.part_ready, dut.u_part2.part_ready, dut.u_part1.part_ready, dut.u_part0.part_ready};

  // STAND-IN DUMP CONTENT
  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 15);
    y = y * 32'h2C1B3C6D;
    y = y ^ (y >> 12);
    y = y * 32'h297A2D39;
    y = y ^ (y >> 15);
    return y;
  endfunction

  function automatic logic [255:0] pattern(input int p, input int d, input int n, input int h);
    logic [255:0] v;
    for (int i = 0; i < 8; i++) begin
      v[32*i +: 32] = mix(32'(p) * 32'h9E3779B1 ^ 32'(d) * 32'h85EBCA6B ^ 32'(n) * 32'hC2B2AE35
                          ^ 32'(h) * 32'h27D4EB2F ^ 32'(i) * 32'h165667B1);
    end
    return v;
  endfunction

  function automatic logic [3:0] error_bits(input logic [255:0] v, input int n);
    logic [31:0] m;
    m = mix(v[31:0] ^ 32'h55);
    return (n == 0) ? 4'd0 : m[3:0];
  endfunction

  // CONFIGURATION DECODE AS SPECIFIED
  function automatic void decode(input logic cfg, input logic [511:0] d, output bit ok,
                                 output logic [2:0] kind, output logic [7:0][63:0] lanes);
    logic [4:0] log2;
    logic [8:0] length;
    ok    = 1'b1;
    kind  = 3'd0;
    lanes = d;
    log2   = d[12:8];
    length = d[24:16];
    if (cfg) begin
      case (d[7:0])
        8'h01: begin
          ok   = (log2 >= 6) && (log2 <= 20);
          kind = 3'd2;
          for (int j = 0; j < 8; j++) lanes[j] = {27'd0, log2, d[63:38], 6'd0};
        end
        8'h02: begin
          ok   = (length[2:0] == 0) && (length >= 8) && (length <= 256);
          kind = 3'd3;
          for (int j = 0; j < 8; j++) lanes[j] = {55'd0, length};
        end
        8'h03: begin
          kind = 3'd4;
          for (int j = 0; j < 8; j++) lanes[j] = {16'd0, d[63:19], 3'd0};
        end
        8'h04: begin
          kind = 3'd5;
          for (int j = 0; j < 8; j++) lanes[j] = {26'd0, d[13:8], 4'd0, d[64*j+36 +: 28]};
        end
        default: ok = 1'b0;
      endcase
    end
  endfunction

  // RUN STATE
  int  errors;
  int  cycle;
  bit  fullrate;
  bit  checking;          // lane and dump checks armed
  bit  in_reset;          // from rst_n low until the top has left reset
  int  ready_pct;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("TOP SMOKE FAIL");
      $finish;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // EXPECTED LANE TRANSFERS, BY THE EDGE THAT SAMPLED BF_
  bit               bf_seen [int];
  bit               expect_valid [int];
  logic [2:0]       expect_kind [int];
  logic [7:0][63:0] expect_lanes [int];
  bit               row0_trigger [int];
  logic [63:0]      row0_trigger_data [int];

  always @(posedge clk) begin
    bit               ok;
    logic [2:0]       kind;
    logic [7:0][63:0] lanes;
    decode(bf_cfg, bf_data, ok, kind, lanes);
    bf_seen[cycle]      = bf_valid;
    expect_valid[cycle] = bf_valid && ok;
    expect_kind[cycle]  = kind;
    expect_lanes[cycle] = lanes;
  end

  // TRIGGERS
  typedef struct {
    logic [63:0] data;
    int          accepted;
  } trigger_t;

  trigger_t accepted_q[$];      // accepted, not yet seen at u_part0
  int       dumps_open;         // triggers accepted whose dumps have not ended
  int       forward_cycle;
  int       held_triggers;
  bit       trig_taken;
  int       offered_while_held;
  logic [1:0][7:0] ready_history;
  int       dump_end_cycle;
  int       triggers_delivered;
  int       lane_transfers;

  // dump state per partition
  int          dump_number [8];
  int          dump_beat [8];
  int          dump_beats [8];
  bit          dump_open [8];
  int          lasts_seen;
  int          beats_taken;
  int          first_beat_cycle;
  int          last_beat_cycle;

  always @(posedge clk) begin
    if (trig_valid && trig_ready) begin
      trigger_t t;
      t.data     = trig_data;
      t.accepted = cycle;
      accepted_q.push_back(t);
      trig_taken = 1'b1;
      if (dumps_open > 0) held_triggers++;
      dumps_open++;
      if (dumps_open > 2) fail("more than one trigger waits behind a dump");
    end
    // The intake sees part_ready through one register, so the forward in
    // this cycle rests on part_ready two edges back.
    if (dut.trigger_path_valid[0]) begin
      forward_cycle = cycle;
      if (ready_history[1] != 8'hff) fail("trigger forwarded while a partition is not ready");
    end
    ready_history <= {ready_history[0], part_ready};
    if (dut.u_trigger_intake.held_valid && trig_valid) offered_while_held++;
  end

  // LANE CHECKS
  // Row r of partitions receives the beat sampled at edge n at edge n + 2 + r.
  always @(posedge clk) begin
    if (checking) begin
      for (int p = 0; p < 8; p++) begin
        int row;
        int source;
        row    = p / 2;
        source = cycle - 2 - row;
        if (!bf_seen.exists(source)) continue;
        if (expect_valid[source]) begin
          if (!part_in_valid[p]) begin
            fail($sformatf("u_part%0d missed the beat sampled at %0d", p, source));
          end else if (part_in_kind[p] != expect_kind[source] || part_in_data[p] != expect_lanes[source][p]) begin
            fail($sformatf("u_part%0d kind %0d data %h, expected kind %0d data %h", p, part_in_kind[p],
                           part_in_data[p], expect_kind[source], expect_lanes[source][p]));
          end else begin
            lane_transfers++;
          end
        end else if (p < 2) begin
          if (part_in_valid[p]) begin
            if (part_in_kind[p] != 3'd1) begin
              fail($sformatf("u_part%0d unexpected transfer of kind %0d", p, part_in_kind[p]));
            end else if (bf_seen[source]) begin
              fail($sformatf("u_part%0d trigger in a slot of a beamformer beat", p));
            end else if (p == 0) begin
              if (accepted_q.size() == 0) begin
                fail("trigger that was never accepted");
              end else begin
                trigger_t t;
                t = accepted_q.pop_front();
                if (t.data != part_in_data[p]) fail("trigger data changed");
                if (source <= t.accepted) fail("trigger overtook a beat of its own acceptance cycle");
                if (dump_end_cycle > forward_cycle) fail("trigger forwarded before the previous dump ended");
                if (cycle - forward_cycle > 9) fail($sformatf("trigger took %0d cycles from forwarding", cycle - forward_cycle));
                triggers_delivered++;
                for (int q = 0; q < 8; q++) begin
                  if (dump_open[q]) fail($sformatf("u_part%0d still dumping at the next trigger", q));
                  dump_open[q]  = 1'b1;
                  dump_beat[q]  = 0;
                  dump_beats[q] = int'(part_in_data[p][9:0]) + q;
                end
              end
              row0_trigger[cycle]      = 1'b1;
              row0_trigger_data[cycle] = part_in_data[p];
            end else if (!part_in_valid[0] || part_in_kind[0] != 3'd1 || part_in_data[0] != part_in_data[1]) begin
              fail("u_part1 trigger differs from u_part0");
            end
          end else if (p == 1 && part_in_valid[0]) begin
            fail("u_part0 trigger without u_part1");
          end
        end else begin
          bit trigger_row0;
          trigger_row0 = row0_trigger.exists(cycle - row);
          if (part_in_valid[p] != trigger_row0) begin
            fail($sformatf("u_part%0d trigger %0d, row 0 had %0d", p, part_in_valid[p], trigger_row0));
          end else if (trigger_row0 && (part_in_kind[p] != 3'd1 || part_in_data[p] != row0_trigger_data[cycle - row])) begin
            fail($sformatf("u_part%0d trigger differs from row 0", p));
          end
        end
      end
    end
  end

  // DUMP PORT CHECKS
  logic         held_valid;
  logic [524:0] held_beat;
  int unsigned  reset_edges;

  // The Interface note (Resets) holds dump_valid low from the 4th clk edge
  // that samples rst_n low, counted at the pin.
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (in_reset) begin
      if (dut.reset_north && trig_ready) fail("trig_ready during reset");
      if (!rst_n && reset_edges >= 4 && dump_valid) fail("dump_valid during reset");
      held_valid <= 1'b0;
    end else if (checking) begin
      if (held_valid && (!dump_valid || {dump_src, dump_last, dump_hdr, dump_err, dump_data} != held_beat)) begin
        fail("dump beat changed before it was taken");
      end
      held_valid <= dump_valid && !dump_ready;
      held_beat  <= {dump_src, dump_last, dump_hdr, dump_err, dump_data};
      if (dump_valid && dump_ready) begin
        int p;
        int n;
        logic [255:0] low;
        logic [255:0] high;
        p    = int'(dump_src);
        n    = dump_beat[p];
        low  = pattern(p, dump_number[p], n, 0);
        high = pattern(p, dump_number[p], n, 1);
        if (beats_taken == 0) first_beat_cycle = cycle;
        beats_taken++;
        last_beat_cycle = cycle;
        if (!dump_open[p]) begin
          fail($sformatf("beat from u_part%0d outside a dump", p));
        end else if (dump_data != {high, low} || dump_err != {error_bits(high, n), error_bits(low, n)}
                     || dump_hdr != (n == 0) || dump_last != (n == dump_beats[p])) begin
          fail($sformatf("u_part%0d beat %0d of dump %0d wrong: hdr %0d last %0d err %h", p, n, dump_number[p],
                         dump_hdr, dump_last, dump_err));
        end
        dump_beat[p]++;
        if (dump_last) begin
          dump_open[p] = 1'b0;
          dump_number[p]++;
          lasts_seen++;
          if (lasts_seen % 8 == 0) begin
            dump_end_cycle = cycle;
            dumps_open--;
          end
        end
      end
    end
  end

  // TURN TAKING
  // A source that offers waits for at most one beat of the other source, at
  // every chain stage and at the north merge. Unit 8 is the merge.
  int passed_over [9][2];

  task automatic turns(input int unit, input bit valid0, input bit start0, input bit valid1, input bit start1);
    if (start0 || !valid0) begin
      passed_over[unit][0] = 0;
    end else if (start1) begin
      passed_over[unit][0]++;
    end
    if (start1 || !valid1) begin
      passed_over[unit][1] = 0;
    end else if (start0) begin
      passed_over[unit][1]++;
    end
    if (checking && (passed_over[unit][0] > 1 || passed_over[unit][1] > 1)) begin
      fail($sformatf("unit %0d passed over a waiting source twice", unit));
    end
  endtask

  `define STAGE_TURNS(n) \
    turns(n, dut.u_dump_stage``n.local_valid, dut.u_dump_stage``n.take_local & ~dut.u_dump_stage``n.high_half, \
          dut.u_dump_stage``n.below_valid, dut.u_dump_stage``n.take_below & ~dut.u_dump_stage``n.high_half)

  always @(posedge clk) begin
    `STAGE_TURNS(2);
    `STAGE_TURNS(3);
    `STAGE_TURNS(4);
    `STAGE_TURNS(5);
    `STAGE_TURNS(6);
    `STAGE_TURNS(7);
    turns(8, dut.u_dump_merge.offer[0], dut.u_dump_merge.take[0], dut.u_dump_merge.offer[1], dut.u_dump_merge.take[1]);
  end

  // STIMULUS
  int bf_history;   // beats in the last three cycles, one bit each
  bit bf_enable;
  bit trig_enable;
  bit trig_request;
  bit trig_withdraw;
  logic [63:0] trig_request_data;
  int trig_pct;

  always @(negedge clk) begin
    bit beat;
    beat = bf_enable && ($countones(bf_history[2:0]) < 3) && ($urandom_range(99) < 80);
    bf_valid <= beat;
    bf_history <= {bf_history[1:0], beat};
    bf_cfg <= 1'b0;
    for (int i = 0; i < 16; i++) bf_data[32*i +: 32] <= $urandom;
    if (beat && $urandom_range(99) < 15) begin
      logic [511:0] d;
      for (int i = 0; i < 16; i++) d[32*i +: 32] = $urandom;
      d[7:0] = 8'($urandom_range(6));
      case ($urandom_range(3))
        0: d[12:8] = 5'($urandom_range(6, 20));
        1: d[12:8] = 5'(5 + 16 * $urandom_range(1));
        2: d[12:8] = 5'(6 + 14 * $urandom_range(1));
        default: ;
      endcase
      case ($urandom_range(4))
        0: d[24:16] = 9'(8 * $urandom_range(1, 32));
        1: d[24:16] = 9'(264 * $urandom_range(1));
        2: d[24:16] = 9'(8 + 248 * $urandom_range(1));
        3: d[24:16] = 9'(4 + 8 * $urandom_range(1, 31));
        default: ;
      endcase
      bf_cfg  <= 1'b1;
      bf_data <= d;
    end
    dump_ready <= ($urandom_range(99) < ready_pct);
    if (trig_taken || trig_withdraw) begin
      trig_valid <= 1'b0;
    end
    if (trig_withdraw) begin
      trig_withdraw = 1'b0;
    end else if ((!trig_valid || trig_taken) && trig_request) begin
      trig_valid   <= 1'b1;
      trig_data    <= trig_request_data;
      trig_request = 1'b0;
    end else if ((!trig_valid || trig_taken) && trig_enable && $urandom_range(99) < trig_pct) begin
      trig_valid <= 1'b1;
      trig_data  <= {$urandom, 22'($urandom), fullrate ? 10'd300 : 10'($urandom_range(15))};
    end
    trig_taken = 1'b0;
  end

  // SEQUENCE
  task automatic core_reset(input int length);
    in_reset = 1'b1;
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    in_reset = 1'b0;
  endtask

  task automatic send_trigger(input logic [63:0] data);
    trig_request_data = data;
    trig_request      = 1'b1;
    @(posedge clk iff (trig_valid && trig_ready && trig_data == data));
    repeat (2) @(negedge clk);
  endtask

  task automatic forget_dumps();
    accepted_q.delete();
    dumps_open    = 0;
    trig_withdraw = 1'b1;
    for (int p = 0; p < 8; p++) begin
      dump_open[p]   = 1'b0;
      dump_number[p] = 0;
    end
    if (trig_ready) fail("trig_ready high right after reset");
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    trig_enable = 1'b0;
    while ((dumps_open > 0 || trig_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail("dumps did not end");
  endtask

  initial begin
    fullrate    = $test$plusargs("fullrate");
    ready_pct   = fullrate ? 100 : 70;
    trig_pct    = 5;
    bf_enable   = 1'b0;
    trig_enable = 1'b0;
    rst_n       = 1'b0;
    mem_rst_n   = 1'b0;
    scan_en     = 1'b0;
    trig_request  = 1'b0;
    trig_withdraw = 1'b0;
    bf_history  = 0;
    scan_in     = {8'h5a, 64'h0123_4567_89ab_cdef};

    // reset and scan mapping
    core_reset(10);
    mem_rst_n <= 1'b1;
    @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      if (scan_out[8*p +: 8] != (scan_in[8*p +: 8] ^ 8'(p * 37 + 1))) fail($sformatf("scan chains of u_part%0d", p));
    end
    if (scan_out[71:64] != 8'd0) fail("top scan outputs not tied low");

    // trig_ready waits for every partition
    while (!trig_ready) begin
      @(negedge clk);
      if (trig_ready && part_ready != 8'hff) fail("trig_ready before every partition is ready");
    end
    if (!fullrate) begin
      repeat (5) @(negedge clk);
      checking    = 1'b1;
      bf_enable   = 1'b1;
      trig_enable = 1'b1;
      repeat (3000) @(negedge clk);

      // memory reset while triggers wait
      mem_rst_n <= 1'b0;
      repeat (10) @(negedge clk);
      mem_rst_n <= 1'b1;
      repeat (2000) @(negedge clk);

      // a waiting trigger while the partitions clear after a memory reset
      drain(20000);
      ready_pct = 0;
      send_trigger(64'd0);
      send_trigger(64'd1);
      if (dumps_open != 2) fail("second trigger was not held");
      mem_rst_n <= 1'b0;
      repeat (5) @(negedge clk);
      ready_pct = 100;
      while (dumps_open == 2) @(negedge clk);
      if (part_ready == 8'hff) fail("first dump ended after the partitions were ready again");
      repeat (10) @(negedge clk);
      mem_rst_n <= 1'b1;
      drain(20000);
      ready_pct   = 70;
      trig_enable = 1'b1;
      repeat (1000) @(negedge clk);

      // core reset in mid-traffic
      bf_enable   = 1'b0;
      trig_enable = 1'b0;
      repeat (8) @(negedge clk);
      checking = 1'b0;
      core_reset(10);
      forget_dumps();
      while (!trig_ready) @(negedge clk);
      checking    = 1'b1;
      bf_enable   = 1'b1;
      trig_enable = 1'b1;
      repeat (3000) @(negedge clk);
      drain(20000);

      // core reset from idle, with trig_ready high when it starts
      bf_enable = 1'b0;
      repeat (8) @(negedge clk);
      if (!trig_ready) fail("trig_ready low while idle");
      checking = 1'b0;
      core_reset(10);
      forget_dumps();
      while (!trig_ready) @(negedge clk);
      checking = 1'b1;
      send_trigger(64'd7);
      drain(20000);
    end else begin
      checking    = 1'b1;
      trig_pct    = 100;
      trig_enable = 1'b1;
      @(posedge clk iff (trig_valid && trig_ready));
      trig_enable = 1'b0;
      drain(20000);
      $display("FIGURE dump_port_beats %0d", beats_taken);
      $display("FIGURE dump_port_cycles %0d", last_beat_cycle - first_beat_cycle + 1);
      $display("FIGURE dump_port_beats_per_cycle %0.3f",
               real'(beats_taken) / real'(last_beat_cycle - first_beat_cycle + 1));
      if (beats_taken * 100 < 95 * (last_beat_cycle - first_beat_cycle + 1)) fail("dump port below 0.95 beat per cycle");
    end
    repeat (20) @(negedge clk);
    if (accepted_q.size() != 0) fail("accepted triggers never reached the partitions");
    $display("lane transfers checked %0d, triggers delivered %0d, dump beats checked %0d",
             lane_transfers, triggers_delivered, beats_taken);
    $display("triggers held behind a dump %0d, cycles with a trigger offered while one is held %0d",
             held_triggers, offered_while_held);
    if (triggers_delivered == 0 || beats_taken == 0) fail("nothing was exercised");
    if (errors == 0) begin
      $display("TOP SMOKE PASS");
    end else begin
      $display("TOP SMOKE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    fail("watchdog");
    $display("TOP SMOKE FAIL");
    $finish;
  end

endmodule
