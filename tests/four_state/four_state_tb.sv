// Four-state run of the top that reports every control port left unknown after reset.
`timescale 1ps/1ps
module four_state_tb;

  localparam int CORE_PERIOD   = 909;
  localparam int MEMORY_PERIOD = 1250;
  localparam int RESET_CYCLES  = 8;

  // PORTS
  logic         clk = 1'b0;
  logic         mem_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mem_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;
  logic         bf_valid = 1'b0;
  logic         bf_cfg = 1'b0;
  logic [511:0] bf_data = '0;
  logic         trig_valid = 1'b0;
  logic         trig_ready;
  logic [63:0]  trig_data = '0;
  logic         dump_valid;
  logic         dump_ready = 1'b1;
  logic [511:0] dump_data;
  logic [7:0]   dump_err;
  logic [2:0]   dump_src;
  logic         dump_hdr;
  logic         dump_last;

  // The memory side accepts every address and write beat and answers nothing in this short run.
  `define CHANNEL(p) \
    logic [31:0]  axi``p``_awaddr; \
    logic [7:0]   axi``p``_awlen; \
    logic [2:0]   axi``p``_awsize; \
    logic [1:0]   axi``p``_awburst; \
    logic         axi``p``_awvalid; \
    logic         axi``p``_awready = 1'b1; \
    logic [127:0] axi``p``_wdata; \
    logic [15:0]  axi``p``_wstrb; \
    logic         axi``p``_wlast; \
    logic         axi``p``_wvalid; \
    logic         axi``p``_wready = 1'b1; \
    logic         axi``p``_bvalid = 1'b0; \
    logic         axi``p``_bready; \
    logic [31:0]  axi``p``_araddr; \
    logic [7:0]   axi``p``_arlen; \
    logic [2:0]   axi``p``_arsize; \
    logic [1:0]   axi``p``_arburst; \
    logic         axi``p``_arvalid; \
    logic         axi``p``_arready = 1'b1; \
    logic [127:0] axi``p``_rdata = '0; \
    logic [1:0]   axi``p``_rresp = '0; \
    logic         axi``p``_rlast = 1'b0; \
    logic         axi``p``_rvalid = 1'b0; \
    logic         axi``p``_rready;

  `CHANNEL(0)
  `CHANNEL(1)
  `CHANNEL(2)
  `CHANNEL(3)
  `CHANNEL(4)
  `CHANNEL(5)
  `CHANNEL(6)
  `CHANNEL(7)

  snapbuf dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(MEMORY_PERIOD / 2) mem_clk = ~mem_clk;

  // UNKNOWN CONTROL PORTS
  // Each signal is reported once, at the first time it is seen unknown.
  string reported [$];
  int    unknown_count = 0;

  function automatic void flag(string name);
    foreach (reported[i]) begin
      if (reported[i] == name) return;
    end
    reported.push_back(name);
    unknown_count++;
    $display("unknown: %0s at %0t ps", name, $time);
  endfunction

  `define CHECK(signal) if ($isunknown(signal)) flag(`"signal`");

  `define PART_CORE(instance) \
    `CHECK(dut.instance.part_ready) \
    `CHECK(dut.instance.in_valid) \
    `CHECK(dut.instance.in_kind) \
    `CHECK(dut.instance.dump_valid) \
    `CHECK(dut.instance.dump_ready) \
    `CHECK(dut.instance.dump_hdr) \
    `CHECK(dut.instance.dump_last)

  `define PART_MEMORY(instance) \
    `CHECK(dut.instance.axi_awvalid) \
    `CHECK(dut.instance.axi_wvalid) \
    `CHECK(dut.instance.axi_wlast) \
    `CHECK(dut.instance.axi_bready) \
    `CHECK(dut.instance.axi_arvalid) \
    `CHECK(dut.instance.axi_rready)

  `define TOP_MEMORY(p) \
    `CHECK(axi``p``_awvalid) \
    `CHECK(axi``p``_wvalid) \
    `CHECK(axi``p``_wlast) \
    `CHECK(axi``p``_bready) \
    `CHECK(axi``p``_arvalid) \
    `CHECK(axi``p``_rready)

  bit core_checked = 1'b0;
  bit memory_checked = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      `CHECK(trig_ready)
      `CHECK(dump_valid)
      `CHECK(dump_hdr)
      `CHECK(dump_last)
      `CHECK(dump_src)
      `PART_CORE(u_part0)
      `PART_CORE(u_part1)
      `PART_CORE(u_part2)
      `PART_CORE(u_part3)
      `PART_CORE(u_part4)
      `PART_CORE(u_part5)
      `PART_CORE(u_part6)
      `PART_CORE(u_part7)
    end
  end

  always @(negedge mem_clk) begin
    if (memory_checked) begin
      `TOP_MEMORY(0)
      `TOP_MEMORY(1)
      `TOP_MEMORY(2)
      `TOP_MEMORY(3)
      `TOP_MEMORY(4)
      `TOP_MEMORY(5)
      `TOP_MEMORY(6)
      `TOP_MEMORY(7)
      `PART_MEMORY(u_part0)
      `PART_MEMORY(u_part1)
      `PART_MEMORY(u_part2)
      `PART_MEMORY(u_part3)
      `PART_MEMORY(u_part4)
      `PART_MEMORY(u_part5)
      `PART_MEMORY(u_part6)
      `PART_MEMORY(u_part7)
    end
  end

  // DUMP BEATS
  int dump_beats = 0;

  always @(posedge clk) begin
    if (dump_valid === 1'b1 && dump_ready) dump_beats++;
  end

  // RESETS
  // Both resets are held for the minimum of 8 cycles of their own clock. Checking starts in the
  // last of those cycles, when the reset has acted.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    core_checked = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge mem_clk);
    memory_checked = 1'b1;
    @(negedge mem_clk);
    mem_rst_n = 1'b1;
  end

  // TRAFFIC
  task automatic beat(input bit configuration, input logic [511:0] data);
    @(negedge clk);
    bf_valid = 1'b1;
    bf_cfg   = configuration;
    bf_data  = data;
    @(negedge clk);
    bf_valid = 1'b0;
    bf_cfg   = 1'b0;
  endtask

  task automatic trigger(input logic [47:0] time_value, input logic [15:0] dm);
    @(negedge clk);
    trig_valid = 1'b1;
    trig_data  = {time_value, dm};
    do @(posedge clk); while (!trig_ready);
    @(negedge clk);
    trig_valid = 1'b0;
  endtask

  initial begin
    wait (rst_n && mem_rst_n);
    repeat (300) @(negedge clk);

    // Ring not running yet, so every partition answers with a header alone
    trigger(48'd1000, 16'd0);
    repeat (100) @(negedge clk);

    beat(1'b1, {448'd0, 32'h1000_0000, 19'd0, 5'd10, 8'h01});   // geometry, 1,024 rows
    beat(1'b1, {480'd0, 7'd0, 9'd64, 8'd0, 8'h02});             // window of 64
    beat(1'b1, {448'd0, 48'd0, 8'd0, 8'h03});                   // epoch at time 0
    for (int k = 0; k < 24; k++) begin
      beat(1'b0, {16{32'(k)}});
    end
    trigger(48'd8, 16'd0);
    repeat (300) @(negedge clk);

    $display("%0d dump beats taken", dump_beats);
    if (!core_checked || !memory_checked) begin
      $display("FOUR STATE FAIL the checks never started");
    end else if (unknown_count == 0) begin
      $display("FOUR STATE PASS no control port unknown after reset");
    end else begin
      $display("FOUR STATE FAIL %0d control ports unknown after reset", unknown_count);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(3000 * CORE_PERIOD);
    $display("FOUR STATE FAIL watchdog, trig_ready never rose");
    $finish;
  end

endmodule
