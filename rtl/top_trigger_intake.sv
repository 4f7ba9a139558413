// Trigger intake in the north strip, with one holding register and forwarding once the previous dump has left.
module top_trigger_intake (
  input  logic        clk,
  input  logic        reset,

  // TRIGGER PORT
  input  logic        trig_valid,
  output logic        trig_ready,
  input  logic [63:0] trig_data,

  // PARTITION STATE
  input  logic [7:0]  part_ready,

  // DUMP PORT, OBSERVED
  input  logic        dump_valid,
  input  logic        dump_ready,
  input  logic        dump_last,

  // SOUTHWARD TRIGGER
  output logic        forward_valid,
  output logic [63:0] forward_data
);

  // PARTITIONS READY
  logic all_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &part_ready;
    end
  end

  // HOLDING REGISTER
  logic        ready_reg;
  logic        accept;
  logic        held_valid;
  logic        held_next;
  logic [63:0] held_data;
  logic        dump_active;
  logic        forward;

  assign trig_ready = ready_reg & ~reset;
  assign accept     = trig_valid & trig_ready;

  // A partition still clearing after a reset could miss the trigger and never
  // send its last beat, so forwarding also waits for every partition.
  assign forward    = held_valid & ~dump_active & all_ready;
  assign held_next  = accept | (held_valid & ~forward);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      ready_reg  <= 1'b0;
    end else begin
      held_valid <= held_next;
      ready_reg  <= ~held_next & all_ready;
    end
  end

  // The register follows the port while empty, which keeps trig_valid off
  // the enables of its 64 bits.
  always_ff @(posedge clk) begin
    if (~held_valid) begin
      held_data <= trig_data;
    end
  end

  // FORWARD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      forward_data <= held_data;
    end
  end

  // DUMP IN PROGRESS
  // Every partition answers a trigger with exactly one beat that carries
  // dump_last, so the dump ends with the eighth such beat taken at the port.
  logic       last_taken;
  logic [2:0] lasts_counted;

  assign last_taken = dump_valid & dump_ready & dump_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_active   <= 1'b0;
      lasts_counted <= 3'd0;
    end else if (forward) begin
      dump_active   <= 1'b1;
      lasts_counted <= 3'd0;
    end else if (dump_active & last_taken) begin
      if (lasts_counted == 3'd7) begin
        dump_active <= 1'b0;
      end
      lasts_counted <= lasts_counted + 3'd1;
    end
  end

endmodule
