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

  // BEAT ENTRIES
  // The realigner holds at most two beats between its walk and the port, so a beat always
  // finds the entry under the write pointer free. The entries load on beat_valid alone,
  // and dump_ready moves only the read pointer, the half and the entry flags, because the
  // port's ready arrives late and would otherwise enable every data flop.
  logic         entry_valid [2];
  logic [511:0] entry_data [2];
  logic [7:0]   entry_err [2];
  logic         entry_header [2];
  logic         entry_last [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         second_half;
  logic         transfer;
  logic [15:0]  read_copy;
  logic [15:0]  half_copy;

  assign transfer  = dump_valid && dump_ready;
  assign beat_done = transfer && second_half;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      second_half   <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        entry_valid[k] <= 1'b0;
      end
    end else begin
      if (beat_valid) begin
        write_pointer <= !write_pointer;
      end
      if (transfer) begin
        second_half <= !second_half;
      end
      if (beat_done) begin
        read_pointer <= !read_pointer;
      end
      for (int k = 0; k < 2; k++) begin
        if (beat_valid && write_pointer == 1'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (beat_done && read_pointer == 1'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (beat_valid && write_pointer == 1'(k)) begin
        entry_data[k]   <= beat_data;
        entry_err[k]    <= beat_err;
        entry_header[k] <= beat_header;
        entry_last[k]   <= beat_last;
      end
    end
  end

  // DATA SELECT COPIES
  // Each 16 bits of the port take their entry and half from copies of their own. One read
  // pointer and one half flag drove all 1,024 mux inputs of the port and missed the output
  // budget at the slow corner. The copies feed back on themselves only, so synthesis keeps
  // them apart.
  for (genvar copy = 0; copy < 16; copy++) begin : g_select
    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_copy[copy] <= 1'b0;
        half_copy[copy] <= 1'b0;
      end else begin
        if (beat_done) begin
          read_copy[copy] <= !read_copy[copy];
        end
        if (transfer) begin
          half_copy[copy] <= !half_copy[copy];
        end
      end
    end
    assign dump_data[copy*16 +: 16] = half_copy[copy]
        ? entry_data[read_copy[copy]][256 + copy*16 +: 16]
        : entry_data[read_copy[copy]][copy*16 +: 16];
  end

  // PORT
  // Lanes 0 to 3 leave first. The flags are gated by the entry's valid so that they are
  // known while the entries still hold nothing.
  assign dump_valid = entry_valid[read_pointer];
  assign dump_err   = second_half ? entry_err[read_pointer][7:4] : entry_err[read_pointer][3:0];
  assign dump_hdr   = dump_valid && entry_header[read_pointer];
  assign dump_last  = dump_valid && second_half && entry_last[read_pointer];

endmodule
