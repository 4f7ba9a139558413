// Trigger intake, dump settings and the 64 window start times of the read path.
module part_window (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             core_clear,

  // WRITE PATH STATE
  input  logic             ring_running,
  input  logic [31:0]      ring_base,
  input  logic [4:0]       ring_log2,
  input  logic             ring_restart,
  input  logic             ring_pushed,
  input  logic [1:0]       pushed_rings,
  input  logic [44:0]      valid_from_row,
  input  logic [47:0]      next_time,
  input  logic [8:0]       window_length,

  // TRIGGERS AND COEFFICIENTS
  input  logic             trigger_valid,
  input  logic [47:0]      trigger_time,
  input  logic [15:0]      trigger_dm,
  input  logic             coef_write,
  input  logic [5:0]       coef_index,
  input  logic [27:0]      coef_value,

  // REALIGNER
  input  logic             dump_open,
  output logic             dump_accept,        // a trigger opened a dump
  output logic             windows_ready,      // start times and status are final
  output logic             header_only,
  output logic [47:0]      dump_time,
  output logic [15:0]      dump_dm,
  output logic [3:0]       dump_status,
  output logic [8:0]       dump_length,
  output logic [4:0]       dump_log2,
  output logic [1:0]       dump_ring,          // count of the dump ring's first bank
  output logic             dump_replaced,      // the ring or the clear has changed since the trigger

  // SETTINGS HELD FOR THE MEMORY SIDE
  output logic             start_toggle,
  output logic [31:0]      dump_base,
  output logic [44:0]      dump_valid_from_row,
  output logic [43:0]      dump_chunk_base,
  output logic [64*28-1:0] start_offsets,      // start time less the chunk base, 28-bit two's complement
  output logic [63:0]      window_flagged      // window wholly old or too new
);

  localparam int LANDING = 6;                  // cycles from a memory operation to its register write

  typedef enum logic [3:0] {
    IDLE,
    NEWEST,
    RING_OLDEST,
    COMPARE_OLDEST,
    SELECT_OLDEST,
    DIFFERENCES,
    BOUNDS,
    SCAN
  } state_t;

  state_t state;

  // TRIGGER INTAKE
  logic [47:0] next_time_latched;

  // A trigger that arrives during a clear waits for its end. A memory reset can start the clear
  // after the top has forwarded the trigger, and a trigger lost there left the top's dump open.
  logic trigger_waiting;
  logic arrival_running;
  logic running_at_arrival;

  assign dump_accept        = (trigger_valid || trigger_waiting) && !dump_open && !core_clear && state == IDLE;
  assign running_at_arrival = trigger_valid ? ring_running : arrival_running;

  always_ff @(posedge clk) begin
    if (core_reset || dump_accept) begin
      trigger_waiting <= 1'b0;
    end else if (trigger_valid) begin
      trigger_waiting <= 1'b1;
    end
  end

  // The realigner reads header_only until its dump closes, so it changes only when the next dump opens.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_only <= 1'b0;
    end else if (dump_accept) begin
      header_only <= !running_at_arrival;
    end
  end

  // SETTINGS AT THE TRIGGER'S ARRIVAL
  // A trigger arrives only after the previous dump's last beat, so these are free by then.
  always_ff @(posedge clk) begin
    if (trigger_valid) begin
      arrival_running     <= ring_running;
      dump_time           <= trigger_time;
      dump_dm             <= trigger_dm;
      dump_length         <= window_length;
      dump_log2           <= ring_log2;
      dump_ring           <= pushed_rings + 2'(!ring_pushed);
      dump_base           <= ring_base;
      dump_valid_from_row <= valid_from_row;
      next_time_latched   <= next_time;
    end
  end

  // RING REPLACED
  // Any restart or clear from the arrival on ends the dump's ring, a restart in the arrival cycle too.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dump_replaced <= 1'b0;
    end else if (trigger_valid) begin
      dump_replaced <= ring_restart || core_clear;
    end else if (ring_restart || core_clear) begin
      dump_replaced <= 1'b1;
    end
  end

  assign dump_chunk_base = next_time_latched[47:4];

  // RING SPAN
  logic [44:0] span_mask;
  logic [47:0] span_samples;

  assign span_mask    = ~(45'h1fff_ffff_ffff << dump_log2);
  assign span_samples = 48'h8 << dump_log2;

  // BOUNDS OF THE VALID RING
  // Each 48-bit operation has a state of its own. The three bounds are kept as T less
  // the bound, so a window test is one subtraction of the scaled product.
  logic [47:0] bound_before;      // T less the oldest valid sample
  logic [47:0] bound_old;         // T less the oldest valid sample plus L - 1
  logic [47:0] bound_new;         // T less the first sample beyond one span after the newest, plus L - 1
  logic [27:0] relative_time;     // T less the chunk base
  logic [47:0] length_less_span;
  logic [8:0]  length_less_one;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] oldest_difference;     // only its sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ring_is_older;

  assign oldest_difference = bound_old[44:0] - dump_valid_from_row;

  always_ff @(posedge clk) begin
    case (state)
      // The span mask waits in bound_old, so the subtraction of the next state has no
      // decoder in front of it.
      NEWEST: begin
        bound_new <= next_time_latched - 48'd1;
        bound_old <= {3'b0, span_mask};
      end
      RING_OLDEST: begin
        bound_old <= {3'b0, bound_new[47:3] - bound_old[44:0]};
      end
      COMPARE_OLDEST: begin
        ring_is_older <= oldest_difference[44];
      end
      SELECT_OLDEST: begin
        bound_old <= ring_is_older ? {dump_valid_from_row, 3'b0} : {bound_old[44:0], 3'b0};
      end
      DIFFERENCES: begin
        bound_before     <= dump_time - bound_old;
        bound_new        <= dump_time - next_time_latched;
        relative_time    <= dump_time[27:0] - {next_time_latched[27:4], 4'b0};
        length_less_one  <= dump_length - 9'd1;
      end
      BOUNDS: begin
        bound_old <= bound_before + 48'(length_less_one);
        bound_new <= bound_new + length_less_span;
      end
      default: begin
      end
    endcase
  end

  // Synthesis merges the DIFFERENCES and BOUNDS terms of bound_new, so a netlist reads this
  // register in DIFFERENCES too. Without the reset, its power-up value makes the first windows
  // unknown in a four-state netlist run, though no 0 or 1 changes them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      length_less_span <= '0;
    end else if (state == DIFFERENCES) begin
      // L plus the complement of the span is L - 1 less the span, in one adder.
      length_less_span <= 48'(dump_length) + ~span_samples;
    end
  end

  // COEFFICIENT PORT
  // A coefficient write never waits. During the scan a write to an index that is not yet
  // read is parked in that index's start register and written to the memory after the
  // scan has read the old value, so the open dump keeps the coefficients of its trigger.
  logic [6:0]  scan_index;
  logic        scanning;
  logic        write_direct;
  logic        write_parked;
  logic        restore_valid;
  logic [5:0]  restore_index;
  logic [27:0] restore_value;
  logic        port_write;
  logic        port_read;
  logic        park_in_flight;
  logic [63:0] parked;
  logic [27:0] start_register [64];
  logic [27:0] coef_read_data;

  // The scan counts as running from the trigger's arrival, so writes while it waits and during the
  // bound states park. A trigger that finds the ring stopped gives a header alone and parks nothing.
  assign scanning     = (state != IDLE || (trigger_waiting && arrival_running)) && !scan_index[6];
  assign write_direct = coef_write && !(scanning && 7'(coef_index) >= scan_index);
  assign write_parked = coef_write && !write_direct;
  assign port_write   = write_direct || restore_valid;
  assign port_read    = state == SCAN && scanning && !coef_write && !restore_valid && !park_in_flight;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      restore_valid <= 1'b0;
    end else if (port_read && parked[scan_index[5:0]]) begin
      restore_valid <= 1'b1;
    end else if (write_direct && restore_index == coef_index) begin
      restore_valid <= 1'b0;
    end else if (!write_direct) begin
      restore_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read) begin
      restore_index <= scan_index[5:0];
      restore_value <= start_register[scan_index[5:0]];
    end
  end

  sram_64x28 u_coefficients (
    .clk        (clk),
    .enable     (port_write || port_read),
    .write      (port_write),
    .address    (write_direct ? coef_index : (restore_valid ? restore_index : scan_index[5:0])),
    .write_data (write_direct ? coef_value : restore_value),
    .read_data  (coef_read_data)
  );

  // OPERATION PIPELINE
  // Scan reads and parked writes travel the same number of stages, so they reach the
  // start registers in different cycles.
  logic        operation_valid [1:LANDING];
  logic        operation_park  [1:LANDING];
  logic [5:0]  operation_index [1:LANDING];
  logic [27:0] operation_value [1:LANDING];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 1; s <= LANDING; s++) begin
        operation_valid[s] <= 1'b0;
      end
    end else begin
      operation_valid[1] <= port_read || write_parked;
      for (int s = 2; s <= LANDING; s++) begin
        operation_valid[s] <= operation_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    operation_park[1]  <= write_parked;
    operation_index[1] <= write_parked ? coef_index : scan_index[5:0];
    operation_value[1] <= coef_value;
    for (int s = 2; s <= LANDING; s++) begin
      operation_park[s]  <= operation_park[s-1];
      operation_index[s] <= operation_index[s-1];
      operation_value[s] <= operation_value[s-1];
    end
  end

  always_comb begin
    park_in_flight = 1'b0;
    for (int s = 1; s <= LANDING; s++) begin
      if (operation_valid[s] && operation_park[s] && 7'(operation_index[s]) == scan_index) begin
        park_in_flight = 1'b1;
      end
    end
  end

  logic compute_in_flight;

  always_comb begin
    compute_in_flight = 1'b0;
    for (int s = 1; s <= LANDING; s++) begin
      if (operation_valid[s] && !operation_park[s]) begin
        compute_in_flight = 1'b1;
      end
    end
  end

  // SCALED PRODUCT
  // Only the scaled bits of the product are used.
  logic [27:0] coefficient;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (operation_valid[1] && !operation_park[1]) begin
      coefficient <= coef_read_data;
    end
  end

  part_multiplier u_multiplier (
    .clk          (clk),
    .multiplier   (dump_dm),
    .multiplicand (coefficient),
    .product      (product)
  );

  // WINDOW TESTS
  // Only the sign of each difference is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] difference_before;
  logic [47:0] difference_old;
  logic [47:0] difference_new;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] scaled;
  logic [27:0] offset;
  logic        starts_before;
  logic        wholly_old;
  logic        too_new;

  assign scaled            = product[43:16];
  assign difference_before = bound_before - 48'(scaled);
  assign difference_old    = bound_old - 48'(scaled);
  assign difference_new    = bound_new - 48'(scaled);

  always_ff @(posedge clk) begin
    offset        <= relative_time - scaled;
    starts_before <= difference_before[47];
    wholly_old    <= difference_old[47];
    too_new       <= !difference_new[47];
  end

  // START REGISTERS
  logic landing_start;
  logic landing_park;

  assign landing_start = operation_valid[LANDING] && !operation_park[LANDING];
  assign landing_park  = operation_valid[LANDING] && operation_park[LANDING];

  always_ff @(posedge clk) begin
    if (landing_start || landing_park) begin
      start_register[operation_index[LANDING]] <= landing_park ? operation_value[LANDING] : offset;
    end
    if (landing_start) begin
      window_flagged[operation_index[LANDING]] <= wholly_old || too_new;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      parked <= '0;
    end else begin
      for (int b = 0; b < 64; b++) begin
        if (landing_park && operation_index[LANDING] == 6'(b)) begin
          parked[b] <= 1'b1;
        end else if (port_read && scan_index == 7'(b)) begin
          parked[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 64; b++) begin : g_offsets
    assign start_offsets[28*b +: 28] = start_register[b];
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dump_status <= '0;
    end else if (dump_accept) begin
      dump_status <= {3'b0, !running_at_arrival};
    end else if (landing_start) begin
      dump_status[1] <= dump_status[1] || wholly_old;
      dump_status[2] <= dump_status[2] || too_new;
      dump_status[3] <= dump_status[3] || (starts_before && !wholly_old);
    end
  end

  // SEQUENCE
  assign windows_ready = state == SCAN && scan_index[6] && !compute_in_flight;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state      <= IDLE;
      scan_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (trigger_valid) begin
            scan_index <= '0;
          end
          if (dump_accept && running_at_arrival) begin
            state <= NEWEST;
          end
        end
        NEWEST:         state <= RING_OLDEST;
        RING_OLDEST:    state <= COMPARE_OLDEST;
        COMPARE_OLDEST: state <= SELECT_OLDEST;
        SELECT_OLDEST:  state <= DIFFERENCES;
        DIFFERENCES:    state <= BOUNDS;
        BOUNDS:         state <= SCAN;
        SCAN: begin
          if (port_read) begin
            scan_index <= scan_index + 7'd1;
          end
          if (windows_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // START OF THE MEMORY SIDE
  always_ff @(posedge clk) begin
    if (core_reset || core_clear) begin
      start_toggle <= 1'b0;
    end else if (windows_ready) begin
      start_toggle <= !start_toggle;
    end
  end

endmodule
