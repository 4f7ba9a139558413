// Southward register stage of the trigger in the central channel.
module top_trigger_stage (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [63:0] out_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
