// North merge that pairs each column's transfers into 512-bit beats and alternates the columns on the dump port.
module top_dump_merge (
  input  logic         clk,
  input  logic         reset,

  // WEST COLUMN CHAIN
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [255:0] west_data,
  input  logic [3:0]   west_err,
  input  logic         west_hdr,
  input  logic         west_last,
  input  logic [2:0]   west_src,

  // EAST COLUMN CHAIN
  input  logic         east_valid,
  output logic         east_ready,
  input  logic [255:0] east_data,
  input  logic [3:0]   east_err,
  input  logic         east_hdr,
  input  logic         east_last,
  input  logic [2:0]   east_src,

  // DUMP PORT
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [511:0] dump_data,
  output logic [7:0]   dump_err,
  output logic [2:0]   dump_src,
  output logic         dump_hdr,
  output logic         dump_last
);

  // LOCAL RESET
  // The north strip's reset crosses the die to the stages in the channels and
  // missed setup there by 42.5 ps at global routing, so each stage and the
  // merge take it a cycle later from a register of their own.
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // A column transfer is {src, last, hdr, err, data}, and a beat is
  // {src, last, hdr, err, data} with the high lanes in the upper half.
  localparam int TRANSFER_WIDTH = 265;
  localparam int BEAT_WIDTH     = 525;

  logic [1:0]                     column_valid;
  logic [1:0][TRANSFER_WIDTH-1:0] column_transfer;
  logic [1:0]                     column_ready;

  assign column_valid    = {east_valid, west_valid};
  assign column_transfer = {{east_src, east_last, east_hdr, east_err, east_data},
                            {west_src, west_last, west_hdr, west_err, west_data}};
  assign west_ready      = column_ready[0];
  assign east_ready      = column_ready[1];

  // BEAT ASSEMBLY PER COLUMN
  logic [1:0]                 offer;
  logic [1:0]                 take;
  logic [1:0][BEAT_WIDTH-1:0] column_beat;

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic                      skid_valid;
    logic [TRANSFER_WIDTH-1:0] skid;
    logic                      head_valid;
    logic [TRANSFER_WIDTH-1:0] head;
    logic                      high_half;
    logic [255:0]              low_data;
    logic [3:0]                low_err;
    logic                      low_hdr;
    logic                      take_low;
    logic                      consume;

    assign column_ready[column] = ~skid_valid;

    assign head_valid = skid_valid | column_valid[column];
    assign head       = skid_valid ? skid : column_transfer[column];

    // The low half waits in its register and the beat is offered with the high half.
    assign take_low       = ~high_half & head_valid;
    assign offer[column]  = high_half & head_valid;
    assign consume        = take_low | take[column];

    assign column_beat[column] = {head[264:262], head[261], low_hdr, head[259:256], low_err, head[255:0], low_data};

    always_ff @(posedge clk) begin
      if (reset_local) begin
        skid_valid <= 1'b0;
        high_half  <= 1'b0;
      end else begin
        if (skid_valid) begin
          skid_valid <= ~consume;
        end else begin
          skid_valid <= column_valid[column] & ~consume;
        end
        if (take_low | take[column]) begin
          high_half <= ~high_half;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (~skid_valid) begin
        skid <= column_transfer[column];
      end
      if (take_low) begin
        low_data <= head[255:0];
        low_err  <= head[259:256];
        low_hdr  <= head[260];
      end
    end
  end

  // COLUMN ARBITRATION
  logic                  out_space;
  logic                  pick_east;
  logic                  last_east;
  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat;

  always_comb begin
    if (offer[0] & offer[1]) begin
      pick_east = ~last_east;
    end else begin
      pick_east = offer[1];
    end
  end

  assign take[0]    = out_space & offer[0] & ~pick_east;
  assign take[1]    = out_space & offer[1] & pick_east;
  assign beat_valid = take[0] | take[1];
  assign beat       = pick_east ? column_beat[1] : column_beat[0];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      last_east <= 1'b0;
    end else if (beat_valid) begin
      last_east <= pick_east;
    end
  end

  // OUTPUT ENTRIES
  // Two entries hold the beats for the port. The columns see space while an entry is free,
  // which is a registered condition, and dump_ready moves only the read pointer and the
  // entry flags, because it arrives late and would otherwise enable every output flop.
  // With one entry leaving and one filling in each cycle, the port still takes a beat a cycle.
  logic                  entry_valid [2];
  logic [BEAT_WIDTH-1:0] entry [2];
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  port_take;

  assign out_space = !(entry_valid[0] && entry_valid[1]);
  assign port_take = dump_valid && dump_ready;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        entry_valid[k] <= 1'b0;
      end
    end else begin
      if (beat_valid) begin
        write_pointer <= !write_pointer;
      end
      if (port_take) begin
        read_pointer <= !read_pointer;
      end
      for (int k = 0; k < 2; k++) begin
        if (beat_valid && write_pointer == 1'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (port_take && read_pointer == 1'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (beat_valid && write_pointer == 1'(k)) begin
        entry[k] <= beat;
      end
    end
  end

  // PORT
  // The flags are gated by the entry's valid so that they are known while the entries
  // still hold nothing.
  logic [2:0] beat_src;
  logic       beat_hdr;
  logic       beat_last;

  assign dump_valid = entry_valid[read_pointer];
  assign {beat_src, beat_last, beat_hdr, dump_err} = entry[read_pointer][BEAT_WIDTH-1:512];

  // DATA SELECT COPIES
  // Each 16 bits of the port take their entry from a read pointer copy of their own. One
  // pointer drove all 512 data muxes and missed the output budget at the slow corner. The
  // copies feed back on themselves only, so synthesis keeps them apart.
  logic [31:0] read_copy;

  for (genvar copy = 0; copy < 32; copy++) begin : g_select
    always_ff @(posedge clk) begin
      if (reset_local) begin
        read_copy[copy] <= 1'b0;
      end else if (port_take) begin
        read_copy[copy] <= !read_copy[copy];
      end
    end
    assign dump_data[copy*16 +: 16] = entry[read_copy[copy]][copy*16 +: 16];
  end
  assign dump_src   = dump_valid ? beat_src : 3'd0;
  assign dump_hdr   = dump_valid && beat_hdr;
  assign dump_last  = dump_valid && beat_last;

endmodule
