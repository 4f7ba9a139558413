// Lemmas on the three register stages of part_multiplier, with its flops cut into inputs and outputs.
module multiplier_stages (
  input  logic [15:0]       multiplier,
  input  logic [27:0]       multiplicand,
  input  logic [3:0][30:0]  nibble_sum_q,
  input  logic [3:0][27:0]  nibble_carry_q,
  input  logic [43:0]       partial_sum_q,
  input  logic [36:0]       partial_carry_q,
  input  logic [43:0]       product_q,
  output logic [3:0]        first_stage_fails,
  output logic              model_fails,
  output logic [3:0]        level_fails,
  output logic              third_stage_fails
);

  // CUT MODULE
  // Each flop of part_multiplier is a pair of ports, D out and Q in. The carry vectors hold bits
  // 30:3 and 43:7 of their words. The lemmas chain into product = multiplier * multiplicand three
  // cycles after the operands, by the argument in composition.smt2.
  logic [3:0][30:0] nibble_sum_d;
  logic [3:0][27:0] nibble_carry_d;
  logic [43:0]      partial_sum_d;
  logic [36:0]      partial_carry_d;
  logic [43:0]      product_d;
  logic [43:0]      product;

  part_multiplier u_cut (
    .clk                  (1'b0),
    .multiplier           (multiplier),
    .multiplicand         (multiplicand),
    .product              (product),
    .\nibble_sum[0]_d     (nibble_sum_d[0]),
    .\nibble_sum[1]_d     (nibble_sum_d[1]),
    .\nibble_sum[2]_d     (nibble_sum_d[2]),
    .\nibble_sum[3]_d     (nibble_sum_d[3]),
    .\nibble_sum[0]_q     (nibble_sum_q[0]),
    .\nibble_sum[1]_q     (nibble_sum_q[1]),
    .\nibble_sum[2]_q     (nibble_sum_q[2]),
    .\nibble_sum[3]_q     (nibble_sum_q[3]),
    .\nibble_carry[0]_d   (nibble_carry_d[0]),
    .\nibble_carry[1]_d   (nibble_carry_d[1]),
    .\nibble_carry[2]_d   (nibble_carry_d[2]),
    .\nibble_carry[3]_d   (nibble_carry_d[3]),
    .\nibble_carry[0]_q   (nibble_carry_q[0]),
    .\nibble_carry[1]_q   (nibble_carry_q[1]),
    .\nibble_carry[2]_q   (nibble_carry_q[2]),
    .\nibble_carry[3]_q   (nibble_carry_q[3]),
    .partial_sum_d        (partial_sum_d),
    .partial_sum_q        (partial_sum_q),
    .partial_carry_d      (partial_carry_d),
    .partial_carry_q      (partial_carry_q),
    .product_d            (product_d),
    .product_q            (product_q)
  );

  // FIRST STAGE
  // Sum and carry of nibble k add up to the multiplicand times that nibble.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_stage_fails[k] = 44'(nibble_sum_d[k]) + (44'(nibble_carry_d[k]) << 3) != 44'(multiplicand) * 44'(multiplier[4*k +: 4]);
    end
  end

  // SECOND STAGE
  // The four carry-save levels are written again here, since the RTL keeps them in variables
  // that synthesis does not name. model_fails ties the RTL's pair to this copy, and each level
  // lemma states that a 3:2 step keeps the sum of its three inputs modulo 2^44.
  logic [43:0] term [8];
  logic [43:0] first_sum [2];
  logic [43:0] first_carry [2];
  logic [43:0] second_sum [2];
  logic [43:0] second_carry [2];
  logic [43:0] third_sum;
  logic [43:0] third_carry;
  logic [43:0] fourth_sum;
  logic [43:0] fourth_carry;

  function automatic logic [43:0] carry_save_sum(logic [43:0] a, logic [43:0] b, logic [43:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [43:0] carry_save_carry(logic [43:0] a, logic [43:0] b, logic [43:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[2*k]     = 44'(nibble_sum_q[k]) << (4*k);
      term[2*k + 1] = 44'(nibble_carry_q[k]) << (4*k + 3);
    end
  end

  assign first_sum[0]    = carry_save_sum(term[0], term[1], term[2]);
  assign first_carry[0]  = carry_save_carry(term[0], term[1], term[2]);
  assign first_sum[1]    = carry_save_sum(term[3], term[4], term[5]);
  assign first_carry[1]  = carry_save_carry(term[3], term[4], term[5]);
  assign second_sum[0]   = carry_save_sum(first_sum[0], first_carry[0], first_sum[1]);
  assign second_carry[0] = carry_save_carry(first_sum[0], first_carry[0], first_sum[1]);
  assign second_sum[1]   = carry_save_sum(first_carry[1], term[6], term[7]);
  assign second_carry[1] = carry_save_carry(first_carry[1], term[6], term[7]);
  assign third_sum       = carry_save_sum(second_sum[0], second_carry[0], second_sum[1]);
  assign third_carry     = carry_save_carry(second_sum[0], second_carry[0], second_sum[1]);
  assign fourth_sum      = carry_save_sum(third_sum, third_carry, second_carry[1]);
  assign fourth_carry    = carry_save_carry(third_sum, third_carry, second_carry[1]);

  // RTL against the copy
  // The register drops bits 6:0 of the last carry vector, so they must be zero.
  assign model_fails = partial_sum_d != fourth_sum || partial_carry_d != fourth_carry[43:7]
                       || fourth_carry[6:0] != 7'd0;

  // One lemma a level
  assign level_fails[0] = first_sum[0] + first_carry[0] != term[0] + term[1] + term[2]
                          || first_sum[1] + first_carry[1] != term[3] + term[4] + term[5];
  assign level_fails[1] = second_sum[0] + second_carry[0] != first_sum[0] + first_carry[0] + first_sum[1]
                          || second_sum[1] + second_carry[1] != first_carry[1] + term[6] + term[7];
  assign level_fails[2] = third_sum + third_carry != second_sum[0] + second_carry[0] + second_sum[1];
  assign level_fails[3] = fourth_sum + fourth_carry != third_sum + third_carry + second_carry[1];

  // THIRD STAGE
  // The output is the third register, loaded with the sum of the pair.
  assign third_stage_fails = product != product_q || product_d != partial_sum_q + (44'(partial_carry_q) << 7);

endmodule
