// Two-stage synchronizer for one level signal from another clock domain.
module sync_bit (
  input  logic clk,
  input  logic reset,     // synchronous, of the receiving domain
  input  logic in,        // driven from a flop of the sending domain
  output logic out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
