// One register stage of the northward lane bus in a horizontal channel.
module top_lane_stage #(
  parameter int LANES = 6   // lanes still carried north of this channel
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                in_valid,
  input  logic [2:0]          in_kind,
  input  logic [64*LANES-1:0] in_data,

  output logic                out_valid,
  output logic [2:0]          out_kind,
  output logic [64*LANES-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_kind <= in_kind;
    out_data <= in_data;
  end

endmodule
