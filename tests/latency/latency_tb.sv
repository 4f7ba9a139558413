module latency_tb;

  int limit = 9;                 // core cycles, port register to staging write inclusive
  localparam int BEATS = 40;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic mem_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #0.4545 clk = ~clk;
  always #0.625 mem_clk = ~mem_clk;

  // DUT
  logic         bf_valid = 1'b0;
  logic         bf_cfg = 1'b0;
  logic [511:0] bf_data = '0;
  logic         trig_ready;
  logic         dump_valid;
  logic [511:0] dump_data;
  logic [7:0]   dump_err;
  logic [2:0]   dump_src;
  logic         dump_hdr;
  logic         dump_last;
  logic [71:0]  scan_out;

  // The memory channels never accept anything, which leaves ingest untouched.
  snapbuf dut (
    .clk (clk), .mem_clk (mem_clk), .rst_n (rst_n), .mem_rst_n (mem_rst_n),
    .scan_en (1'b0), .scan_in (72'd0), .scan_out (scan_out),
    .bf_valid (bf_valid), .bf_cfg (bf_cfg), .bf_data (bf_data),
    .trig_valid (1'b0), .trig_ready (trig_ready), .trig_data (64'd0),
    .dump_valid (dump_valid), .dump_ready (1'b1), .dump_data (dump_data), .dump_err (dump_err),
    .dump_src (dump_src), .dump_hdr (dump_hdr), .dump_last (dump_last),
    .axi0_awready (1'b0), .axi0_wready (1'b0), .axi0_bvalid (1'b0), .axi0_arready (1'b0),
    .axi0_rdata ('0), .axi0_rresp (2'd0), .axi0_rlast (1'b0), .axi0_rvalid (1'b0),
    .axi1_awready (1'b0), .axi1_wready (1'b0), .axi1_bvalid (1'b0), .axi1_arready (1'b0),
    .axi1_rdata ('0), .axi1_rresp (2'd0), .axi1_rlast (1'b0), .axi1_rvalid (1'b0),
    .axi2_awready (1'b0), .axi2_wready (1'b0), .axi2_bvalid (1'b0), .axi2_arready (1'b0),
    .axi2_rdata ('0), .axi2_rresp (2'd0), .axi2_rlast (1'b0), .axi2_rvalid (1'b0),
    .axi3_awready (1'b0), .axi3_wready (1'b0), .axi3_bvalid (1'b0), .axi3_arready (1'b0),
    .axi3_rdata ('0), .axi3_rresp (2'd0), .axi3_rlast (1'b0), .axi3_rvalid (1'b0),
    .axi4_awready (1'b0), .axi4_wready (1'b0), .axi4_bvalid (1'b0), .axi4_arready (1'b0),
    .axi4_rdata ('0), .axi4_rresp (2'd0), .axi4_rlast (1'b0), .axi4_rvalid (1'b0),
    .axi5_awready (1'b0), .axi5_wready (1'b0), .axi5_bvalid (1'b0), .axi5_arready (1'b0),
    .axi5_rdata ('0), .axi5_rresp (2'd0), .axi5_rlast (1'b0), .axi5_rvalid (1'b0),
    .axi6_awready (1'b0), .axi6_wready (1'b0), .axi6_bvalid (1'b0), .axi6_arready (1'b0),
    .axi6_rdata ('0), .axi6_rresp (2'd0), .axi6_rlast (1'b0), .axi6_rvalid (1'b0),
    .axi7_awready (1'b0), .axi7_wready (1'b0), .axi7_bvalid (1'b0), .axi7_arready (1'b0),
    .axi7_rdata ('0), .axi7_rresp (2'd0), .axi7_rlast (1'b0), .axi7_rvalid (1'b0)
  );

  // STAGING WRITES OF U_PART7
  logic [3:0]  staging_write;
  logic [63:0] staging_data [4];

  assign staging_write[0] = dut.u_part7.u_write.g_staging[0].u_sram.u_macro.ce_in && dut.u_part7.u_write.g_staging[0].u_sram.u_macro.we_in;
  assign staging_write[1] = dut.u_part7.u_write.g_staging[1].u_sram.u_macro.ce_in && dut.u_part7.u_write.g_staging[1].u_sram.u_macro.we_in;
  assign staging_write[2] = dut.u_part7.u_write.g_staging[2].u_sram.u_macro.ce_in && dut.u_part7.u_write.g_staging[2].u_sram.u_macro.we_in;
  assign staging_write[3] = dut.u_part7.u_write.g_staging[3].u_sram.u_macro.ce_in && dut.u_part7.u_write.g_staging[3].u_sram.u_macro.we_in;
  assign staging_data[0]  = dut.u_part7.u_write.g_staging[0].u_sram.u_macro.wd_in;
  assign staging_data[1]  = dut.u_part7.u_write.g_staging[1].u_sram.u_macro.wd_in;
  assign staging_data[2]  = dut.u_part7.u_write.g_staging[2].u_sram.u_macro.wd_in;
  assign staging_data[3]  = dut.u_part7.u_write.g_staging[3].u_sram.u_macro.wd_in;

  // MEASUREMENT
  longint edge_count = 0;
  longint sent_edge [longint];     // lane 7 sample to the edge that registered it at the port
  int     measured = 0;
  int     worst = 0;
  int     errors = 0;

  always @(posedge clk) begin
    edge_count++;
    if (bf_valid && !bf_cfg) begin
      sent_edge[longint'(bf_data[511:448])] = edge_count;
    end
    for (int m = 0; m < 4; m++) begin
      if (staging_write[m] && sent_edge.exists(longint'(staging_data[m]))) begin
        int latency;
        latency = int'(edge_count - sent_edge[longint'(staging_data[m])]) + 1;
        sent_edge.delete(longint'(staging_data[m]));
        measured++;
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    foreach (sent_edge[key]) begin
      if (edge_count - sent_edge[key] > 4 * limit) begin
        $display("ERROR: lane 7 sample %h never written to staging", key);
        errors++;
        sent_edge.delete(key);
      end
    end
  end

  // STIMULUS
  task automatic send(logic cfg, logic [511:0] data);
    @(posedge clk);
    bf_valid <= 1'b1;
    bf_cfg   <= cfg;
    bf_data  <= data;
    @(posedge clk);
    bf_valid <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (20) @(posedge mem_clk);
    rst_n     <= 1'b1;
    mem_rst_n <= 1'b1;
    repeat (200) @(posedge clk);
    send(1'b1, {448'd0, 32'h1000_0000, 19'd0, 5'd6, 8'h01});
    send(1'b1, {448'd0, 48'h100, 8'd0, 8'h03});
    repeat (20) @(posedge clk);
    // three beats in four, the peak rate
    for (int k = 0; k < BEATS; k++) begin
      @(posedge clk);
      bf_valid <= (k % 4) != 3;
      bf_cfg   <= 1'b0;
      bf_data  <= {64'hC0DE_0000_0000_0000 | 64'(k), 448'(k)};
    end
    @(posedge clk);
    bf_valid <= 1'b0;
    repeat (50) @(posedge clk);
    if (measured < BEATS * 3 / 4) begin
      $display("ERROR: only %0d of the lane 7 samples were seen at the staging macros", measured);
      errors++;
    end
    $display("FIGURE port_to_staging_cycles %0d", worst);
    if (worst > limit) begin
      $display("ERROR: port to staging write of u_part7 takes %0d cycles, limit %0d", worst, limit);
      errors++;
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
