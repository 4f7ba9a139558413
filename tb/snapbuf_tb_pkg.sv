package snapbuf_tb_pkg;

  localparam logic [127:0] UNWRITTEN_BEAT = 128'hBAD0_BAD1_BAD2_BAD3_BAD4_BAD5_BAD6_BAD7;
  localparam int ERROR_LIMIT = 20;
  localparam int BANK_LIMIT = 683;     // full bank to memory, core cycles
  localparam int RESET_LENGTH = 8;     // minimum, in cycles of the reset's own clock

  localparam logic [7:0] OPCODE_GEOMETRY = 8'h01;
  localparam logic [7:0] OPCODE_WINDOW   = 8'h02;
  localparam logic [7:0] OPCODE_EPOCH    = 8'h03;
  localparam logic [7:0] OPCODE_COEF     = 8'h04;

  // ERRORS
  int error_count = 0;
  int quiet = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t: %s", $time, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // SAMPLE CONTENT
  // Every sample is a hash of global beamlet, sample time and stream mark, so a stale
  // row, another beamlet's row or an unwritten beat never passes as the right one. Runs
  // that count their epochs in the mark tell a ring from an older one that stored the
  // same sample times. Mark 0 gives the values of the reference model.
  function automatic logic [63:0] sample_value(int beamlet, logic [47:0] sample_time, logic [6:0] mark = '0); /* verilator no_inline_task */
    logic [63:0] z;
    z = {mark, 9'(beamlet), sample_time} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [47:0] start_time(logic [47:0] trigger_time, logic [15:0] dm, logic [27:0] coef); /* verilator no_inline_task */
    logic [43:0] product;
    product = 44'(dm) * 44'(coef);
    return trigger_time - 48'(product >> 16);
  endfunction

  function automatic longint signed48(logic [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

  // Smallest coefficient whose delay at this DM is exactly the given number of samples.
  function automatic logic [27:0] coef_for_delay(longint delay, int dm);
    longint value;
    value = ((delay << 16) + dm - 1) / dm;
    if (value > 64'h0FFF_FFFF) begin
      value = 64'h0FFF_FFFF;
    end
    return 28'(value);
  endfunction

  // CONFIGURATION PACKETS
  // A packet with an unknown opcode or a field out of range is ignored as a whole.
  function automatic bit packet_in_range(logic [511:0] packet);
    case (packet[7:0])
      OPCODE_GEOMETRY: return packet[12:8] >= 5'd6 && packet[12:8] <= 5'd20;
      OPCODE_WINDOW:   return packet[18:16] == 3'd0 && packet[24:16] != 9'd0 && packet[24:16] <= 9'd256;
      OPCODE_EPOCH:    return 1'b1;
      OPCODE_COEF:     return 1'b1;
      default:         return 1'b0;
    endcase
  endfunction

  function automatic logic [511:0] unknown_packet(logic [7:0] opcode); /* verilator no_inline_task */
    logic [511:0] packet;
    packet = {8{64'h0123_4567_89AB_CDEF}};
    packet[7:0] = opcode;
    return packet;
  endfunction

  function automatic logic [511:0] geometry_packet(logic [31:0] base, int ring_log2); /* verilator no_inline_task */
    logic [511:0] packet;
    packet = '0;
    packet[7:0]   = OPCODE_GEOMETRY;
    packet[12:8]  = 5'(ring_log2);
    packet[63:32] = base;
    return packet;
  endfunction

  function automatic logic [511:0] window_packet(int length); /* verilator no_inline_task */
    logic [511:0] packet;
    packet = '0;
    packet[7:0]   = OPCODE_WINDOW;
    packet[24:16] = 9'(length);
    return packet;
  endfunction

  function automatic logic [511:0] epoch_packet(logic [47:0] epoch); /* verilator no_inline_task */
    logic [511:0] packet;
    packet = '0;
    packet[7:0]   = OPCODE_EPOCH;
    packet[63:16] = epoch;
    return packet;
  endfunction

  function automatic logic [511:0] coef_packet(int local_beamlet, logic [27:0] values [8]); /* verilator no_inline_task */
    logic [511:0] packet;
    packet = '0;
    packet[7:0]  = OPCODE_COEF;
    packet[13:8] = 6'(local_beamlet);
    for (int j = 0; j < 8; j++) begin
      packet[64 * j + 36 +: 28] = values[j];
    end
    return packet;
  endfunction

  // EXPECTED DUMP OF ONE PARTITION
  class dump_expect;
    int          partition;
    int          number;                  // dump count of the run
    logic [6:0]  mark;                    // stream mark of the ring at the trigger
    bit          running;
    bit          may_be_stopped;          // a lone header is also right
    logic [47:0] trigger_time;
    logic [15:0] dm;
    int          length;
    int          ring_log2;
    logic [47:0] start [64];
    bit          wholly_old [64];
    bit          too_new [64];
    bit          status_known;
    logic [7:0]  status;
    bit          allow_flags;             // a flagged sample is not an error by itself
    longint      flag_below_row;          // rows below it must be flagged
    int          flag_from_group;         // ... in this group and later
    longint      deliver_from_row;        // rows in this range must be delivered
    longint      deliver_to_row;
    longint      flag_after_cycle;        // data beats taken later must be flagged, -1 for none
    longint      free_after_cycle;        // data beats taken later may be flagged, -1 for none
    int          flag_after_beat;         // ... and only from this data beat on, past those already built

    function new();
      mark             = '0;
      allow_flags      = 1'b0;
      may_be_stopped   = 1'b0;
      flag_below_row   = -1;
      flag_from_group  = 0;
      deliver_from_row = 1;
      deliver_to_row   = 0;
      flag_after_cycle = -1;
      free_after_cycle = -1;
      flag_after_beat  = 0;
      status_known     = 1'b0;
      status           = '0;
    endfunction
  endclass

  // CHECKER OF ONE PARTITION'S DUMPS
  class partition_checker;
    int          partition;
    dump_expect  pending [$];
    dump_expect  current;
    int          beat;                    // data beats taken of the open dump
    bit          open;
    logic [63:0] data_sum;
    logic [31:0] error_sum;
    int          flagged;
    int          delivered;
    int          dumps_done;
    longint      total_flagged;
    longint      total_delivered;
    longint      last_beat_cycle;

    function new(int partition_number);
      partition       = partition_number;
      open            = 1'b0;
      dumps_done      = 0;
      total_flagged   = 0;
      total_delivered = 0;
      last_beat_cycle = 0;
    endfunction

    function void expect_dump(dump_expect item);
      pending.push_back(item);
    endfunction

    // A core reset loses the open dump and every trigger not yet answered.
    function void drop_all();
      pending.delete();
      open = 1'b0;
    endfunction

    function bit idle();
      return !open && pending.size() == 0;
    endfunction

    function void check_header(logic [511:0] data, logic [7:0] err, bit last);
      logic [7:0] status;
      if (err != 0) begin
        fail($sformatf("partition %0d header with dump_err %h", partition, err));
      end
      if (data[47:0] != current.trigger_time || data[63:48] != current.dm) begin
        fail($sformatf("partition %0d header T %h DM %h, expected %h %h", partition,
                       data[47:0], data[63:48], current.trigger_time, current.dm));
      end
      if (data[66:64] != 3'(partition)) begin
        fail($sformatf("partition %0d header names partition %0d", partition, data[66:64]));
      end
      if (data[71:67] != 0 || data[95:89] != 0 || data[511:101] != 0) begin
        fail($sformatf("partition %0d header has bits set outside its fields", partition));
      end
      // L is the one latched at the trigger's arrival, in a lone header too.
      if (data[88:80] != 9'(current.length)) begin
        fail($sformatf("partition %0d header L %0d, expected %0d", partition, data[88:80], current.length));
      end
      status = data[79:72];
      if (!current.running || (current.may_be_stopped && status[0])) begin
        if (!status[0] || !last) begin
          fail($sformatf("partition %0d: ring not running, expected a lone header with status bit 0, got status %h last %0d",
                         partition, status, last));
        end
        return;
      end
      if (status[0] || last) begin
        fail($sformatf("partition %0d: ring running, got status %h last %0d", partition, status, last));
      end
      if (data[100:96] != 5'(current.ring_log2)) begin
        fail($sformatf("partition %0d header ring log2 %0d, expected %0d", partition, data[100:96], current.ring_log2));
      end
      if (current.status_known && status != current.status) begin
        fail($sformatf("partition %0d header status %h, expected %h", partition, status, current.status));
      end
    endfunction

    function void check_data(logic [511:0] data, logic [7:0] err, bit last, longint cycle);
      int group;
      int offset;
      group  = beat / current.length;
      offset = beat % current.length;
      for (int lane = 0; lane < 8; lane++) begin
        int          local_beamlet;
        logic [47:0] sample_time;
        longint      row;
        logic [63:0] value;
        logic [63:0] wanted;
        bit          must_flag;
        bit          must_deliver;
        local_beamlet = 8 * group + lane;
        sample_time   = current.start[local_beamlet] + 48'(offset);
        row           = longint'(sample_time >> 3);
        value         = data[64*lane +: 64];
        wanted        = sample_value(64 * partition + local_beamlet, sample_time, current.mark);
        must_flag     = current.wholly_old[local_beamlet] || current.too_new[local_beamlet];
        if (row < current.flag_below_row && group >= current.flag_from_group) begin
          must_flag = 1'b1;
        end
        if (current.flag_after_cycle >= 0 && cycle > current.flag_after_cycle && beat >= current.flag_after_beat) begin
          must_flag = 1'b1;
        end
        must_deliver = !current.allow_flags ||
                       (row >= current.deliver_from_row && row <= current.deliver_to_row);
        if (current.free_after_cycle >= 0 && cycle > current.free_after_cycle) begin
          must_deliver = 1'b0;
        end
        if (err[lane]) begin
          flagged++;
          error_sum = error_sum + 32'(8 * beat + lane + 1);
          if (value != 0) begin
            fail($sformatf("partition %0d beat %0d lane %0d flagged but not zero: %h", partition, beat, lane, value));
          end
          if (must_deliver && !must_flag) begin
            fail($sformatf("partition %0d dump %0d beamlet %0d time %h (row %0d) flagged, expected delivered",
                           partition, current.number, local_beamlet, sample_time, row));
          end
        end else begin
          delivered++;
          data_sum = data_sum + value * 64'(8 * beat + lane + 1);
          if (value != wanted) begin
            fail($sformatf("partition %0d dump %0d beamlet %0d time %h (row %0d): got %h, expected %h",
                           partition, current.number, local_beamlet, sample_time, row, value, wanted));
          end else if (must_flag) begin
            fail($sformatf("partition %0d dump %0d beamlet %0d time %h (row %0d) delivered, expected flagged",
                           partition, current.number, local_beamlet, sample_time, row));
          end
        end
      end
      if (last != (beat == 8 * current.length - 1)) begin
        fail($sformatf("partition %0d dump_last %0d on data beat %0d of %0d", partition, last, beat, 8 * current.length));
      end
    endfunction

    function void finish_dump(logic [7:0] status);
      if (quiet == 0) begin
        $display("DUMP p=%0d n=%0d T=%012h DM=%04h status=%02h L=%0d log2=%0d data=%016h err=%08h flagged=%0d",
                 partition, current.number, current.trigger_time, current.dm, status,
                 current.running ? current.length : 0, current.running ? current.ring_log2 : 0,
                 data_sum, error_sum, flagged);
      end
      total_flagged   += flagged;
      total_delivered += delivered;
      dumps_done++;
      open = 1'b0;
    endfunction

    logic [7:0] header_status;

    function void take(logic [511:0] data, logic [7:0] err, bit header, bit last, longint cycle);
      last_beat_cycle = cycle;
      if (!open) begin
        if (!header) begin
          fail($sformatf("partition %0d data beat outside a dump", partition));
          return;
        end
        if (pending.size() == 0) begin
          fail($sformatf("partition %0d header without a trigger", partition));
          return;
        end
        current = pending.pop_front();
        open      = 1'b1;
        beat      = 0;
        data_sum  = '0;
        error_sum = '0;
        flagged   = 0;
        delivered = 0;
        header_status = data[79:72];
        check_header(data, err, last);
        if (last) begin
          finish_dump(header_status);
        end
        return;
      end
      if (header) begin
        fail($sformatf("partition %0d header inside a dump at data beat %0d", partition, beat));
        return;
      end
      check_data(data, err, last, cycle);
      beat++;
      if (last || beat == 8 * current.length) begin
        finish_dump(header_status);
      end
    endfunction
  endclass

  // RING SEEN FROM THE INPUT
  // The bench keeps what it has sent, and decides what a trigger should see.
  class ring_view;
    bit          running;
    bit          geometry_seen;
    logic [31:0] base;
    int          ring_log2;
    bit          pending_geometry;
    logic [31:0] pending_base;
    int          pending_log2;
    longint      first_row;
    bit          first_row_known;
    longint      invalid_below_row;   // rows below it must be flagged, whatever first_row is
    longint      deliver_from_row;    // rows from here are delivered for certain
    int          length;
    int          restarts;            // since the last core reset
    logic [27:0] coef [512];

    function new();
      running           = 1'b0;
      restarts          = 0;
      geometry_seen     = 1'b0;
      pending_geometry  = 1'b0;
      first_row_known   = 1'b1;
      first_row         = 0;
      invalid_below_row = -1;
      deliver_from_row  = 0;
      length            = 256;
      base              = '0;
      ring_log2         = 6;
      foreach (coef[i]) coef[i] = '0;
    endfunction

    // The window length is 256 until a window packet arrives.
    function void core_reset();
      running          = 1'b0;
      restarts         = 0;
      geometry_seen    = 1'b0;
      pending_geometry = 1'b0;
      length           = 256;
    endfunction

    function void restart(longint row);
      restarts++;
      first_row         = row;
      first_row_known   = 1'b1;
      invalid_below_row = row;
      deliver_from_row  = row;
    endfunction

    // Classify and fill one partition's expectation.
    function dump_expect expectation(int partition, logic [47:0] trigger_time, logic [15:0] dm,
                                     logic [47:0] newest_low, logic [47:0] newest_high);
      dump_expect item;
      bit         status_a [4];
      bit         status_b [4];
      item = new();
      item.partition    = partition;
      item.running      = running;
      item.trigger_time = trigger_time;
      item.dm           = dm;
      item.length       = length;
      item.ring_log2    = ring_log2;
      foreach (status_a[i]) begin
        status_a[i] = 1'b0;
        status_b[i] = 1'b0;
      end
      for (int b = 0; b < 64; b++) begin
        bit old_a, old_b, new_a, new_b, part_a, part_b;
        item.start[b] = start_time(trigger_time, dm, coef[64 * partition + b]);
        classify(item.start[b], newest_low, old_a, part_a, new_a);
        classify(item.start[b], newest_high, old_b, part_b, new_b);
        item.wholly_old[b] = old_a && old_b;
        item.too_new[b]    = new_a && new_b;
        status_a[1] |= old_a;
        status_a[2] |= new_a;
        status_a[3] |= part_a && !old_a;
        status_b[1] |= old_b;
        status_b[2] |= new_b;
        status_b[3] |= part_b && !old_b;
      end
      item.status_known = first_row_known && (status_a == status_b);
      item.status = {4'd0, status_a[3], status_a[2], status_a[1], 1'b0};
      item.flag_below_row   = invalid_below_row;
      // Rows near the oldest may be overwritten while the dump reads, so only later ones must arrive.
      item.deliver_from_row = longint'(newest_low >> 3) - (longint'(1) << ring_log2) + 4;
      if (deliver_from_row > item.deliver_from_row) begin
        item.deliver_from_row = deliver_from_row;
      end
      item.deliver_to_row   = longint'(newest_low >> 3) - 1;
      return item;
    endfunction

    function void classify(logic [47:0] start, logic [47:0] newest,
                           output bit wholly_old, output bit partly_old, output bit too_new);
      longint newest_row;
      longint oldest_row;
      longint span;
      newest_row = longint'(newest >> 3);
      span       = longint'(1) << ring_log2;
      oldest_row = newest_row - span + 1;
      if (first_row > oldest_row) begin
        oldest_row = first_row;
      end
      wholly_old = signed48(start + 48'(length - 1) - 48'(oldest_row * 8)) < 0;
      partly_old = signed48(start - 48'(oldest_row * 8)) < 0;
      too_new    = signed48(start + 48'(length - 1) - newest) > span * 8;
    endfunction
  endclass

endpackage
