// Memory channel wires and model of one partition.
`define MEMORY_CHANNEL(P) \
  logic [31:0]  axi``P``_awaddr; \
  logic [7:0]   axi``P``_awlen; \
  logic [2:0]   axi``P``_awsize; \
  logic [1:0]   axi``P``_awburst; \
  logic         axi``P``_awvalid; \
  logic         axi``P``_awready; \
  logic [127:0] axi``P``_wdata; \
  logic [15:0]  axi``P``_wstrb; \
  logic         axi``P``_wlast; \
  logic         axi``P``_wvalid; \
  logic         axi``P``_wready; \
  logic         axi``P``_bvalid; \
  logic         axi``P``_bready; \
  logic [31:0]  axi``P``_araddr; \
  logic [7:0]   axi``P``_arlen; \
  logic [2:0]   axi``P``_arsize; \
  logic [1:0]   axi``P``_arburst; \
  logic         axi``P``_arvalid; \
  logic         axi``P``_arready; \
  logic [127:0] axi``P``_rdata; \
  logic [1:0]   axi``P``_rresp; \
  logic         axi``P``_rlast; \
  logic         axi``P``_rvalid; \
  logic         axi``P``_rready; \
  axi_memory u_memory``P ( \
    .clk(mem_clk), .rst_n(mem_rst_n), \
    .awaddr(axi``P``_awaddr), .awlen(axi``P``_awlen), .awsize(axi``P``_awsize), .awburst(axi``P``_awburst), \
    .awvalid(axi``P``_awvalid), .awready(axi``P``_awready), \
    .wdata(axi``P``_wdata), .wstrb(axi``P``_wstrb), .wlast(axi``P``_wlast), .wvalid(axi``P``_wvalid), .wready(axi``P``_wready), \
    .bvalid(axi``P``_bvalid), .bready(axi``P``_bready), \
    .araddr(axi``P``_araddr), .arlen(axi``P``_arlen), .arsize(axi``P``_arsize), .arburst(axi``P``_arburst), \
    .arvalid(axi``P``_arvalid), .arready(axi``P``_arready), \
    .rdata(axi``P``_rdata), .rresp(axi``P``_rresp), .rlast(axi``P``_rlast), .rvalid(axi``P``_rvalid), .rready(axi``P``_rready), \
    .stall(memory_stall), .response_stall(memory_response_stall), .read_stall(memory_read_stall), .reorder(memory_reorder), .error_enable(error_enable), .error_address(error_address), \
    .write_done(write_done[P]), .write_done_address(write_done_address[P]), .reads_accepted(reads_accepted[P]), \
    .reads_returned(reads_returned[P]));

`define MEMORY_PORTS(P) \
  .axi``P``_awaddr(axi``P``_awaddr), .axi``P``_awlen(axi``P``_awlen), .axi``P``_awsize(axi``P``_awsize), \
  .axi``P``_awburst(axi``P``_awburst), .axi``P``_awvalid(axi``P``_awvalid), .axi``P``_awready(axi``P``_awready), \
  .axi``P``_wdata(axi``P``_wdata), .axi``P``_wstrb(axi``P``_wstrb), .axi``P``_wlast(axi``P``_wlast), \
  .axi``P``_wvalid(axi``P``_wvalid), .axi``P``_wready(axi``P``_wready), \
  .axi``P``_bvalid(axi``P``_bvalid), .axi``P``_bready(axi``P``_bready), \
  .axi``P``_araddr(axi``P``_araddr), .axi``P``_arlen(axi``P``_arlen), .axi``P``_arsize(axi``P``_arsize), \
  .axi``P``_arburst(axi``P``_arburst), .axi``P``_arvalid(axi``P``_arvalid), .axi``P``_arready(axi``P``_arready), \
  .axi``P``_rdata(axi``P``_rdata), .axi``P``_rresp(axi``P``_rresp), .axi``P``_rlast(axi``P``_rlast), \
  .axi``P``_rvalid(axi``P``_rvalid), .axi``P``_rready(axi``P``_rready)

