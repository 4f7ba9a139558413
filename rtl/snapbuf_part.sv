// Partition of the snapshot buffer: 64 beamlets, staging, and one AXI4 memory channel.
module snapbuf_part #(
  parameter int OUTSTANDING_READS = 16
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   part_id,
  output logic         part_ready,

  // LANE INPUT
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [63:0]  in_data,

  // DUMP OUTPUT
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [255:0] dump_data,
  output logic [3:0]   dump_err,
  output logic         dump_hdr,
  output logic         dump_last,

  // AXI4 MEMORY CHANNEL
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // RESETS
  logic core_reset;
  logic mem_reset;

  reset_sync u_core_reset (.clk(clk),     .reset_n(rst_n),     .reset(core_reset));
  reset_sync u_mem_reset  (.clk(mem_clk), .reset_n(mem_rst_n), .reset(mem_reset));

  // Scan flops and chains are inserted in the layout flow.
  assign scan_out = '0;

  // LANE INPUT REGISTER
  logic        lane_valid;
  logic [2:0]  lane_kind;
  logic [63:0] lane_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_kind <= in_kind;
    lane_data <= in_data;
  end

  // FIXED AXI FIELDS
  assign axi_awlen   = 8'(snapbuf_pkg::WRITE_BEATS - 1);
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wstrb   = '1;
  assign axi_arlen   = 8'(snapbuf_pkg::READ_BEATS - 1);
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  // WRITE PATH TO READ PATH
  logic        ring_running;
  logic [31:0] ring_base;
  logic [4:0]  ring_log2;
  logic        ring_restart;
  logic        ring_pushed;
  logic [1:0]  pushed_rings;
  logic [44:0] valid_from_row;
  logic [47:0] next_time;
  logic [8:0]  window_length;
  logic        trigger_valid;
  logic [47:0] trigger_time;
  logic [15:0] trigger_dm;
  logic        coef_write;
  logic [5:0]  coef_index;
  logic [27:0] coef_value;
  logic        core_clear;
  logic        read_quiet;
  logic        mem_clear;
  logic        crossing_clear;
  logic        mem_draining;
  logic        read_idle;
  logic        write_pending;
  logic [44:0] complete_row;
  logic        complete_valid;
  logic [44:0] issued_row;
  logic        issued_valid;
  logic [1:0]  write_ring;

  part_write_path u_write (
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

  part_read_path #(
    .OUTSTANDING_READS (OUTSTANDING_READS)
  ) u_read (
    .clk              (clk),
    .mem_clk          (mem_clk),
    .core_reset       (core_reset),
    .mem_reset        (mem_reset),
    .part_id          (part_id),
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

endmodule
