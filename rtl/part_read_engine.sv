// Memory-side read engine: chunk walk and checks, outstanding reads, and return buffer writes.
module part_read_engine #(
  parameter int OUTSTANDING_READS = 16
) (
  input  logic             mem_clk,
  input  logic             mem_reset,
  input  logic             mem_clear,
  input  logic             crossing_clear,   // acknowledge of the clear handshake
  input  logic             mem_draining,

  // WRITE PROGRESS
  input  logic [44:0]      complete_row,
  input  logic             complete_valid,
  input  logic [44:0]      issued_row,
  input  logic             issued_valid,
  input  logic [1:0]       write_ring,

  // DUMP SETTINGS HELD ON THE CORE SIDE
  input  logic             start_toggle,
  input  logic [31:0]      dump_base,
  input  logic [4:0]       dump_log2,
  input  logic [1:0]       dump_ring,
  input  logic             dump_replaced,
  input  logic [44:0]      dump_valid_from_row,
  input  logic [8:0]       dump_length,
  input  logic [43:0]      dump_chunk_base,
  input  logic [64*28-1:0] start_offsets,
  input  logic [63:0]      window_flagged,

  // SLOT HANDSHAKE
  input  logic [15:0]      slot_free_toggle,
  output logic [15:0]      slot_full_toggle,
  output logic [31:0]      slot_errors,       // two rows per slot
  output logic             done_toggle,

  // READ REQUESTS
  output logic             request_valid,
  output logic [31:0]      request_address,
  input  logic             request_taken,

  // READ DATA
  input  logic             axi_rvalid,
  input  logic             axi_rready,
  input  logic [127:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  output logic             return_write_enable,
  output logic [6:0]       return_write_address,
  output logic [127:0]     return_write_data,
  output logic             read_idle
);

  localparam int SLOTS          = 16;
  localparam int READ_LIMIT     = OUTSTANDING_READS < SLOTS ? OUTSTANDING_READS : SLOTS;
  localparam int WAIT_LIMIT     = 4096;
  localparam int THRESHOLD_BITS = 24;

  logic frozen;

  assign frozen = mem_draining || mem_clear;

  // CROSSINGS
  logic        start_sync;
  logic        replaced_sync;
  logic [15:0] free_sync;

  sync_bit u_start_sync (
    .clk   (mem_clk),
    .reset (mem_reset || mem_clear),
    .in    (start_toggle),
    .out   (start_sync)
  );

  sync_bit u_replaced_sync (
    .clk   (mem_clk),
    .reset (mem_reset || mem_clear),
    .in    (dump_replaced),
    .out   (replaced_sync)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_free_sync
    sync_bit u_free_sync (
      .clk   (mem_clk),
      .reset (mem_reset || mem_clear),
      .in    (slot_free_toggle[s]),
      .out   (free_sync[s])
    );
  end

  // DUMP SETTINGS ON THE MEMORY CLOCK
  // The core side holds these words for the whole dump. They are registered here once the
  // start toggle has been seen, so that no arithmetic of this clock starts from a register
  // of the core clock.
  logic        walk_start;
  logic [31:0] held_base;
  logic [4:0]  held_log2;
  logic [1:0]  held_ring;
  logic [44:0] held_valid_from_row;
  logic [8:0]  held_length;
  logic [43:0] held_chunk_base;

  always_ff @(posedge mem_clk) begin
    if (walk_start) begin
      held_base           <= dump_base;
      held_log2           <= dump_log2;
      held_ring           <= dump_ring;
      held_valid_from_row <= dump_valid_from_row;
      held_length         <= dump_length;
      held_chunk_base     <= dump_chunk_base;
    end
  end

  // RING SPAN
  // The ring holds at most 2^20 rows.
  logic [20:0] span_rows_next;
  logic [20:0] span_rows;
  logic [25:0] span_mask;

  assign span_rows_next = 21'd1 << held_log2;

  // CHUNK WALK
  // Chunk rows run across the groups, and chunk row q of the dump uses half q mod 2 of
  // the return buffer. Within a row the lanes go by falling start phase, which is the
  // order in which the realigner releases their slots, skipping chunks a lane does not
  // need.
  typedef enum logic [3:0] {
    WALK_IDLE,
    LOAD_SETTINGS,
    SETUP_STARTS,
    SETUP_CHUNKS,
    SETUP_ROWS,
    WALK,
    SELECT,
    ADD_BASE,
    ADD_ROW,
    DESCRIBE,
    WALK_END
  } walk_state_t;

  walk_state_t walk_state;

  logic        start_seen;
  logic [2:0]  group;
  logic [2:0]  turn;              // place of the lane in the row
  logic [2:0]  lane;
  logic [2:0]  lane_rank [8];
  logic [2:0]  lane_order [8];
  logic [4:0]  chunk_row;
  logic        half;
  logic [3:0]  lane_start [8];
  logic [4:0]  lane_chunks [8];
  logic [4:0]  group_rows;
  logic [27:4] chosen_offset;
  logic        chosen_flagged;
  logic [43:0] chunk;
  logic [25:0] lane_ring_row;     // first ring row of the lane's beamlet
  logic [31:0] lane_address;      // ring base plus the lane's first ring row
  logic        last_lane;
  logic        group_end;
  logic        lane_needs_chunk;
  logic [4:0]  most_chunks;
  logic        desc_valid;
  logic        desc_load;
  logic        desc_consume;
  logic        done;

  assign lane             = lane_order[turn];
  assign last_lane        = turn == 3'd7;
  assign group_end        = last_lane && chunk_row == group_rows - 5'd1;
  assign lane_needs_chunk = chunk_row < lane_chunks[lane];
  assign desc_load        = walk_state == DESCRIBE && (!desc_valid || desc_consume) && !frozen;
  assign walk_start       = walk_state == WALK_IDLE && start_sync != start_seen && !frozen;

  // Rank of each lane among the lanes that start later in their chunk, ties by lane.
  logic [2:0] rank [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int k = 0; k < 8; k++) begin
        if (lane_start[k] > lane_start[i] || (lane_start[k] == lane_start[i] && k < i)) begin
          rank[i] = rank[i] + 3'd1;
        end
      end
    end
  end

  logic [4:0] pair_chunks [4];
  logic [4:0] quad_chunks [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_chunks[k] = lane_chunks[2*k] > lane_chunks[2*k+1] ? lane_chunks[2*k] : lane_chunks[2*k+1];
    end
    for (int k = 0; k < 2; k++) begin
      quad_chunks[k] = pair_chunks[2*k] > pair_chunks[2*k+1] ? pair_chunks[2*k] : pair_chunks[2*k+1];
    end
    most_chunks = quad_chunks[0] > quad_chunks[1] ? quad_chunks[0] : quad_chunks[1];
  end

  always_ff @(posedge mem_clk) begin
    if (walk_state == SETUP_STARTS) begin
      span_rows <= span_rows_next;
      span_mask <= {5'b0, span_rows_next - 21'd1};
      for (int i = 0; i < 8; i++) begin
        lane_start[i] <= start_offsets[28*(8*group + i) +: 4];
      end
    end
    if (walk_state == SETUP_CHUNKS) begin
      for (int i = 0; i < 8; i++) begin
        lane_chunks[i] <= 5'((9'(lane_start[i]) + held_length - 9'd1) >> 4) + 5'd1;
        lane_rank[i]   <= rank[i];
      end
    end
    if (walk_state == SETUP_ROWS) begin
      group_rows <= most_chunks;
      for (int i = 0; i < 8; i++) begin
        lane_order[lane_rank[i]] <= 3'(i);
      end
    end
    if (walk_state == SELECT) begin
      chosen_offset  <= start_offsets[28*{group, lane} + 4 +: 24];
      chosen_flagged <= window_flagged[{group, lane}];
    end
    if (walk_state == ADD_BASE) begin
      chunk        <= held_chunk_base + {{20{chosen_offset[27]}}, chosen_offset[27:4]};
      lane_address <= held_base + {lane_ring_row, 6'b0};
    end
    if (walk_state == ADD_ROW) begin
      chunk <= chunk + 44'(chunk_row);
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      walk_state  <= WALK_IDLE;
      start_seen  <= 1'b0;
      group       <= '0;
      turn        <= '0;
      chunk_row   <= '0;
      half        <= 1'b0;
    end else if (!frozen) begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            start_seen <= start_sync;
            group      <= '0;
            half       <= 1'b0;
            walk_state <= LOAD_SETTINGS;
          end
        end
        LOAD_SETTINGS: walk_state <= SETUP_STARTS;
        SETUP_STARTS:  walk_state <= SETUP_CHUNKS;
        SETUP_CHUNKS: walk_state <= SETUP_ROWS;
        SETUP_ROWS: begin
          turn       <= '0;
          chunk_row  <= '0;
          walk_state <= WALK;
        end
        WALK, DESCRIBE: begin
          if (walk_state == WALK && lane_needs_chunk) begin
            walk_state <= SELECT;
          end else if (walk_state == WALK || desc_load) begin
            if (group_end) begin
              half <= half ^ group_rows[0];
              if (group == 3'd7) begin
                walk_state <= WALK_END;
              end else begin
                group      <= group + 3'd1;
                walk_state <= SETUP_STARTS;
              end
            end else begin
              if (last_lane) begin
                chunk_row <= chunk_row + 5'd1;
              end
              turn       <= turn + 3'd1;
              walk_state <= WALK;
            end
          end
        end
        SELECT:   walk_state <= ADD_BASE;
        ADD_BASE: walk_state <= ADD_ROW;
        ADD_ROW:  walk_state <= DESCRIBE;
        WALK_END: begin
          if (done) begin
            done_toggle <= !done_toggle;
            walk_state  <= WALK_IDLE;
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
    if (crossing_clear) begin
      done_toggle <= 1'b0;
    end
  end

  // CHUNK DESCRIPTOR
  logic [44:0] desc_row;          // first row of the chunk, always even
  logic [44:0] desc_threshold;    // a write of this row or later reuses the slot
  logic [31:0] desc_address;
  logic [3:0]  desc_slot;
  logic        desc_flagged;
  logic [44:0] chunk_first_row;

  assign chunk_first_row = {chunk, 1'b0};
  assign lane_ring_row   = 26'({group, lane}) << held_log2;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      desc_valid <= 1'b0;
    end else if (desc_load) begin
      desc_valid <= 1'b1;
    end else if (desc_consume) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (desc_load) begin
      desc_row       <= chunk_first_row;
      desc_threshold <= chunk_first_row + 45'(span_rows);
      desc_address   <= lane_address + {chunk_first_row[25:0] & span_mask, 6'b0};
      desc_slot      <= {half ^ chunk_row[0], lane};
      desc_flagged   <= chosen_flagged;
    end
  end

  // CHUNK CHECKS
  // Every check compares registered descriptor fields with the write progress and is
  // registered itself, so the decision uses results one cycle old. Progress only moves
  // forward within a ring, and the check after the read catches the rest. Progress is the
  // dump ring's only while write_ring equals the dump's count, and the overwrite tests
  // apply only then.
  logic        check_valid;
  logic        check_old_first;
  logic        check_old_second;
  logic        check_over_first;
  logic        check_over_second;
  logic        check_complete;
  logic        check_match;
  logic        check_free;
  logic [15:0] slot_reserved;     // a read of the slot is in flight
  // Only the sign of each row difference is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] old_first_difference;
  logic [44:0] old_second_difference;
  logic [44:0] over_first_difference;
  logic [44:0] over_second_difference;
  logic [44:0] complete_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ring_match;

  assign old_first_difference   = desc_row - held_valid_from_row;
  assign old_second_difference  = {desc_row[44:1], 1'b1} - held_valid_from_row;
  assign over_first_difference  = issued_row - desc_threshold;
  assign over_second_difference = issued_row - {desc_threshold[44:1], 1'b1};
  assign complete_difference    = complete_row - {desc_row[44:1], 1'b1};
  assign ring_match             = issued_valid && write_ring == held_ring;

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= desc_valid && !desc_load && !desc_consume;
    end
  end

  always_ff @(posedge mem_clk) begin
    check_old_first   <= old_first_difference[44];
    check_old_second  <= old_second_difference[44];
    check_over_first  <= ring_match && !over_first_difference[44];
    check_over_second <= ring_match && !over_second_difference[44];
    check_complete    <= complete_valid && !complete_difference[44];
    check_match       <= ring_match;
    check_free        <= !slot_reserved[desc_slot] && slot_full_toggle[desc_slot] == free_sync[desc_slot];
  end

  // DECISION
  // While the dump's ring is in force, write_ring lies 0 to 3 counts behind the dump's,
  // since the descriptor FIFO holds two banks. Behind, the ring's first bank has not been
  // taken yet and the chunk waits. Once the core side reports the ring replaced, the rest
  // of the dump is flagged. A later ring needs a full bank before its first descriptor,
  // far longer than the report's synchronizer, so write_ring never passes the dump's count
  // unseen.
  logic        stale;
  logic        stale_now;
  logic        timed_out;
  logic [11:0] wait_cycles;
  logic [1:0]  row_flags;
  logic        flag_chunk;
  logic        rows_ready;
  logic        decide_flag;
  logic        decide_read;
  logic        waiting;
  logic [4:0]  outstanding;
  logic        bank_event;
  logic        last_complete_valid;
  logic        last_complete_parity;
  logic [1:0]  last_ring;

  logic        tracking;

  // The ring check of the first cycle after the start still compares with the previous
  // dump's count, so tracking starts a cycle later.
  assign tracking    = walk_state != WALK_IDLE && walk_state != LOAD_SETTINGS;
  assign stale_now   = stale || (tracking && replaced_sync);
  assign row_flags   = {check_old_second || check_over_second, check_old_first || check_over_first};
  assign flag_chunk  = desc_flagged || stale_now || &row_flags;
  assign rows_ready  = check_complete && check_match;
  assign decide_flag = check_valid && check_free && !frozen && (flag_chunk || (!rows_ready && timed_out));
  assign decide_read = check_valid && check_free && !frozen && !flag_chunk && rows_ready;
  assign waiting     = check_valid && check_free && !frozen && !flag_chunk && !rows_ready && !timed_out;

  assign request_valid   = decide_read && outstanding < 5'(READ_LIMIT);
  assign request_address = desc_address;
  assign desc_consume    = decide_flag || request_taken;

  assign bank_event = complete_valid != last_complete_valid
                   || complete_row[0] != last_complete_parity
                   || write_ring != last_ring;

  always_ff @(posedge mem_clk) begin
    last_complete_valid  <= complete_valid;
    last_complete_parity <= complete_row[0];
    last_ring            <= write_ring;
  end

  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear || !tracking) begin
      stale       <= 1'b0;
      timed_out   <= 1'b0;
      wait_cycles <= '0;
    end else begin
      stale <= stale_now;
      if (!waiting || bank_event) begin
        wait_cycles <= '0;
      end else begin
        wait_cycles <= wait_cycles + 12'd1;
      end
      if (waiting && !bank_event && wait_cycles == 12'(WAIT_LIMIT - 1)) begin
        timed_out <= 1'b1;
      end
    end
  end

  // OUTSTANDING READS
  // Bursts return in order, so the reads in flight form a queue of slots, each with the
  // low bits of the row whose write reuses the slot. The threshold is compared in 24 bits:
  // it lies at most one ring span above the newest issued row when the read starts, and
  // rows advance far slower than a read.
  logic [3:0]                slot_queue [SLOTS];
  logic [THRESHOLD_BITS-1:0] threshold_queue [SLOTS];
  logic [3:0]                queue_write;
  logic [3:0] queue_read;
  logic       finish_valid;
  logic [3:0] finish_slot;
  logic [1:0] finish_flags;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      outstanding <= '0;
      queue_write <= '0;
    end else begin
      outstanding <= outstanding + 5'(request_taken) - 5'(finish_valid);
      if (request_taken) begin
        queue_write <= queue_write + 4'd1;
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    if (request_taken) begin
      slot_queue[queue_write]      <= desc_slot;
      threshold_queue[queue_write] <= desc_threshold[THRESHOLD_BITS-1:0];
    end
  end

  assign read_idle = outstanding == '0;

  // READ DATA INPUT
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_response;
  logic         beat_last;
  logic [2:0]   beat_index;
  logic         burst_error;
  logic [3:0]   head_slot;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (axi_rvalid) begin
      beat_data     <= axi_rdata;
      beat_response <= axi_rresp;
      beat_last     <= axi_rlast;
    end
  end

  // The head of the queue is registered. On the last beat of a burst the next entry
  // becomes the head, and an entry is written long before its first beat returns.
  logic [THRESHOLD_BITS-1:0] head_threshold;
  logic [3:0]                head_next;

  assign head_next = beat_valid && beat_last ? queue_read + 4'd1 : queue_read;

  always_ff @(posedge mem_clk) begin
    head_slot      <= slot_queue[head_next];
    head_threshold <= threshold_queue[head_next];
  end

  // RETURN BUFFER WRITE
  // Data is dropped while draining, when the core side is being cleared.
  assign return_write_enable  = beat_valid && !mem_draining;
  assign return_write_address = {head_slot, beat_index};
  assign return_write_data    = beat_data;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      beat_index  <= '0;
      burst_error <= 1'b0;
      queue_read  <= '0;
    end else if (beat_valid) begin
      beat_index  <= beat_last ? 3'd0 : beat_index + 3'd1;
      burst_error <= !beat_last && (burst_error || beat_response != 2'b00);
      if (beat_last) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  // CHECK AFTER THE LAST BEAT
  logic [THRESHOLD_BITS-1:0] finish_first_difference;
  logic [THRESHOLD_BITS-1:0] finish_second_difference;
  logic                      burst_failed;

  assign finish_first_difference  = issued_row[THRESHOLD_BITS-1:0] - head_threshold;
  assign finish_second_difference = issued_row[THRESHOLD_BITS-1:0] - (head_threshold | 24'd1);
  assign burst_failed             = burst_error || beat_response != 2'b00 || write_ring != held_ring || replaced_sync;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge mem_clk) begin
    finish_slot     <= head_slot;
    finish_flags[0] <= burst_failed || (issued_valid && !finish_first_difference[THRESHOLD_BITS-1]);
    finish_flags[1] <= burst_failed || (issued_valid && !finish_second_difference[THRESHOLD_BITS-1]);
  end

  // SLOT STATE
  always_ff @(posedge mem_clk) begin
    if (mem_reset || mem_clear) begin
      slot_reserved <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (request_taken && desc_slot == 4'(s)) begin
          slot_reserved[s] <= 1'b1;
        end else if (finish_valid && finish_slot == 4'(s)) begin
          slot_reserved[s] <= 1'b0;
        end
      end
    end
  end

  // The error bits of a slot are written before its full toggle moves, and the core
  // side reads them only after it has seen the toggle. The toggles to the core side
  // keep their values through a memory reset and are cleared only while the clear
  // handshake is acknowledged, when the core side has stopped reading them. Cleared by
  // the memory reset itself, a toggle pair at one would look like a full slot to the
  // core side before its clear takes effect.
  always_ff @(posedge mem_clk) begin
    if (crossing_clear) begin
      slot_full_toggle <= '0;
    end else if (!mem_draining) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((decide_flag && desc_slot == 4'(s)) || (finish_valid && finish_slot == 4'(s))) begin
          slot_full_toggle[s] <= !slot_full_toggle[s];
        end
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (decide_flag && desc_slot == 4'(s)) begin
        slot_errors[2*s +: 2] <= 2'b11;
      end else if (request_taken && desc_slot == 4'(s)) begin
        slot_errors[2*s +: 2] <= row_flags;
      end else if (finish_valid && finish_slot == 4'(s)) begin
        slot_errors[2*s +: 2] <= slot_errors[2*s +: 2] | finish_flags;
      end
    end
  end

  // END OF THE DUMP
  assign done = !desc_valid && outstanding == '0 && !finish_valid && !beat_valid;

endmodule
