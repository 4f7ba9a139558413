// Bank drain: reads a full staging bank row by row into the write FIFO.
module part_drain (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_clear,

  // BANK HAND-OFF
  input  logic         bank_accept,
  input  logic         bank_select,
  output logic         drain_busy,

  // STAGING READ
  output logic         staging_read_enable,
  output logic         staging_read_bank,
  output logic [7:0]   staging_read_address,
  input  logic [255:0] staging_read_data,     // macro m in bits 64*m+63:64*m

  // WRITE FIFO
  input  logic         row_space,
  output logic         row_reserve,
  input  logic [3:0]   reserve_slot,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [127:0] write_data,
  output logic         row_commit
);

  // WALK
  logic       active;
  logic       bank;
  logic [5:0] row;
  logic [1:0] beat;
  logic [3:0] slot;
  logic [3:0] issue_slot;
  logic       issue;

  // A row is started only when the FIFO has a free row slot, and its four
  // beats then follow without a gap.
  assign issue       = active && ((beat != 2'd0) || row_space);
  assign row_reserve = issue && (beat == 2'd0);
  assign issue_slot  = (beat == 2'd0) ? reserve_slot : slot;
  assign drain_busy  = active || bank_accept;

  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      active <= 1'b0;
      bank   <= 1'b0;
      row    <= '0;
      beat   <= '0;
    end else if (bank_accept) begin
      active <= 1'b1;
      bank   <= bank_select;
      row    <= '0;
      beat   <= '0;
    end else if (issue) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        row <= row + 6'd1;
        if (row == 6'd63) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_reserve) begin
      slot <= reserve_slot;
    end
  end

  // READ STAGE
  logic [5:0] read_fifo_address;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      staging_read_enable <= 1'b0;
    end else begin
      staging_read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    staging_read_bank    <= bank;
    staging_read_address <= {row, beat};
    read_fifo_address    <= {issue_slot, beat};
    read_last            <= beat == 2'd3;
  end

  // CAPTURE STAGE
  logic       capture_valid;
  logic       capture_bank;
  logic [5:0] capture_address;
  logic       capture_last;

  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= staging_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank    <= staging_read_bank;
    capture_address <= read_fifo_address;
    capture_last    <= read_last;
  end

  // FIFO WRITE STAGE
  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      write_enable <= 1'b0;
      row_commit   <= 1'b0;
    end else begin
      write_enable <= capture_valid;
      row_commit   <= capture_valid && capture_last;
    end
  end

  // Macro data is valid only in the cycle after the read, so it is taken here.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      write_data <= capture_bank ? staging_read_data[255:128] : staging_read_data[127:0];
    end
    write_address <= capture_address;
  end

endmodule
