// Memory half of the request and acknowledge that clears every crossing after a reset.
module part_clear_memory (
  input  logic mem_clk,
  input  logic mem_reset,
  input  logic request,              // core half, not synchronized
  input  logic write_idle,
  input  logic read_idle,
  input  logic core_pointers_zero,   // both core write pointers seen at zero
  output logic acknowledge,
  output logic memory_restarted,
  output logic mem_draining,
  output logic mem_clear
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    RUN,
    DRAIN,
    CLEARED
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_seen;

  sync_bit u_request_sync (
    .clk   (mem_clk),
    .reset (mem_reset),
    .in    (request),
    .out   (request_seen)
  );

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      WAIT_REQUEST: begin
        if (request_seen) begin
          state_next = DRAIN;
        end
      end
      RUN: begin
        if (request_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (write_idle && read_idle) begin
          state_next = CLEARED;
        end
      end
      CLEARED: begin
        if (!request_seen && core_pointers_zero) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = WAIT_REQUEST;
      end
    endcase
  end

  // After a memory reset the memory side waits for a request before it
  // acknowledges, so memory_restarted falls at least one cycle before the
  // acknowledge rises and the core half never sees both at once.
  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      state            <= WAIT_REQUEST;
      acknowledge      <= 1'b0;
      memory_restarted <= 1'b1;
      mem_draining     <= 1'b1;
      mem_clear        <= 1'b1;
    end else begin
      state            <= state_next;
      acknowledge      <= state_next == CLEARED;
      memory_restarted <= state_next == WAIT_REQUEST;
      mem_draining     <= state_next != RUN;
      mem_clear        <= (state_next == CLEARED) || (state_next == WAIT_REQUEST) || ((state_next == DRAIN) && mem_clear);
    end
  end

endmodule
