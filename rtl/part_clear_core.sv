// Core half of the request and acknowledge that clears every crossing after a reset.
module part_clear_core (
  input  logic clk,
  input  logic core_reset,
  input  logic acknowledge,        // memory half, not synchronized
  input  logic memory_restarted,   // memory half, not synchronized
  input  logic read_quiet,
  output logic request,            // to the memory half
  output logic pointer_clear,      // hold core-side crossing pointers at zero
  output logic core_clear,
  output logic part_ready
);

  logic       acknowledge_seen;
  logic       restarted_seen;
  logic [3:0] dwell;
  logic       dwell_done;

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .reset (core_reset),
    .in    (acknowledge),
    .out   (acknowledge_seen)
  );

  sync_bit u_restarted_sync (
    .clk   (clk),
    .reset (core_reset),
    .in    (memory_restarted),
    .out   (restarted_seen)
  );

  // The acknowledge is trusted only after the request has been high for 15
  // cycles, longer than a round trip through both synchronizers. An
  // acknowledge still high from the previous clear is then never taken for a
  // new one.
  assign dwell_done = &dwell;

  // REQUEST, RELEASE, RUN
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request       <= 1'b1;
      pointer_clear <= 1'b0;
      part_ready    <= 1'b0;
      dwell         <= '0;
    end else begin
      if (request && !dwell_done) begin
        dwell <= dwell + 4'd1;
      end

      if (request && dwell_done && acknowledge_seen && read_quiet) begin
        request       <= 1'b0;
        pointer_clear <= 1'b1;
      end

      if (pointer_clear && !acknowledge_seen) begin
        pointer_clear <= 1'b0;
        part_ready    <= 1'b1;
      end

      // memory reset seen while releasing or running
      if (!request && restarted_seen) begin
        request       <= 1'b1;
        pointer_clear <= 1'b0;
        part_ready    <= 1'b0;
        dwell         <= '0;
      end
    end
  end

  assign core_clear = ~part_ready;

endmodule
