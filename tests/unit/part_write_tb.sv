// Smoke test of the partition write path against a small AXI write memory.
module part_write_tb;

  timeunit 1ps;
  timeprecision 100fs;

  import snapbuf_pkg::*;

  localparam int CORE_HALF_PERIOD = 4545;   // in 100 fs, 909 ps period
  localparam int MEM_HALF_PERIOD  = 6250;   // in 100 fs, 1250 ps period
  localparam int LATENCY          = 80;     // memory cycles to a write response
  localparam int READ_HOLD        = 136;    // memory cycles of reads and a turnaround ahead of a bank

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic mem_clk = 1'b0;
  logic core_reset = 1'b1;
  logic mem_reset = 1'b1;

  always #(CORE_HALF_PERIOD * 100fs) clk = ~clk;
  always #(MEM_HALF_PERIOD * 100fs) mem_clk = ~mem_clk;

  // DUT
  logic         lane_valid = 1'b0;
  logic [2:0]   lane_kind = '0;
  logic [63:0]  lane_data = '0;
  logic         part_ready;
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
  logic         mem_clear;
  logic         mem_draining;
  logic         write_pending;
  logic [44:0]  complete_row;
  logic         complete_valid;
  logic [44:0]  issued_row;
  logic         issued_valid;
  logic [1:0]   write_ring;
  logic [31:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;

  part_write_path dut (
    .clk              (clk),
    .mem_clk          (mem_clk),
    .core_reset       (core_reset),
    .mem_reset        (mem_reset),
    .lane_valid       (lane_valid),
    .lane_kind        (lane_kind),
    .lane_data        (lane_data),
    .part_ready       (part_ready),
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
    .read_quiet       (1'b1),
    .mem_clear        (mem_clear),
    .mem_draining     (mem_draining),
    .read_idle        (1'b1),
    .write_pending    (write_pending),
    .complete_row     (complete_row),
    .complete_valid   (complete_valid),
    .issued_row       (issued_row),
    .issued_valid     (issued_valid),
    .write_ring       (write_ring),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready)
  );

  int errors = 0;
  bit corrupt_one_beat = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  function automatic logic [63:0] sample(input logic [47:0] time_step, input int beamlet);
    return {8'(beamlet), 8'hA5, time_step};
  endfunction

  // LANE SOURCE
  // Beats go out on three cycles in four. Configuration packets take a slot
  // from the samples and are not counted.
  bit          feeding = 1'b0;
  logic [47:0] stream_time = '0;
  logic [5:0]  stream_beat = '0;
  int          core_cycle = 0;
  logic [2:0]  config_kind [$];
  logic [63:0] config_data [$];
  logic [44:0] bank_end_row [$];
  longint      bank_end_time [$];

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    lane_valid <= 1'b0;
    if (core_cycle % 4 != 3) begin
      if (config_kind.size() != 0) begin
        lane_valid <= 1'b1;
        lane_kind  <= config_kind.pop_front();
        lane_data  <= config_data.pop_front();
      end else if (feeding) begin
        lane_valid <= 1'b1;
        lane_kind  <= KIND_SAMPLE;
        lane_data  <= sample(stream_time, int'(stream_beat));
        stream_beat <= stream_beat + 6'd1;
        if (stream_beat == 6'd63) begin
          stream_time <= stream_time + 48'd1;
          if (stream_time[2:0] == 3'd7) begin
            bank_end_row.push_back(stream_time[47:3]);
            bank_end_time.push_back($time);
          end
        end
      end
    end
  end

  task automatic send_config(input logic [2:0] kind, input logic [63:0] data);
    config_kind.push_back(kind);
    config_data.push_back(data);
    while (config_kind.size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic send_geometry(input logic [31:0] base, input logic [4:0] log2);
    send_config(KIND_GEOMETRY, {27'd0, log2, base});
  endtask

  // The stream count follows the epoch, which precedes beat 0 of a time step.
  task automatic send_epoch(input logic [47:0] epoch_time);
    wait (stream_beat == 6'd0 || !feeding);
    config_kind.push_back(KIND_EPOCH);
    config_data.push_back({16'd0, epoch_time});
    while (config_kind.size() != 0) begin
      @(posedge clk);
    end
    stream_time = epoch_time;
    stream_beat = '0;
    @(posedge clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // MEMORY MODEL
  // In-order AXI write slave: addresses queue up, data follows in address
  // order, and each burst is answered after a fixed latency. In the busy
  // mode it stands in for the reads of a dump by holding the write channels
  // for the read beats in flight and a turnaround each time a bank waits.
  typedef enum int {FAST, BUSY, SLOW} memory_mode_t;

  memory_mode_t memory_mode = FAST;
  logic [127:0] memory [logic [31:0]];
  logic [31:0]  address_queue [$];
  longint       response_due [$];
  int           data_beat = 0;
  longint       mem_cycle = 0;
  longint       hold_until = 0;
  bit           pending_before = 1'b0;
  bit           awvalid_before = 1'b0;
  bit           awready_before = 1'b0;
  bit           wvalid_before = 1'b0;
  bit           wready_before = 1'b0;
  logic [31:0]  awaddr_before;
  logic [127:0] wdata_before;
  logic         wlast_before;
  int           bursts_written = 0;
  longint       worst_bank_ps = 0;
  bit           measure = 1'b0;
  logic [31:0]  measure_base;
  logic [4:0]   measure_log2;

  always @(posedge mem_clk) begin
    mem_cycle <= mem_cycle + 1;

    if (mem_reset) begin
      if (axi_awvalid || axi_wvalid || axi_bready) begin
        fail("AXI write channel active during memory reset");
      end
      address_queue.delete();
      response_due.delete();
      data_beat = 0;
      axi_bvalid <= 1'b0;
    end else begin
      // channel rules
      if (awvalid_before && !awready_before && (!axi_awvalid || axi_awaddr != awaddr_before)) begin
        fail("address withdrawn or changed before it was taken");
      end
      if (wvalid_before && !wready_before && (!axi_wvalid || axi_wdata != wdata_before || axi_wlast != wlast_before)) begin
        fail("write beat withdrawn or changed before it was taken");
      end
      if (!axi_bready) begin
        fail("bready low out of reset");
      end

      // address
      if (axi_awvalid && axi_awready) begin
        if (axi_awaddr[5:0] != 6'd0) begin
          fail($sformatf("address %h is not row aligned", axi_awaddr));
        end
        address_queue.push_back(axi_awaddr);
      end

      // data
      if (axi_wvalid && axi_wready) begin
        if (address_queue.size() == 0) begin
          fail("write beat ahead of its address");
        end else begin
          memory[address_queue[0] + 32'(16 * data_beat)] = axi_wdata ^ {127'd0, corrupt_one_beat && bursts_written == 100};
          if (axi_wlast != (data_beat == 3)) begin
            fail("wlast not on the fourth beat");
          end
          if (data_beat == 3) begin
            if (measure) begin
              logic [31:0] offset;
              offset = (address_queue[0] - measure_base) >> 6;
              if ((offset >> measure_log2) == 32'd63) begin
                for (int i = 0; i < bank_end_row.size(); i++) begin
                  if (32'(bank_end_row[i]) % (32'd1 << measure_log2) == offset % (32'd1 << measure_log2)) begin
                    if ($time - bank_end_time[i] > worst_bank_ps) begin
                      worst_bank_ps = $time - bank_end_time[i];
                    end
                    bank_end_row.delete(i);
                    bank_end_time.delete(i);
                    break;
                  end
                end
              end
            end
            void'(address_queue.pop_front());
            response_due.push_back(mem_cycle + LATENCY);
            bursts_written++;
            data_beat = 0;
          end else begin
            data_beat++;
          end
        end
      end

      // responses
      if (axi_bvalid && axi_bready) begin
        void'(response_due.pop_front());
      end
      axi_bvalid <= (response_due.size() != 0) && (response_due[0] <= mem_cycle);

      // ready pattern
      if (write_pending && !pending_before && memory_mode == BUSY) begin
        hold_until = mem_cycle + READ_HOLD;
      end
      case (memory_mode)
        FAST: begin
          axi_awready <= 1'b1;
          axi_wready  <= 1'b1;
        end
        BUSY: begin
          axi_awready <= mem_cycle >= hold_until;
          axi_wready  <= mem_cycle >= hold_until;
        end
        default: begin
          axi_awready <= 1'b1;
          axi_wready  <= mem_cycle % 8 == 0;
        end
      endcase
    end

    pending_before = write_pending;
    awvalid_before = axi_awvalid && !mem_reset;
    awready_before = axi_awready;
    wvalid_before  = axi_wvalid && !mem_reset;
    wready_before  = axi_wready;
    awaddr_before  = axi_awaddr;
    wdata_before   = axi_wdata;
    wlast_before   = axi_wlast;
  end

  // RING STARTS
  int ring_starts = 0;

  always @(posedge clk) begin
    if (ring_restart) begin
      ring_starts <= ring_starts + 1;
    end
  end

  // RING CHECK
  // Compares every complete row of the ring in force that memory still holds
  // with the samples that were sent. The memory side has taken this ring's
  // first bank once its count of first banks equals the core side's.
  task automatic check_ring(input string label, input logic [31:0] base, input logic [4:0] log2);
    logic [44:0] first;
    logic [44:0] last;
    int          rows = 0;
    int          wrong = 0;

    feeding = 1'b0;
    core_cycles(3000);
    if (!complete_valid || !ring_pushed || write_ring != pushed_rings) begin
      fail($sformatf("%s: no complete bank of this ring (ring %0d, memory side at %0d)", label,
                     pushed_rings, write_ring));
      feeding = 1'b1;
      return;
    end
    last  = complete_row;
    first = valid_from_row;
    if (last >= (45'd1 << log2) && last - (45'd1 << log2) + 45'd1 > first) begin
      first = last - (45'd1 << log2) + 45'd1;
    end
    for (logic [44:0] row = first; row <= last; row++) begin
      rows++;
      for (int beamlet = 0; beamlet < 64; beamlet++) begin
        for (int beat = 0; beat < 4; beat++) begin
          logic [31:0]  address;
          logic [47:0]  time_step;
          logic [127:0] expected;
          address   = base + 32'(((beamlet << log2) + (row & ((45'd1 << log2) - 45'd1))) * 64 + 16 * beat);
          time_step = {row, 3'b000} + 48'(2 * beat);
          expected  = {sample(time_step + 48'd1, beamlet), sample(time_step, beamlet)};
          if (!memory.exists(address) || memory[address] != expected) begin
            wrong++;
          end
        end
      end
    end
    $display("%s: ring %0d, rows %0d to %0d checked, %0d wrong beats", label, pushed_rings, first, last, wrong);
    if (rows == 0 || wrong != 0) begin
      fail($sformatf("%s: ring contents", label));
    end
    feeding = 1'b1;
  endtask

  // Waits until the memory side is in a write burst, after its first beat.
  task automatic wait_mid_burst();
    do begin
      @(posedge mem_clk);
    end while (!(axi_wvalid && axi_wready && !axi_wlast && data_beat == 1));
  endtask

  // SEQUENCE
  int          starts_before;
  logic [44:0] expected_row;
  int          restarts;

  initial begin
    if ($test$plusargs("break")) begin
      corrupt_one_beat = 1'b1;
    end

    // reset, both domains
    core_cycles(10);
    @(negedge clk) core_reset = 1'b0;
    @(negedge mem_clk) mem_reset = 1'b0;
    wait (part_ready);
    $display("clear handshake done at %0t ps", $time);
    if (ring_running) begin
      fail("ring runs without geometry and epoch");
    end

    // start at full input against the busy memory
    feeding = 1'b1;
    memory_mode = BUSY;
    send_geometry(32'h4000_0000, 5'd7);
    core_cycles(200);
    if (ring_running) begin
      fail("ring runs without an epoch");
    end
    send_epoch(48'd80_000);
    core_cycles(2);
    if (!ring_running || valid_from_row != 45'd10_000) begin
      fail("epoch did not start the ring at its row");
    end
    starts_before = ring_starts;
    measure_base = 32'h4000_0000;
    measure_log2 = 5'd7;
    bank_end_row.delete();
    bank_end_time.delete();
    measure = 1'b1;
    core_cycles(683 * 12);
    measure = 1'b0;
    if (ring_starts != starts_before) begin
      fail("bank dropped at full input");
    end
    $display("full bank to last write beat, worst of 12: %0d core cycles (limit 683)", worst_bank_ps / 909);
    if (worst_bank_ps / 909 >= 683) begin
      fail("bank reached memory late");
    end
    check_ring("full input", 32'h4000_0000, 5'd7);

    // triggers and coefficients pass through
    send_config(KIND_TRIGGER, {48'h1234_5678_9ABC, 16'hBEEF});
    send_config(KIND_COEF, {26'd0, 6'd17, 4'd0, 28'hABC_DEF1});
    send_config(KIND_WINDOW, {55'd0, 9'd136});
    if (trigger_time != 48'h1234_5678_9ABC || trigger_dm != 16'hBEEF || coef_index != 6'd17 ||
        coef_value != 28'hABC_DEF1 || window_length != 9'd136) begin
      fail("trigger, coefficient or window fields");
    end

    // geometry while running, effective at the next bank boundary
    memory_mode = FAST;
    core_cycles(300);
    starts_before = ring_starts;
    send_geometry(32'h5000_0040, 5'd6);
    expected_row = stream_time[47:3] + 45'd1;
    if (ring_log2 != 5'd7) begin
      fail("geometry applied before the bank boundary");
    end
    wait (ring_starts != starts_before);
    core_cycles(2);
    if (valid_from_row != expected_row || ring_log2 != 5'd6 || ring_base != 32'h5000_0000) begin
      fail("geometry restart");
    end
    core_cycles(683 * 4);
    check_ring("geometry change", 32'h5000_0000, 5'd6);

    // memory too slow, banks are dropped and the ring restarts
    starts_before = ring_starts;
    memory_mode = SLOW;
    core_cycles(683 * 5);
    restarts = ring_starts - starts_before;
    $display("slow memory: %0d ring restarts", restarts);
    if (restarts == 0) begin
      fail("no bank dropped against a slow memory");
    end
    memory_mode = FAST;
    core_cycles(683 * 4);
    check_ring("after dropped banks", 32'h5000_0000, 5'd6);

    // memory reset in the middle of a burst
    starts_before = ring_starts;
    wait_mid_burst();
    @(negedge mem_clk) mem_reset = 1'b1;
    repeat (8) @(negedge mem_clk);
    if (part_ready || ring_running) begin
      fail("core side did not stop for the memory reset");
    end
    mem_reset = 1'b0;
    wait (part_ready);
    wait (ring_running);
    if (ring_starts == starts_before) begin
      fail("no ring restart after the memory reset");
    end
    core_cycles(683 * 4);
    check_ring("after memory reset", 32'h5000_0000, 5'd6);

    // core reset in the middle of a burst
    wait_mid_burst();
    @(negedge clk) core_reset = 1'b1;
    $display("core reset with %0d bursts open at the memory", address_queue.size());
    repeat (8) @(negedge clk);
    core_reset = 1'b0;
    core_cycles(2);
    if (ring_running || part_ready) begin
      fail("ring or ready up right after a core reset");
    end
    wait (part_ready);
    core_cycles(10);
    if (address_queue.size() != 0 || data_beat != 0) begin
      fail("partial burst after the core reset");
    end
    core_cycles(683 * 2);
    if (ring_running) begin
      fail("ring runs after a core reset without geometry and epoch");
    end
    send_geometry(32'h6000_0000, 5'd8);
    send_epoch({stream_time[47:3] + 45'd512, 3'b000});
    core_cycles(2);
    if (!ring_running) begin
      fail("ring did not start after the core reset");
    end
    core_cycles(683 * 4);
    check_ring("after core reset", 32'h6000_0000, 5'd8);

    // epoch in the middle of a bank
    core_cycles(300);
    starts_before = ring_starts;
    send_epoch(48'd7_777_000);
    core_cycles(2);
    if (ring_starts == starts_before || valid_from_row != 45'd7_777_000 / 8) begin
      fail("epoch restart");
    end
    core_cycles(683 * 4);
    check_ring("after epoch", 32'h6000_0000, 5'd8);

    // both resets together in the middle of a burst
    wait_mid_burst();
    @(negedge clk) core_reset = 1'b1;
    @(negedge mem_clk) mem_reset = 1'b1;
    repeat (8) @(negedge mem_clk);
    core_reset = 1'b0;
    mem_reset = 1'b0;
    wait (part_ready);
    send_geometry(32'h7000_0000, 5'd10);
    send_epoch({stream_time[47:3] + 45'd64, 3'b000});
    core_cycles(683 * 4);
    check_ring("after both resets", 32'h7000_0000, 5'd10);

    $display("%0d bursts written", bursts_written);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
