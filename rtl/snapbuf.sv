// Top level of the snapshot buffer with its port strips, channel stages, dump chains and eight partitions.
module snapbuf (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  input  logic         scan_en,
  // Inputs of chains 64 to 71 are stitched to the top's flops in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out,

  // BEAMFORMER INPUT
  input  logic         bf_valid,
  input  logic         bf_cfg,
  input  logic [511:0] bf_data,

  // TRIGGER INPUT
  input  logic         trig_valid,
  output logic         trig_ready,
  input  logic [63:0]  trig_data,

  // DUMP OUTPUT
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [511:0] dump_data,
  output logic [7:0]   dump_err,
  output logic [2:0]   dump_src,
  output logic         dump_hdr,
  output logic         dump_last,

  // MEMORY CHANNEL 0
  output logic [31:0]  axi0_awaddr,
  output logic [7:0]   axi0_awlen,
  output logic [2:0]   axi0_awsize,
  output logic [1:0]   axi0_awburst,
  output logic         axi0_awvalid,
  input  logic         axi0_awready,
  output logic [127:0] axi0_wdata,
  output logic [15:0]  axi0_wstrb,
  output logic         axi0_wlast,
  output logic         axi0_wvalid,
  input  logic         axi0_wready,
  input  logic         axi0_bvalid,
  output logic         axi0_bready,
  output logic [31:0]  axi0_araddr,
  output logic [7:0]   axi0_arlen,
  output logic [2:0]   axi0_arsize,
  output logic [1:0]   axi0_arburst,
  output logic         axi0_arvalid,
  input  logic         axi0_arready,
  input  logic [127:0] axi0_rdata,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rlast,
  input  logic         axi0_rvalid,
  output logic         axi0_rready,

  // MEMORY CHANNEL 1
  output logic [31:0]  axi1_awaddr,
  output logic [7:0]   axi1_awlen,
  output logic [2:0]   axi1_awsize,
  output logic [1:0]   axi1_awburst,
  output logic         axi1_awvalid,
  input  logic         axi1_awready,
  output logic [127:0] axi1_wdata,
  output logic [15:0]  axi1_wstrb,
  output logic         axi1_wlast,
  output logic         axi1_wvalid,
  input  logic         axi1_wready,
  input  logic         axi1_bvalid,
  output logic         axi1_bready,
  output logic [31:0]  axi1_araddr,
  output logic [7:0]   axi1_arlen,
  output logic [2:0]   axi1_arsize,
  output logic [1:0]   axi1_arburst,
  output logic         axi1_arvalid,
  input  logic         axi1_arready,
  input  logic [127:0] axi1_rdata,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rlast,
  input  logic         axi1_rvalid,
  output logic         axi1_rready,

  // MEMORY CHANNEL 2
  output logic [31:0]  axi2_awaddr,
  output logic [7:0]   axi2_awlen,
  output logic [2:0]   axi2_awsize,
  output logic [1:0]   axi2_awburst,
  output logic         axi2_awvalid,
  input  logic         axi2_awready,
  output logic [127:0] axi2_wdata,
  output logic [15:0]  axi2_wstrb,
  output logic         axi2_wlast,
  output logic         axi2_wvalid,
  input  logic         axi2_wready,
  input  logic         axi2_bvalid,
  output logic         axi2_bready,
  output logic [31:0]  axi2_araddr,
  output logic [7:0]   axi2_arlen,
  output logic [2:0]   axi2_arsize,
  output logic [1:0]   axi2_arburst,
  output logic         axi2_arvalid,
  input  logic         axi2_arready,
  input  logic [127:0] axi2_rdata,
  input  logic [1:0]   axi2_rresp,
  input  logic         axi2_rlast,
  input  logic         axi2_rvalid,
  output logic         axi2_rready,

  // MEMORY CHANNEL 3
  output logic [31:0]  axi3_awaddr,
  output logic [7:0]   axi3_awlen,
  output logic [2:0]   axi3_awsize,
  output logic [1:0]   axi3_awburst,
  output logic         axi3_awvalid,
  input  logic         axi3_awready,
  output logic [127:0] axi3_wdata,
  output logic [15:0]  axi3_wstrb,
  output logic         axi3_wlast,
  output logic         axi3_wvalid,
  input  logic         axi3_wready,
  input  logic         axi3_bvalid,
  output logic         axi3_bready,
  output logic [31:0]  axi3_araddr,
  output logic [7:0]   axi3_arlen,
  output logic [2:0]   axi3_arsize,
  output logic [1:0]   axi3_arburst,
  output logic         axi3_arvalid,
  input  logic         axi3_arready,
  input  logic [127:0] axi3_rdata,
  input  logic [1:0]   axi3_rresp,
  input  logic         axi3_rlast,
  input  logic         axi3_rvalid,
  output logic         axi3_rready,

  // MEMORY CHANNEL 4
  output logic [31:0]  axi4_awaddr,
  output logic [7:0]   axi4_awlen,
  output logic [2:0]   axi4_awsize,
  output logic [1:0]   axi4_awburst,
  output logic         axi4_awvalid,
  input  logic         axi4_awready,
  output logic [127:0] axi4_wdata,
  output logic [15:0]  axi4_wstrb,
  output logic         axi4_wlast,
  output logic         axi4_wvalid,
  input  logic         axi4_wready,
  input  logic         axi4_bvalid,
  output logic         axi4_bready,
  output logic [31:0]  axi4_araddr,
  output logic [7:0]   axi4_arlen,
  output logic [2:0]   axi4_arsize,
  output logic [1:0]   axi4_arburst,
  output logic         axi4_arvalid,
  input  logic         axi4_arready,
  input  logic [127:0] axi4_rdata,
  input  logic [1:0]   axi4_rresp,
  input  logic         axi4_rlast,
  input  logic         axi4_rvalid,
  output logic         axi4_rready,

  // MEMORY CHANNEL 5
  output logic [31:0]  axi5_awaddr,
  output logic [7:0]   axi5_awlen,
  output logic [2:0]   axi5_awsize,
  output logic [1:0]   axi5_awburst,
  output logic         axi5_awvalid,
  input  logic         axi5_awready,
  output logic [127:0] axi5_wdata,
  output logic [15:0]  axi5_wstrb,
  output logic         axi5_wlast,
  output logic         axi5_wvalid,
  input  logic         axi5_wready,
  input  logic         axi5_bvalid,
  output logic         axi5_bready,
  output logic [31:0]  axi5_araddr,
  output logic [7:0]   axi5_arlen,
  output logic [2:0]   axi5_arsize,
  output logic [1:0]   axi5_arburst,
  output logic         axi5_arvalid,
  input  logic         axi5_arready,
  input  logic [127:0] axi5_rdata,
  input  logic [1:0]   axi5_rresp,
  input  logic         axi5_rlast,
  input  logic         axi5_rvalid,
  output logic         axi5_rready,

  // MEMORY CHANNEL 6
  output logic [31:0]  axi6_awaddr,
  output logic [7:0]   axi6_awlen,
  output logic [2:0]   axi6_awsize,
  output logic [1:0]   axi6_awburst,
  output logic         axi6_awvalid,
  input  logic         axi6_awready,
  output logic [127:0] axi6_wdata,
  output logic [15:0]  axi6_wstrb,
  output logic         axi6_wlast,
  output logic         axi6_wvalid,
  input  logic         axi6_wready,
  input  logic         axi6_bvalid,
  output logic         axi6_bready,
  output logic [31:0]  axi6_araddr,
  output logic [7:0]   axi6_arlen,
  output logic [2:0]   axi6_arsize,
  output logic [1:0]   axi6_arburst,
  output logic         axi6_arvalid,
  input  logic         axi6_arready,
  input  logic [127:0] axi6_rdata,
  input  logic [1:0]   axi6_rresp,
  input  logic         axi6_rlast,
  input  logic         axi6_rvalid,
  output logic         axi6_rready,

  // MEMORY CHANNEL 7
  output logic [31:0]  axi7_awaddr,
  output logic [7:0]   axi7_awlen,
  output logic [2:0]   axi7_awsize,
  output logic [1:0]   axi7_awburst,
  output logic         axi7_awvalid,
  input  logic         axi7_awready,
  output logic [127:0] axi7_wdata,
  output logic [15:0]  axi7_wstrb,
  output logic         axi7_wlast,
  output logic         axi7_wvalid,
  input  logic         axi7_wready,
  input  logic         axi7_bvalid,
  output logic         axi7_bready,
  output logic [31:0]  axi7_araddr,
  output logic [7:0]   axi7_arlen,
  output logic [2:0]   axi7_arsize,
  output logic [1:0]   axi7_arburst,
  output logic         axi7_arvalid,
  input  logic         axi7_arready,
  input  logic [127:0] axi7_rdata,
  input  logic [1:0]   axi7_rresp,
  input  logic         axi7_rlast,
  input  logic         axi7_rvalid,
  output logic         axi7_rready
);

  // RESETS
  // Each strip synchronizes the core reset on its own. The partitions take
  // both reset pins raw and synchronize them locally. The trigger intake has
  // a synchronizer of its own beside its pins, because trig_ready is masked by
  // the reset in the same cycle and the north strip's reset spans the die.
  logic reset_south;
  logic reset_north;
  logic reset_trigger;

  reset_sync u_reset_south (.clk(clk), .reset_n(rst_n), .reset(reset_south));
  reset_sync u_reset_north (.clk(clk), .reset_n(rst_n), .reset(reset_north));
  reset_sync u_reset_trigger (.clk(clk), .reset_n(rst_n), .reset(reset_trigger));

  // TOP SCAN CHAINS
  assign scan_out[71:64] = '0;

  // LANE BUS
  logic         row0_valid;
  logic [2:0]   row0_kind;
  logic [511:0] row0_data;
  logic         row1_valid;
  logic [2:0]   row1_kind;
  logic [383:0] row1_data;
  logic         row2_valid;
  logic [2:0]   row2_kind;
  logic [255:0] row2_data;
  logic         row3_valid;
  logic [2:0]   row3_kind;
  logic [127:0] row3_data;

  // TRIGGER PATH
  // Entry 0 is the intake's forward register, entry 4 reaches the south strip.
  logic [4:0]       trigger_path_valid;
  logic [4:0][63:0] trigger_path_data;

  // PARTITION STATE AND DUMP OUTPUTS
  logic [7:0]        part_ready;
  logic [7:0]        part_dump_valid;
  logic [7:0]        part_dump_ready;
  logic [7:0][255:0] part_dump_data;
  logic [7:0][3:0]   part_dump_err;
  logic [7:0]        part_dump_hdr;
  logic [7:0]        part_dump_last;

  // DUMP CHAINS
  // Entry p is the output of the stage above u_part<p>.
  logic [7:0]        chain_valid;
  logic [7:0]        chain_ready;
  logic [7:0][255:0] chain_data;
  logic [7:0][3:0]   chain_err;
  logic [7:0]        chain_hdr;
  logic [7:0]        chain_last;
  logic [7:0][2:0]   chain_src;

  // SOUTH STRIP
  top_south_strip u_south (
    .clk          (clk),
    .reset        (reset_south),
    .bf_valid     (bf_valid),
    .bf_cfg       (bf_cfg),
    .bf_data      (bf_data),
    .trigger_valid(trigger_path_valid[4]),
    .trigger_data (trigger_path_data[4]),
    .lane_valid   (row0_valid),
    .lane_kind    (row0_kind),
    .lane_data    (row0_data)
  );

  // LANE STAGES IN THE HORIZONTAL CHANNELS
  top_lane_stage #(.LANES(6)) u_lane_stage1 (
    .clk      (clk),
    .reset    (reset_south),
    .in_valid (row0_valid),
    .in_kind  (row0_kind),
    .in_data  (row0_data[511:128]),
    .out_valid(row1_valid),
    .out_kind (row1_kind),
    .out_data (row1_data)
  );

  top_lane_stage #(.LANES(4)) u_lane_stage2 (
    .clk      (clk),
    .reset    (reset_south),
    .in_valid (row1_valid),
    .in_kind  (row1_kind),
    .in_data  (row1_data[383:128]),
    .out_valid(row2_valid),
    .out_kind (row2_kind),
    .out_data (row2_data)
  );

  top_lane_stage #(.LANES(2)) u_lane_stage3 (
    .clk      (clk),
    .reset    (reset_south),
    .in_valid (row2_valid),
    .in_kind  (row2_kind),
    .in_data  (row2_data[255:128]),
    .out_valid(row3_valid),
    .out_kind (row3_kind),
    .out_data (row3_data)
  );

  // TRIGGER INTAKE
  top_trigger_intake u_trigger_intake (
    .clk          (clk),
    .reset        (reset_trigger),
    .trig_valid   (trig_valid),
    .trig_ready   (trig_ready),
    .trig_data    (trig_data),
    .part_ready   (part_ready),
    .dump_valid   (dump_valid),
    .dump_ready   (dump_ready),
    .dump_last    (dump_last),
    .forward_valid(trigger_path_valid[0]),
    .forward_data (trigger_path_data[0])
  );

  // TRIGGER STAGES IN THE CENTRAL CHANNEL
  top_trigger_stage u_trigger_stage0 (
    .clk      (clk),
    .reset    (reset_north),
    .in_valid (trigger_path_valid[0]),
    .in_data  (trigger_path_data[0]),
    .out_valid(trigger_path_valid[1]),
    .out_data (trigger_path_data[1])
  );

  top_trigger_stage u_trigger_stage1 (
    .clk      (clk),
    .reset    (reset_north),
    .in_valid (trigger_path_valid[1]),
    .in_data  (trigger_path_data[1]),
    .out_valid(trigger_path_valid[2]),
    .out_data (trigger_path_data[2])
  );

  top_trigger_stage u_trigger_stage2 (
    .clk      (clk),
    .reset    (reset_south),
    .in_valid (trigger_path_valid[2]),
    .in_data  (trigger_path_data[2]),
    .out_valid(trigger_path_valid[3]),
    .out_data (trigger_path_data[3])
  );

  top_trigger_stage u_trigger_stage3 (
    .clk      (clk),
    .reset    (reset_south),
    .in_valid (trigger_path_valid[3]),
    .in_data  (trigger_path_data[3]),
    .out_valid(trigger_path_valid[4]),
    .out_data (trigger_path_data[4])
  );

  // PARTITIONS
  snapbuf_part u_part0 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .part_id     (3'd0),
    .part_ready  (part_ready[0]),
    .in_valid    (row0_valid),
    .in_kind     (row0_kind),
    .in_data     (row0_data[63:0]),
    .dump_valid  (part_dump_valid[0]),
    .dump_ready  (part_dump_ready[0]),
    .dump_data   (part_dump_data[0]),
    .dump_err    (part_dump_err[0]),
    .dump_hdr    (part_dump_hdr[0]),
    .dump_last   (part_dump_last[0]),
    .axi_awaddr  (axi0_awaddr),
    .axi_awlen   (axi0_awlen),
    .axi_awsize  (axi0_awsize),
    .axi_awburst (axi0_awburst),
    .axi_awvalid (axi0_awvalid),
    .axi_awready (axi0_awready),
    .axi_wdata   (axi0_wdata),
    .axi_wstrb   (axi0_wstrb),
    .axi_wlast   (axi0_wlast),
    .axi_wvalid  (axi0_wvalid),
    .axi_wready  (axi0_wready),
    .axi_bvalid  (axi0_bvalid),
    .axi_bready  (axi0_bready),
    .axi_araddr  (axi0_araddr),
    .axi_arlen   (axi0_arlen),
    .axi_arsize  (axi0_arsize),
    .axi_arburst (axi0_arburst),
    .axi_arvalid (axi0_arvalid),
    .axi_arready (axi0_arready),
    .axi_rdata   (axi0_rdata),
    .axi_rresp   (axi0_rresp),
    .axi_rlast   (axi0_rlast),
    .axi_rvalid  (axi0_rvalid),
    .axi_rready  (axi0_rready)
  );

  snapbuf_part u_part1 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .part_id     (3'd1),
    .part_ready  (part_ready[1]),
    .in_valid    (row0_valid),
    .in_kind     (row0_kind),
    .in_data     (row0_data[127:64]),
    .dump_valid  (part_dump_valid[1]),
    .dump_ready  (part_dump_ready[1]),
    .dump_data   (part_dump_data[1]),
    .dump_err    (part_dump_err[1]),
    .dump_hdr    (part_dump_hdr[1]),
    .dump_last   (part_dump_last[1]),
    .axi_awaddr  (axi1_awaddr),
    .axi_awlen   (axi1_awlen),
    .axi_awsize  (axi1_awsize),
    .axi_awburst (axi1_awburst),
    .axi_awvalid (axi1_awvalid),
    .axi_awready (axi1_awready),
    .axi_wdata   (axi1_wdata),
    .axi_wstrb   (axi1_wstrb),
    .axi_wlast   (axi1_wlast),
    .axi_wvalid  (axi1_wvalid),
    .axi_wready  (axi1_wready),
    .axi_bvalid  (axi1_bvalid),
    .axi_bready  (axi1_bready),
    .axi_araddr  (axi1_araddr),
    .axi_arlen   (axi1_arlen),
    .axi_arsize  (axi1_arsize),
    .axi_arburst (axi1_arburst),
    .axi_arvalid (axi1_arvalid),
    .axi_arready (axi1_arready),
    .axi_rdata   (axi1_rdata),
    .axi_rresp   (axi1_rresp),
    .axi_rlast   (axi1_rlast),
    .axi_rvalid  (axi1_rvalid),
    .axi_rready  (axi1_rready)
  );

  snapbuf_part u_part2 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .part_id     (3'd2),
    .part_ready  (part_ready[2]),
    .in_valid    (row1_valid),
    .in_kind     (row1_kind),
    .in_data     (row1_data[63:0]),
    .dump_valid  (part_dump_valid[2]),
    .dump_ready  (part_dump_ready[2]),
    .dump_data   (part_dump_data[2]),
    .dump_err    (part_dump_err[2]),
    .dump_hdr    (part_dump_hdr[2]),
    .dump_last   (part_dump_last[2]),
    .axi_awaddr  (axi2_awaddr),
    .axi_awlen   (axi2_awlen),
    .axi_awsize  (axi2_awsize),
    .axi_awburst (axi2_awburst),
    .axi_awvalid (axi2_awvalid),
    .axi_awready (axi2_awready),
    .axi_wdata   (axi2_wdata),
    .axi_wstrb   (axi2_wstrb),
    .axi_wlast   (axi2_wlast),
    .axi_wvalid  (axi2_wvalid),
    .axi_wready  (axi2_wready),
    .axi_bvalid  (axi2_bvalid),
    .axi_bready  (axi2_bready),
    .axi_araddr  (axi2_araddr),
    .axi_arlen   (axi2_arlen),
    .axi_arsize  (axi2_arsize),
    .axi_arburst (axi2_arburst),
    .axi_arvalid (axi2_arvalid),
    .axi_arready (axi2_arready),
    .axi_rdata   (axi2_rdata),
    .axi_rresp   (axi2_rresp),
    .axi_rlast   (axi2_rlast),
    .axi_rvalid  (axi2_rvalid),
    .axi_rready  (axi2_rready)
  );

  snapbuf_part u_part3 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .part_id     (3'd3),
    .part_ready  (part_ready[3]),
    .in_valid    (row1_valid),
    .in_kind     (row1_kind),
    .in_data     (row1_data[127:64]),
    .dump_valid  (part_dump_valid[3]),
    .dump_ready  (part_dump_ready[3]),
    .dump_data   (part_dump_data[3]),
    .dump_err    (part_dump_err[3]),
    .dump_hdr    (part_dump_hdr[3]),
    .dump_last   (part_dump_last[3]),
    .axi_awaddr  (axi3_awaddr),
    .axi_awlen   (axi3_awlen),
    .axi_awsize  (axi3_awsize),
    .axi_awburst (axi3_awburst),
    .axi_awvalid (axi3_awvalid),
    .axi_awready (axi3_awready),
    .axi_wdata   (axi3_wdata),
    .axi_wstrb   (axi3_wstrb),
    .axi_wlast   (axi3_wlast),
    .axi_wvalid  (axi3_wvalid),
    .axi_wready  (axi3_wready),
    .axi_bvalid  (axi3_bvalid),
    .axi_bready  (axi3_bready),
    .axi_araddr  (axi3_araddr),
    .axi_arlen   (axi3_arlen),
    .axi_arsize  (axi3_arsize),
    .axi_arburst (axi3_arburst),
    .axi_arvalid (axi3_arvalid),
    .axi_arready (axi3_arready),
    .axi_rdata   (axi3_rdata),
    .axi_rresp   (axi3_rresp),
    .axi_rlast   (axi3_rlast),
    .axi_rvalid  (axi3_rvalid),
    .axi_rready  (axi3_rready)
  );

  snapbuf_part u_part4 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .part_id     (3'd4),
    .part_ready  (part_ready[4]),
    .in_valid    (row2_valid),
    .in_kind     (row2_kind),
    .in_data     (row2_data[63:0]),
    .dump_valid  (part_dump_valid[4]),
    .dump_ready  (part_dump_ready[4]),
    .dump_data   (part_dump_data[4]),
    .dump_err    (part_dump_err[4]),
    .dump_hdr    (part_dump_hdr[4]),
    .dump_last   (part_dump_last[4]),
    .axi_awaddr  (axi4_awaddr),
    .axi_awlen   (axi4_awlen),
    .axi_awsize  (axi4_awsize),
    .axi_awburst (axi4_awburst),
    .axi_awvalid (axi4_awvalid),
    .axi_awready (axi4_awready),
    .axi_wdata   (axi4_wdata),
    .axi_wstrb   (axi4_wstrb),
    .axi_wlast   (axi4_wlast),
    .axi_wvalid  (axi4_wvalid),
    .axi_wready  (axi4_wready),
    .axi_bvalid  (axi4_bvalid),
    .axi_bready  (axi4_bready),
    .axi_araddr  (axi4_araddr),
    .axi_arlen   (axi4_arlen),
    .axi_arsize  (axi4_arsize),
    .axi_arburst (axi4_arburst),
    .axi_arvalid (axi4_arvalid),
    .axi_arready (axi4_arready),
    .axi_rdata   (axi4_rdata),
    .axi_rresp   (axi4_rresp),
    .axi_rlast   (axi4_rlast),
    .axi_rvalid  (axi4_rvalid),
    .axi_rready  (axi4_rready)
  );

  snapbuf_part u_part5 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40]),
    .part_id     (3'd5),
    .part_ready  (part_ready[5]),
    .in_valid    (row2_valid),
    .in_kind     (row2_kind),
    .in_data     (row2_data[127:64]),
    .dump_valid  (part_dump_valid[5]),
    .dump_ready  (part_dump_ready[5]),
    .dump_data   (part_dump_data[5]),
    .dump_err    (part_dump_err[5]),
    .dump_hdr    (part_dump_hdr[5]),
    .dump_last   (part_dump_last[5]),
    .axi_awaddr  (axi5_awaddr),
    .axi_awlen   (axi5_awlen),
    .axi_awsize  (axi5_awsize),
    .axi_awburst (axi5_awburst),
    .axi_awvalid (axi5_awvalid),
    .axi_awready (axi5_awready),
    .axi_wdata   (axi5_wdata),
    .axi_wstrb   (axi5_wstrb),
    .axi_wlast   (axi5_wlast),
    .axi_wvalid  (axi5_wvalid),
    .axi_wready  (axi5_wready),
    .axi_bvalid  (axi5_bvalid),
    .axi_bready  (axi5_bready),
    .axi_araddr  (axi5_araddr),
    .axi_arlen   (axi5_arlen),
    .axi_arsize  (axi5_arsize),
    .axi_arburst (axi5_arburst),
    .axi_arvalid (axi5_arvalid),
    .axi_arready (axi5_arready),
    .axi_rdata   (axi5_rdata),
    .axi_rresp   (axi5_rresp),
    .axi_rlast   (axi5_rlast),
    .axi_rvalid  (axi5_rvalid),
    .axi_rready  (axi5_rready)
  );

  snapbuf_part u_part6 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48]),
    .part_id     (3'd6),
    .part_ready  (part_ready[6]),
    .in_valid    (row3_valid),
    .in_kind     (row3_kind),
    .in_data     (row3_data[63:0]),
    .dump_valid  (part_dump_valid[6]),
    .dump_ready  (part_dump_ready[6]),
    .dump_data   (part_dump_data[6]),
    .dump_err    (part_dump_err[6]),
    .dump_hdr    (part_dump_hdr[6]),
    .dump_last   (part_dump_last[6]),
    .axi_awaddr  (axi6_awaddr),
    .axi_awlen   (axi6_awlen),
    .axi_awsize  (axi6_awsize),
    .axi_awburst (axi6_awburst),
    .axi_awvalid (axi6_awvalid),
    .axi_awready (axi6_awready),
    .axi_wdata   (axi6_wdata),
    .axi_wstrb   (axi6_wstrb),
    .axi_wlast   (axi6_wlast),
    .axi_wvalid  (axi6_wvalid),
    .axi_wready  (axi6_wready),
    .axi_bvalid  (axi6_bvalid),
    .axi_bready  (axi6_bready),
    .axi_araddr  (axi6_araddr),
    .axi_arlen   (axi6_arlen),
    .axi_arsize  (axi6_arsize),
    .axi_arburst (axi6_arburst),
    .axi_arvalid (axi6_arvalid),
    .axi_arready (axi6_arready),
    .axi_rdata   (axi6_rdata),
    .axi_rresp   (axi6_rresp),
    .axi_rlast   (axi6_rlast),
    .axi_rvalid  (axi6_rvalid),
    .axi_rready  (axi6_rready)
  );

  snapbuf_part u_part7 (
    .clk         (clk),
    .mem_clk     (mem_clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56]),
    .part_id     (3'd7),
    .part_ready  (part_ready[7]),
    .in_valid    (row3_valid),
    .in_kind     (row3_kind),
    .in_data     (row3_data[127:64]),
    .dump_valid  (part_dump_valid[7]),
    .dump_ready  (part_dump_ready[7]),
    .dump_data   (part_dump_data[7]),
    .dump_err    (part_dump_err[7]),
    .dump_hdr    (part_dump_hdr[7]),
    .dump_last   (part_dump_last[7]),
    .axi_awaddr  (axi7_awaddr),
    .axi_awlen   (axi7_awlen),
    .axi_awsize  (axi7_awsize),
    .axi_awburst (axi7_awburst),
    .axi_awvalid (axi7_awvalid),
    .axi_awready (axi7_awready),
    .axi_wdata   (axi7_wdata),
    .axi_wstrb   (axi7_wstrb),
    .axi_wlast   (axi7_wlast),
    .axi_wvalid  (axi7_wvalid),
    .axi_wready  (axi7_wready),
    .axi_bvalid  (axi7_bvalid),
    .axi_bready  (axi7_bready),
    .axi_araddr  (axi7_araddr),
    .axi_arlen   (axi7_arlen),
    .axi_arsize  (axi7_arsize),
    .axi_arburst (axi7_arburst),
    .axi_arvalid (axi7_arvalid),
    .axi_arready (axi7_arready),
    .axi_rdata   (axi7_rdata),
    .axi_rresp   (axi7_rresp),
    .axi_rlast   (axi7_rlast),
    .axi_rvalid  (axi7_rvalid),
    .axi_rready  (axi7_rready)
  );

  // DUMP CHAIN STAGES
  // The stages above u_part0 and u_part1 start the chains and have nothing below.
  /* verilator lint_off PINCONNECTEMPTY */
  top_dump_stage #(.SOURCE(3'd0)) u_dump_stage0 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (1'b0),
    .below_ready (),
    .below_data  (256'd0),
    .below_err   (4'd0),
    .below_hdr   (1'b0),
    .below_last  (1'b0),
    .below_src   (3'd0),
    .local_valid (part_dump_valid[0]),
    .local_ready (part_dump_ready[0]),
    .local_data  (part_dump_data[0]),
    .local_err   (part_dump_err[0]),
    .local_hdr   (part_dump_hdr[0]),
    .local_last  (part_dump_last[0]),
    .out_valid   (chain_valid[0]),
    .out_ready   (chain_ready[0]),
    .out_data    (chain_data[0]),
    .out_err     (chain_err[0]),
    .out_hdr     (chain_hdr[0]),
    .out_last    (chain_last[0]),
    .out_src     (chain_src[0])
  );

  top_dump_stage #(.SOURCE(3'd1)) u_dump_stage1 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (1'b0),
    .below_ready (),
    .below_data  (256'd0),
    .below_err   (4'd0),
    .below_hdr   (1'b0),
    .below_last  (1'b0),
    .below_src   (3'd0),
    .local_valid (part_dump_valid[1]),
    .local_ready (part_dump_ready[1]),
    .local_data  (part_dump_data[1]),
    .local_err   (part_dump_err[1]),
    .local_hdr   (part_dump_hdr[1]),
    .local_last  (part_dump_last[1]),
    .out_valid   (chain_valid[1]),
    .out_ready   (chain_ready[1]),
    .out_data    (chain_data[1]),
    .out_err     (chain_err[1]),
    .out_hdr     (chain_hdr[1]),
    .out_last    (chain_last[1]),
    .out_src     (chain_src[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  top_dump_stage #(.SOURCE(3'd2)) u_dump_stage2 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (chain_valid[0]),
    .below_ready (chain_ready[0]),
    .below_data  (chain_data[0]),
    .below_err   (chain_err[0]),
    .below_hdr   (chain_hdr[0]),
    .below_last  (chain_last[0]),
    .below_src   (chain_src[0]),
    .local_valid (part_dump_valid[2]),
    .local_ready (part_dump_ready[2]),
    .local_data  (part_dump_data[2]),
    .local_err   (part_dump_err[2]),
    .local_hdr   (part_dump_hdr[2]),
    .local_last  (part_dump_last[2]),
    .out_valid   (chain_valid[2]),
    .out_ready   (chain_ready[2]),
    .out_data    (chain_data[2]),
    .out_err     (chain_err[2]),
    .out_hdr     (chain_hdr[2]),
    .out_last    (chain_last[2]),
    .out_src     (chain_src[2])
  );

  top_dump_stage #(.SOURCE(3'd3)) u_dump_stage3 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (chain_valid[1]),
    .below_ready (chain_ready[1]),
    .below_data  (chain_data[1]),
    .below_err   (chain_err[1]),
    .below_hdr   (chain_hdr[1]),
    .below_last  (chain_last[1]),
    .below_src   (chain_src[1]),
    .local_valid (part_dump_valid[3]),
    .local_ready (part_dump_ready[3]),
    .local_data  (part_dump_data[3]),
    .local_err   (part_dump_err[3]),
    .local_hdr   (part_dump_hdr[3]),
    .local_last  (part_dump_last[3]),
    .out_valid   (chain_valid[3]),
    .out_ready   (chain_ready[3]),
    .out_data    (chain_data[3]),
    .out_err     (chain_err[3]),
    .out_hdr     (chain_hdr[3]),
    .out_last    (chain_last[3]),
    .out_src     (chain_src[3])
  );

  top_dump_stage #(.SOURCE(3'd4)) u_dump_stage4 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (chain_valid[2]),
    .below_ready (chain_ready[2]),
    .below_data  (chain_data[2]),
    .below_err   (chain_err[2]),
    .below_hdr   (chain_hdr[2]),
    .below_last  (chain_last[2]),
    .below_src   (chain_src[2]),
    .local_valid (part_dump_valid[4]),
    .local_ready (part_dump_ready[4]),
    .local_data  (part_dump_data[4]),
    .local_err   (part_dump_err[4]),
    .local_hdr   (part_dump_hdr[4]),
    .local_last  (part_dump_last[4]),
    .out_valid   (chain_valid[4]),
    .out_ready   (chain_ready[4]),
    .out_data    (chain_data[4]),
    .out_err     (chain_err[4]),
    .out_hdr     (chain_hdr[4]),
    .out_last    (chain_last[4]),
    .out_src     (chain_src[4])
  );

  top_dump_stage #(.SOURCE(3'd5)) u_dump_stage5 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (chain_valid[3]),
    .below_ready (chain_ready[3]),
    .below_data  (chain_data[3]),
    .below_err   (chain_err[3]),
    .below_hdr   (chain_hdr[3]),
    .below_last  (chain_last[3]),
    .below_src   (chain_src[3]),
    .local_valid (part_dump_valid[5]),
    .local_ready (part_dump_ready[5]),
    .local_data  (part_dump_data[5]),
    .local_err   (part_dump_err[5]),
    .local_hdr   (part_dump_hdr[5]),
    .local_last  (part_dump_last[5]),
    .out_valid   (chain_valid[5]),
    .out_ready   (chain_ready[5]),
    .out_data    (chain_data[5]),
    .out_err     (chain_err[5]),
    .out_hdr     (chain_hdr[5]),
    .out_last    (chain_last[5]),
    .out_src     (chain_src[5])
  );

  top_dump_stage #(.SOURCE(3'd6)) u_dump_stage6 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (chain_valid[4]),
    .below_ready (chain_ready[4]),
    .below_data  (chain_data[4]),
    .below_err   (chain_err[4]),
    .below_hdr   (chain_hdr[4]),
    .below_last  (chain_last[4]),
    .below_src   (chain_src[4]),
    .local_valid (part_dump_valid[6]),
    .local_ready (part_dump_ready[6]),
    .local_data  (part_dump_data[6]),
    .local_err   (part_dump_err[6]),
    .local_hdr   (part_dump_hdr[6]),
    .local_last  (part_dump_last[6]),
    .out_valid   (chain_valid[6]),
    .out_ready   (chain_ready[6]),
    .out_data    (chain_data[6]),
    .out_err     (chain_err[6]),
    .out_hdr     (chain_hdr[6]),
    .out_last    (chain_last[6]),
    .out_src     (chain_src[6])
  );

  top_dump_stage #(.SOURCE(3'd7)) u_dump_stage7 (
    .clk         (clk),
    .reset       (reset_north),
    .below_valid (chain_valid[5]),
    .below_ready (chain_ready[5]),
    .below_data  (chain_data[5]),
    .below_err   (chain_err[5]),
    .below_hdr   (chain_hdr[5]),
    .below_last  (chain_last[5]),
    .below_src   (chain_src[5]),
    .local_valid (part_dump_valid[7]),
    .local_ready (part_dump_ready[7]),
    .local_data  (part_dump_data[7]),
    .local_err   (part_dump_err[7]),
    .local_hdr   (part_dump_hdr[7]),
    .local_last  (part_dump_last[7]),
    .out_valid   (chain_valid[7]),
    .out_ready   (chain_ready[7]),
    .out_data    (chain_data[7]),
    .out_err     (chain_err[7]),
    .out_hdr     (chain_hdr[7]),
    .out_last    (chain_last[7]),
    .out_src     (chain_src[7])
  );

  // NORTH MERGE
  top_dump_merge u_dump_merge (
    .clk       (clk),
    .reset     (reset_north),
    .west_valid(chain_valid[6]),
    .west_ready(chain_ready[6]),
    .west_data (chain_data[6]),
    .west_err  (chain_err[6]),
    .west_hdr  (chain_hdr[6]),
    .west_last (chain_last[6]),
    .west_src  (chain_src[6]),
    .east_valid(chain_valid[7]),
    .east_ready(chain_ready[7]),
    .east_data (chain_data[7]),
    .east_err  (chain_err[7]),
    .east_hdr  (chain_hdr[7]),
    .east_last (chain_last[7]),
    .east_src  (chain_src[7]),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .dump_data (dump_data),
    .dump_err  (dump_err),
    .dump_src  (dump_src),
    .dump_hdr  (dump_hdr),
    .dump_last (dump_last)
  );

endmodule
