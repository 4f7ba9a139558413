// Behavioural stand-in for snapbuf_part in the top's smoke test.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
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
  // The memory reset is taken on clk, because only part_ready follows it here.
  logic core_reset;
  logic mem_reset;

  reset_sync u_core_reset (.clk(clk), .reset_n(rst_n),     .reset(core_reset));
  reset_sync u_mem_reset  (.clk(clk), .reset_n(mem_rst_n), .reset(mem_reset));

  // SCAN CHAINS
  // Each partition inverts its own bit pattern, so the bench can tell which
  // partition drives which chains.
  assign scan_out = scan_in ^ (8'(part_id) * 8'd37 + 8'd1);

  // MEMORY CHANNEL
  assign axi_awaddr  = '0;
  assign axi_awlen   = '0;
  assign axi_awsize  = '0;
  assign axi_awburst = '0;
  assign axi_awvalid = 1'b0;
  assign axi_wdata   = '0;
  assign axi_wstrb   = '0;
  assign axi_wlast   = 1'b0;
  assign axi_wvalid  = 1'b0;
  assign axi_bready  = 1'b0;
  assign axi_araddr  = '0;
  assign axi_arlen   = '0;
  assign axi_arsize  = '0;
  assign axi_arburst = '0;
  assign axi_arvalid = 1'b0;
  assign axi_rready  = 1'b0;

  // RESET CLEARING
  // part_ready rises 32 cycles after both resets have ended, in place of the
  // clear handshake between the clock domains.
  logic [4:0] clear_count;

  always_ff @(posedge clk) begin
    if (core_reset || mem_reset) begin
      clear_count <= '0;
      part_ready  <= 1'b0;
    end else if (!part_ready) begin
      clear_count <= clear_count + 5'd1;
      part_ready  <= &clear_count;
    end
  end

  // DUMP CONTENT
  // These functions must match the bench's STAND-IN DUMP CONTENT.
  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 15);
    y = y * 32'h2C1B3C6D;
    y = y ^ (y >> 12);
    y = y * 32'h297A2D39;
    y = y ^ (y >> 15);
    return y;
  endfunction

  function automatic logic [255:0] pattern(input logic [31:0] partition, input logic [31:0] dump,
                                           input logic [31:0] beat, input logic [31:0] half);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = mix(partition * 32'h9E3779B1 ^ dump * 32'h85EBCA6B ^ beat * 32'hC2B2AE35
                              ^ half * 32'h27D4EB2F ^ 32'(i) * 32'h165667B1);
    end
    return value;
  endfunction

  function automatic logic [3:0] error_bits(input logic [255:0] value, input logic [31:0] beat);
    logic [31:0] mixed;
    mixed = mix(value[31:0] ^ 32'h55);
    return (beat == 0) ? 4'd0 : mixed[3:0];
  endfunction

  // DUMP SEQUENCE
  // A trigger's bits 9:0 plus part_id give the number of the last beat, so
  // the partitions end their dumps at different times.
  logic        trigger;
  logic        dumping;
  logic        high_half;
  logic [10:0] beat;
  logic [10:0] last_beat;
  logic [31:0] dump_count;
  logic        take;

  assign trigger = in_valid && in_kind == 3'd1;
  assign take    = dump_valid && dump_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dumping    <= 1'b0;
      high_half  <= 1'b0;
      dump_count <= '0;
    end else if (trigger) begin
      dumping   <= 1'b1;
      high_half <= 1'b0;
      beat      <= '0;
      last_beat <= 11'(in_data[9:0]) + 11'(part_id);
    end else if (take) begin
      high_half <= !high_half;
      if (high_half) begin
        beat <= beat + 11'd1;
        if (beat == last_beat) begin
          dumping    <= 1'b0;
          dump_count <= dump_count + 32'd1;
        end
      end
    end
  end

  // DUMP OUTPUT
  assign dump_valid = dumping;
  assign dump_data  = pattern(32'(part_id), dump_count, 32'(beat), 32'(high_half));
  assign dump_err   = error_bits(dump_data, 32'(beat));
  assign dump_hdr   = dumping && beat == '0;
  assign dump_last  = dumping && high_half && beat == last_beat;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
