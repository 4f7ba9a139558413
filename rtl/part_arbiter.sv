// Read address channel of the partition, held back while a bank waits to be written.
module part_arbiter (
  input  logic        mem_clk,
  input  logic        mem_reset,
  input  logic        mem_clear,
  input  logic        mem_draining,
  input  logic        write_pending,

  // REQUESTS FROM THE READ ENGINE
  input  logic        request_valid,
  // The low seven bits are zero on every chunk boundary and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        request_taken,

  // AXI READ ADDRESS AND READY
  output logic [31:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic        axi_rready
);

  // GRANT
  // A read starts only with no bank waiting. The address register has a spare behind it, so the
  // grant does not wait for arready and the port keeps its whole input budget. An address once
  // offered stays until taken.
  logic        spare_valid;
  logic [31:7] spare_address;
  logic        offer_free;

  assign request_taken = request_valid && !write_pending && !mem_draining && !mem_clear && !spare_valid;
  assign offer_free    = !axi_arvalid || axi_arready;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      axi_arvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (offer_free) begin
      axi_arvalid <= spare_valid || request_taken;
      spare_valid <= 1'b0;
    end else if (request_taken) begin
      spare_valid <= 1'b1;
    end
  end

  // Bursts start on a chunk boundary, so the low seven address bits are zero and have no flops.
  always_ff @(posedge mem_clk) begin
    if (offer_free && spare_valid) begin
      axi_araddr[31:7] <= spare_address;
    end else if (offer_free && request_taken) begin
      axi_araddr[31:7] <= request_address[31:7];
    end
    if (!offer_free && request_taken) begin
      spare_address <= request_address[31:7];
    end
  end

  assign axi_araddr[6:0] = 7'd0;

  // READ DATA READY
  // Space is reserved before a burst is issued, so rready stays high out of reset.
  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
    end
  end

endmodule
