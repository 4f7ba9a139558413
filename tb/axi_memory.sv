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
  input  logic         response_stall,      // give no write response
  input  logic         read_stall,          // take no read address
  input  logic         reorder,             // reads pass older writes, responses are held back
  input  logic         error_enable,        // reads of error_address answer SLVERR
  input  logic [31:0]  error_address,

  // bench observation
  output logic         write_done,          // pulse: last W beat of a burst was taken
  output logic [31:0]  write_done_address,
  output logic [31:0]  reads_accepted,      // AR handshakes since power-up
  output logic [31:0]  reads_returned       // last R beats since power-up
);

  import snapbuf_tb_pkg::*;

  localparam int QUEUE_DEPTH = 32;
  localparam int READ_LATENCY = 80;
  localparam int TURNAROUND = 8;
  localparam int RESPONSE_DELAY_MAX = 16;
  localparam int RESPONSE_HOLD_MAX = 400;     // now and then, which holds back every later response too
  localparam int WRITE_HOLD_MAX = 100;        // one write in eight, which holds back the later writes too

  // STATE
  typedef struct {
    logic        write;
    logic [31:0] address;
    logic [7:0]  length;
    longint      due;                  // first edge at which the burst may use the bus
  } burst_t;

  typedef struct {
    longint            release_edge;
    logic [31:0]       address;
    logic [7:0]        length;
    logic [3:0][127:0] data;
  } response_t;

  logic [127:0] contents [longint];
  burst_t       queue [$];             // bursts accepted and not yet on the bus, oldest first
  response_t    responses [$];         // B responses not yet given, oldest first
  logic [3:0][127:0] write_beats;      // W beats of the burst on the bus
  longint       release_last;          // release edge of the newest response
  longint       write_due_last;        // due edge of the newest write
  longint       edge_count;
  longint       bus_last_edge;         // edge of the last beat on the data bus
  logic         bus_last_write;
  logic         bus_used;
  int           beat;                  // beat of the burst on the bus
  int           aw_without_w;          // AWs taken whose W burst has not finished
  int           reset_edges;           // edges since mem_rst_n was last seen low
  int           low_edges;             // edges since mem_rst_n was last seen high
  longint       reads_ahead;           // reads served ahead of an older write
  longint       responses_held;        // responses given later than the cycle after the burst
  longint       reads_before_response; // reads served over a write whose response is held back

  // BURST ON THE BUS
  // Chosen at every edge while no burst is in progress, and kept until its last beat.
  logic         chosen_valid;
  int           chosen_index;
  logic         chosen_write;
  logic [31:0]  chosen_address;
  logic [7:0]   chosen_length;
  longint       chosen_due;
  int           queue_count;
  logic         response_waiting;
  longint       response_release;

  logic         head_write;
  logic         head_read;
  logic         bus_ready;
  logic         due;
  logic [31:0]  head_address;
  logic [7:0]   head_length;

  always_comb begin
    head_write   = 1'b0;
    head_read    = 1'b0;
    bus_ready    = 1'b0;
    due          = 1'b0;
    head_address = chosen_address;
    head_length  = chosen_length;
    if (chosen_valid) begin
      head_write = chosen_write;
      head_read  = !chosen_write;
      if (!bus_used || (bus_last_write == chosen_write)) begin
        bus_ready = 1'b1;
      end else begin
        bus_ready = (edge_count + 1 - bus_last_edge) > TURNAROUND;
      end
      due = (edge_count + 1) >= chosen_due;
    end
  end

  // HANDSHAKE OUTPUTS
  always_comb begin
    awready = rst_n && !stall && (queue_count < QUEUE_DEPTH);
    arready = rst_n && !stall && !read_stall && ((queue_count + ((awvalid && awready) ? 1 : 0)) < QUEUE_DEPTH);
    wready  = rst_n && !stall && head_write && bus_ready && due;
    rvalid  = rst_n && !stall && head_read && bus_ready && due;
    bvalid  = rst_n && !response_stall && response_waiting && (edge_count >= response_release);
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

  // Byte ranges of two bursts meet.
  function automatic bit overlaps(burst_t first, burst_t second);
    longint first_start;
    longint second_start;
    first_start  = longint'(first.address);
    second_start = longint'(second.address);
    return first_start < second_start + 16 * (longint'(second.length) + 1)
        && second_start < first_start + 16 * (longint'(first.length) + 1);
  endfunction

  // BUS, QUEUE AND RESPONSES
  // In reorder mode writes wait a random time in the controller, a due read may be
  // served ahead of older writes that it does not overlap, and a write takes effect
  // only when its response is given, which is the latest point that AXI allows. A
  // read of a row whose response is still held back therefore returns the older
  // contents.
  always_ff @(posedge clk) begin
    write_done <= 1'b0;
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      queue.delete();
      responses.delete();
      bus_used         <= 1'b0;
      beat             <= 0;
      aw_without_w     <= 0;
      chosen_valid     <= 1'b0;
      queue_count      <= 0;
      response_waiting <= 1'b0;
      release_last     <= 0;
      write_due_last   <= 0;
    end else begin
      longint now;
      int     next_beat;
      int     index;
      now       = edge_count + 1;
      next_beat = beat;

      // data bus
      if (wvalid && wready) begin
        write_beats[beat[1:0]] = wdata;
        if (!reorder) begin
          contents[longint'((head_address >> 4) + 32'(beat))] = wdata;
        end
        bus_used       <= 1'b1;
        bus_last_write <= 1'b1;
        bus_last_edge  <= now;
        next_beat      = beat + 1;
        if (beat == int'(head_length)) begin
          response_t item;
          longint    delay;
          delay = 0;
          if (reorder) begin
            delay = ($urandom_range(0, 15) == 0) ? longint'($urandom_range(0, RESPONSE_HOLD_MAX))
                                                 : longint'($urandom_range(0, RESPONSE_DELAY_MAX));
          end
          item.release_edge = (now + delay > release_last) ? now + delay : release_last;
          item.address      = head_address;
          item.length       = head_length;
          item.data         = write_beats;
          release_last      <= item.release_edge;
          if (item.release_edge > now) begin
            responses_held <= responses_held + 1;
          end
          responses.push_back(item);
          write_done         <= 1'b1;
          write_done_address <= head_address;
          queue.delete(chosen_index);
          next_beat = 0;
        end
      end
      if (rvalid && rready) begin
        if (beat == 0 && chosen_index > 0) begin
          reads_ahead <= reads_ahead + 1;
        end
        if (beat == 0) begin
          burst_t served;
          burst_t written;
          served.address = head_address;
          served.length  = head_length;
          foreach (responses[i]) begin
            written.address = responses[i].address;
            written.length  = responses[i].length;
            if (overlaps(served, written)) begin
              reads_before_response <= reads_before_response + 1;
            end
          end
        end
        bus_used       <= 1'b1;
        bus_last_write <= 1'b0;
        bus_last_edge  <= now;
        next_beat      = beat + 1;
        if (beat == int'(head_length)) begin
          queue.delete(chosen_index);
          next_beat = 0;
          reads_returned <= reads_returned + 32'd1;
        end
      end
      beat <= next_beat;

      // write responses
      if (bvalid && bready) begin
        response_t item;
        item = responses.pop_front();
        if (reorder) begin
          for (int i = 0; i <= int'(item.length) && i < 4; i++) begin
            contents[longint'((item.address >> 4) + 32'(i))] = item.data[i];
          end
        end
      end
      response_waiting <= responses.size() > 0;
      if (responses.size() > 0) begin
        response_release <= responses[0].release_edge;
      end

      // address channels, AW first
      if (awvalid && awready) begin
        burst_t item;
        longint hold;
        hold         = (reorder && $urandom_range(0, 7) == 0) ? longint'($urandom_range(0, WRITE_HOLD_MAX)) : 0;
        item.write   = 1'b1;
        item.address = awaddr;
        item.length  = awlen;
        item.due     = (now + hold > write_due_last) ? now + hold : write_due_last;
        write_due_last <= item.due;
        queue.push_back(item);
      end
      if (arvalid && arready) begin
        burst_t item;
        item.write   = 1'b0;
        item.address = araddr;
        item.length  = arlen;
        item.due     = now + READ_LATENCY;
        queue.push_back(item);
        reads_accepted <= reads_accepted + 32'd1;
      end
      queue_count  <= queue.size();
      aw_without_w <= aw_without_w + ((awvalid && awready) ? 1 : 0) - ((wvalid && wready && wlast) ? 1 : 0);

      // next burst, once the bus is free
      if (next_beat != 0) begin
        index = chosen_index;
      end else begin
        index = 0;
        if (reorder) begin
          int read_index;
          bit blocked;
          read_index = -1;
          for (int i = 0; i < queue.size() && read_index < 0; i++) begin
            if (!queue[i].write) begin
              read_index = i;
            end
          end
          if (read_index > 0 && now + 1 >= queue[read_index].due) begin
            blocked = 1'b0;
            for (int i = 0; i < read_index; i++) begin
              if (queue[i].write && overlaps(queue[i], queue[read_index])) begin
                blocked = 1'b1;
              end
            end
            if (!blocked) begin
              index = read_index;
            end
          end
        end
      end
      chosen_valid <= queue.size() > 0;
      chosen_index <= index;
      if (queue.size() > 0) begin
        chosen_write    <= queue[index].write;
        chosen_address  <= queue[index].address;
        chosen_length   <= queue[index].length;
        chosen_due      <= queue[index].due;
      end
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

  // The bench samples write_done at the first edge, before this model has
  // driven it, so it must not start from its power-up value.
  initial begin
    write_done     = 1'b0;
    edge_count     = 0;
    reset_edges    = 0;
    low_edges      = 0;
    bus_last_edge  = 0;
    bus_last_write = 1'b0;
    reads_accepted = 0;
    reads_returned = 0;
    reads_ahead    = 0;
    responses_held = 0;
    reads_before_response = 0;
  end

  final begin
    if (reorder) begin
      $display("%m: %0d reads served ahead of older writes, %0d write responses held back, %0d reads over a held write",
               reads_ahead, responses_held, reads_before_response);
    end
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
