// Core-side realigner: header, time-major beats from the return buffer, and slot release.
module part_realigner (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             core_clear,
  input  logic [2:0]       part_id,

  // WINDOW UNIT
  input  logic             dump_accept,
  input  logic             windows_ready,
  input  logic             header_only,
  input  logic [47:0]      dump_time,
  input  logic [15:0]      dump_dm,
  input  logic [3:0]       dump_status,
  input  logic [8:0]       dump_length,
  input  logic [4:0]       dump_log2,
  input  logic             dump_replaced,     // the dump's ring has been replaced
  input  logic [64*4-1:0]  start_phases,      // start time mod 16 of each beamlet
  output logic             dump_open,

  // SLOT HANDSHAKE
  input  logic [15:0]      slot_full_toggle,
  input  logic [31:0]      slot_errors,
  input  logic             done_toggle,
  output logic [15:0]      slot_free_toggle,

  // RETURN BUFFER READ PORT
  output logic             return_read_enable,
  output logic [6:0]       return_read_address,
  input  logic [127:0]     return_read_data,

  // BEATS TO THE OUTPUT
  output logic             beat_valid,
  output logic [511:0]     beat_data,
  output logic [7:0]       beat_err,
  output logic             beat_header,
  output logic             beat_last,
  input  logic             beat_done
);

  // CROSSINGS
  logic [15:0] full_sync;
  logic        done_sync;

  for (genvar s = 0; s < 16; s++) begin : g_full_sync
    sync_bit u_full_sync (
      .clk   (clk),
      .reset (core_reset || core_clear),
      .in    (slot_full_toggle[s]),
      .out   (full_sync[s])
    );
  end

  sync_bit u_done_sync (
    .clk   (clk),
    .reset (core_reset || core_clear),
    .in    (done_toggle),
    .out   (done_sync)
  );

  // DUMP STATE
  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SETUP_PHASES,
    SETUP_ENDS,
    SETUP_ROWS,
    BEATS,
    CLOSE
  } state_t;

  state_t state;

  logic       windows_seen;
  logic       flushing;
  logic       restarted;
  logic       done_seen;
  logic       memory_done;
  logic [1:0] beats_held;          // beats issued and not yet sent at the port
  logic       credit;
  logic       issue;
  logic       issue_completes;

  assign memory_done = done_sync != done_seen;
  assign credit      = beats_held != 2'd2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      windows_seen <= 1'b0;
    end else if (dump_accept) begin
      windows_seen <= 1'b0;
    end else if (windows_ready) begin
      windows_seen <= 1'b1;
    end
  end

  // A core clear ends the open dump with flagged zero beats, and a ring restart flags
  // every sample not yet assembled.
  always_ff @(posedge clk) begin
    if (core_reset || state == IDLE) begin
      flushing  <= 1'b0;
      restarted <= 1'b0;
    end else begin
      if (core_clear) begin
        flushing <= 1'b1;
      end
      if (!header_only && dump_replaced) begin
        restarted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      done_seen <= 1'b0;
    end else if (state == CLOSE && !header_only && !flushing && beats_held == 2'd0) begin
      done_seen <= done_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beats_held <= '0;
    end else begin
      beats_held <= beats_held + 2'(issue && issue_completes) - 2'(beat_done);
    end
  end

  // GROUP SETUP
  logic [2:0] group;
  logic       half;                 // return buffer half of the group's first chunk row
  logic [3:0] lane_phase [8];
  logic [8:0] lane_end [8];         // offset of the lane's last sample from its chunk start
  logic [8:0] position [8];         // offset of the lane's sample in the beat being read
  logic       group_rows_odd;       // the group spans an odd number of chunk rows
  logic [4:0] pair_last [4];        // last chunk row of the lane that reaches furthest
  logic [4:0] quad_last [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_last[k] = lane_end[2*k][8:4] > lane_end[2*k+1][8:4] ? lane_end[2*k][8:4] : lane_end[2*k+1][8:4];
    end
    for (int k = 0; k < 2; k++) begin
      quad_last[k] = pair_last[2*k] > pair_last[2*k+1] ? pair_last[2*k] : pair_last[2*k+1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_ROWS) begin
      group_rows_odd <= quad_last[0] > quad_last[1] ? !quad_last[0][0] : !quad_last[1][0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_PHASES) begin
      for (int i = 0; i < 8; i++) begin
        lane_phase[i] <= start_phases[4*(8*group + i) +: 4];
      end
    end
    if (state == SETUP_ENDS) begin
      for (int i = 0; i < 8; i++) begin
        lane_end[i] <= 9'(lane_phase[i]) + dump_length - 9'd1;
      end
    end
  end

  // LANE STATE
  // Slot, entry, release and fullness of each lane are registered for the position the
  // lane will have in the next cycle, so the walk only selects among them. A lane never
  // reads again from the slot it has just released, so the release of this cycle need
  // not be seen.
  logic [8:0] last_offset;          // L - 1
  logic [8:0] second_last_offset;   // L - 2
  logic [8:0] step_position [8];
  logic [3:0] lane_slot_now [8];
  logic [2:0] lane_entry_now [8];
  logic       lane_release_now [8];
  logic       lane_full_now [8];
  logic       advance;
  logic [8:0] step;

  always_ff @(posedge clk) begin
    if (state == SETUP_ENDS) begin
      last_offset        <= dump_length - 9'd1;
      second_last_offset <= dump_length - 9'd2;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      step_position[i] = position[i] + step;
    end
  end

  // Both candidate positions are evaluated in full and advance picks one at the end,
  // because advance comes from the issue decision late in the cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [8:1] stay;
      logic [8:1] moved;
      logic [3:0] stay_slot;
      logic [3:0] moved_slot;
      stay       = position[i][8:1];
      moved      = step_position[i][8:1];
      stay_slot  = {half ^ stay[4], 3'(i)};
      moved_slot = {half ^ moved[4], 3'(i)};
      lane_slot_now[i]    <= advance ? moved_slot : stay_slot;
      lane_entry_now[i]   <= advance ? moved[3:1] : stay[3:1];
      lane_release_now[i] <= advance ? moved[3:1] == 3'd7 || moved == lane_end[i][8:1]
                                     : stay[3:1] == 3'd7 || stay == lane_end[i][8:1];
      lane_full_now[i]    <= advance ? full_sync[moved_slot] != slot_free_toggle[moved_slot]
                                     : full_sync[stay_slot] != slot_free_toggle[stay_slot];
    end
  end

  // BEAT WALK
  // Each cycle reads at most one return buffer entry for the lowest lane still due in
  // the beat. A beat whose lanes all still hold their sample needs no read, and is
  // completed together with the first read of the next beat.
  logic [8:0] beat_offset;
  logic [7:0] lanes_due;
  logic       zero_pending;
  logic       zero_ends_group;
  logic [2:0] lane;
  logic [3:0] lane_slot;
  logic [2:0] lane_entry;
  logic       lane_full;
  logic       lane_error;
  logic       lane_releases;
  logic       has_read;
  logic       completes_read;
  logic       group_last_beat;
  logic       dump_last_beat;
  logic       read_ready;
  logic [7:0] lane_parity;
  logic [7:0] lanes_next;
  logic       flush_zero;

  always_comb begin
    lane = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (lanes_due[i]) begin
        lane = 3'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_parity[i] = position[i][0];
    end
  end

  assign lane_slot       = lane_slot_now[lane];
  assign lane_entry      = lane_entry_now[lane];
  assign lane_full       = lane_full_now[lane];
  assign lane_releases   = lane_release_now[lane];
  assign lane_error      = slot_errors[{lane_slot, lane_entry[2]}];
  assign has_read        = lanes_due != 8'd0;
  assign completes_read  = has_read && (lanes_due & (lanes_due - 8'd1)) == 8'd0;
  assign group_last_beat = beat_offset == last_offset;
  assign read_ready      = !has_read || lane_full;

  // A lane needs a new entry in the next beat when its sample there is even.
  assign lanes_next = lane_parity;

  // A zero beat waiting behind the beat offset is flushed first.
  assign flush_zero = zero_pending && !zero_ends_group;

  always_comb begin
    issue           = 1'b0;
    issue_completes = 1'b0;
    dump_last_beat  = 1'b0;
    case (state)
      HEADER: begin
        issue_completes = 1'b1;
        dump_last_beat  = header_only;
        issue           = credit && (header_only || windows_seen);
      end
      BEATS: begin
        if (flushing) begin
          issue_completes = 1'b1;
          dump_last_beat  = group == 3'd7 && group_last_beat && !flush_zero;
          issue           = credit;
        end else begin
          issue_completes = zero_pending || completes_read;
          dump_last_beat  = group == 3'd7 && ((zero_pending && zero_ends_group)
                                           || (completes_read && group_last_beat));
          issue           = (has_read || zero_pending) && read_ready
                         && (!issue_completes || credit) && (!dump_last_beat || memory_done);
        end
      end
      default: begin
      end
    endcase
  end

  assign return_read_enable  = issue && state == BEATS && !flushing && has_read;
  assign return_read_address = {lane_slot, lane_entry};

  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      slot_free_toggle <= '0;
    end else if (return_read_enable && lane_releases) begin
      slot_free_toggle[lane_slot] <= !slot_free_toggle[lane_slot];
    end
  end

  // SEQUENCE
  logic group_done;

  assign group_done = issue && state == BEATS
                   && (flushing ? group_last_beat && !flush_zero
                                : ((zero_pending && zero_ends_group) || (completes_read && group_last_beat)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state           <= IDLE;
      dump_open       <= 1'b0;
      group           <= '0;
      half            <= 1'b0;
      beat_offset     <= '0;
      lanes_due       <= '0;
      zero_pending    <= 1'b0;
      zero_ends_group <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (dump_accept) begin
            dump_open <= 1'b1;
            state     <= HEADER;
          end
        end
        HEADER: begin
          if (issue) begin
            group <= '0;
            half  <= 1'b0;
            if (header_only) begin
              state <= CLOSE;
            end else begin
              state <= SETUP_PHASES;
            end
          end
        end
        SETUP_PHASES: state <= SETUP_ENDS;
        SETUP_ENDS:   state <= SETUP_ROWS;
        SETUP_ROWS: begin
          beat_offset     <= '0;
          lanes_due       <= 8'hff;
          zero_pending    <= 1'b0;
          zero_ends_group <= 1'b0;
          state           <= BEATS;
        end
        BEATS: begin
          if (issue) begin
            if (group_done) begin
              half         <= half ^ group_rows_odd;
              group        <= group + 3'd1;
              if (group == 3'd7) begin
                state <= CLOSE;
              end else if (!flushing) begin
                state <= SETUP_PHASES;
              end
              beat_offset  <= '0;
              zero_pending <= 1'b0;
            end else if (flushing && flush_zero) begin
              zero_pending <= 1'b0;
            end else if (flushing) begin
              beat_offset <= beat_offset + 9'd1;
            end else begin
              zero_pending <= 1'b0;
              if (completes_read) begin
                if (lanes_next != 8'd0) begin
                  beat_offset <= beat_offset + 9'd1;
                  lanes_due   <= lanes_next;
                end else if (beat_offset == second_last_offset) begin
                  beat_offset     <= beat_offset + 9'd1;
                  lanes_due       <= 8'd0;
                  zero_pending    <= 1'b1;
                  zero_ends_group <= 1'b1;
                end else begin
                  beat_offset     <= beat_offset + 9'd2;
                  lanes_due       <= 8'hff;
                  zero_pending    <= 1'b1;
                  zero_ends_group <= 1'b0;
                end
              end else begin
                lanes_due <= lanes_due & ~(8'd1 << lane);
              end
            end
          end
        end
        CLOSE: begin
          if (beats_held == 2'd0) begin
            dump_open <= 1'b0;
            state     <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Positions follow the beat offset, one or two samples at a time.
  assign step    = lanes_next != 8'd0 || beat_offset == second_last_offset ? 9'd1 : 9'd2;
  assign advance = state == BEATS && issue && !flushing && completes_read && !group_done;

  // Positions steer the dump's control outputs, so they have a reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (core_reset) begin
        position[i] <= '0;
      end else if (state == SETUP_ENDS) begin
        position[i] <= 9'(lane_phase[i]);
      end else if (advance) begin
        position[i] <= step_position[i];
      end
    end
  end

  // ASSEMBLY OPERATION
  logic       operation_valid;
  logic       operation_completes;
  logic       operation_read;
  logic [2:0] operation_lane;
  logic       operation_error;
  logic       operation_bypass;
  logic       operation_header;
  logic       operation_flagged;   // every lane flagged and zero
  logic       operation_last;
  logic [7:0] operation_select;
  logic [7:0] zero_select;

  // The zero beat uses the second sample of every cached pair.
  assign zero_select = 8'hff;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operation_completes <= issue_completes;
      operation_read    <= return_read_enable;
      operation_lane    <= lane;
      operation_error   <= lane_error;
      operation_bypass  <= state == BEATS && !flushing && completes_read;
      operation_header  <= state == HEADER;
      operation_flagged <= flushing || restarted;
      operation_last    <= dump_last_beat;
      operation_select  <= zero_pending ? zero_select : lane_parity;
    end
  end

  // SAMPLE CACHE
  logic [127:0] cache [8];
  logic [7:0]   cache_error;

  always_ff @(posedge clk) begin
    if (operation_valid && operation_read) begin
      cache[operation_lane]       <= return_read_data;
      cache_error[operation_lane] <= operation_error;
    end
  end

  // BEAT ASSEMBLY
  logic [511:0] lane_data;
  logic [7:0]   lane_flags;
  logic [511:0] header_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [127:0] pair;
      logic         flag;
      if (operation_bypass && operation_lane == 3'(i)) begin
        pair = return_read_data;
        flag = operation_error;
      end else begin
        pair = cache[i];
        flag = cache_error[i];
      end
      lane_flags[i]        = flag || operation_flagged;
      lane_data[64*i +: 64] = lane_flags[i] ? 64'd0 : (operation_select[i] ? pair[127:64] : pair[63:0]);
    end
  end

  always_comb begin
    header_data          = '0;
    header_data[47:0]    = dump_time;
    header_data[63:48]   = dump_dm;
    header_data[66:64]   = part_id;
    header_data[75:72]   = dump_status;
    header_data[88:80]   = dump_length;
    header_data[100:96]  = dump_log2;
  end

  assign beat_valid  = operation_valid && operation_completes;
  assign beat_data   = operation_header ? header_data : lane_data;
  assign beat_err    = operation_header ? 8'd0 : lane_flags;
  assign beat_header = operation_header;
  assign beat_last   = operation_last;

endmodule
