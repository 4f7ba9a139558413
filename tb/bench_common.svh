// CLOCKS AND RESETS
logic clk = 1'b0;
logic mem_clk = 1'b0;
logic rst_n = 1'b0;
logic mem_rst_n = 1'b0;
real  period_ns = 0.909;

initial begin
  if ($value$plusargs("period_ns=%f", period_ns)) begin
    $display("clk period %0.3f ns", period_ns);
  end
  forever #(period_ns / 2.0) clk = ~clk;
end

initial begin
  #0.3;
  forever #0.625 mem_clk = ~mem_clk;
end

// SCAN ENABLE
// The constraints time the scan ports at the shift period outside shift mode, because
// functional mode holds scan_en low. Every run of these benches is a functional test.
logic scan_en = 1'b0;

always @(posedge clk or posedge mem_clk) begin : scan_enable_low
  if (scan_en !== 1'b0) begin
    fail("scan_en is not low in a functional test");
  end
end

// BENCH STATE
partition_checker monitor [8];
ring_view         ring;
string            test_name;
string            memory_mode = "in_order";
int               seed;
longint           core_cycle = 0;
longint           cycle_limit;

// input stream
bit               input_on = 1'b0;
longint           beats_budget = -1;    // sample beats left to send, -1 for no limit
int               input_phase = 0;
logic [47:0]      in_time = 48'd0;
int               in_beat = 0;
logic [47:0]      newest_time = 48'd0;
logic [511:0]     config_queue [$];
bit               config_then_trigger [$];
longint           banks_completed = 0;
logic [6:0]       stream_mark = '0;     // goes into every sample value
bit               mark_epochs = 1'b0;   // each epoch moves the mark on

// triggers
typedef struct {
  longint      time_value;
  bit          relative;        // time is an offset from the newest sample
  logic [15:0] dm;
} trigger_t;
trigger_t         trigger_queue [$];
bit               trigger_held = 1'b0;
logic [63:0]      held_data;
bit               dump_running = 1'b0;
int               lasts_taken = 0;
int               dumps_forwarded = 0;
longint           accept_cycle = 0;
logic [63:0]      last_trigger_data = '0;

// per-dump options, read when a trigger is forwarded
bit               option_allow_flags = 1'b0;
longint           option_flag_below_row = -1;
int               option_flag_from_group = 0;
longint           option_deliver_from_row = -1;
bit               option_expect_stopped = 1'b0;  // the next dump finds the ring stopped
bit               option_may_be_stopped = 1'b0;  // ... or may find it so

// dump port
int               dump_ready_mode = 1;   // 0 low, 1 high, 2 random
longint           dump_beats = 0;
longint           dump_end_row [8];      // input row when each partition's last dump ended

// write addresses
longint           recent_rows [$];
int               recent_row_limit = 6;  // banks that count as ended lately
logic [31:0]      previous_base = '0;
int               previous_log2 = 6;

// resets
int               core_reset_request = 0;      // length of a core reset to start
int               core_reset_left = 0;
longint           core_reset_at_cycle = -1;
int               mem_reset_request = 0;
int               mem_reset_left = 0;
longint           mem_reset_at_cycle = -1;
int               sweep_core_offset = -1;      // reset this many cycles after the next bank ends
int               sweep_mem_offset = -1;
bit               offer_after_reset = 1'b0;    // offer a trigger in the first cycle after a core reset
bit               offer_after_mem_reset = 1'b0; // ... and in the first core cycle after a memory reset
bit               mem_release_seen = 1'b0;
longint           core_release_cycle = -1;     // core cycle of the last release of each reset
longint           mem_release_cycle = -1;
int               sweep_trigger_offset = -1;   // reset this many cycles after the next trigger goes out
bit               sweep_core = 1'b0;           // ... the core, the memory side or both
bit               sweep_memory = 1'b0;
int               power_up_core_extra = 0;     // cycles that each reset is held past its minimum at power-up
int               power_up_memory_extra = 0;

// read events on channel 0 since the last trigger went out, in core cycles
longint           first_read_cycle = -1;
longint           first_return_cycle = -1;     // last beat of the first burst
longint           last_return_cycle = -1;
logic [31:0]      reads_accepted_seen = '0;
logic [31:0]      reads_returned_seen = '0;
logic [15:0]      offer_dm = 16'd1;
int               core_low_edges = 0;
int               core_high_edges = 100;

// bank to memory
bit               latency_watch = 1'b0;
longint           bank_row_queue [$];
longint           bank_cycle_queue [$];
int               slot_writes [1024];
longint           bank_latency_max = 0;
longint           banks_measured = 0;

initial begin
  for (int p = 0; p < 8; p++) begin
    monitor[p] = new(p);
  end
  ring = new();
end

// Record a packet as it goes out on bf_.
function automatic void apply_packet(logic [511:0] packet);
  if (!packet_in_range(packet)) begin
    return;
  end
  case (packet[7:0])
    // Packet bits 38:32 are taken as zero, so the base is a multiple of 128.
    OPCODE_GEOMETRY: begin
      if (ring.running) begin
        ring.pending_geometry = 1'b1;
        ring.pending_base     = {packet[63:39], 7'd0};
        ring.pending_log2     = int'(packet[12:8]);
      end else begin
        previous_base      = ring.base;
        previous_log2      = ring.ring_log2;
        ring.base          = {packet[63:39], 7'd0};
        ring.ring_log2     = int'(packet[12:8]);
        ring.geometry_seen = 1'b1;
      end
    end
    OPCODE_WINDOW: begin
      ring.length = int'(packet[24:16]);
    end
    OPCODE_EPOCH: begin
      epoch_cycle = core_cycle;
      epochs_sent++;
      if (mark_epochs) begin
        stream_mark++;
      end
      in_time = {packet[63:19], 3'd0};
      in_beat = 0;
      newest_time = in_time - 48'd1;
      if (ring.pending_geometry) begin
        ring.pending_geometry = 1'b0;
        previous_base  = ring.base;
        previous_log2  = ring.ring_log2;
        ring.base      = ring.pending_base;
        ring.ring_log2 = ring.pending_log2;
      end
      if (ring.geometry_seen) begin
        ring.running = 1'b1;
        ring.restart(longint'(in_time >> 3));
      end
      restart_latency_watch();
    end
    OPCODE_COEF: begin
      for (int j = 0; j < 8; j++) begin
        ring.coef[64 * j + int'(packet[13:8])] = packet[64 * j + 36 +: 28];
      end
    end
    default: ;
  endcase
endfunction

function automatic void restart_latency_watch();
  bank_row_queue.delete();
  bank_cycle_queue.delete();
endfunction

// PACKETS BEHIND A TRIGGER
// Configuration packets go out given numbers of stream slots after the slot that the
// trigger takes, so that they meet the window unit in a chosen state. Offsets rise
// along the queue.
typedef struct {
  int           offset;
  logic [511:0] packet;
} follow_t;
follow_t      follow_queue [$];
longint       trigger_slot = -1;

task automatic follow_trigger(int offset, logic [511:0] packet);
  follow_t item;
  item.offset = offset;
  item.packet = packet;
  follow_queue.push_back(item);
endtask

// A trigger transfer at a given core cycle, whatever part_ready and the open dump say.
// Only the partition bench drives one.
longint       timed_trigger_cycle = -1;
logic [63:0]  timed_trigger_data;
bit           trigger_after_last = 1'b0;   // ... or in the cycle after the next dump_last

// INPUT STREAM
task automatic input_step();
  emit_nothing();
  input_phase = (input_phase + 1) % 4;
  if (timed_trigger_cycle >= 0 && core_cycle == timed_trigger_cycle) begin
    timed_trigger_cycle = -1;
    emit_trigger(timed_trigger_data);
    return;
  end
  if (follow_queue.size() > 0 && trigger_slot >= 0 && core_cycle == trigger_slot + longint'(follow_queue[0].offset)) begin
    follow_t item;
    item = follow_queue.pop_front();
    emit_config(item.packet);
    apply_packet(item.packet);
    return;
  end
  if (input_phase == 3) begin
    idle_slot();
    return;
  end
  if (config_queue.size() > 0 && (config_queue[0][7:0] != OPCODE_EPOCH || in_beat == 0)) begin
    logic [511:0] packet;
    bit           then_trigger;
    packet       = config_queue.pop_front();
    then_trigger = config_then_trigger.pop_front();
    emit_config(packet);
    apply_packet(packet);
    if (then_trigger) begin
      launch_trigger_next = 1'b1;
    end
    return;
  end
  if (input_on && beats_budget == 0) begin
    input_on = 1'b0;
  end
  if (input_on) begin
    if (beats_budget > 0) begin
      beats_budget--;
    end
    emit_samples(in_beat, in_time, stream_mark);
    newest_time = in_time;
    if (in_beat == 63) begin
      in_beat = 0;
      if (in_time[2:0] == 3'd7) begin
        bank_complete(longint'(in_time >> 3));
      end
      in_time = in_time + 48'd1;
    end else begin
      in_beat++;
    end
  end
endtask

function automatic void bank_complete(longint row);
  banks_completed++;
  if (sweep_core_offset >= 0) begin
    core_reset_at_cycle = core_cycle + longint'(sweep_core_offset);
    sweep_core_offset   = -1;
  end
  if (sweep_mem_offset >= 0) begin
    mem_reset_at_cycle = core_cycle + longint'(sweep_mem_offset);
    sweep_mem_offset   = -1;
  end
  if (ring.running && latency_watch) begin
    bank_row_queue.push_back(row);
    bank_cycle_queue.push_back(core_cycle);
    slot_writes[int'(row % (longint'(1) << ring.ring_log2))] = 0;
  end
  recent_rows.push_back(row);
  if (recent_rows.size() > recent_row_limit) begin
    void'(recent_rows.pop_front());
  end
  // A geometry packet takes effect at the bank boundary after it.
  if (ring.running && ring.pending_geometry) begin
    ring.pending_geometry = 1'b0;
    previous_base  = ring.base;
    previous_log2  = ring.ring_log2;
    ring.base      = ring.pending_base;
    ring.ring_log2 = ring.pending_log2;
    ring.restart(row + 1);
    restart_latency_watch();
    geometry_restart_cycle = core_cycle;
  end
endfunction

longint      geometry_restart_cycle = -1;
longint      epoch_cycle = -1;
longint      epochs_sent = 0;
bit          launch_trigger_next = 1'b0;
longint      launch_offset = 0;
logic [15:0] launch_dm = 16'd1000;

function automatic void forward(logic [63:0] data);
  logic [47:0] newest_high;
  first_read_cycle   = -1;
  first_return_cycle = -1;
  last_return_cycle  = -1;
  if (sweep_trigger_offset >= 0) begin
    if (sweep_core) begin
      core_reset_at_cycle = core_cycle + longint'(sweep_trigger_offset);
    end
    if (sweep_memory) begin
      mem_reset_at_cycle = core_cycle + longint'(sweep_trigger_offset);
    end
    sweep_trigger_offset = -1;
  end
  dump_running = 1'b1;
  lasts_taken  = 0;
  dumps_forwarded++;
  last_trigger_data = data;
  newest_high = input_on ? newest_time + 48'd1 : newest_time;
  for (int p = FIRST_PARTITION; p <= LAST_PARTITION; p++) begin
    dump_expect item;
    item = ring.expectation(p, data[63:16], data[15:0], newest_time, newest_high);
    item.number      = dumps_forwarded;
    item.mark        = stream_mark;
    item.allow_flags = option_allow_flags;
    if (option_flag_below_row >= 0) begin
      item.flag_below_row  = option_flag_below_row;
      item.flag_from_group = option_flag_from_group;
    end
    if (option_deliver_from_row >= 0) begin
      item.deliver_from_row = option_deliver_from_row;
    end
    if (option_expect_stopped) begin
      item.running = 1'b0;
    end
    item.may_be_stopped = option_may_be_stopped;
    monitor[p].expect_dump(item);
  end
  option_expect_stopped = 1'b0;
endfunction

// Reset pulses are timed here, so that their length is exact.
task automatic core_reset_step();
  if (mem_release_seen) begin
    mem_release_seen      = 1'b0;
    offer_after_mem_reset = 1'b0;
    offer_trigger();
  end
  if (core_reset_at_cycle >= 0 && core_cycle >= core_reset_at_cycle) begin
    core_reset_at_cycle = -1;
    core_reset_request  = RESET_LENGTH;
  end
  if (core_reset_request > 0) begin
    rst_n <= 1'b0;
    core_reset_left    = core_reset_request;
    core_reset_request = 0;
    on_core_reset();
  end else if (core_reset_left > 0) begin
    core_reset_left--;
    if (core_reset_left == 1) begin
      input_phase = 2;
    end
    if (core_reset_left == 0) begin
      rst_n <= 1'b1;
      core_release_cycle = core_cycle;
      if (offer_after_reset) begin
        offer_trigger();
      end
    end
  end
endtask

// CORE CLOCK PROCESS
always @(posedge clk) begin
  core_cycle++;
  reset_step();
  dump_step();
  trigger_step();
  core_reset_step();
  input_step();
  if (core_cycle > cycle_limit) begin
    fail($sformatf("watchdog: %0d core cycles", core_cycle));
    $display("BENCH FAIL");
    $finish;
  end
end

// MEMORY CLOCK PROCESS
always @(posedge mem_clk) begin
  if (mem_reset_at_cycle >= 0 && core_cycle >= mem_reset_at_cycle) begin
    mem_reset_at_cycle = -1;
    mem_reset_request  = RESET_LENGTH;
  end
  if (mem_reset_request > 0) begin
    mem_rst_n <= 1'b0;
    mem_reset_left    = mem_reset_request;
    mem_reset_request = 0;
    on_mem_reset();
  end else if (mem_reset_left > 0) begin
    mem_reset_left--;
    if (mem_reset_left == 0) begin
      mem_rst_n <= 1'b1;
      mem_release_seen  = offer_after_mem_reset;
      mem_release_cycle = core_cycle;
    end
  end
end

// READ EVENTS
always @(posedge mem_clk) begin
  if (reads_accepted[0] != reads_accepted_seen) begin
    reads_accepted_seen = reads_accepted[0];
    if (first_read_cycle < 0) begin
      first_read_cycle = core_cycle;
    end
  end
  if (reads_returned[0] != reads_returned_seen) begin
    reads_returned_seen = reads_returned[0];
    if (first_return_cycle < 0) begin
      first_return_cycle = core_cycle;
    end
    last_return_cycle = core_cycle;
  end
end

// WRITE ADDRESSES
// Every write lands on a ring slot of a bank that ended lately, in the geometry in
// force or in the one before it.
function automatic bit write_fits(logic [31:0] address, logic [31:0] base, int ring_log2);
  logic [31:0] offset;
  longint      slot;
  offset = address - base;
  if (offset[5:0] != 6'd0 || (offset >> 6) >= (32'd64 << ring_log2)) begin
    return 1'b0;
  end
  slot = longint'(offset >> 6) % (longint'(1) << ring_log2);
  foreach (recent_rows[i]) begin
    if (recent_rows[i] % (longint'(1) << ring_log2) == slot) begin
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

always @(posedge mem_clk) begin
  for (int p = 0; p < MEMORIES; p++) begin
    if (write_done[p] && !write_fits(write_done_address[p], ring.base, ring.ring_log2)
        && !write_fits(write_done_address[p], previous_base, previous_log2)) begin
      fail($sformatf("write to %h on channel %0d is no ring slot of a recent bank", write_done_address[p], p));
    end
  end
end

// BANK TO MEMORY
always @(posedge mem_clk) begin
  for (int p = 0; p < MEMORIES; p++) begin
    if (write_done[p] && latency_watch && bank_row_queue.size() > 0) begin
      int slot;
      slot = int'(((write_done_address[p] - ring.base) >> 6) & ((32'd1 << ring.ring_log2) - 1));
      slot_writes[slot]++;
    end
  end
  while (bank_row_queue.size() > 0 &&
         slot_writes[int'(bank_row_queue[0] % (longint'(1) << ring.ring_log2))] >= 64 * MEMORIES) begin
    longint latency;
    latency = core_cycle - bank_cycle_queue[0];
    slot_writes[int'(bank_row_queue[0] % (longint'(1) << ring.ring_log2))] = 0;
    void'(bank_row_queue.pop_front());
    void'(bank_cycle_queue.pop_front());
    banks_measured++;
    if (latency > bank_latency_max) begin
      bank_latency_max = latency;
    end
    if (latency > BANK_LIMIT) begin
      fail($sformatf("bank reached memory %0d core cycles after its last beat, limit %0d", latency, BANK_LIMIT));
    end
  end
  if (latency_watch && bank_cycle_queue.size() > 0 && core_cycle - bank_cycle_queue[0] > 4 * BANK_LIMIT) begin
    fail($sformatf("bank of row %0d not in memory after %0d core cycles", bank_row_queue[0], 4 * BANK_LIMIT));
    restart_latency_watch();
  end
