// Synchronizer that turns an asynchronous active-low reset pin into a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n,   // asynchronous pin
  output logic reset
);

  logic stage1;
  logic stage2;

  // The stages carry no reset of their own, because the kit's scan flops have none.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
