// DELAY TABLES
// Delays are in samples. Every start lies inside the valid region unless a test says otherwise.
function automatic void small_delays(ref longint delays [512], input int spread);
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'($urandom_range(0, spread));
  end
endfunction

task automatic set_options(bit allow_flags, longint flag_below_row, int flag_from_group, longint deliver_from_row);
  option_allow_flags      = allow_flags;
  option_flag_below_row   = flag_below_row;
  option_flag_from_group  = flag_from_group;
  option_deliver_from_row = deliver_from_row;
endtask

task automatic wait_forwarded(int count);
  while (dumps_forwarded < count) @(posedge clk);
endtask

// Geometry, window and coefficients again after a core reset, then the epoch.
task automatic restart_after_core_reset(int length, longint delays [512], int dm);
  logic [47:0] epoch;
  load_delays(delays, dm);
  send(geometry_packet(test_base, 6));
  send(window_packet(length));
  wait_sent();
  epoch = {in_time[47:4] + 44'd2, 4'd0};
  send(epoch_packet(epoch));
  wait_sent();
endtask

// WORKLOAD
// Later groups are read later, so their windows lie nearer the newest row.
task automatic test_workload();
  longint delays [512];
  longint forward_cycle;
  longint last_cycle;
  int     dm;
  cycle_limit = 200000;
  dm = 777;
  for (int b = 0; b < 512; b++) begin
    int group;
    group = (b % 64) / 8;
    delays[b] = longint'(8 * (53 - (73 * group) / 10)) + longint'($urandom_range(0, 23));
  end
  power_up_recorded();
  load_delays(delays, dm);
  latency_watch = 1'b1;
  start_ring(test_base, 6, 256, 48'h1_0000);
  wait_rows(60);
  trigger(0, 1'b1, 16'(dm));
  wait_forwarded(1);
  forward_cycle = accept_cycle;
  wait_dumps(100000);
  last_cycle = 0;
  for (int p = 0; p < 8; p++) begin
    if (monitor[p].last_beat_cycle > last_cycle) begin
      last_cycle = monitor[p].last_beat_cycle;
    end
  end
  if (TOP_BENCH) begin
    $display("FIGURE dump_cycles %0d", last_cycle - forward_cycle);
    $display("FIGURE bank_to_memory_cycles %0d", bank_latency_max);
  end else begin
    $display("partition dump cycles %0d, worst bank to memory %0d", last_cycle - forward_cycle, bank_latency_max);
  end
  if (banks_measured < 60) begin
    fail($sformatf("only %0d banks measured", banks_measured));
  end
endtask

// BASIC DUMPS
task automatic test_basic();
  longint delays [512];
  cycle_limit = 120000;
  power_up();

  // header alone before the ring runs
  trigger(48'h1234, 1'b0, 16'h0042);
  wait_dumps(3000);

  // An epoch with no geometry since the reset starts no ring, whatever samples follow.
  send(epoch_packet(48'h40));
  wait_sent();
  input_on = 1'b1;
  wait_rows(2);
  trigger(-1, 1'b1, 16'h0042);
  wait_dumps(3000);

  // aligned starts at DM 1000
  for (int b = 0; b < 512; b++) begin
    delays[b] = 16 * longint'(2 + b % 3);
  end
  load_delays(delays, 1000);
  start_ring(test_base, 6, 16, 48'h100);
  wait_rows(20);
  trigger(longint'({newest_time[47:4], 4'd0}) - 16, 1'b0, 16'd1000);
  wait_dumps(20000);

  // In group g only lane g starts unaligned, so it alone needs a third chunk.
  send(window_packet(32));
  for (int b = 0; b < 512; b++) begin
    delays[b] = (b % 64) % 9 == 0 ? 16 * 3 + 5 : 16 * 3;
  end
  load_delays(delays, 1000);
  wait_sent();
  trigger(longint'({newest_time[47:4], 4'd0}) - 16, 1'b0, 16'd1000);
  wait_dumps(20000);

  // unaligned starts, shortest window
  small_delays(delays, 90);
  load_delays(delays, 2000);
  send(window_packet(8));
  wait_sent();
  trigger(-3, 1'b1, 16'd2000);
  wait_dumps(20000);

  // window of 40 with backpressure, and a second trigger held behind the first
  send(window_packet(40));
  wait_sent();
  dump_ready_mode = 2;
  trigger(-5, 1'b1, 16'd2000);
  trigger(-1, 1'b1, 16'd1999);
  trigger(0, 1'b1, 16'd1998);
  wait_dumps(60000);
  dump_ready_mode = 1;

  // The windows of groups 6 and 7 are the chunk whose first row is filling, so their
  // reads wait for the next bank and then follow its write responses closely. Groups 0
  // to 5 are read earlier, from older rows. Against a memory that holds responses back,
  // a bank reported complete too early gives the older contents of its last rows.
  for (int b = 0; b < 512; b++) begin
    delays[b] = ((b % 64) / 8 < 6) ? 48 : 0;
  end
  load_delays(delays, 1000);
  send(window_packet(16));
  wait_sent();
  for (int round = 0; round < 2; round++) begin
    wait_bank_start();
    if (in_time[3]) begin
      wait_bank_start();
    end
    trigger(longint'(in_time), 1'b0, 16'd1000);
    wait_dumps(20000);
  end
endtask

// E1 OVERWRITE
// The output is held while the ring wraps over the window.
task automatic test_overwrite();
  longint delays [512];
  longint window_row;
  longint ready_row;
  cycle_limit = 150000;
  power_up();
  for (int b = 0; b < 512; b++) begin
    delays[b] = 0;
  end
  load_delays(delays, 1000);
  start_ring(test_base, 6, 64, 48'h800);
  wait_rows(10);
  window_row = ring.first_row + 2;
  dump_ready_mode = 0;
  trigger(window_row * 8 + 3, 1'b0, 16'd1000);
  wait_forwarded(1);
  while (longint'(newest_time >> 3) < window_row + 64 + 6) @(posedge clk);
  ready_row = longint'(newest_time >> 3);
  // Rows below ready_row - 64 were rewritten before any read after group 0 could be issued.
  for (int p = 0; p < 8; p++) begin
    if (monitor[p].open) begin
      monitor[p].current.flag_below_row  = ready_row - 64;
      monitor[p].current.flag_from_group = 1;
      monitor[p].current.allow_flags     = 1'b1;
      monitor[p].current.deliver_to_row  = -1;
    end
    foreach (monitor[p].pending[i]) begin
      monitor[p].pending[i].flag_below_row  = ready_row - 64;
      monitor[p].pending[i].flag_from_group = 1;
      monitor[p].pending[i].allow_flags     = 1'b1;
      monitor[p].pending[i].deliver_to_row  = -1;
    end
  end
  dump_ready_mode = 1;
  wait_dumps(40000);
endtask

// E4 EXTREMES
task automatic test_extremes();
  longint      delays [512];
  logic [27:0] table_values [512];
  longint      stop_row;
  cycle_limit = 150000;
  power_up();

  // DM 65535 with the largest coefficient wraps the start below zero
  for (int b = 0; b < 512; b++) begin
    case (b % 8)
      0: table_values[b] = 28'hFFF_FFFF;
      1: table_values[b] = coef_for_delay(8 * 100 + 5, 65535);
      default: table_values[b] = coef_for_delay(longint'($urandom_range(0, 40)), 65535);
    endcase
  end
  load_coefficients(table_values);
  test_base = 32'hFFFF_0000;
  start_ring(test_base, 6, 32, 48'h400);
  wait_rows(12);
  set_options(1'b0, -1, 0, -1);
  trigger(0, 1'b1, 16'hFFFF);
  wait_dumps(30000);

  // the last beamlet alone lies wholly before the ring, so the status waits for its start time
  for (int b = 0; b < 512; b++) begin
    table_values[b] = (b % 64 == 63) ? coef_for_delay(8 * 100, 65535) : coef_for_delay(longint'(b % 32), 65535);
  end
  load_coefficients(table_values);
  wait_sent();
  trigger(0, 1'b1, 16'hFFFF);
  wait_dumps(30000);
  for (int b = 0; b < 512; b++) begin
    case (b % 8)
      0: table_values[b] = 28'hFFF_FFFF;
      1: table_values[b] = coef_for_delay(8 * 100 + 5, 65535);
      default: table_values[b] = coef_for_delay(longint'($urandom_range(0, 40)), 65535);
    endcase
  end
  load_coefficients(table_values);
  wait_sent();

  // delays of millions of samples, with the trigger time that far ahead, use every
  // bit of the product and still land inside the ring
  for (int b = 0; b < 512; b++) begin
    delays[b] = 200000000 + longint'($urandom_range(0, 60));
  end
  load_delays(delays, 16'hFFF1);
  wait_sent();
  trigger(200000000 - 1, 1'b1, 16'hFFF1);
  wait_dumps(30000);
  for (int b = 0; b < 512; b++) begin
    delays[b] = 3000000 + longint'($urandom_range(0, 60));
  end
  load_delays(delays, 16'h1357);
  wait_sent();
  trigger(3000000 - 1, 1'b1, 16'h1357);
  wait_dumps(30000);

  // DMs and coefficients that reach every bit of the multiplier's carry-save terms, in
  // the partition bench alone for run time. In round k below 4, nibble k of the DM is 7
  // and the coefficient's bits 24:22 are 100, so that the second carry level of that
  // nibble sees a sum bit with neither a carry nor a fourth row at bit 24. The other
  // rounds are random.
  if (!TOP_BENCH) begin
    for (int round = 0; round < 8; round++) begin
      int     dm;
      longint base_delay;
      if (round < 4) begin
        longint coefficient;
        dm = (int'($urandom_range(1, 65535)) & ~(15 << (4 * round))) | (7 << (4 * round));
        coefficient = (longint'($urandom_range(0, 7)) << 25) | (longint'(4) << 22) | longint'($urandom_range(0, (1 << 22) - 1));
        base_delay  = (coefficient * longint'(dm)) >> 16;
      end else begin
        dm         = int'($urandom_range(1, 65535));
        base_delay = longint'($urandom) % ((longint'(dm) << 12) - 100);
      end
      for (int b = 0; b < 512; b++) begin
        delays[b] = base_delay + longint'($urandom_range(0, 60));
      end
      load_delays(delays, dm);
      wait_sent();
      trigger(base_delay - 1, 1'b1, 16'(dm));
      wait_dumps(30000);
    end
  end
  load_coefficients(table_values);
  wait_sent();

  // windows beyond the future bound
  trigger(64 * 8 + 200, 1'b1, 16'hFFFF);
  wait_dumps(30000);

  // input stopped mid-bank while a dump waits for it
  while (in_time[2:0] != 3'd3) @(posedge clk);
  for (int b = 0; b < 512; b++) begin
    delays[b] = 20;
  end
  load_delays(delays, 1000);
  wait_sent();
  trigger(12, 1'b1, 16'd1000);
  wait_forwarded(dumps_forwarded + 1);
  input_on = 1'b0;
  stop_row = longint'(newest_time >> 3);
  for (int p = 0; p < 8; p++) begin
    foreach (monitor[p].pending[i]) begin
      monitor[p].pending[i].allow_flags      = 1'b1;
      monitor[p].pending[i].deliver_to_row   = (stop_row & ~longint'(1)) - 1;
    end
    if (monitor[p].open) begin
      monitor[p].current.allow_flags    = 1'b1;
      monitor[p].current.deliver_to_row = (stop_row & ~longint'(1)) - 1;
    end
  end
  wait_dumps(40000);
  input_on = 1'b1;
  wait_rows(2);
endtask

// E5 CONFIGURATION RACES
task automatic test_config_race();
  longint      delays [512];
  logic [27:0] values [8];
  logic [47:0] epoch;
  cycle_limit = 200000;
  power_up();
  small_delays(delays, 60);
  load_delays(delays, 1000);
  start_ring(test_base, 6, 32, 48'h2000);
  wait_rows(16);

  // unknown opcodes and fields out of range change nothing
  send(unknown_packet(8'h00));
  send(unknown_packet(8'h05));
  send(unknown_packet(8'hFF));
  send(geometry_packet(32'h2000_0000, 5));
  send(geometry_packet(32'h2000_0000, 21));
  send(window_packet(0));
  send(window_packet(12));
  send(window_packet(264));
  wait_sent();
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(30000);

  // window packet one cycle before a trigger
  send_then_trigger(window_packet(48), -2, 16'd1000);
  wait_dumps(30000);

  // coefficient packet one cycle before a trigger
  for (int j = 0; j < 8; j++) begin
    values[j] = coef_for_delay(77 + j, 1000);
  end
  send_then_trigger(coef_packet(5, values), -2, 16'd1000);
  wait_dumps(30000);

  // window and coefficients during a dump
  dump_ready_mode = 2;
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(3);
  wait_cycles(300);
  send(window_packet(24));
  // one packet every 40 cycles, so that they meet every state of the window unit
  for (int k = 0; k < 64; k++) begin
    for (int j = 0; j < 8; j++) begin
      values[j] = coef_for_delay(longint'((33 + 2 * j + 5 * k) % 60), 1000);
    end
    send(coef_packet(k, values));
    wait_cycles(40);
  end
  wait_sent();
  wait_dumps(40000);
  dump_ready_mode = 1;
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(30000);

  // coefficient packets while the start times are computed
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(5);
  wait_cycles(16);
  // A whole table, highest index first, so that packets both lead and trail the scan.
  for (int k = 63; k >= 0; k--) begin
    foreach (values[j]) values[j] = coef_for_delay(longint'((k * 7 + j * 3) % 61), 1000);
    send(coef_packet(k, values));
  end
  wait_sent();
  wait_dumps(30000);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(30000);

  // A lone coefficient packet one to ten slots behind a trigger meets the window unit in
  // each of its states. The dump keeps the old value, and the next dump checks the new one.
  // The indices step down by three, so the parked writes land on scattered beamlets
  // both before and after the scan has started.
  send(window_packet(8));
  wait_sent();
  for (int slot = 1; slot <= 10; slot++) begin
    foreach (values[j]) values[j] = coef_for_delay(longint'((slot * 7 + j * 5) % 50), 1000);
    input_on = 1'b0;
    wait_cycles(12);
    trigger_slot = -1;
    follow_trigger(slot, coef_packet(63 - 3 * slot, values));
    trigger(-1, 1'b1, 16'd1000);
    while (follow_queue.size() > 0) @(posedge clk);
    input_on = 1'b1;
    wait_dumps(30000);
  end
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(30000);

  // epoch during a dump restarts the ring under it
  send(window_packet(64));
  wait_sent();
  dump_ready_mode = 2;
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(dumps_forwarded + 1);
  wait_cycles(400);
  epoch = {in_time[47:4] + 44'd100, 4'd0};
  send(epoch_packet(epoch));
  wait_sent();
  flag_open_dumps_after(epoch_cycle);
  wait_dumps(40000);
  dump_ready_mode = 1;
  wait_rows(12);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(30000);

  // epoch one cycle before a trigger: the windows lie before the new ring
  epoch = {in_time[47:4] + 44'd150, 4'd0};
  send_then_trigger(epoch_packet(epoch), -1, 16'd1000);
  wait_dumps(30000);
  wait_rows(2);
endtask

// RING RESTARTS
// Geometry restarts, then the ring identity cases below.
task automatic test_restart();
  longint delays [512];
  cycle_limit = TOP_BENCH ? 200000 : 500000;
  power_up();
  small_delays(delays, 60);
  load_delays(delays, 1000);
  start_ring(test_base, 6, 64, 48'h3000);
  wait_rows(12);

  // geometry one cycle before a trigger: the dump latches the geometry in force
  wait_bank_start();
  geometry_restart_cycle = -1;
  send_then_trigger(geometry_packet(32'h5A5A_5A40, 9), -1, 16'd1000);
  while (geometry_restart_cycle < 0) @(posedge clk);
  flag_open_dumps_after(geometry_restart_cycle);
  wait_dumps(60000);

  // the new ring delivers
  wait_rows(12);
  send(window_packet(32));
  wait_sent();
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(30000);

  // geometry during a dump
  send(window_packet(64));
  wait_sent();
  geometry_restart_cycle = -1;
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(3);
  wait_cycles(1500);
  send(geometry_packet(32'hA5A5_A580, 6));
  wait_sent();
  while (geometry_restart_cycle < 0) @(posedge clk);
  flag_open_dumps_after(geometry_restart_cycle);
  wait_dumps(60000);
  wait_rows(12);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(60000);

  ring_cases();
endtask

// CORE RESET
// The first cycle after each core reset carries a beat and offers a trigger.
task automatic reset_core_then_offer(logic [15:0] dm);
  core_reset_pulse(1'b1, dm);
endtask

task automatic test_core_reset();
  longint delays [512];
  cycle_limit = 150000;
  power_up_core_extra = 40;
  power_up();
  small_delays(delays, 40);
  load_delays(delays, 1000);
  start_ring(test_base, 6, 256, 48'h4000);
  wait_rows(8);
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(1);
  wait_cycles(1000 + int'($urandom_range(0, 500)));
  reset_core_then_offer(16'd77);
  wait_dumps(5000);

  // The geometry from before the reset no longer counts, so an epoch alone starts no ring.
  send(epoch_packet({in_time[47:4] + 44'd2, 4'd0}));
  wait_sent();
  wait_rows(1);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(5000);

  // ring again, then a checked dump
  restart_after_core_reset(64, delays, 1000);
  wait_rows(8);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(40000);

  // Reset in mid-traffic without a dump, one geometry restart later. The clear zeroes
  // the ring counts of both sides, and a window just ahead of the new ring's first bank
  // must wait for it rather than come back flagged (design review N6).
  send(geometry_packet(test_base, 6));
  wait_sent();
  wait_bank_start();
  wait_bank_start();
  wait_cycles(int'($urandom_range(100, 600)));
  $display("%0d ring restarts before the core reset", ring.restarts);
  reset_core_then_offer(16'd78);
  wait_dumps(5000);
  restart_after_core_reset(32, delays, 1000);
  trigger(8 * 4 + 24, 1'b1, 16'd1000);
  wait_dumps(40000);
endtask

// MEMORY RESET
task automatic test_mem_reset();
  longint delays [512];
  cycle_limit = 300000;
  power_up_memory_extra = 40;
  power_up();
  small_delays(delays, 40);
  load_delays(delays, 1000);
  start_ring(test_base, 6, 64, 48'h5000);
  wait_rows(8);

  // during a dump
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(1);
  wait_cycles(1500 + int'($urandom_range(0, 300)));
  mem_reset_pulse();
  wait_dumps(40000);
  wait_rows(3);
  memory_recovered();

  // During a dump held at the output: the ring restarts only after that dump has ended.
  // Even starts in every lane make every other beat one that needs no read, and the
  // partition output stops right behind the first beat that reads, so the flush begins
  // with such a beat.
  for (int b = 0; b < 512; b++) begin
    delays[b] = 2 * longint'($urandom_range(0, 20));
  end
  load_delays(delays, 1000);
  wait_sent();
  trigger(longint'({newest_time[47:1], 1'b0}) - 8, 1'b0, 16'd1000);
  wait_forwarded(2);
  dump_ready_mode = 0;
  wait_cycles(600);
  mem_reset_pulse();
  wait_rows(3);
  dump_ready_mode = 1;
  wait_dumps(40000);
  memory_recovered();
  wait_rows(5);
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'(8 * (b % 10));
  end
  load_delays(delays, 1000);
  send(window_packet(64));
  wait_sent();
  set_options(1'b1, -1, 0, -1);
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(3);
  // Each partition restarts its ring after its own held dump has ended.
  for (int p = 0; p < 8; p++) begin
    foreach (monitor[p].pending[i]) begin
      monitor[p].pending[i].flag_below_row = dump_end_row[p];
    end
  end
  wait_dumps(40000);
  // In mid-traffic, then a window across the reset. A trigger offered in the first core
  // cycle after the release is taken once the clear has ended, while the ring waits for
  // its restart, so its dump is the header alone.
  wait_rows(4);
  wait_cycles(int'($urandom_range(0, 600)));
  offer_after_mem_reset = 1'b1;
  offer_dm              = 16'd3;
  option_expect_stopped = 1'b1;
  mem_reset_pulse();
  wait_rows(3);
  memory_recovered();
  wait_rows(6);
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'(8 * (b % 12));
  end
  load_delays(delays, 1000);
  send(window_packet(64));
  wait_sent();
  set_options(1'b1, -1, 0, -1);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(40000);

  // rows after the recovery are delivered without flags
  set_options(1'b0, -1, 0, -1);
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'($urandom_range(0, 20));
  end
  load_delays(delays, 1000);
  wait_sent();
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(40000);

  // Reset at a bank start after eight geometry restarts, so that the ring restarts at
  // the next boundary after the clear, which zeroes the ring counts of both sides. A
  // window just ahead of the restart must wait for the new ring's first bank rather than
  // come back flagged (design review N6). Each geometry packet restarts the ring at the
  // end of its bank.
  wait_bank_start();
  while (ring.restarts < 8) begin
    send(geometry_packet(test_base, 6));
    wait_sent();
    wait_bank_start();
  end
  $display("%0d ring restarts before the memory reset", ring.restarts);
  mem_reset_pulse();
  wait_bank_start();
  memory_recovered();
  trigger(8 * 4 + 24, 1'b1, 16'd1000);
  wait_dumps(40000);

  // Reset while a lane waits on a slot whose full and free toggles are both at one. The
  // clear after a memory reset sets every toggle to zero. With aligned windows of 16
  // every lane then needs one chunk per group, and group g uses half g mod 2, so the
  // reads of group 2 go to the slots that group 0 left at one. Read addresses stop
  // after the first 7 of them, so that the realigner finishes group 1, reads lanes 0
  // to 6 of the next beat, and waits on lane 7 when the reset comes. The old contents
  // of that slot must not leave unflagged.
  mem_reset_pulse();
  wait_rows(3);
  memory_recovered();
  wait_rows(8);
  for (int b = 0; b < 512; b++) begin
    delays[b] = 32;
  end
  load_delays(delays, 1000);
  send(window_packet(16));
  wait_sent();
  set_options(1'b0, -1, 0, -1);
  begin
    logic [31:0] reads_before;
    reads_before = reads_accepted[0];
    trigger(longint'({newest_time[47:4], 4'd0}) - 16, 1'b0, 16'd1000);
    while (reads_accepted[0] - reads_before < 32'd23) @(posedge mem_clk);
  end
  memory_read_stall = 1'b1;
  repeat (300) @(posedge mem_clk);
  mem_reset_pulse();
  memory_read_stall = 1'b0;
  wait_dumps(40000);
  wait_rows(3);
  memory_recovered();
  wait_rows(8);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(40000);

  // triggers that wait in the clear of a memory reset
  waiting_cases();
endtask

// BOTH RESETS
task automatic test_both_resets();
  longint delays [512];
  cycle_limit = 150000;
  power_up();
  small_delays(delays, 40);
  load_delays(delays, 1000);
  start_ring(test_base, 6, 128, 48'h6000);
  wait_rows(8);
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(1);
  wait_cycles(1200 + int'($urandom_range(0, 300)));
  offer_after_reset  = 1'b1;
  offer_dm           = 16'd79;
  mem_reset_request  = RESET_LENGTH;
  core_reset_request = RESET_LENGTH;
  wait_core_reset_done();
  wait_mem_reset_done();
  wait_dumps(5000);
  restart_after_core_reset(64, delays, 1000);
  wait_rows(6);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(40000);
endtask

// RESET SWEEP
// Each reset starts one cycle later after the end of a bank than the one before, which
// moves it across the crossing of that bank's descriptor and first write.
task automatic test_reset_sweep();
  longint delays [512];
  cycle_limit = TOP_BENCH ? 300000 : 3000000;
  power_up();
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'(b % 8);
  end
  load_delays(delays, 1000);
  start_ring(test_base, 6, 8, 48'h7000);
  wait_rows(3);
  for (int offset = 0; offset < 8; offset++) begin
    offer_after_reset = 1'b1;
    offer_dm          = 16'd1;
    sweep_core_offset = 6 + offset;
    wait_bank_start();
    wait_core_reset_done();
    wait_dumps(5000);
    restart_after_core_reset(8, delays, 1000);
    wait_rows(2);
    trigger(-1, 1'b1, 16'd1000);
    wait_dumps(20000);
  end
  for (int offset = 0; offset < 8; offset++) begin
    sweep_mem_offset = 6 + offset;
    wait_bank_start();
    wait_mem_reset_done();
    memory_recovered();
    wait_rows(3);
    trigger(-1, 1'b1, 16'd1000);
    wait_dumps(20000);
  end
  for (int offset = 0; offset < 8; offset++) begin
    offer_after_reset = 1'b1;
    offer_dm          = 16'd2;
    sweep_core_offset = 6 + offset;
    sweep_mem_offset  = 6 + offset;
    wait_bank_start();
    wait_core_reset_done();
    wait_mem_reset_done();
    wait_dumps(5000);
    restart_after_core_reset(8, delays, 1000);
    wait_rows(2);
    trigger(-1, 1'b1, 16'd1000);
    wait_dumps(20000);
  end
  // The top bench takes five points of the trigger sweep, from 6 cycles before the
  // trigger handshake to 8 after it, to stay within its run time.
  if (!TOP_BENCH) begin
    crossing_sweep(delays);
    handshake_sweep(delays);
    trigger_race_sweep(-12, 23, 1);
  end else begin
    trigger_race_sweep(-4, 8, 3);
  end
endtask

// CROSSING SWEEP
// Resets at each cycle around the crossings of a dump and of the clear handshake, in the
// partition bench alone, since every crossing is inside the partition. The dumps start
// at a bank start and read rows already in memory, so every dump keeps the same timing.
task automatic sweep_dump(int offset, bit core, bit memory);
  wait_bank_start();
  sweep_trigger_offset = offset;
  sweep_core           = core;
  sweep_memory         = memory;
  trigger(-24, 1'b1, 16'd1000);
  wait_forwarded(dumps_forwarded + 1);
endtask

// The ring runs again after the reset and a dump checks it, which also leaves the rows
// that the next sweep dump reads.
task automatic sweep_recover(bit core, longint delays [512]);
  wait_core_reset_done();
  wait_mem_reset_done();
  wait_dumps(20000);
  if (core) begin
    restart_after_core_reset(8, delays, 1000);
    wait_rows(2);
  end else begin
    wait_rows(3);
    memory_recovered();
  end
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(20000);
endtask

// In this dump the start toggle moves 80 cycles after the trigger, the first full toggle
// 3 cycles after the first read burst is returned, the first free toggle 103 cycles after
// that, and the done toggle 4 cycles after the last burst (seen with a probe of the RTL).
// Each reset starts from one cycle before the toggle to three after it.
task automatic crossing_sweep(longint delays [512]);
  longint toggles [4];
  string  names [4];
  offer_after_reset = 1'b0;
  wait_rows(5);
  sweep_dump(-1, 1'b0, 1'b0);
  wait_dumps(20000);
  toggles[0] = 80;
  toggles[1] = first_return_cycle - accept_cycle + 3;
  toggles[2] = first_return_cycle - accept_cycle + 103;
  toggles[3] = last_return_cycle - accept_cycle + 4;
  names      = '{"start", "full", "free", "done"};
  $display("crossing sweep: first read %0d, first return %0d, last return %0d, dump end %0d cycles after the trigger",
           first_read_cycle - accept_cycle, first_return_cycle - accept_cycle, last_return_cycle - accept_cycle,
           monitor[FIRST_PARTITION].last_beat_cycle - accept_cycle);
  for (int t = 0; t < 4; t++) begin
    for (longint offset = toggles[t] - 1; offset <= toggles[t] + 3; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        sweep_dump(int'(offset), kind != 1, kind != 0);
        sweep_recover(kind != 1, delays);
      end
    end
    $display("crossing sweep: %s toggle swept by core cycle %0d", names[t], core_cycle);
  end
endtask

// HANDSHAKE SWEEP
// A first reset, and a second one at each cycle from two before the first's release
// until part_ready has risen again: a memory reset after a core reset, a core reset
// after a memory reset, and a memory reset after a memory reset. Each pair must end
// with part_ready high, and the ring is checked once after each kind of pair.
task automatic handshake_sweep(longint delays [512]);
  offer_after_reset = 1'b0;
  for (int order = 0; order < 3; order++) begin
    bit     first_core;
    bit     second_core;
    longint release_offset;
    longint ready_after;
    longint start;
    first_core  = order == 0;
    second_core = order == 1;

    // first reset alone
    start = core_cycle + 2;
    if (first_core) begin
      core_reset_at_cycle = start;
    end else begin
      mem_reset_at_cycle = start;
    end
    wait_core_reset_done();
    wait_mem_reset_done();
    release_offset = (first_core ? core_release_cycle : mem_release_cycle) - start;
    while (input_ready()) @(posedge clk);
    wait_ready(5000);
    ready_after = core_cycle - (first_core ? core_release_cycle : mem_release_cycle);
    $display("handshake sweep %0d: release %0d cycles after the start, ready %0d after the release",
             order, release_offset, ready_after);

    // second reset at each cycle
    for (longint offset = -2; offset <= ready_after + 1; offset++) begin
      start = core_cycle + 2;
      if (first_core) begin
        core_reset_at_cycle = start;
      end else begin
        mem_reset_at_cycle = start;
      end
      if (second_core) begin
        core_reset_at_cycle = start + release_offset + offset;
      end else if (first_core) begin
        mem_reset_at_cycle = start + release_offset + offset;
      end else begin
        wait_mem_reset_done();
        mem_reset_at_cycle = start + release_offset + offset;
      end
      wait_core_reset_done();
      wait_mem_reset_done();
      while (input_ready()) @(posedge clk);
      wait_ready(5000);
    end
    sweep_recover(first_core || second_core, delays);
  end
endtask

// TRIGGER AND MEMORY RESET
// A memory reset from some cycles before to some cycles after a trigger is taken, so that
// its clear starts while the trigger travels to the window unit. Every trigger must be
// answered, with the header alone or with flagged beats.
task automatic trigger_race_sweep(int first, int last, int step);
  option_may_be_stopped = 1'b1;
  wait_rows(5);
  for (int offset = first; offset <= last; offset += step) begin
    longint start;
    wait_bank_start();
    start = core_cycle;
    if (offset < 0) begin
      mem_reset_at_cycle = core_cycle + 16 + longint'(offset);
      wait_cycles(16);
      trigger(-24, 1'b1, 16'd1000);
    end else begin
      sweep_trigger_offset = offset;
      sweep_core           = 1'b0;
      sweep_memory         = 1'b1;
      trigger(-24, 1'b1, 16'd1000);
    end
    wait_forwarded(dumps_forwarded + 1);
    wait_mem_reset_done();
    $display("memory reset at %0d, trigger forwarded at %0d", mem_reset_cycle - start, accept_cycle - start);
    wait_dumps(20000);
    wait_rows(3);
    memory_recovered();
  end
  option_may_be_stopped = 1'b0;
endtask

// Not a sign-off run. The whole sweep, one cycle apart, in either bench.
task automatic test_trigger_race();
  longint delays [512];
  cycle_limit = 400000;
  power_up();
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'(b % 8);
  end
  load_delays(delays, 1000);
  start_ring(test_base, 6, 8, 48'h7000);
  trigger_race_sweep(-12, 23, 1);
endtask

// SCAN ENABLE RAISED
// Not a sign-off run. It raises scan_en for one cycle in mid-traffic, which the
// scan_enable_low check must report.
task automatic test_scan_enable_raised();
  cycle_limit = 20000;
  power_up();
  start_ring(test_base, 6, 64, 48'h8000);
  wait_rows(2);
  scan_en <= 1'b1;
  @(posedge clk);
  scan_en <= 1'b0;
  wait_rows(1);
endtask

// B2 DEADLINE
// The output is released a little earlier before each bank boundary, so that reads
// crowd the channel just as a bank becomes full.
task automatic test_deadline();
  longint delays [512];
  cycle_limit = 150000;
  for (int b = 0; b < 512; b++) begin
    delays[b] = longint'(8 * 18) + longint'($urandom_range(0, 23));
  end
  power_up_recorded();
  load_delays(delays, 1000);
  latency_watch = 1'b1;
  start_ring(test_base, 6, 128, 48'h8000);
  wait_rows(22);
  dump_ready_mode = 0;
  trigger(0, 1'b1, 16'd1000);
  wait_forwarded(1);
  for (int phase = 0; phase < 16; phase++) begin
    wait_bank_start();
    dump_ready_mode = 0;
    wait_cycles(683 - 40 * phase - 20);
    dump_ready_mode = 1;
  end
  dump_ready_mode = 1;
  wait_dumps(60000);
  $display("deadline: worst bank to memory %0d core cycles over %0d banks", bank_latency_max, banks_measured);
  if (banks_measured < 16) begin
    fail($sformatf("only %0d banks measured", banks_measured));
  end
endtask

// ERROR RESPONSES AND CHANNEL STALLS
function automatic longint flagged_count();
  longint total;
  total = 0;
  for (int p = FIRST_PARTITION; p <= LAST_PARTITION; p++) begin
    total += monitor[p].total_flagged;
  end
  return total;
endfunction

// An error response flags its chunk, and a stalled channel drops a bank and restarts the ring.
task automatic test_errors();
  longint delays [512];
  longint error_row;
  longint stall_row;
  longint flagged_before;
  int     partitions;
  cycle_limit = 150000;
  partitions  = LAST_PARTITION - FIRST_PARTITION + 1;
  power_up();
  for (int b = 0; b < 512; b++) begin
    delays[b] = 16;
  end
  load_delays(delays, 1000);
  start_ring(test_base, 6, 32, 48'h9000);
  wait_rows(8);

  // error response on one chunk of beamlet 9
  error_row = (longint'(newest_time >> 3) - 4) & ~longint'(1);
  error_address = test_base + 32'((9 * 64 + (error_row % 64)) * 64);
  error_enable  = 1'b1;
  set_options(1'b1, -1, 0, longint'(1) << 46);
  trigger(error_row * 8 + 16, 1'b0, 16'd1000);
  wait_dumps(20000);
  error_enable = 1'b0;
  if (flagged_count() != 16 * partitions) begin
    fail($sformatf("error response flagged %0d samples, expected the 16 of one chunk in each of %0d partitions",
                   flagged_count(), partitions));
  end

  // stalled channel: a bank fills while the other cannot drain
  stall_row = longint'(in_time >> 3);
  memory_stall = 1'b1;
  wait_rows(3);
  memory_stall = 1'b0;
  ring.first_row_known   = 1'b0;
  ring.first_row         = stall_row;
  ring.invalid_below_row = -1;
  ring.deliver_from_row  = stall_row + 4;
  wait_rows(5);
  flagged_before = flagged_count();
  set_options(1'b1, -1, 0, longint'(1) << 46);
  trigger(stall_row * 8 + 16, 1'b0, 16'd1000);
  wait_dumps(20000);
  if (flagged_count() == flagged_before) begin
    fail("no sample flagged in a window across a dropped bank");
  end

  // the ring runs again
  set_options(1'b0, -1, 0, -1);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(20000);

  // gaps on every channel during a dump: AR and W held back, R beats paused
  send(window_packet(64));
  wait_sent();
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(4);
  repeat (3000) begin
    @(posedge mem_clk);
    memory_stall <= ($urandom_range(0, 3) == 0);
  end
  @(posedge mem_clk);
  memory_stall <= 1'b0;
  wait_dumps(20000);

  // A short stall from the end of a bank fills the write FIFO before the first row has
  // left it, so the drain waits on a full FIFO without dropping the bank.
  wait_bank_start();
  stall_row = longint'(in_time >> 3) - 1;
  repeat (150) begin
    @(posedge mem_clk);
    memory_stall <= 1'b1;
  end
  @(posedge mem_clk);
  memory_stall <= 1'b0;
  wait_rows(9);
  trigger(stall_row * 8 + 16, 1'b0, 16'd1000);
  wait_dumps(20000);

  // A stall longer than the wait bound holds back a chunk that is ready. That is no wait,
  // so the next chunk row, not written until the input resumes, is still waited for.
  wait_bank_start();
  input_on = 1'b0;
  wait_cycles(800);
  set_options(1'b0, -1, 0, -1);
  trigger(-7, 1'b1, 16'd1000);
  wait_forwarded(dumps_forwarded + 1);
  repeat (4400) begin
    @(posedge mem_clk);
    memory_stall <= 1'b1;
  end
  @(posedge mem_clk);
  memory_stall <= 1'b0;
  input_on = 1'b1;
  wait_dumps(20000);
endtask

// RING IDENTITY
// Epochs, dropped banks and geometry restarts can start rings that never reach memory,
// so a dump must never take an older ring's progress for its own. These cases count their
// epochs in the sample values, so that a row of an older ring that stored the same
// sample times fails the value check.

// A case runs when +only= names it in a list separated by commas, or when +only= is not
// given. Steps without a name always run.
function automatic bit case_selected(string name);
  string only;
  int    first;
  if (!$value$plusargs("only=%s", only)) begin
    return 1'b1;
  end
  first = 0;
  for (int i = 0; i <= only.len(); i++) begin
    if (i == only.len() || only.substr(i, i) == ",") begin
      if (only.substr(first, i - 1) == name) begin
        return 1'b1;
      end
      first = i + 1;
    end
  end
  return 1'b0;
endfunction

// A new ring at an epoch, in the geometry in force.
task automatic new_ring(int length, logic [47:0] epoch);
  send(window_packet(length));
  send(epoch_packet(epoch));
  wait_sent();
endtask

task automatic send_then_trigger_forwarded(logic [511:0] packet, longint offset, logic [15:0] dm);
  int forwarded;
  forwarded = dumps_forwarded;
  send_then_trigger(packet, offset, dm);
  wait_forwarded(forwarded + 1);
endtask

// Wait until the input has sent a given number of whole time steps since now.
task automatic wait_steps(int steps);
  logic [47:0] first;
  first = in_time;
  while (in_time - first < 48'(steps)) @(posedge clk);
endtask

// Epochs 1 to most_steps time steps apart, fewer than a bank, so that no bank reaches
// memory between them. A step may run one longer, when its first beat goes out before
// the epoch. The times are far from any ring.
task automatic epochs_in_a_row(int count, int most_steps);
  for (int k = 0; k < count; k++) begin
    wait_steps(int'($urandom_range(1, most_steps)));
    send(epoch_packet({in_time[47:12] + 36'(k + 1) * 36'h1000, 12'd0}));
    wait_sent();
  end
endtask

// Every open or waiting dump flags what it sends from the epoch that replaced its ring on.
task automatic flag_from_next_epoch();
  longint sent;
  sent = epochs_sent;
  while (epochs_sent == sent) @(posedge clk);
  flag_open_dumps_after(epoch_cycle);
endtask

// The memory controller takes no address or data and gives no response for a number of
// bank times, which AXI allows. Each bank that fills meanwhile is dropped.
task automatic silence_memory(int banks);
  memory_stall          = 1'b1;
  memory_response_stall = 1'b1;
  repeat (banks) wait_bank_start();
  memory_stall          = 1'b0;
  memory_response_stall = 1'b0;
endtask

// Delays of 0 to 15 samples, so that a trigger 16 samples after a row start reads
// unaligned windows from that row on.
task automatic identity_delays();
  longint delays [512];
  small_delays(delays, 15);
  load_delays(delays, 1000);
  wait_sent();
endtask

// Windows from the first rows of a ring that an epoch starts now. Epochs between the
// ring in memory and this one reach no memory.
task automatic trigger_after_epochs(int epochs, logic [47:0] last_epoch);
  epochs_in_a_row(epochs - 1, 5);
  wait_steps(int'($urandom_range(1, 5)));
  set_options(1'b0, -1, 0, -1);
  send_then_trigger_forwarded(epoch_packet(last_epoch), 17, 16'd1000);
  $display("ring identity: %0d epochs, trigger %h, windows from row %0d", epochs, last_trigger_data[63:16],
           longint'(last_epoch >> 3));
endtask

task automatic ring_alias_cases();
  logic [47:0] first_epoch;
  first_epoch = 48'h10_0000;
  new_ring(32, first_epoch);

  // Sixteen epochs, the last to times that the first ring stored. The rows are
  // waited for and come from the new ring, not from the first.
  wait_rows(40);
  if (case_selected("alias")) begin
    trigger_after_epochs(16, first_epoch + 48'd160);
    wait_dumps(20000);
  end

  // Nine epochs and fifteen between the ring in memory and the trigger's ring. The
  // rows are waited for.
  if (case_selected("nine_epochs")) begin
    wait_rows(6);
    trigger_after_epochs(9, {in_time[47:3] + 45'd4000, 3'd0});
    wait_dumps(20000);
  end
  if (case_selected("fifteen_epochs")) begin
    wait_rows(6);
    trigger_after_epochs(15, {in_time[47:3] + 45'd9000, 3'd0});
    wait_dumps(20000);
  end

  // A silent memory for 13 bank times drops the 13 banks that end meanwhile, each a
  // ring restart. The trigger comes right after, and its rows are written once the
  // memory answers again. The bank held in the drain reaches memory 13 bank times late,
  // outside the write check's usual window of recent banks.
  if (case_selected("silence")) begin
    wait_rows(30);
    wait_bank_start();
    recent_row_limit = 24;
    silence_memory(13);
    ring.restart(longint'(in_time >> 3));
    set_options(1'b0, -1, 0, -1);
    // windows from the row now filling
    trigger(17, 1'b1, 16'd1000);
    wait_dumps(20000);
    wait_rows(4);
    recent_row_limit = 6;
  end

  // the ring still delivers
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(20000);
endtask

task automatic ring_replaced_cases();
  logic [47:0] far_epoch;
  int          rounds_extra [2] = '{8, 15};
  new_ring(256, 48'h20_0000);

  // A dump of 256 samples, replaced a few hundred cycles after its header by 16
  // epochs, the last 2^40 samples before the dump's rows. Banks keep reaching memory,
  // so only the replacement can end the dump.
  if (case_selected("replaced")) begin
    wait_rows(40);
    trigger(-270, 1'b1, 16'd1000);
    wait_forwarded(dumps_forwarded + 1);
    while (!monitor[FIRST_PARTITION].open) @(posedge clk);
    wait_cycles(300);
    // At the top a second trigger waits in the holding register until the dump ends,
    // and takes the window packet sent meanwhile. By then its windows lie far beyond
    // the last ring and come back as zeros.
    if (TOP_BENCH) begin
      trigger(0, 1'b1, 16'd1000);
      send(window_packet(32));
      wait_sent();
    end
    far_epoch = {last_trigger_data[63:19] - 45'(longint'(1) << 37), 3'd0};
    fork
      flag_from_next_epoch();
    join_none
    epochs_in_a_row(15, 5);
    wait_steps(int'($urandom_range(1, 5)));
    send(epoch_packet(far_epoch));
    wait_sent();
    wait_dumps(TOP_BENCH ? 30000 : 20000);
  end

  // An epoch and at once a trigger into the new ring's first rows, then 8 or 15 more
  // epochs 1 to 3 time steps apart, the last 2^40 samples before the dump's rows. The
  // dump waits for the new ring, so the first epoch after the trigger ends it. The top
  // bench leaves this case to the partition bench, to stay within its run time.
  if (case_selected("replaced_early") && !TOP_BENCH) begin
    foreach (rounds_extra[i]) begin
      wait_rows(4);
      send(window_packet(64));
      set_options(1'b0, -1, 0, -1);
      send_then_trigger_forwarded(epoch_packet({in_time[47:3] + 45'd5000, 3'd0}), 17, 16'd1000);
      far_epoch = {last_trigger_data[63:19] - 45'(longint'(1) << 37), 3'd0};
      fork
        flag_from_next_epoch();
      join_none
      epochs_in_a_row(rounds_extra[i] - 1, 3);
      wait_steps(int'($urandom_range(1, 3)));
      send(epoch_packet(far_epoch));
      wait_sent();
      wait_dumps(20000);
    end
  end

  // the last ring delivers
  send(window_packet(32));
  wait_sent();
  wait_rows(8);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(20000);
endtask

// An epoch that moves time back, by 100 rows, by 20 rows to times that the old ring
// stored, and by 2^24 + 3 rows, and a few cycles later a trigger into the new ring's
// rows from the third on. The old ring's issued rows lie above them, more than a ring
// span in the first and last case, and must not count as their overwrite.
task automatic epoch_back_cases();
  logic [47:0] epoch;
  longint      back_rows [3] = '{100, 20, (longint'(1) << 24) + 3};
  new_ring(32, 48'h4000_0000);
  foreach (back_rows[i]) begin
    wait_rows(30);
    epoch = {in_time[47:3] - 45'(back_rows[i]), 3'd0};
    set_options(1'b0, -1, 0, -1);
    send_then_trigger_forwarded(epoch_packet(epoch), 8 * 2 + 16, 16'd1000);
    $display("epoch back by %0d rows to %h, trigger %h, %0d cycles after the epoch", back_rows[i], epoch,
             last_trigger_data[63:16], accept_cycle - epoch_cycle);
    wait_dumps(20000);
  end
endtask

// A trigger into the first bank of a new ring, and then no bank for longer than the
// wait bound, because the input stops. The ring's first row is odd, so the first bank
// completes the chunk that the windows need, and that completion alone must let it be
// read. Windows of 8 with zero delays lie wholly in that row.
task automatic first_bank_case();
  longint      delays [512];
  logic [47:0] epoch;
  foreach (delays[b]) delays[b] = 0;
  load_delays(delays, 1000);
  epoch = {in_time[47:4] + 44'd200, 4'd8};
  new_ring(8, epoch);
  wait_rows(1);
  input_on = 1'b0;
  set_options(1'b0, -1, 0, -1);
  trigger(longint'(epoch), 1'b0, 16'd1000);
  $display("first bank: ring from row %0d, input stopped at time %h", longint'(epoch >> 3), newest_time);
  wait_dumps(20000);
  input_on = 1'b1;
endtask

// The partition bench alone takes the cases that the top would not finish within its
// run time.
task automatic ring_cases();
  mark_epochs = 1'b1;
  identity_delays();
  if (!TOP_BENCH) begin
    ring_alias_cases();
  end
  ring_replaced_cases();
  if (!TOP_BENCH && case_selected("epoch_back")) begin
    epoch_back_cases();
  end
  if (case_selected("first_bank")) begin
    first_bank_case();
  end
endtask

// WAITING TRIGGER
// A trigger that reaches the window unit during a clear waits there for its end, and
// keeps the window length and the coefficients in force at its arrival. The packets
// that follow it change later dumps only.

// Coefficients of local beamlet 9, for a delay of the given number of samples.
function automatic logic [511:0] beamlet_delay_packet(longint delay);
  logic [27:0] values [8];
  foreach (values[j]) values[j] = coef_for_delay(delay, 1000);
  return coef_packet(9, values);
endfunction

// At the partition port. The trigger comes 7 cycles after part_ready falls for a
// memory reset, while the ring is stopped, and a window and a coefficient packet follow
// it before the clear ends. The dump is the header alone, with L latched at arrival.
task automatic waiting_in_clear();
  longint clear_cycle;
  mem_reset_request = RESET_LENGTH;
  while (input_ready()) @(posedge clk);
  clear_cycle           = core_cycle;
  option_expect_stopped = 1'b1;
  timed_trigger_data    = {newest_time - 48'd40, 16'd1000};
  timed_trigger_cycle   = clear_cycle + 7;
  trigger_slot          = -1;
  follow_trigger(8, window_packet(8));
  follow_trigger(9, beamlet_delay_packet(20));
  while (follow_queue.size() > 0) @(posedge clk);
  if (input_ready()) begin
    fail("part_ready rose before the window packet, so the trigger did not wait in the clear");
  end
  wait_mem_reset_done();
  wait_dumps(5000);
  wait_rows(6);
  memory_recovered();
endtask

// At the partition port. Triggers at each cycle around the fall of part_ready for a
// memory reset, so that one reaches the window unit just as the clear starts with the
// ring still running. That one waits for the clear with a dump of flagged samples to
// come, and the packets behind it must not change its L or its start times. A
// coefficient for a delay beyond the ring would show in the header's status.
task automatic waiting_at_clear_start();
  longint      start;
  longint      fall;
  logic [27:0] kept [8];
  foreach (kept[j]) kept[j] = ring.coef[64 * j + 9];

  // delay from the reset to the fall of part_ready
  start              = core_cycle + 4;
  mem_reset_at_cycle = start;
  while (input_ready()) @(posedge clk);
  fall = core_cycle - start;
  wait_mem_reset_done();
  wait_rows(6);
  memory_recovered();

  for (longint offset = fall - 3; offset <= fall + 2; offset++) begin
    int forwarded;
    forwarded             = dumps_forwarded;
    start                 = core_cycle + 4;
    mem_reset_at_cycle    = start;
    timed_trigger_data    = {newest_time - 48'd8, 16'd1000};
    timed_trigger_cycle   = start + offset - 2;
    trigger_slot          = -1;
    option_may_be_stopped = 1'b1;
    follow_trigger(2, window_packet(8));
    follow_trigger(3, beamlet_delay_packet(2000));
    wait_forwarded(forwarded + 1);
    option_may_be_stopped = 1'b0;
    if (monitor[FIRST_PARTITION].pending.size() > 0) begin
      monitor[FIRST_PARTITION].pending[0].status_known = 1'b1;
      monitor[FIRST_PARTITION].pending[0].status       = '0;
    end
    flag_open_dumps_after(core_cycle);
    wait_mem_reset_done();
    wait_dumps(20000);
    send(window_packet(16));
    send(coef_packet(9, kept));
    wait_sent();
    wait_rows(6);
    memory_recovered();
  end
endtask

// At the partition port. The trigger comes in the cycle after the previous dump_last,
// the earliest that the port allows, and a window and a coefficient packet in the two
// cycles after it. The packets are queued once the first trigger's slot has passed,
// since their offsets count from the newest slot.
task automatic waiting_behind_dump(int length);
  int forwarded;
  forwarded = dumps_forwarded;
  trigger(-1, 1'b1, 16'd1000);
  wait_forwarded(forwarded + 1);
  wait_cycles(4);
  timed_trigger_data = {newest_time - 48'd8, 16'd1000};
  trigger_after_last = 1'b1;
  follow_trigger(1, window_packet(length));
  follow_trigger(2, beamlet_delay_packet(longint'(length)));
  wait_dumps(30000);
  if (dumps_forwarded != forwarded + 2) begin
    fail("no trigger in the cycle after dump_last");
  end
endtask

// At the top. The memory reset falls 1 to 4 cycles after the trigger handshake and a
// window packet follows the trigger's slot by 1 to 8 cycles, so the trigger reaches
// the partitions around the start of their clear. The beamformer pauses around the
// trigger, so that its slot is the seventh cycle after the handshake.
task automatic waiting_at_top();
  int slots [2] = '{1, 8};
  for (int reset_offset = 1; reset_offset <= 4; reset_offset++) begin
    foreach (slots[i]) begin
      int forwarded;
      forwarded             = dumps_forwarded;
      input_on              = 1'b0;
      wait_cycles(12);
      trigger_slot          = -1;
      option_may_be_stopped = 1'b1;
      sweep_trigger_offset  = reset_offset;
      sweep_core            = 1'b0;
      sweep_memory          = 1'b1;
      follow_trigger(slots[i], window_packet(8));
      trigger(-8, 1'b1, 16'd1000);
      wait_forwarded(forwarded + 1);
      while (follow_queue.size() > 0) @(posedge clk);
      input_on = 1'b1;
      wait_mem_reset_done();
      wait_dumps(20000);
      option_may_be_stopped = 1'b0;
      send(window_packet(16));
      wait_sent();
      wait_rows(3);
      memory_recovered();
    end
  end
endtask

task automatic waiting_cases();
  identity_delays();
  send(window_packet(16));
  wait_sent();
  if (!TOP_BENCH) begin
    if (case_selected("waiting_in_clear")) begin
      waiting_in_clear();
      trigger(-1, 1'b1, 16'd1000);
      wait_dumps(20000);
      send(window_packet(16));
      wait_sent();
    end
    if (case_selected("waiting_at_clear_start")) begin
      waiting_at_clear_start();
    end
    if (case_selected("waiting_behind_dump")) begin
      waiting_behind_dump(24);
      waiting_behind_dump(8);
    end
  end else begin
    waiting_at_top();
  end

  // the ring delivers with the settings sent last
  wait_rows(4);
  trigger(-1, 1'b1, 16'd1000);
  wait_dumps(20000);
endtask

// SCENARIO FROM A FILE
// Used with the reference model; the same file drives both.
task automatic test_case();
  string  path;
  int     file;
  string  line;
  string  command;
  longint a;
  longint b;
  longint v [8];
  cycle_limit = 400000;
  if (!$value$plusargs("case=%s", path)) begin
    fail("+case=FILE missing");
    return;
  end
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  power_up();
  while ($fgets(line, file) != 0) begin
    if (line.len() < 2 || line.substr(0, 0) == "#") begin
      continue;
    end
    void'($sscanf(line, "%s", command));
    case (command)
      "geometry": begin
        void'($sscanf(line, "%s %h %d", command, a, b));
        send(geometry_packet(32'(a), int'(b)));
        wait_sent();
      end
      "window": begin
        void'($sscanf(line, "%s %d", command, a));
        send(window_packet(int'(a)));
        wait_sent();
      end
      "epoch": begin
        void'($sscanf(line, "%s %h", command, a));
        send(epoch_packet(48'(a)));
        wait_sent();
      end
      "coef": begin
        logic [27:0] values [8];
        void'($sscanf(line, "%s %d %h %h %h %h %h %h %h %h", command, a, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]));
        foreach (values[j]) values[j] = 28'(v[j]);
        send(coef_packet(int'(a), values));
        wait_sent();
      end
      "beats": begin
        void'($sscanf(line, "%s %d", command, a));
        beats_budget = a;
        input_on     = 1'b1;
        while (input_on) @(posedge clk);
        beats_budget = -1;
      end
      "trigger": begin
        void'($sscanf(line, "%s %h %h", command, a, b));
        set_options(1'b1, -1, 0, -1);
        trigger(a, 1'b0, 16'(b));
        wait_forwarded(dumps_forwarded + 1);
        wait_cycles(60);
      end
      "wait": begin
        wait_dumps(200000);
      end
      default: begin
        fail($sformatf("unknown scenario command: %s", line));
      end
    endcase
  end
  $fclose(file);
  wait_dumps(200000);
endtask
