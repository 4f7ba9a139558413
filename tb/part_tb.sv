module part_tb;

  import snapbuf_tb_pkg::*;

  localparam int PARTITION = 5;
  localparam int FIRST_PARTITION = PARTITION;
  localparam int LAST_PARTITION = PARTITION;
  localparam int MEMORIES = 1;
  localparam bit TOP_BENCH = 1'b0;

  localparam logic [2:0] KIND_SAMPLE      = 3'd0;
  localparam logic [2:0] KIND_TRIGGER     = 3'd1;
  localparam logic [2:0] KIND_GEOMETRY    = 3'd2;
  localparam logic [2:0] KIND_WINDOW      = 3'd3;
  localparam logic [2:0] KIND_EPOCH       = 3'd4;
  localparam logic [2:0] KIND_COEFFICIENT = 3'd5;

  // PARTITION PINS
  logic         in_valid = 1'b0;
  logic [2:0]   in_kind = 3'd0;
  logic [63:0]  in_data = '0;
  logic         part_ready;
  logic         dump_valid;
  logic         dump_ready = 1'b0;
  logic [255:0] dump_data;
  logic [3:0]   dump_err;
  logic         dump_hdr;
  logic         dump_last;
  logic [7:0]   scan_out;
  logic [0:0]   write_done;
  logic [31:0]  write_done_address [1];
  logic [31:0]  reads_accepted [1];
  logic [31:0]  reads_returned [1];

  `include "bench_common.svh"

  // MEMORY AND DUT
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         error_enable = 1'b0;
  logic [31:0]  error_address = '0;
  logic         memory_stall = 1'b0;
  logic         memory_response_stall = 1'b0;
  logic         memory_reorder = 1'b0;
  logic         memory_read_stall = 1'b0;

  axi_memory u_memory (
    .clk                (mem_clk),
    .rst_n              (mem_rst_n),
    .awaddr             (axi_awaddr),
    .awlen              (axi_awlen),
    .awsize             (axi_awsize),
    .awburst            (axi_awburst),
    .awvalid            (axi_awvalid),
    .awready            (axi_awready),
    .wdata              (axi_wdata),
    .wstrb              (axi_wstrb),
    .wlast              (axi_wlast),
    .wvalid             (axi_wvalid),
    .wready             (axi_wready),
    .bvalid             (axi_bvalid),
    .bready             (axi_bready),
    .araddr             (axi_araddr),
    .arlen              (axi_arlen),
    .arsize             (axi_arsize),
    .arburst            (axi_arburst),
    .arvalid            (axi_arvalid),
    .arready            (axi_arready),
    .rdata              (axi_rdata),
    .rresp              (axi_rresp),
    .rlast              (axi_rlast),
    .rvalid             (axi_rvalid),
    .rready             (axi_rready),
    .stall              (memory_stall),
    .response_stall     (memory_response_stall),
    .read_stall         (memory_read_stall),
    .reorder            (memory_reorder),
    .error_enable       (error_enable),
    .error_address      (error_address),
    .write_done         (write_done[0]),
    .write_done_address (write_done_address[0]),
    .reads_accepted     (reads_accepted[0]),
    .reads_returned     (reads_returned[0])
  );

  snapbuf_part dut (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .part_id     (3'(PARTITION)),
    .part_ready  (part_ready),
    .in_valid    (in_valid),
    .in_kind     (in_kind),
    .in_data     (in_data),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_data   (dump_data),
    .dump_err    (dump_err),
    .dump_hdr    (dump_hdr),
    .dump_last   (dump_last),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // LANE BUS
  // The top decodes packets, so this bench sends the decoded fields of its own lane.
  task automatic emit_nothing();
    in_valid <= 1'b0;
  endtask

  task automatic emit_config(logic [511:0] packet);
    logic [63:0] fields;
    logic [2:0]  kind;
    if (!packet_in_range(packet)) begin
      in_valid <= 1'b0;
      return;
    end
    fields = '0;
    kind   = KIND_SAMPLE;
    case (packet[7:0])
      OPCODE_GEOMETRY: begin
        kind          = KIND_GEOMETRY;
        fields[31:0]  = {packet[63:38], 6'd0};
        fields[36:32] = packet[12:8];
      end
      OPCODE_WINDOW: begin
        kind         = KIND_WINDOW;
        fields[8:0]  = packet[24:16];
      end
      OPCODE_EPOCH: begin
        kind         = KIND_EPOCH;
        fields[47:0] = {packet[63:19], 3'd0};
      end
      OPCODE_COEF: begin
        kind          = KIND_COEFFICIENT;
        fields[27:0]  = packet[64 * PARTITION + 36 +: 28];
        fields[37:32] = packet[13:8];
      end
      default: begin
        fail($sformatf("bench sent an unknown opcode %h", packet[7:0]));
      end
    endcase
    in_valid <= 1'b1;
    in_kind  <= kind;
    in_data  <= fields;
  endtask

  task automatic emit_samples(int beat_number, logic [47:0] sample_time, logic [6:0] mark);
    in_valid <= 1'b1;
    in_kind  <= KIND_SAMPLE;
    in_data  <= sample_value(64 * PARTITION + beat_number, sample_time, mark);
  endtask

  // TRIGGERS
  // A trigger goes out in a cycle without a sample, as the top inserts it, and only
  // when the partition is ready and no dump is open, as the top holds it.
  bit          trigger_waiting = 1'b0;
  logic [63:0] trigger_data_waiting;

  task automatic trigger_step();
    if (!trigger_waiting && (trigger_queue.size() > 0 || launch_trigger_next) && rst_n) begin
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
      trigger_waiting      = 1'b1;
      trigger_data_waiting = {time_value, item.dm};
    end
  endtask

  task automatic idle_slot();
    if (trigger_waiting && part_ready && !dump_running && rst_n && core_high_edges > 2) begin
      trigger_waiting = 1'b0;
      emit_trigger(trigger_data_waiting);
    end
  endtask

  task automatic emit_trigger(logic [63:0] data);
    in_valid <= 1'b1;
    in_kind  <= KIND_TRIGGER;
    in_data  <= data;
    accept_cycle = core_cycle;
    trigger_slot = core_cycle;
    forward(data);
  endtask

  function automatic bit input_ready();
    return part_ready;
  endfunction

  function automatic bit trigger_offered();
    return trigger_waiting;
  endfunction

  function automatic void cancel_trigger();
    trigger_waiting = 1'b0;
  endfunction

  task automatic offer_trigger();
    trigger_waiting      = 1'b1;
    trigger_data_waiting = {newest_time, offer_dm};
  endtask

  // DUMP PORT
  // Two transfers make one beat, lanes 0 to 3 first.
  bit           low_half_taken = 1'b0;
  logic [255:0] low_half_data;
  logic [3:0]   low_half_err;
  logic         low_half_hdr;

  task automatic dump_step();
    if (dump_valid && dump_ready) begin
      if (!rst_n || core_high_edges < 2) begin
        if (core_low_edges >= 4) begin
          fail("dump transfer taken during a core reset");
        end
        low_half_taken = 1'b0;
      end else if (!low_half_taken) begin
        if (dump_last) begin
          fail("dump_last on the first transfer of a beat");
        end
        low_half_taken = 1'b1;
        low_half_data  = dump_data;
        low_half_err   = dump_err;
        low_half_hdr   = dump_hdr;
      end else begin
        low_half_taken = 1'b0;
        if (dump_hdr != low_half_hdr) begin
          fail("dump_hdr differs between the transfers of a beat");
        end
        dump_beats++;
        monitor[PARTITION].take({dump_data, low_half_data}, {dump_err, low_half_err}, dump_hdr, dump_last, core_cycle);
        if (dump_last) begin
          dump_end_row[PARTITION] = longint'(in_time >> 3);
          dump_running = 1'b0;
          // The transfer driven at this edge is the one of the next cycle.
          if (trigger_after_last) begin
            trigger_after_last  = 1'b0;
            timed_trigger_cycle = core_cycle;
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

  // PARTITION RUNS
  task automatic extra_test(string name);
    case (name)
      "errors": test_errors();
      "scan_enable_raised": test_scan_enable_raised();
      default:  fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // RESET WATCH
  task automatic reset_step();
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      low_half_taken  = 1'b0;
      if (core_low_edges >= 4) begin
        if (part_ready) begin
          fail("part_ready high during a core reset");
        end
        if (dump_valid) begin
          fail("dump_valid high during a core reset");
        end
      end
    end else begin
      if (core_high_edges < 2 && core_low_edges >= 4 && part_ready) begin
        fail("part_ready high before the core reset was synchronized out");
      end
      core_high_edges++;
      if (core_high_edges >= 2) begin
        core_low_edges = 0;
      end
    end
  endtask

endmodule
