// Single-port 256x64 staging memory behind the kit's fakeram macro.
module sram_256x64 (
  input  logic        clk,
  input  logic        enable,     // read or write this cycle
  input  logic        write,      // write when enable is high, else read
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data   // valid the cycle after a read
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
