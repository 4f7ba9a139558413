// Two-clock row FIFO from the drain to the AXI write engine, four entries a row.
module part_write_fifo (
  // CORE SIDE
  input  logic         clk,
  input  logic         core_reset,
  input  logic         pointer_clear,
  output logic         row_space,        // a row slot is free
  input  logic         row_reserve,
  output logic [3:0]   reserve_slot,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         row_commit,       // last entry of a row is written

  // MEMORY SIDE
  input  logic         mem_clk,
  input  logic         mem_reset,
  input  logic         mem_clear,
  output logic [4:0]   committed_rows,   // pointer, rows visible to the memory side
  output logic         commit_pointer_zero,
  output logic [4:0]   read_row,         // pointer, rows already read out
  input  logic         read_enable,
  input  logic [1:0]   read_beat,
  output logic [127:0] read_data,        // valid the cycle after a read
  input  logic         row_release
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // STORAGE
  regfile_64x128 u_regfile (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (mem_clk),
    .read_enable   (read_enable),
    .read_address  ({read_row[3:0], read_beat}),
    .read_data     (read_data)
  );

  // CORE SIDE POINTERS
  logic [4:0] reserve_pointer;
  logic [4:0] commit_pointer;
  logic [4:0] commit_gray;
  logic [4:0] release_gray_seen;
  logic [4:0] rows_in_use;

  always_ff @(posedge clk) begin
    if (core_reset || pointer_clear) begin
      reserve_pointer <= '0;
    end else if (row_reserve) begin
      reserve_pointer <= reserve_pointer + 5'd1;
    end
  end

  // Only the clear handshake zeroes the committed pointer. After a core reset
  // the memory side still reads committed rows to finish a started burst.
  always_ff @(posedge clk) begin
    if (pointer_clear) begin
      commit_pointer <= '0;
      commit_gray    <= '0;
    end else if (row_commit) begin
      commit_pointer <= commit_pointer + 5'd1;
      commit_gray    <= to_gray(commit_pointer + 5'd1);
    end
  end

  assign rows_in_use  = reserve_pointer - from_gray(release_gray_seen);
  assign row_space    = rows_in_use != 5'd16;
  assign reserve_slot = reserve_pointer[3:0];

  // MEMORY SIDE POINTERS
  logic [4:0] release_pointer;
  logic [4:0] release_gray;
  logic [4:0] commit_gray_seen;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      release_pointer <= '0;
      release_gray    <= '0;
    end else if (row_release) begin
      release_pointer <= release_pointer + 5'd1;
      release_gray    <= to_gray(release_pointer + 5'd1);
    end
  end

  assign read_row            = release_pointer;
  assign committed_rows      = from_gray(commit_gray_seen);
  assign commit_pointer_zero = commit_gray_seen == '0;

  // POINTER CROSSINGS
  for (genvar i = 0; i < 5; i++) begin : g_sync
    sync_bit u_commit_sync (
      .clk   (mem_clk),
      .reset (mem_reset),
      .in    (commit_gray[i]),
      .out   (commit_gray_seen[i])
    );

    sync_bit u_release_sync (
      .clk   (clk),
      .reset (core_reset),
      .in    (release_gray[i]),
      .out   (release_gray_seen[i])
    );
  end

endmodule
