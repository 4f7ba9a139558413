// Lane intake: beat counting, staging writes, ring configuration and restarts.
module part_ingest (
  input  logic         clk,
  input  logic         core_reset,

  // LANE
  input  logic         lane_valid,
  input  logic [2:0]   lane_kind,
  input  logic [63:0]  lane_data,

  // STAGING WRITE
  output logic [3:0]   staging_write_enable,   // macro 2*bank + time step bit 0
  output logic [7:0]   staging_write_address,
  output logic [63:0]  staging_write_data,

  // BANK HAND-OFF
  input  logic         core_clear,
  input  logic         drain_busy,
  input  logic         descriptor_full,
  output logic         descriptor_push,
  output logic         bank_accept,            // one cycle after the push
  output logic         bank_select,            // bank handed to the drain
  output logic         descriptor_first,       // the bank pushed is its ring's first

  // RING STATE
  output logic         ring_running,
  output logic [31:0]  ring_base,
  output logic [4:0]   ring_log2,
  output logic         ring_restart,
  output logic         ring_pushed,            // the ring in force has pushed a bank
  output logic [1:0]   pushed_rings,           // first banks pushed since the clear
  output logic [44:0]  valid_from_row,
  output logic [47:0]  next_time,
  output logic [8:0]   window_length,

  // TO THE READ PATH
  output logic         trigger_valid,
  output logic [47:0]  trigger_time,
  output logic [15:0]  trigger_dm,
  output logic         coef_write,
  output logic [5:0]   coef_index,
  output logic [27:0]  coef_value
);

  import snapbuf_pkg::*;

  // PACKET DECODE
  logic sample_beat;
  logic geometry_packet;
  logic window_packet;
  logic epoch_packet;
  logic trigger_packet;
  logic coef_packet;

  assign sample_beat     = lane_valid && (lane_kind == KIND_SAMPLE);
  assign geometry_packet = lane_valid && (lane_kind == KIND_GEOMETRY);
  assign window_packet   = lane_valid && (lane_kind == KIND_WINDOW);
  assign epoch_packet    = lane_valid && (lane_kind == KIND_EPOCH);
  assign trigger_packet  = lane_valid && (lane_kind == KIND_TRIGGER);
  assign coef_packet     = lane_valid && (lane_kind == KIND_COEF);

  // COUNTING STATE
  logic        counting;        // an epoch has set the beat count
  logic [5:0]  beat;
  logic        filling_bank;
  logic [47:0] time_increment;
  logic        sample;
  logic        bank_end;

  // The time step within the bank is next_time[2:0], since the epoch is a
  // multiple of 8.
  assign sample         = sample_beat && counting;
  assign bank_end       = sample && (beat == 6'd63) && (next_time[2:0] == 3'd7);
  assign time_increment = next_time + 48'd1;

  // RING STATE
  logic        geometry_seen;
  logic        restart_armed;   // restart at the first bank boundary after the clear
  logic        pending_valid;
  logic [31:0] pending_base;
  logic [4:0]  pending_log2;
  logic        accept;
  logic        epoch_start;
  logic        boundary_restart;

  assign accept           = bank_end && ring_running && !core_clear && !drain_busy && !descriptor_full;
  assign epoch_start      = epoch_packet && geometry_seen && !core_clear;
  assign boundary_restart = bank_end && !core_clear && (restart_armed || (ring_running && (!accept || pending_valid)));
  assign ring_restart     = epoch_start || boundary_restart;

  assign descriptor_push = accept;

  // BEAT AND TIME STEP COUNTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      counting     <= 1'b0;
      beat         <= '0;
      next_time    <= '0;
      filling_bank <= 1'b0;
    end else if (epoch_packet) begin
      counting     <= 1'b1;
      beat         <= '0;
      next_time    <= {lane_data[47:3], 3'b000};
    end else if (sample) begin
      beat <= beat + 6'd1;
      if (beat == 6'd63) begin
        next_time <= time_increment;
      end
      if (accept) begin
        filling_bank <= ~filling_bank;
      end
    end
  end

  // STAGING WRITE REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      staging_write_enable <= '0;
    end else begin
      staging_write_enable <= '0;
      if (sample) begin
        staging_write_enable[{filling_bank, next_time[0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    staging_write_address <= {beat, next_time[2:1]};
    staging_write_data    <= lane_data;
  end

  // BANK HAND-OFF
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_accept <= 1'b0;
      bank_select <= 1'b0;
    end else begin
      bank_accept <= accept;
      if (accept) begin
        bank_select <= filling_bank;
      end
    end
  end

  // RUN AND RESTART
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_running  <= 1'b0;
      restart_armed <= 1'b0;
    end else if (core_clear) begin
      ring_running <= 1'b0;
      if (ring_running || (epoch_packet && geometry_seen)) begin
        restart_armed <= 1'b1;
      end
    end else if (ring_restart) begin
      ring_running  <= 1'b1;
      restart_armed <= 1'b0;
    end
  end

  // RING IDENTITY
  // The memory side counts the first banks it takes as pushed_rings counts those pushed. No bank is
  // pushed during a clear, and the memory side zeroes its count within the same handshake.
  assign descriptor_first = !ring_pushed;

  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      ring_pushed  <= 1'b0;
      pushed_rings <= '0;
    end else begin
      if (ring_restart) begin
        ring_pushed <= 1'b0;
      end else if (accept) begin
        ring_pushed <= 1'b1;
      end
      if (accept && !ring_pushed) begin
        pushed_rings <= pushed_rings + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_start) begin
      valid_from_row <= lane_data[47:3];
    end else if (boundary_restart) begin
      valid_from_row <= time_increment[47:3];
    end
  end

  // GEOMETRY
  // A geometry packet waits for the next restart while the ring runs and
  // takes effect at once otherwise. Base bits 5:0 are held at zero, so rows
  // stay 64-byte aligned whatever arrives.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      geometry_seen <= 1'b0;
      pending_valid <= 1'b0;
      ring_log2     <= '0;
    end else if (geometry_packet && !ring_running) begin
      geometry_seen <= 1'b1;
      pending_valid <= 1'b0;
      ring_log2     <= lane_data[36:32];
    end else if (geometry_packet) begin
      pending_valid <= 1'b1;
    end else if (ring_restart && pending_valid) begin
      pending_valid <= 1'b0;
      ring_log2     <= pending_log2;
    end
  end

  always_ff @(posedge clk) begin
    if (geometry_packet && !ring_running) begin
      ring_base <= {lane_data[31:7], 7'b0000000};
    end else if (ring_restart && pending_valid) begin
      ring_base <= pending_base;
    end
  end

  always_ff @(posedge clk) begin
    if (geometry_packet) begin
      pending_base <= {lane_data[31:7], 7'b0000000};
      pending_log2 <= lane_data[36:32];
    end
  end

  // WINDOW LENGTH
  // Until the first window packet after a core reset the window is 256 samples.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_length <= 9'd256;
    end else if (window_packet) begin
      window_length <= lane_data[8:0];
    end
  end

  // TRIGGERS AND COEFFICIENTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      trigger_valid <= 1'b0;
      coef_write    <= 1'b0;
    end else begin
      trigger_valid <= trigger_packet;
      coef_write    <= coef_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_packet) begin
      trigger_time <= lane_data[63:16];
      trigger_dm   <= lane_data[15:0];
    end
    if (coef_packet) begin
      coef_index <= lane_data[37:32];
      coef_value <= lane_data[27:0];
    end
  end

endmodule
