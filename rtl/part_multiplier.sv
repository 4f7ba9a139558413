// Unsigned 16x28 multiplier in three register stages.
module part_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplier,
  input  logic [27:0] multiplicand,
  output logic [43:0] product       // three cycles after the operands
);

  // NIBBLE PRODUCTS
  logic [31:0] nibble_product [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      nibble_product[k] <= 32'(multiplicand) * 32'(multiplier[4*k +: 4]);
    end
  end

  // PAIR SUMS
  logic [35:0] low_sum;
  logic [35:0] high_sum;

  always_ff @(posedge clk) begin
    low_sum  <= 36'(nibble_product[0]) + {nibble_product[1], 4'b0};
    high_sum <= 36'(nibble_product[2]) + {nibble_product[3], 4'b0};
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= 44'(low_sum) + {high_sum, 8'b0};
  end

endmodule
