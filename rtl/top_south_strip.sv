// Beamformer port register, configuration decode and trigger insertion in the south strip.
module top_south_strip
  import snapbuf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // BEAMFORMER PORT
  input  logic         bf_valid,
  input  logic         bf_cfg,
  input  logic [511:0] bf_data,

  // TRIGGER FROM THE CENTRAL CHANNEL
  input  logic         trigger_valid,
  input  logic [63:0]  trigger_data,

  // LANE BUS TO THE FIRST ROW
  output logic         lane_valid,
  output logic [2:0]   lane_kind,
  output logic [511:0] lane_data
);

  // PACKET FIELDS AT THE PINS
  // The opcode and range checks run ahead of the port register, where the
  // beamformer budget leaves time. Decoded behind it, they drove the select of
  // all 512 lane muxes and missed setup at the slow corner.
  logic [7:0] bf_opcode;
  logic [4:0] bf_ring_log2;
  logic [8:0] bf_window_length;
  logic       bf_geometry_ok;
  logic       bf_window_ok;

  assign bf_opcode        = bf_data[7:0];
  assign bf_ring_log2     = bf_data[12:8];
  assign bf_window_length = bf_data[24:16];
  assign bf_geometry_ok   = (bf_ring_log2 >= 5'(RING_LOG2_MIN)) & (bf_ring_log2 <= 5'(RING_LOG2_MAX));
  assign bf_window_ok     = (bf_window_length[2:0] == 3'd0) & (bf_window_length != 9'd0) &
                            (bf_window_length <= 9'd256);

  // KIND OF A PORT BEAT
  // A configuration packet with an unknown opcode or a field out of range is
  // dropped, so it is taken as no beat.
  logic       bf_accept;
  logic [2:0] bf_kind;

  always_comb begin
    bf_accept = 1'b1;
    bf_kind   = KIND_SAMPLE;
    if (bf_cfg) begin
      if ((bf_opcode == OPCODE_GEOMETRY) & bf_geometry_ok) begin
        bf_kind = KIND_GEOMETRY;
      end else if ((bf_opcode == OPCODE_WINDOW) & bf_window_ok) begin
        bf_kind = KIND_WINDOW;
      end else if (bf_opcode == OPCODE_EPOCH) begin
        bf_kind = KIND_EPOCH;
      end else if (bf_opcode == OPCODE_COEF) begin
        bf_kind = KIND_COEF;
      end else begin
        bf_accept = 1'b0;
      end
    end
  end

  // PORT REGISTER
  logic         port_valid;
  logic         port_accept;
  logic [2:0]   port_kind;
  logic [511:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bf_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_accept <= bf_accept;
    port_kind   <= bf_kind;
    port_data   <= bf_data;
  end

  // WAITING TRIGGER
  // A trigger takes the first cycle without a beat. At most three beats come
  // in four cycles, so it waits at most three cycles, and only one trigger is
  // ever in flight because the north strip holds the next until the dump ends.
  logic        trigger_waiting;
  logic [63:0] trigger_held;
  logic        trigger_insert;

  assign trigger_insert = trigger_waiting & ~port_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      trigger_waiting <= 1'b0;
    end else if (trigger_valid) begin
      trigger_waiting <= 1'b1;
    end else if (trigger_insert) begin
      trigger_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_valid) begin
      trigger_held <= trigger_data;
    end
  end

  // KIND OF THE NEXT TRANSFER
  logic       next_valid;
  logic [2:0] next_kind;

  always_comb begin
    next_valid = 1'b0;
    next_kind  = KIND_SAMPLE;
    if (port_valid) begin
      next_valid = port_accept;
      next_kind  = port_kind;
    end else if (trigger_insert) begin
      next_valid = 1'b1;
      next_kind  = KIND_TRIGGER;
    end
  end

  // PACKET FIELDS
  logic [4:0] ring_log2;
  logic [8:0] window_length;
  logic [5:0] coef_index;

  assign ring_log2     = port_data[12:8];
  assign window_length = port_data[24:16];
  assign coef_index    = port_data[13:8];

  // DECODED FIELDS COMMON TO ALL LANES
  // The base address keeps bits 63:38 of the packet, as bits 37:32 are taken
  // as zero, and the epoch drops bits 18:16 the same way.
  logic [63:0] geometry_field;
  logic [63:0] window_field;
  logic [63:0] epoch_field;

  assign geometry_field = {27'd0, ring_log2, port_data[63:38], 6'd0};
  assign window_field   = {55'd0, window_length};
  assign epoch_field    = {16'd0, port_data[63:19], 3'd0};

  // DECODE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_kind <= next_kind;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] coef_field;
    logic [63:0] next_data;

    assign coef_field = {26'd0, coef_index, 4'd0, port_data[64*lane+36 +: 28]};

    always_comb begin
      case (next_kind)
        KIND_TRIGGER:  next_data = trigger_held;
        KIND_GEOMETRY: next_data = geometry_field;
        KIND_WINDOW:   next_data = window_field;
        KIND_EPOCH:    next_data = epoch_field;
        KIND_COEF:     next_data = coef_field;
        default:       next_data = port_data[64*lane +: 64];
      endcase
    end

    always_ff @(posedge clk) begin
      lane_data[64*lane +: 64] <= next_data;
    end
  end

endmodule