module snapbuf_tb;

  import snapbuf_tb_pkg::*;


  // DUT
  logic         bf_valid = 1'b0;
  logic         bf_cfg = 1'b0;
  logic [511:0] bf_data = '0;
  logic         trig_valid = 1'b0;
  logic         trig_ready;
  logic [63:0]  trig_data = '0;
  logic         dump_valid;
  logic         dump_ready = 1'b0;
  logic [511:0] dump_data;
  logic [7:0]   dump_err;
  logic [2:0]   dump_src;
  logic         dump_hdr;
  logic         dump_last;
  logic [71:0]  scan_out;
  logic [7:0]   write_done;
  logic [31:0]  write_done_address [8];
  logic [31:0]  reads_accepted [8];
  logic [31:0]  reads_returned [8];
  logic         memory_stall = 1'b0;      // every channel at once
  logic         memory_response_stall = 1'b0;
  logic         memory_reorder = 1'b0;
  logic         memory_read_stall = 1'b0;
  logic         error_enable = 1'b0;
  logic [31:0]  error_address = '0;

  `include "bench_common.svh"

  // MEMORIES AND DUT
  `MEMORY_CHANNEL(0)
  `MEMORY_CHANNEL(1)
  `MEMORY_CHANNEL(2)
  `MEMORY_CHANNEL(3)
  `MEMORY_CHANNEL(4)
  `MEMORY_CHANNEL(5)
  `MEMORY_CHANNEL(6)
  `MEMORY_CHANNEL(7)

  snapbuf dut (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n),
    .mem_rst_n  (mem_rst_n),
    .scan_en    (scan_en),
    .scan_in    (72'd0),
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
    .dump_last  (dump_last),
    `MEMORY_PORTS(0),
    `MEMORY_PORTS(1),
    `MEMORY_PORTS(2),
    `MEMORY_PORTS(3),
    `MEMORY_PORTS(4),
    `MEMORY_PORTS(5),
    `MEMORY_PORTS(6),
    `MEMORY_PORTS(7)
  );

  localparam int FIRST_PARTITION = 0;
  localparam int LAST_PARTITION = 7;
  localparam int MEMORIES = 8;
  localparam bit TOP_BENCH = 1'b1;

  // BEAMFORMER PORT
  task automatic emit_nothing();
    bf_valid <= 1'b0;
    bf_cfg   <= 1'b0;
  endtask

  task automatic emit_config(logic [511:0] packet);
    bf_valid <= 1'b1;
    bf_cfg   <= 1'b1;
    bf_data  <= packet;
  endtask

  task automatic emit_samples(int beat_number, logic [47:0] sample_time, logic [6:0] mark);
    logic [511:0] beat;
    for (int j = 0; j < 8; j++) begin
      beat[64 * j +: 64] = sample_value(64 * j + beat_number, sample_time, mark);
    end
    bf_valid <= 1'b1;
    bf_data  <= beat;
  endtask

  task automatic idle_slot();
  endtask

  // The top inserts triggers itself, so no test times one on the stream.
  task automatic emit_trigger(logic [63:0] data);
    fail("a timed trigger transfer exists only at the partition port");
  endtask

  function automatic bit input_ready();
    return trig_ready;
  endfunction

  function automatic bit trigger_offered();
    return trig_valid;
  endfunction

  function automatic void cancel_trigger();
    trig_valid <= 1'b0;
  endfunction

  task automatic offer_trigger();
    trig_valid <= 1'b1;
    trig_data  <= {newest_time, offer_dm};
  endtask

  task automatic extra_test(string name);
    case (name)
      "errors": test_errors();
      "scan_enable_raised": test_scan_enable_raised();
      default:  fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // TRIGGERS
  task automatic trigger_step();
    if (trig_valid && trig_ready) begin
      trig_valid <= 1'b0;
      accept_cycle = core_cycle;
      if (!dump_running) begin
        // The handshake took the cycle before this edge, so with bf_ quiet the trigger
        // takes the slot seven cycles after that one.
        trigger_slot = core_cycle + 6;
        forward(trig_data);
      end else if (trigger_held) begin
        fail("trigger accepted while another one is held");
      end else begin
        trigger_held = 1'b1;
        held_data    = trig_data;
      end
      return;
    end
    if (trigger_held && trig_ready && core_high_edges > 4) begin
      fail("trig_ready high while a trigger is held");
    end
    if (!trig_valid && (trigger_queue.size() > 0 || launch_trigger_next) && rst_n) begin
      trigger_t    item;
      logic [47:0] time_value;
      if (trigger_queue.size() > 0) begin
        item = trigger_queue.pop_front();
      end else begin
        item.time_value = launch_offset;
        item.relative   = 1'b1;
        item.dm         = launch_dm;
      end
      launch_trigger_next = 1'b0;
      time_value = item.relative ? newest_time + 48'(item.time_value) : 48'(item.time_value);
      trig_valid <= 1'b1;
      trig_data  <= {time_value, item.dm};
    end
  endtask

  // DUMP PORT
  task automatic dump_step();
    if (dump_valid && dump_ready) begin
      if (!rst_n || core_high_edges < 2) begin
        if (core_low_edges >= 4) begin
          fail("dump beat taken during a core reset");
        end
      end else begin
        dump_beats++;
        monitor[dump_src].take(dump_data, dump_err, dump_hdr, dump_last, core_cycle);
        if (dump_last) begin
          dump_end_row[dump_src] = longint'(in_time >> 3);
          lasts_taken++;
          if (lasts_taken == 8) begin
            dump_running = 1'b0;
            lasts_taken  = 0;
            if (trigger_held) begin
              trigger_held = 1'b0;
              forward(held_data);
            end
          end
        end
      end
    end
    case (dump_ready_mode)
      0: dump_ready <= 1'b0;
      1: dump_ready <= 1'b1;
      default: dump_ready <= 1'($urandom_range(0, 1));
    endcase
  endtask

  // RESET WATCH
  task automatic reset_step();
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) begin
        if (trig_ready) begin
          fail("trig_ready high during a core reset");
        end
        if (dump_valid) begin
          fail("dump_valid high during a core reset");
        end
      end
    end else begin
      if (core_high_edges < 2 && core_low_edges >= 4 && trig_ready) begin
        fail("trig_ready high before the core reset was synchronized out");
      end
      core_high_edges++;
      if (core_high_edges >= 2) begin
        core_low_edges = 0;
      end
    end
  endtask

endmodule
