// Read path of the partition: windows, memory reads, return buffer and dump output.
module part_read_path #(
  parameter int OUTSTANDING_READS = 16
) (
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         core_reset,
  input  logic         mem_reset,
  input  logic [2:0]   part_id,

  // WRITE PATH, CORE DOMAIN
  input  logic         ring_running,
  input  logic [31:0]  ring_base,
  input  logic [4:0]   ring_log2,
  input  logic         ring_restart,
  input  logic         ring_pushed,
  input  logic [1:0]   pushed_rings,
  input  logic [44:0]  valid_from_row,
  input  logic [47:0]  next_time,
  input  logic [8:0]   window_length,
  input  logic         trigger_valid,
  input  logic [47:0]  trigger_time,
  input  logic [15:0]  trigger_dm,
  input  logic         coef_write,
  input  logic [5:0]   coef_index,
  input  logic [27:0]  coef_value,
  input  logic         core_clear,
  output logic         read_quiet,

  // WRITE PATH, MEMORY DOMAIN
  input  logic         mem_clear,
  input  logic         crossing_clear,
  input  logic         mem_draining,
  output logic         read_idle,
  input  logic         write_pending,
  input  logic [44:0]  complete_row,
  input  logic         complete_valid,
  input  logic [44:0]  issued_row,
  input  logic         issued_valid,
  input  logic [1:0]   write_ring,

  // AXI READ CHANNELS
  output logic [31:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // DUMP OUTPUT
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [255:0] dump_data,
  output logic [3:0]   dump_err,
  output logic         dump_hdr,
  output logic         dump_last
);

  // WINDOW UNIT
  logic             dump_open;
  logic             dump_accept;
  logic             windows_ready;
  logic             header_only;
  logic [47:0]      dump_time;
  logic [15:0]      dump_dm;
  logic [3:0]       dump_status;
  logic [8:0]       dump_length;
  logic [4:0]       dump_log2;
  logic [1:0]       dump_ring;
  logic             dump_replaced;
  logic             start_toggle;
  logic [31:0]      dump_base;
  logic [44:0]      dump_valid_from_row;
  logic [43:0]      dump_chunk_base;
  logic [64*28-1:0] start_offsets;
  logic [63:0]      window_flagged;
  logic [64*4-1:0]  start_phases;

  part_window u_window (
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_clear          (core_clear),
    .ring_running        (ring_running),
    .ring_base           (ring_base),
    .ring_log2           (ring_log2),
    .ring_restart        (ring_restart),
    .ring_pushed         (ring_pushed),
    .pushed_rings        (pushed_rings),
    .valid_from_row      (valid_from_row),
    .next_time           (next_time),
    .window_length       (window_length),
    .trigger_valid       (trigger_valid),
    .trigger_time        (trigger_time),
    .trigger_dm          (trigger_dm),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_value          (coef_value),
    .dump_open           (dump_open),
    .dump_accept         (dump_accept),
    .windows_ready       (windows_ready),
    .header_only         (header_only),
    .dump_time           (dump_time),
    .dump_dm             (dump_dm),
    .dump_status         (dump_status),
    .dump_length         (dump_length),
    .dump_log2           (dump_log2),
    .dump_ring           (dump_ring),
    .dump_replaced       (dump_replaced),
    .start_toggle        (start_toggle),
    .dump_base           (dump_base),
    .dump_valid_from_row (dump_valid_from_row),
    .dump_chunk_base     (dump_chunk_base),
    .start_offsets       (start_offsets),
    .window_flagged      (window_flagged)
  );

  for (genvar b = 0; b < 64; b++) begin : g_phases
    assign start_phases[4*b +: 4] = start_offsets[28*b +: 4];
  end

  assign read_quiet = !dump_open;

  // READ ENGINE
  logic [15:0]  slot_full_toggle;
  logic [15:0]  slot_free_toggle;
  logic [31:0]  slot_errors;
  logic         done_toggle;
  logic         request_valid;
  logic [31:0]  request_address;
  logic         request_taken;
  logic         return_write_enable;
  logic [6:0]   return_write_address;
  logic [127:0] return_write_data;

  part_read_engine #(
    .OUTSTANDING_READS (OUTSTANDING_READS)
  ) u_engine (
    .mem_clk              (mem_clk),
    .mem_reset            (mem_reset),
    .mem_clear            (mem_clear),
    .crossing_clear       (crossing_clear),
    .mem_draining         (mem_draining),
    .complete_row         (complete_row),
    .complete_valid       (complete_valid),
    .issued_row           (issued_row),
    .issued_valid         (issued_valid),
    .write_ring           (write_ring),
    .start_toggle         (start_toggle),
    .dump_base            (dump_base),
    .dump_log2            (dump_log2),
    .dump_ring            (dump_ring),
    .dump_replaced        (dump_replaced),
    .dump_valid_from_row  (dump_valid_from_row),
    .dump_length          (dump_length),
    .dump_chunk_base      (dump_chunk_base),
    .start_offsets        (start_offsets),
    .window_flagged       (window_flagged),
    .slot_free_toggle     (slot_free_toggle),
    .slot_full_toggle     (slot_full_toggle),
    .slot_errors          (slot_errors),
    .done_toggle          (done_toggle),
    .request_valid        (request_valid),
    .request_address      (request_address),
    .request_taken        (request_taken),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .return_write_enable  (return_write_enable),
    .return_write_address (return_write_address),
    .return_write_data    (return_write_data),
    .read_idle            (read_idle)
  );

  // ARBITER
  part_arbiter u_arbiter (
    .mem_clk         (mem_clk),
    .mem_reset       (mem_reset),
    .mem_clear       (mem_clear),
    .mem_draining    (mem_draining),
    .write_pending   (write_pending),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_taken   (request_taken),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rready      (axi_rready)
  );

  // RETURN BUFFER
  logic         return_read_enable;
  logic [6:0]   return_read_address;
  logic [127:0] return_read_data;

  regfile_128x128 u_return_buffer (
    .write_clk     (mem_clk),
    .write_enable  (return_write_enable),
    .write_address (return_write_address),
    .write_data    (return_write_data),
    .read_clk      (clk),
    .read_enable   (return_read_enable),
    .read_address  (return_read_address),
    .read_data     (return_read_data)
  );

  // REALIGNER
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [7:0]   beat_err;
  logic         beat_header;
  logic         beat_last;
  logic         beat_done;

  part_realigner u_realigner (
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_clear          (core_clear),
    .part_id             (part_id),
    .dump_accept         (dump_accept),
    .windows_ready       (windows_ready),
    .header_only         (header_only),
    .dump_time           (dump_time),
    .dump_dm             (dump_dm),
    .dump_status         (dump_status),
    .dump_length         (dump_length),
    .dump_log2           (dump_log2),
    .dump_replaced       (dump_replaced),
    .start_phases        (start_phases),
    .dump_open           (dump_open),
    .slot_full_toggle    (slot_full_toggle),
    .slot_errors         (slot_errors),
    .done_toggle         (done_toggle),
    .slot_free_toggle    (slot_free_toggle),
    .return_read_enable  (return_read_enable),
    .return_read_address (return_read_address),
    .return_read_data    (return_read_data),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_err            (beat_err),
    .beat_header         (beat_header),
    .beat_last           (beat_last),
    .beat_done           (beat_done)
  );

  // DUMP OUTPUT
  part_dump_output u_output (
    .clk         (clk),
    .core_reset  (core_reset),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_err    (beat_err),
    .beat_header (beat_header),
    .beat_last   (beat_last),
    .beat_done   (beat_done),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_data   (dump_data),
    .dump_err    (dump_err),
    .dump_hdr    (dump_hdr),
    .dump_last   (dump_last)
  );

endmodule
