// Two-entry crossing of bank descriptors from the core side to the AXI write engine.
module part_descriptor_fifo (
  // CORE SIDE
  input  logic        clk,
  input  logic        core_reset,
  input  logic        pointer_clear,
  input  logic        push,
  input  logic [44:0] push_row,
  input  logic [31:0] push_base,
  input  logic [4:0]  push_log2,
  input  logic        push_first,
  output logic        full,

  // MEMORY SIDE
  input  logic        mem_clk,
  input  logic        mem_reset,
  input  logic        mem_clear,
  input  logic        pop,
  output logic        available,
  output logic [44:0] pop_row,
  output logic [31:0] pop_base,
  output logic [4:0]  pop_log2,
  output logic        pop_first,
  output logic        write_pointer_zero
);

  localparam int DESCRIPTOR_BITS = 45 + 32 + 5 + 1;

  // Two-bit pointers, where Gray and binary differ only in the low bit.
  function automatic logic [1:0] gray_convert(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  // ENTRIES, WRITTEN ON THE CORE CLOCK
  logic [DESCRIPTOR_BITS-1:0] entry [2];
  logic [1:0]                 write_pointer;
  logic [1:0]                 write_gray;
  logic [1:0]                 read_gray_seen;
  logic [1:0]                 entries_used;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[0]] <= {push_row, push_base, push_log2, push_first};
    end
  end

  // Only the clear handshake zeroes the write pointer, as in the write FIFO.
  always_ff @(posedge clk) begin
    if (pointer_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 2'd1;
      write_gray    <= gray_convert(write_pointer + 2'd1);
    end
  end

  assign entries_used = write_pointer - gray_convert(read_gray_seen);
  assign full         = entries_used == 2'd2;

  // READ SIDE
  logic [1:0] read_pointer;
  logic [1:0] read_gray;
  logic [1:0] write_gray_seen;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 2'd1;
      read_gray    <= gray_convert(read_pointer + 2'd1);
    end
  end

  assign available          = read_pointer != gray_convert(write_gray_seen);
  assign write_pointer_zero = write_gray_seen == '0;

  assign {pop_row, pop_base, pop_log2, pop_first} = entry[read_pointer[0]];

  // POINTER CROSSINGS
  for (genvar i = 0; i < 2; i++) begin : g_sync
    sync_bit u_write_sync (
      .clk   (mem_clk),
      .reset (mem_reset),
      .in    (write_gray[i]),
      .out   (write_gray_seen[i])
    );

    sync_bit u_read_sync (
      .clk   (clk),
      .reset (core_reset),
      .in    (read_gray[i]),
      .out   (read_gray_seen[i])
    );
  end

endmodule
