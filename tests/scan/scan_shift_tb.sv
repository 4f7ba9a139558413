// Shift-mode testbench that pushes a random pattern through every scan chain of a netlist.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS     = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 4096;

  logic              clk = 1'b0;
  logic              mem_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  bit   on_memory_clock [CHAINS];
  int   cycles;
  int   count [2];
  logic applied [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Functional inputs stay open, since every flop takes SI and every clock gate is open.
  `SCAN_TOP dut (
    .clk      (clk),
    .mem_clk  (mem_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // BOTH CLOCKS AT 100 MHZ
  always #5 clk = ~clk;

  initial begin
    #2;
    forever #5 mem_clk = ~mem_clk;
  end

  // PATTERN AND RESPONSE
  // Each chain's output is sampled and its next input bit applied on the falling edge of its clock.
  task automatic step(input bit memory_clock);
    int index;
    index = count[memory_clock];
    if (index >= cycles) return;
    for (int k = 0; k < CHAINS; k++) begin
      if (on_memory_clock[k] != memory_clock) continue;
      observed[k][index] = scan_out[k];
      applied[k][index]  = 1'($urandom);
      scan_in[k]         = applied[k][index];
    end
    count[memory_clock] = index + 1;
  endtask

  always @(negedge clk) step(1'b0);
  always @(negedge mem_clk) step(1'b1);

  // CHECK
  // A bit applied before edge c leaves the last of L flops before edge c + L, inverted L times.
  function automatic int mismatches(int k, int delay, bit invert);
    int errors;
    errors = 0;
    for (int c = 0; c + delay < cycles; c++) begin
      if (observed[k][c + delay] !== (applied[k][c] ^ invert)) errors++;
    end
    return errors;
  endfunction

  initial begin
    string key;
    string clock_name;
    int    longest;
    int    failures;
    int    errors;
    int    found;
    int    value;
    int    inverted;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      key = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL chain %0d is not in the chain order", k);
        $finish;
      end
      length[k] = value;
      key = $sformatf("clock%0d=%%s", k);
      clock_name = "clk";
      void'($value$plusargs(key, clock_name));
      on_memory_clock[k] = clock_name == "mem_clk";
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end

    wait (count[0] == cycles && count[1] == cycles);

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors = mismatches(k, length[k], length[k] % 2 == 1);
      if (errors == 0) begin
        $display("chain %0d: %0d flops on %0s, pattern arrived after %0d cycles (%0.2f us)",
                 k, length[k], on_memory_clock[k] ? "mem_clk" : "clk", length[k], length[k] * 0.01);
        continue;
      end
      failures++;
      found = -1;
      for (int delay = 0; delay < cycles - 64 && found < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (found < 0 && mismatches(k, delay, invert[0]) == 0) begin
            found = delay;
            inverted = invert;
          end
        end
      end
      if (found >= 0) begin
        $display("chain %0d: %0d of %0d bits wrong, the pattern arrives after %0d cycles %0s, expected %0d cycles %0s",
                 k, errors, cycles - length[k], found, inverted ? "inverted" : "as applied", length[k],
                 length[k] % 2 == 1 ? "inverted" : "as applied");
      end else begin
        $display("chain %0d: %0d of %0d bits wrong, the pattern never arrives at scan_out[%0d]",
                 k, errors, cycles - length[k], k);
      end
    end

    if (failures == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
