// AXI4 slave model of one LPDDR5X channel, with the bus timing of the benchmark memory.
module axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic         bvalid,
  input  logic         bready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // bench controls
  input  logic         stall,               // hold every channel, as a busy controller would
  input  logic         error_enable,        // reads of error_address answer SLVERR
  input  logic [31:0]  error_address,

  // bench observation
  output logic         write_done,          // pulse: last W beat of a burst was taken
  output logic [31:0]  write_done_address
);

  import snapbuf_tb_pkg::*;

  localparam int QUEUE_DEPTH = 32;
  localparam int READ_LATENCY = 80;
  localparam int TURNAROUND = 8;

  // STATE
  logic [127:0] contents [longint];
  logic         queue_write [QUEUE_DEPTH];
  logic [31:0]  queue_address [QUEUE_DEPTH];
  logic [7:0]   queue_length [QUEUE_DEPTH];
  longint       queue_accepted [QUEUE_DEPTH];
  int           head;
  int           count;
  int           bursts_pending;        // B responses not yet given
  longint       edge_count;
  longint       bus_last_edge;         // edge of the last beat on the data bus
  logic         bus_last_write;
  logic         bus_used;
  int           beat;                  // beat of the burst at the head
  int           aw_without_w;          // AWs taken whose W burst has not finished
  int           reset_edges;           // edges since mem_rst_n was last seen low
  int           low_edges;             // edges since mem_rst_n was last seen high

  // HEAD OF QUEUE
  logic         head_write;
  logic         head_read;
  logic         bus_ready;
  logic         read_due;
  logic [31:0]  head_address;
  logic [7:0]   head_length;

  always_comb begin
    head_write   = 1'b0;
    head_read    = 1'b0;
    bus_ready    = 1'b0;
    read_due     = 1'b0;
    head_address = queue_address[head];
    head_length  = queue_length[head];
    if (count > 0) begin
      head_write = queue_write[head];
      head_read  = !queue_write[head];
      if (!bus_used || (bus_last_write == queue_write[head])) begin
        bus_ready = 1'b1;
      end else begin
        bus_ready = (edge_count + 1 - bus_last_edge) > TURNAROUND;
      end
      read_due = (edge_count + 1 - queue_accepted[head]) >= READ_LATENCY;
    end
  end

  // HANDSHAKE OUTPUTS
  always_comb begin
    awready = rst_n && !stall && (count < QUEUE_DEPTH);
    arready = rst_n && !stall && ((count + ((awvalid && awready) ? 1 : 0)) < QUEUE_DEPTH);
    wready  = rst_n && !stall && head_write && bus_ready;
    rvalid  = rst_n && !stall && head_read && bus_ready && read_due;
    bvalid  = rst_n && (bursts_pending > 0);
    rlast   = rvalid && (beat == int'(head_length));
    rresp   = (rvalid && error_enable && head_address == error_address) ? 2'b10 : 2'b00;
    rdata   = '0;
    if (rvalid) begin
      longint index;
      index = longint'((head_address >> 4) + 32'(beat));
      if (contents.exists(index)) begin
        rdata = contents[index];
      end else begin
        rdata = UNWRITTEN_BEAT;
      end
    end
  end

  // BUS AND QUEUE
  always_ff @(posedge clk) begin
    write_done <= 1'b0;
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      head           <= 0;
      count          <= 0;
      bursts_pending <= 0;
      bus_used       <= 1'b0;
      beat           <= 0;
      aw_without_w   <= 0;
    end else begin
      int pushed;
      int popped;
      int b_delta;
      int tail;
      pushed  = 0;
      popped  = 0;
      b_delta = (bvalid && bready) ? -1 : 0;

      // data bus
      if (wvalid && wready) begin
        contents[longint'((head_address >> 4) + 32'(beat))] = wdata;
        bus_used       <= 1'b1;
        bus_last_write <= 1'b1;
        bus_last_edge  <= edge_count + 1;
        if (beat == int'(head_length)) begin
          write_done         <= 1'b1;
          write_done_address <= head_address;
          b_delta            = b_delta + 1;
          popped             = 1;
          beat               <= 0;
        end else begin
          beat <= beat + 1;
        end
      end
      if (rvalid && rready) begin
        bus_used       <= 1'b1;
        bus_last_write <= 1'b0;
        bus_last_edge  <= edge_count + 1;
        if (beat == int'(head_length)) begin
          popped = 1;
          beat   <= 0;
        end else begin
          beat <= beat + 1;
        end
      end

      // address channels, AW first
      tail = (head + count) % QUEUE_DEPTH;
      if (awvalid && awready) begin
        queue_write[tail]    <= 1'b1;
        queue_address[tail]  <= awaddr;
        queue_length[tail]   <= awlen;
        queue_accepted[tail] <= edge_count + 1;
        tail   = (tail + 1) % QUEUE_DEPTH;
        pushed = pushed + 1;
      end
      if (arvalid && arready) begin
        queue_write[tail]    <= 1'b0;
        queue_address[tail]  <= araddr;
        queue_length[tail]   <= arlen;
        queue_accepted[tail] <= edge_count + 1;
        pushed = pushed + 1;
      end

      head           <= (head + popped) % QUEUE_DEPTH;
      count          <= count + pushed - popped;
      bursts_pending <= bursts_pending + b_delta;
      aw_without_w   <= aw_without_w + ((awvalid && awready) ? 1 : 0) - ((wvalid && wready && wlast) ? 1 : 0);
    end
  end

  // PROTOCOL CHECKS
  logic         previous_awvalid;
  logic         previous_awready;
  logic [31:0]  previous_awaddr;
  logic         previous_arvalid;
  logic         previous_arready;
  logic [31:0]  previous_araddr;
  logic         previous_wvalid;
  logic         previous_wready;
  logic [127:0] previous_wdata;
  logic         previous_wlast;
  logic         previous_rst_n;

  function automatic void report(string message);
    fail($sformatf("%m %s", message));
  endfunction

  initial begin
    edge_count  = 0;
    reset_edges = 0;
    low_edges   = 0;
    bus_last_edge  = 0;
    bus_last_write = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= 0;
      low_edges   <= low_edges + 1;
    end else begin
      reset_edges <= reset_edges + 1;
      low_edges   <= 0;
    end
    previous_rst_n   <= rst_n;
    previous_awvalid <= awvalid;
    previous_awready <= awready;
    previous_awaddr  <= awaddr;
    previous_arvalid <= arvalid;
    previous_arready <= arready;
    previous_araddr  <= araddr;
    previous_wvalid  <= wvalid;
    previous_wready  <= wready;
    previous_wdata   <= wdata;
    previous_wlast   <= wlast;

    // outputs of a master in reset
    if (!rst_n && low_edges >= 3) begin
      if (awvalid || wvalid || arvalid) begin
        report("valid raised while mem_rst_n is low");
      end
      if (bready || rready) begin
        report("bready or rready high while mem_rst_n is low");
      end
    end

    // outputs of a master out of reset
    if (rst_n && reset_edges >= 4) begin
      if (!bready) begin
        report("bready low while the memory side is out of reset");
      end
      if (!rready) begin
        report("rready low while the memory side is out of reset");
      end
    end

    // fixed fields
    if (rst_n && awvalid) begin
      if (awlen != 8'd3 || awsize != 3'd4 || awburst != 2'b01) begin
        report($sformatf("AW fields len %0d size %0d burst %0d", awlen, awsize, awburst));
      end
      if (awaddr[5:0] != 6'd0) begin
        report($sformatf("awaddr %h not a row address", awaddr));
      end
    end
    if (rst_n && arvalid) begin
      if (arlen != 8'd7 || arsize != 3'd4 || arburst != 2'b01) begin
        report($sformatf("AR fields len %0d size %0d burst %0d", arlen, arsize, arburst));
      end
      if (araddr[6:0] != 7'd0) begin
        report($sformatf("araddr %h not a chunk address", araddr));
      end
    end
    if (rst_n && wvalid && wstrb != 16'hffff) begin
      report($sformatf("wstrb %h", wstrb));
    end

    // stable until ready
    if (rst_n && previous_rst_n && reset_edges >= 4) begin
      if (previous_awvalid && !previous_awready && (!awvalid || awaddr != previous_awaddr)) begin
        report("AW changed before awready");
      end
      if (previous_arvalid && !previous_arready && (!arvalid || araddr != previous_araddr)) begin
        report("AR changed before arready");
      end
      if (previous_wvalid && !previous_wready && (!wvalid || wdata != previous_wdata || wlast != previous_wlast)) begin
        report("W changed before wready");
      end
    end

    // W follows its AW
    if (rst_n && wvalid && aw_without_w == 0 && !awvalid) begin
      report("W beat offered without an AW");
    end
    if (wvalid && wready && wlast != (beat == int'(head_length))) begin
      report($sformatf("wlast %0d on beat %0d of a burst of %0d", wlast, beat, head_length + 1));
    end
  end

endmodule
