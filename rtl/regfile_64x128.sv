// Two-clock 64x128 memory of the write FIFO, two 64x64 macros side by side.
module regfile_64x128 (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data    // valid the read_clk cycle after a read
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeregfile_64x64 u_macro (
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*half +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*half +: 64])
    );
  end

endmodule
