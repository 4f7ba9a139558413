// Dump output of the partition: each 512-bit beat leaves as two 256-bit transfers.
module part_dump_output (
  input  logic         clk,
  input  logic         core_reset,

  // BEATS FROM THE REALIGNER
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [7:0]   beat_err,
  input  logic         beat_header,
  input  logic         beat_last,
  output logic         beat_done,      // the second transfer of a beat was taken

  // DUMP PORT
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [255:0] dump_data,
  output logic [3:0]   dump_err,
  output logic         dump_hdr,
  output logic         dump_last
);

  // BEAT REGISTER
  // The realigner holds at most two beats between its walk and the port, so a beat
  // always finds this register free or leaving.
  logic         waiting_valid;
  logic [511:0] waiting_data;
  logic [7:0]   waiting_err;
  logic         waiting_header;
  logic         waiting_last;

  // SECOND HALF
  logic         upper_valid;
  logic [255:0] upper_data;
  logic [3:0]   upper_err;
  logic         upper_last;

  logic         port_free;
  logic         move_upper;
  logic         take_beat;
  logic         second_half;

  assign port_free  = !dump_valid || dump_ready;
  assign move_upper = upper_valid && port_free;
  assign take_beat  = waiting_valid && !upper_valid && port_free;
  assign beat_done  = dump_valid && dump_ready && second_half;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting_valid <= 1'b0;
    end else if (beat_valid) begin
      waiting_valid <= 1'b1;
    end else if (take_beat) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      waiting_data   <= beat_data;
      waiting_err    <= beat_err;
      waiting_header <= beat_header;
      waiting_last   <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      upper_valid <= 1'b0;
    end else if (take_beat) begin
      upper_valid <= 1'b1;
    end else if (move_upper) begin
      upper_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      upper_data <= waiting_data[511:256];
      upper_err  <= waiting_err[7:4];
      upper_last <= waiting_last;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dump_valid  <= 1'b0;
      second_half <= 1'b0;
    end else if (port_free) begin
      dump_valid  <= move_upper || take_beat;
      second_half <= move_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dump_hdr  <= 1'b0;
      dump_last <= 1'b0;
    end else if (move_upper) begin
      dump_last <= upper_last;
    end else if (take_beat) begin
      dump_hdr  <= waiting_header;
      dump_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_upper) begin
      dump_data <= upper_data;
      dump_err  <= upper_err;
    end else if (take_beat) begin
      dump_data <= waiting_data[255:0];
      dump_err  <= waiting_err[3:0];
    end
  end

endmodule
