// AXI4 write engine: one four-beat burst per row, bank by bank, from the write FIFO.
module part_axi_write (
  input  logic         mem_clk,
  input  logic         mem_reset,
  input  logic         mem_draining,
  input  logic         mem_clear,

  // BANK DESCRIPTORS
  input  logic         descriptor_available,
  output logic         descriptor_pop,
  input  logic [44:0]  descriptor_row,
  input  logic [31:0]  descriptor_base,
  input  logic [4:0]   descriptor_log2,
  input  logic         descriptor_first,

  // WRITE FIFO
  input  logic [4:0]   committed_rows,
  input  logic [4:0]   read_row,
  output logic         read_enable,
  output logic [1:0]   read_beat,
  input  logic [127:0] read_data,
  output logic         row_release,

  // PROGRESS
  output logic         write_idle,
  output logic         write_pending,
  output logic [44:0]  complete_row,
  output logic         complete_valid,
  output logic [44:0]  issued_row,
  output logic         issued_valid,
  output logic [1:0]   write_ring,           // first banks taken since the clear

  // AXI4 WRITE CHANNELS
  output logic [31:0]  axi_awaddr,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  // RESPONSE QUEUE STATE
  // Banks whose responses are still due, oldest at the head. Two at most, so
  // a third bank waits until the oldest one completes.
  logic [44:0] queue_row [2];
  logic [1:0]  queue_ring [2];
  logic        queue_head;
  logic [1:0]  queue_count;
  logic [5:0]  response_count;
  logic        response_taken;
  logic        response;
  logic        bank_complete;

  // BANK SETUP
  logic        setup;
  logic        bank_active;
  logic [31:0] bank_base;
  logic [25:0] bank_row_low;
  logic [31:0] stride;
  logic [31:0] row_mask;
  logic [5:0]  span;

  assign descriptor_pop = descriptor_available && !mem_draining && !setup && !bank_active && !queue_count[1];

  // Ring span in bytes is 2^(log2 + 6). A span of 2^32 or more gives a zero
  // stride and a full mask, which is the address arithmetic modulo 2^32.
  assign span = {1'b0, descriptor_log2} + 6'd6;

  always_ff @(posedge mem_clk) begin
    if (descriptor_pop) begin
      bank_base    <= descriptor_base;
      bank_row_low <= descriptor_row[25:0];
      stride       <= 32'd1 << span;
      row_mask     <= ~(32'hFFFF_FFFF << span);
    end
  end

  // ADDRESS ISSUE
  logic [31:0] next_address;
  logic [6:0]  beamlet;
  logic [4:0]  loaded_rows;
  logic [4:0]  accepted_rows;
  logic        address_valid;
  logic        address_load;
  logic        address_accept;

  assign address_load   = bank_active && !beamlet[6] && !address_valid && (loaded_rows != committed_rows) && !mem_draining;
  assign address_accept = address_valid && axi_awready;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      setup       <= 1'b0;
      bank_active <= 1'b0;
      beamlet     <= '0;
    end else begin
      setup <= descriptor_pop;
      if (setup) begin
        bank_active <= 1'b1;
        beamlet     <= '0;
      end else if (address_load) begin
        beamlet <= beamlet + 7'd1;
      end else if (beamlet[6] && !address_valid) begin
        bank_active <= 1'b0;
      end
    end
  end

  // Ring row offset, then one add of the beamlet stride per burst.
  always_ff @(posedge mem_clk) begin
    if (setup) begin
      next_address <= bank_base + ({bank_row_low, 6'b000000} & row_mask);
    end else if (address_load) begin
      next_address <= next_address + stride;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      address_valid <= 1'b0;
    end else if (address_load) begin
      address_valid <= 1'b1;
    end else if (axi_awready) begin
      address_valid <= 1'b0;
    end
  end

  // The valids and bready are gated by the synchronized reset itself, so the
  // channels are quiet in exactly the cycles the engine is in reset.
  assign axi_awvalid = address_valid && !mem_reset;

  // Bursts start on a row boundary, so the low six address bits are zero and have no flops.
  always_ff @(posedge mem_clk) begin
    if (address_load) begin
      axi_awaddr[31:6] <= next_address[31:6];
    end
  end

  assign axi_awaddr[5:0] = 6'd0;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      loaded_rows   <= '0;
      accepted_rows <= '0;
    end else begin
      if (address_load) begin
        loaded_rows <= loaded_rows + 5'd1;
      end
      if (address_accept) begin
        accepted_rows <= accepted_rows + 5'd1;
      end
    end
  end

  // DATA ISSUE
  // A row is read from the FIFO only once its address has been accepted, so
  // data never leads its address. Reads land one cycle later in a buffer of
  // three beats, which keeps a beat per cycle under a waiting wready.
  logic [128:0] data_buffer [3];
  logic [1:0]   data_head [8];  // one copy per 16 bits of the word
  logic [1:0]   data_tail;
  logic [1:0]   data_count;
  logic         data_in_flight;
  logic         data_in_flight_last;
  logic         data_take;

  assign read_enable = (read_row != accepted_rows) && ({1'b0, data_count} + {2'b00, data_in_flight} < 3'd3) && !mem_clear;
  assign row_release = read_enable && (read_beat == 2'd3);
  assign data_take   = axi_wvalid && axi_wready;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      read_beat      <= '0;
      data_in_flight <= 1'b0;
      data_tail      <= '0;
      data_count     <= '0;
    end else begin
      if (read_enable) begin
        read_beat <= read_beat + 2'd1;
      end
      data_in_flight <= read_enable;
      if (data_in_flight) begin
        data_tail <= (data_tail == 2'd2) ? 2'd0 : data_tail + 2'd1;
      end
      data_count <= data_count + {1'b0, data_in_flight} - {1'b0, data_take};
    end
  end

  always_ff @(posedge mem_clk) begin
    data_in_flight_last <= read_beat == 2'd3;
  end

  // FIFO read data is valid only in the cycle after the read.
  always_ff @(posedge mem_clk) begin
    if (data_in_flight) begin
      data_buffer[data_tail] <= {data_in_flight_last, read_data};
    end
  end

  // The last flag is gated by the valid so that it is known before the first beat.
  logic buffer_last;

  assign axi_wvalid = (data_count != 2'd0) && !mem_reset;
  assign axi_wlast  = axi_wvalid && buffer_last;

  // Each 16-bit slice of the word has its own copy of the head pointer. A single
  // head register drove the select of all 129 multiplexers and missed the slew
  // limit at the slow corner. The copies feed back on themselves only, so
  // synthesis keeps them apart.
  for (genvar copy = 0; copy < 8; copy++) begin : g_head
    always_ff @(posedge mem_clk) begin
      if (mem_reset || mem_clear) begin
        data_head[copy] <= '0;
      end else if (data_take) begin
        data_head[copy] <= (data_head[copy] == 2'd2) ? 2'd0 : data_head[copy] + 2'd1;
      end
    end

    assign axi_wdata[copy*16 +: 16] = data_buffer[data_head[copy]][copy*16 +: 16];
  end

  assign buffer_last = data_buffer[data_head[7]][128];

  // RESPONSES
  // bvalid is registered before any logic, so that the port has the whole input budget. bready is
  // high out of reset, so a response is counted one cycle after its handshake.
  logic [7:0] writes_outstanding;

  assign axi_bready = !mem_reset;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= axi_bvalid;
    end
  end

  assign response      = response_taken && (writes_outstanding != '0);
  assign bank_complete = response && (queue_count != 2'd0) && (response_count == 6'd63);

  // Counts of outstanding transfers are reset by the memory reset alone.
  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      writes_outstanding <= '0;
    end else begin
      writes_outstanding <= writes_outstanding + {7'd0, address_accept} - {7'd0, response};
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      queue_head     <= 1'b0;
      queue_count    <= '0;
      response_count <= '0;
    end else begin
      if (response && (queue_count != 2'd0)) begin
        response_count <= response_count + 6'd1;
      end
      if (bank_complete) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + {1'b0, descriptor_pop} - {1'b0, bank_complete};
    end
  end

  always_ff @(posedge mem_clk) begin
    if (descriptor_pop) begin
      queue_row[queue_head ^ queue_count[0]]        <= descriptor_row;
      queue_ring[queue_head ^ queue_count[0]]       <= descriptor_first ? write_ring + 2'd1 : write_ring;
    end
  end

  // PROGRESS
  // A bank counts as issued from its descriptor onward, a few cycles before
  // its first address, which errs on the safe side for the read checks.
  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      write_ring     <= '0;
      issued_valid   <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      if (bank_complete && (queue_ring[queue_head] == write_ring)) begin
        complete_valid <= 1'b1;
      end
      if (descriptor_pop) begin
        issued_valid <= 1'b1;
        if (descriptor_first) begin
          write_ring     <= write_ring + 2'd1;
          complete_valid <= 1'b0;
        end
      end
    end
  end

  // The read engine compares complete_row's low bit with its last value, so it has a reset.
  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      complete_row <= '0;
    end else if (bank_complete && (queue_ring[queue_head] == write_ring)) begin
      complete_row <= queue_row[queue_head];
    end
  end

  always_ff @(posedge mem_clk) begin
    if (descriptor_pop) begin
      issued_row <= descriptor_row;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= !mem_draining && (descriptor_available || setup || bank_active);
    end
  end

  assign write_idle = !address_valid && (read_row == accepted_rows) && (data_count == 2'd0) && !data_in_flight && (writes_outstanding == '0);

endmodule
