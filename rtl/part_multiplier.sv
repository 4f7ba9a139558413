// Unsigned 16x28 multiplier in three register stages.
module part_multiplier (
  input  logic        clk,
  input  logic [15:0] multiplier,
  input  logic [27:0] multiplicand,
  output logic [43:0] product       // three cycles after the operands
);

  // NIBBLE PRODUCTS
  // The four rows of each nibble are reduced to two in carry-save form, so the stage holds
  // a single 32-bit carry chain. The true product fits in 32 bits, so carries shifted out
  // of the vectors are always zero.
  logic [31:0] nibble_product [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [31:0] row [4];
      logic [31:0] first_sum;
      logic [31:0] first_carry;
      logic [31:0] second_sum;
      logic [31:0] second_carry;
      for (int j = 0; j < 4; j++) begin
        row[j] = 32'(multiplicand & {28{multiplier[4*k + j]}}) << j;
      end
      first_sum          = row[0] ^ row[1] ^ row[2];
      first_carry        = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
      second_sum         = first_sum ^ first_carry ^ row[3];
      second_carry       = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;
      nibble_product[k] <= second_sum + second_carry;
    end
  end

  // PARTIAL SUM IN CARRY-SAVE FORM
  logic [43:0] partial_sum;
  logic [43:0] partial_carry;

  always_ff @(posedge clk) begin
    logic [43:0] term [4];
    logic [43:0] first_sum;
    logic [43:0] first_carry;
    for (int k = 0; k < 4; k++) begin
      term[k] = 44'(nibble_product[k]) << (4*k);
    end
    first_sum      = term[0] ^ term[1] ^ term[2];
    first_carry    = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    partial_sum   <= first_sum ^ first_carry ^ term[3];
    partial_carry <= ((first_sum & first_carry) | (first_sum & term[3]) | (first_carry & term[3])) << 1;
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