end

// STIMULUS TASKS
task automatic wait_cycles(int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic send(logic [511:0] packet);
  config_queue.push_back(packet);
  config_then_trigger.push_back(1'b0);
endtask

// The trigger is offered so that it is taken one cycle after the packet.
task automatic send_then_trigger(logic [511:0] packet, longint offset, logic [15:0] dm);
  launch_offset = offset;
  launch_dm     = dm;
  config_queue.push_back(packet);
  config_then_trigger.push_back(1'b1);
  wait_sent();
endtask

task automatic wait_sent();
  while (config_queue.size() > 0) @(posedge clk);
  @(posedge clk);
endtask

task automatic trigger(longint time_value, bit relative, logic [15:0] dm);
  trigger_t item;
  item.time_value = time_value;
  item.relative   = relative;
  item.dm         = dm;
  trigger_queue.push_back(item);
endtask

// Wait until every trigger is answered and every dump has ended.
task automatic wait_dumps(int limit);
  int waited;
  waited = 0;
  @(posedge clk);
  while (trigger_queue.size() > 0 || trigger_offered() || trigger_held || dump_running || !all_idle()) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("dump not finished within %0d cycles (beats taken %0d)", limit, dump_beats));
      for (int p = 0; p < 8; p++) begin
        $display("  partition %0d open %0d beat %0d pending %0d", p, monitor[p].open, monitor[p].beat,
                 monitor[p].pending.size());
      end
      finish_run();
    end
  end
endtask

function automatic bit all_idle();
  for (int p = 0; p < 8; p++) begin
    if (!monitor[p].idle()) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

task automatic wait_ready(int limit);
  int waited;
  waited = 0;
  while (!input_ready()) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("input not ready within %0d cycles after reset", limit));
      finish_run();
    end
  end
endtask

// Wait until the input has completed a given number of rows since now.
task automatic wait_rows(int rows);
  longint target;
  target = banks_completed + rows;
  while (banks_completed < target) @(posedge clk);
endtask

// Wait for the start of a bank at the input.
task automatic wait_bank_start();
  longint current;
  current = banks_completed;
  while (banks_completed == current) @(posedge clk);
endtask

// Reset the core at the minimum length, and wait until it is released.
task automatic core_reset_pulse(bit offer, logic [15:0] dm);
  offer_after_reset  = offer;
  offer_dm           = dm;
  core_reset_request = RESET_LENGTH;
  wait_core_reset_done();
endtask

task automatic wait_core_reset_done();
  while (core_reset_request > 0 || core_reset_at_cycle >= 0 || core_reset_left > 0) @(posedge clk);
  @(posedge clk);
endtask

function automatic void on_core_reset();
  for (int p = 0; p < 8; p++) begin
    monitor[p].drop_all();
  end
  trigger_queue.delete();
  cancel_trigger();
  trigger_held = 1'b0;
  dump_running = 1'b0;
  lasts_taken  = 0;
  ring.core_reset();
  restart_latency_watch();
endfunction

longint mem_reset_cycle = -1;

task automatic mem_reset_pulse();
  mem_reset_request = RESET_LENGTH;
  wait_mem_reset_done();
endtask

task automatic wait_mem_reset_done();
  while (mem_reset_request > 0 || mem_reset_at_cycle >= 0 || mem_reset_left > 0) @(posedge mem_clk);
  @(posedge clk);
endtask

// Rows from before a memory reset are lost, and the open dump ends in flagged beats. A
// running ring restarts once after the reset.
function automatic void on_mem_reset();
  mem_reset_cycle = core_cycle;
  if (ring.running) begin
    ring.restarts++;
  end
  ring.first_row_known   = 1'b0;
  ring.first_row         = longint'(in_time >> 3) + 1;
  ring.invalid_below_row = longint'(in_time >> 3) + 1;
  ring.deliver_from_row  = longint'(1) << 46;
  flag_open_dumps_after(core_cycle);
  restart_latency_watch();
endfunction

// A restart at this cycle lets the open dumps flag what they send later. Beats taken
// some time after it must be flagged, except the few that were already built and
// held at the output.
function automatic void flag_open_dumps_after(longint cycle);
  for (int p = 0; p < 8; p++) begin
    if (monitor[p].open) begin
      monitor[p].current.free_after_cycle = cycle;
      monitor[p].current.flag_after_cycle = cycle + 300;
      monitor[p].current.flag_after_beat  = monitor[p].beat + 8;
    end
    foreach (monitor[p].pending[i]) begin
      monitor[p].pending[i].free_after_cycle = cycle;
      monitor[p].pending[i].flag_after_cycle = cycle + 300;
      monitor[p].pending[i].flag_after_beat  = 8;
    end
  end
endfunction

// After the recovery from a memory reset has surely happened, rows from here on are valid.
function automatic void memory_recovered();
  ring.deliver_from_row = longint'(in_time >> 3) + 3;
endfunction

// STARTUP AND SETTINGS
logic [31:0] test_base = 32'h1000_0000;

// Both resets are low from the start, and each is released after its minimum length
// unless a test holds it longer, which releases the other one first.
task automatic power_up();
  rst_n     = 1'b0;
  mem_rst_n = 1'b0;
  fork
    begin
      repeat (RESET_LENGTH + power_up_core_extra) @(posedge clk);
      rst_n <= 1'b1;
    end
    begin
      repeat (RESET_LENGTH + power_up_memory_extra) @(posedge mem_clk);
      mem_rst_n <= 1'b1;
    end
  join
  wait_ready(2000);
endtask

// The runs that measure the recorded dump and bank figures keep the release of their
// first benches, 17 clk and 12 mem_clk edges, since the phase of mem_clk against the beat
// stream moves the dump time by up to 2%.
task automatic power_up_recorded();
  power_up_core_extra   = 9;
  power_up_memory_extra = 4;
  power_up();
endtask

// One coefficient for each global beamlet.
task automatic load_coefficients(logic [27:0] table_values [512]);
  for (int k = 0; k < 64; k++) begin
    logic [27:0] values [8];
    for (int j = 0; j < 8; j++) begin
      values[j] = table_values[64 * j + k];
    end
    send(coef_packet(k, values));
  end
endtask

// Delays per beamlet in samples at a given DM.
task automatic load_delays(longint delays [512], int dm);
  logic [27:0] table_values [512];
  for (int b = 0; b < 512; b++) begin
    table_values[b] = coef_for_delay(delays[b], dm);
  end
  load_coefficients(table_values);
endtask

// Geometry, window, coefficients, then epoch at a time-step boundary, input running.
task automatic start_ring(logic [31:0] base, int ring_log2, int length, logic [47:0] epoch);
  send(geometry_packet(base, ring_log2));
  send(window_packet(length));
  send(epoch_packet(epoch));
  wait_sent();
  input_on = 1'b1;
endtask

task automatic finish_run();
  longint flagged;
  longint delivered;
  flagged   = 0;
  delivered = 0;
  for (int p = 0; p < 8; p++) begin
    flagged   += monitor[p].total_flagged;
    delivered += monitor[p].total_delivered;
  end
  $display("run %s: %0d core cycles, %0d dumps forwarded, %0d samples delivered, %0d flagged, %0d banks measured, worst bank to memory %0d",
           test_name, core_cycle, dumps_forwarded, delivered, flagged, banks_measured, bank_latency_max);
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
endtask

`include "snapbuf_tb_tests.svh"

// RUN SELECTION
initial begin
  if (!$value$plusargs("test=%s", test_name)) begin
    test_name = "basic";
  end
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  void'($urandom(seed));

  // The partition runs of resets, restarts, extremes and channel errors meet a memory
  // that serves reads ahead of older writes and holds write responses back, drawn from
  // the seed. The top bench keeps the benchmark memory there to stay within its run time,
  // and so does mem_reset, whose held dump must begin its flush with a beat that needs
  // no read, which only the benchmark memory's timing gives.
  if (!TOP_BENCH && test_name inside {"extremes", "restart", "core_reset", "both_resets", "errors"}) begin
    memory_mode = "reorder";
    memory_reorder = 1'b1;
  end
  if ($value$plusargs("memory=%s", memory_mode)) begin
    memory_reorder = 1'b0;
    if (memory_mode == "reorder") begin
      memory_reorder = 1'b1;
    end else if (memory_mode != "in_order") begin
      fail($sformatf("unknown memory mode %s", memory_mode));
    end
  end
  cycle_limit = 400000;
  case (test_name)
    "workload":    test_workload();
    "basic":       test_basic();
    "overwrite":   test_overwrite();
    "extremes":    test_extremes();
    "config_race": test_config_race();
    "restart":     test_restart();
    "core_reset":  test_core_reset();
    "mem_reset":   test_mem_reset();
    "both_resets": test_both_resets();
    "reset_sweep": test_reset_sweep();
    "deadline":    test_deadline();
    "case":        test_case();
    "trigger_race": test_trigger_race();
    default:       extra_test(test_name);
  endcase
  finish_run();
end

