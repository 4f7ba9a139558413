module product_tb;

  localparam int PAIRS = 10000;

  logic        clk = 1'b0;
  logic [15:0] multiplier = '0;
  logic [27:0] multiplicand = '0;
  logic [43:0] product;
  logic [43:0] expected [$];
  int          checked = 0;
  int          errors = 0;

  part_multiplier dut (
    .clk          (clk),
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .product      (product)
  );

  always #1 clk = ~clk;

  // OPERANDS AND CHECK
  // Operands change at the falling edge. A pair's product is due three rising edges later.
  // Every eighth pair takes each operand's extremes, which random draws rarely reach.
  initial begin
    for (int pair = 0; pair < PAIRS + 3; pair++) begin
      @(negedge clk);
      if (expected.size() == 3) begin
        checked++;
        if (product != expected[0]) begin
          errors++;
          if (errors <= 10) $display("mismatch: product %0d, expected %0d", product, expected[0]);
        end
        void'(expected.pop_front());
      end
      if (pair % 8 == 7) begin
        multiplier   = ($urandom % 2 == 0) ? 16'hffff : 16'h0000;
        multiplicand = ($urandom % 2 == 0) ? 28'hfffffff : 28'h0000000;
      end else begin
        multiplier   = 16'($urandom);
        multiplicand = 28'($urandom);
      end
      expected.push_back(44'(multiplier) * 44'(multiplicand));
    end
    if (errors == 0 && checked == PAIRS) $display("MULTIPLIER SIMULATION PASS, %0d products", checked);
    else $display("MULTIPLIER SIMULATION FAIL, %0d of %0d products wrong", errors, checked);
    $finish;
  end

endmodule
