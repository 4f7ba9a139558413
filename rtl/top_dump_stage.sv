// Merge stage of a column dump chain, in the channel above one partition.
module top_dump_stage #(
  parameter logic [2:0] SOURCE = 3'd0   // partition that enters the chain here
) (
  input  logic         clk,
  input  logic         reset,

  // CHAIN FROM BELOW
  input  logic         below_valid,
  output logic         below_ready,
  input  logic [255:0] below_data,
  input  logic [3:0]   below_err,
  input  logic         below_hdr,
  input  logic         below_last,
  input  logic [2:0]   below_src,

  // LOCAL PARTITION
  input  logic         local_valid,
  output logic         local_ready,
  input  logic [255:0] local_data,
  input  logic [3:0]   local_err,
  input  logic         local_hdr,
  input  logic         local_last,

  // CHAIN UPWARD
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_err,
  output logic         out_hdr,
  output logic         out_last,
  output logic [2:0]   out_src
);

  // LOCAL RESET
  // The north strip's reset crosses the die to the stages in the channels and
  // missed setup there by 42.5 ps at global routing, so each stage and the
  // merge take it a cycle later from a register of their own.
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // A transfer is {src, last, hdr, err, data}.
  localparam int WIDTH = 265;

  // INCOMING TRANSFER
  // Both readies are flops and at most one is high, so the grant flop alone
  // selects the incoming transfer.
  logic             grant_local;
  logic             take_local;
  logic             take_below;
  logic             take;
  logic [WIDTH-1:0] incoming;

  assign take_local = local_valid & local_ready;
  assign take_below = below_valid & below_ready;
  assign take       = take_local | take_below;
  assign incoming   = grant_local ? {SOURCE, local_last, local_hdr, local_err, local_data}
                                  : {below_src, below_last, below_hdr, below_err, below_data};

  // OUTPUT REGISTER AND SKID
  logic             skid_valid;
  logic [WIDTH-1:0] skid;
  logic             space;
  logic             skid_next;

  assign space     = ~out_valid | out_ready;
  assign skid_next = skid_valid ? ~out_ready : (take & ~space);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (space) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid <= incoming;
    end
    if (space) begin
      {out_src, out_last, out_hdr, out_err, out_data} <= skid_valid ? skid : incoming;
    end
  end

  // GRANT FOR THE NEXT CYCLE
  // Sources alternate beat by beat. After a low half the grant stays with its
  // owner until the high half has passed, so a beat is never split. A source
  // that offers and is not taken now still offers next cycle, so it is granted
  // ahead of a guess. With no such source the grant stays with the owner,
  // which lets one partition stream alone at full rate.
  logic high_half;
  logic owner_local;
  logic half_next;
  logic owner_next;
  logic waiting_local;
  logic waiting_below;
  logic grant_next;

  assign half_next     = high_half ^ take;
  assign owner_next    = (take & ~high_half) ? take_local : owner_local;
  assign waiting_local = local_valid & ~take_local;
  assign waiting_below = below_valid & ~take_below;

  always_comb begin
    if (half_next) begin
      grant_next = owner_next;
    end else if (waiting_local & waiting_below) begin
      grant_next = ~owner_next;
    end else if (waiting_local | waiting_below) begin
      grant_next = waiting_local;
    end else begin
      grant_next = owner_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      high_half   <= 1'b0;
      owner_local <= 1'b1;
      grant_local <= 1'b1;
      local_ready <= 1'b0;
      below_ready <= 1'b0;
    end else begin
      high_half   <= half_next;
      owner_local <= owner_next;
      grant_local <= grant_next;
      local_ready <= grant_next & ~skid_next;
      below_ready <= ~grant_next & ~skid_next;
    end
  end

endmodule
