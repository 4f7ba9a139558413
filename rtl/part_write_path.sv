// Write path of a partition: staging, drain, crossings, AXI writes and the reset clear.
module part_write_path (
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         core_reset,
  input  logic         mem_reset,

  // LANE
  input  logic         lane_valid,
  input  logic [2:0]   lane_kind,
  input  logic [63:0]  lane_data,
  output logic         part_ready,

  // CORE DOMAIN, TO AND FROM THE READ PATH
  output logic         ring_running,
  output logic [31:0]  ring_base,
  output logic [4:0]   ring_log2,
  output logic         ring_restart,
  output logic         ring_pushed,
  output logic [1:0]   pushed_rings,
  output logic [44:0]  valid_from_row,
  output logic [47:0]  next_time,
  output logic [8:0]   window_length,
  output logic         trigger_valid,
  output logic [47:0]  trigger_time,
  output logic [15:0]  trigger_dm,
  output logic         coef_write,
  output logic [5:0]   coef_index,
  output logic [27:0]  coef_value,
  output logic         core_clear,
  input  logic         read_quiet,

  // MEMORY DOMAIN, TO AND FROM THE READ PATH
  output logic         mem_clear,
  output logic         crossing_clear,   // acknowledge held, both sides stopped
  output logic         mem_draining,
  input  logic         read_idle,
  output logic         write_pending,
  output logic [44:0]  complete_row,
  output logic         complete_valid,
  output logic [44:0]  issued_row,
  output logic         issued_valid,
  output logic [1:0]   write_ring,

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

  // INGEST
  logic [3:0]  staging_write_enable;
  logic [7:0]  staging_write_address;
  logic [63:0] staging_write_data;
  logic        drain_busy;
  logic        descriptor_full;
  logic        descriptor_push;
  logic        bank_accept;
  logic        bank_select;
  logic        descriptor_first;

  part_ingest u_ingest (
    .clk                   (clk),
    .core_reset            (core_reset),
    .lane_valid            (lane_valid),
    .lane_kind             (lane_kind),
    .lane_data             (lane_data),
    .staging_write_enable  (staging_write_enable),
    .staging_write_address (staging_write_address),
    .staging_write_data    (staging_write_data),
    .core_clear            (core_clear),
    .drain_busy            (drain_busy),
    .descriptor_full       (descriptor_full),
    .descriptor_push       (descriptor_push),
    .bank_accept           (bank_accept),
    .bank_select           (bank_select),
    .descriptor_first      (descriptor_first),
    .ring_running          (ring_running),
    .ring_base             (ring_base),
    .ring_log2             (ring_log2),
    .ring_restart          (ring_restart),
    .ring_pushed           (ring_pushed),
    .pushed_rings          (pushed_rings),
    .valid_from_row        (valid_from_row),
    .next_time             (next_time),
    .window_length         (window_length),
    .trigger_valid         (trigger_valid),
    .trigger_time          (trigger_time),
    .trigger_dm            (trigger_dm),
    .coef_write            (coef_write),
    .coef_index            (coef_index),
    .coef_value            (coef_value)
  );

  // STAGING
  // Bank k is macros 2k and 2k+1, holding even and odd time steps. The filling
  // bank is only written and the draining bank only read, so each macro takes
  // its address from one side at a time.
  logic         staging_read_enable;
  logic         staging_read_bank;
  logic [7:0]   staging_read_address;
  logic [255:0] staging_read_data;

  for (genvar m = 0; m < 4; m++) begin : g_staging
    logic       read_this;
    logic [7:0] address;

    assign read_this = staging_read_enable && (staging_read_bank == m[1]);
    assign address   = staging_write_enable[m] ? staging_write_address : staging_read_address;

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (staging_write_enable[m] || read_this),
      .write      (staging_write_enable[m]),
      .address    (address),
      .write_data (staging_write_data),
      .read_data  (staging_read_data[64*m +: 64])
    );
  end

  // DRAIN
  logic         row_space;
  logic         row_reserve;
  logic [3:0]   reserve_slot;
  logic         fifo_write_enable;
  logic [5:0]   fifo_write_address;
  logic [127:0] fifo_write_data;
  logic         row_commit;

  part_drain u_drain (
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_clear           (core_clear),
    .bank_accept          (bank_accept),
    .bank_select          (bank_select),
    .drain_busy           (drain_busy),
    .staging_read_enable  (staging_read_enable),
    .staging_read_bank    (staging_read_bank),
    .staging_read_address (staging_read_address),
    .staging_read_data    (staging_read_data),
    .row_space            (row_space),
    .row_reserve          (row_reserve),
    .reserve_slot         (reserve_slot),
    .write_enable         (fifo_write_enable),
    .write_address        (fifo_write_address),
    .write_data           (fifo_write_data),
    .row_commit           (row_commit)
  );

  // CROSSINGS
  logic         pointer_clear;
  logic [4:0]   committed_rows;
  logic         commit_pointer_zero;
  logic [4:0]   read_row;
  logic         fifo_read_enable;
  logic [1:0]   fifo_read_beat;
  logic [127:0] fifo_read_data;
  logic         row_release;

  part_write_fifo u_write_fifo (
    .clk                 (clk),
    .core_reset          (core_reset),
    .pointer_clear       (pointer_clear),
    .row_space           (row_space),
    .row_reserve         (row_reserve),
    .reserve_slot        (reserve_slot),
    .write_enable        (fifo_write_enable),
    .write_address       (fifo_write_address),
    .write_data          (fifo_write_data),
    .row_commit          (row_commit),
    .mem_clk             (mem_clk),
    .mem_reset           (mem_reset),
    .mem_clear           (mem_clear),
    .committed_rows      (committed_rows),
    .commit_pointer_zero (commit_pointer_zero),
    .read_row            (read_row),
    .read_enable         (fifo_read_enable),
    .read_beat           (fifo_read_beat),
    .read_data           (fifo_read_data),
    .row_release         (row_release)
  );

  logic        descriptor_available;
  logic        descriptor_pop;
  logic [44:0] descriptor_row;
  logic [31:0] descriptor_base;
  logic [4:0]  descriptor_log2;
  logic        descriptor_first_bank;
  logic        descriptor_pointer_zero;

  part_descriptor_fifo u_descriptor_fifo (
    .clk                (clk),
    .core_reset         (core_reset),
    .pointer_clear      (pointer_clear),
    .push               (descriptor_push),
    .push_row           (next_time[47:3]),
    .push_base          (ring_base),
    .push_log2          (ring_log2),
    .push_first         (descriptor_first),
    .full               (descriptor_full),
    .mem_clk            (mem_clk),
    .mem_reset          (mem_reset),
    .mem_clear          (mem_clear),
    .pop                (descriptor_pop),
    .available          (descriptor_available),
    .pop_row            (descriptor_row),
    .pop_base           (descriptor_base),
    .pop_log2           (descriptor_log2),
    .pop_first          (descriptor_first_bank),
    .write_pointer_zero (descriptor_pointer_zero)
  );

  // AXI WRITE ENGINE
  logic write_idle;

  part_axi_write u_axi_write (
    .mem_clk               (mem_clk),
    .mem_reset             (mem_reset),
    .mem_draining          (mem_draining),
    .mem_clear             (mem_clear),
    .descriptor_available  (descriptor_available),
    .descriptor_pop        (descriptor_pop),
    .descriptor_row        (descriptor_row),
    .descriptor_base       (descriptor_base),
    .descriptor_log2       (descriptor_log2),
    .descriptor_first      (descriptor_first_bank),
    .committed_rows        (committed_rows),
    .read_row              (read_row),
    .read_enable           (fifo_read_enable),
    .read_beat             (fifo_read_beat),
    .read_data             (fifo_read_data),
    .row_release           (row_release),
    .write_idle            (write_idle),
    .write_pending         (write_pending),
    .complete_row          (complete_row),
    .complete_valid        (complete_valid),
    .issued_row            (issued_row),
    .issued_valid          (issued_valid),
    .write_ring            (write_ring),
    .axi_awaddr            (axi_awaddr),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready)
  );

  // RESET CLEAR
  logic request;
  logic acknowledge;
  logic memory_restarted;

  part_clear_core u_clear_core (
    .clk              (clk),
    .core_reset       (core_reset),
    .acknowledge      (acknowledge),
    .memory_restarted (memory_restarted),
    .read_quiet       (read_quiet),
    .request          (request),
    .pointer_clear    (pointer_clear),
    .core_clear       (core_clear),
    .part_ready       (part_ready)
  );

  part_clear_memory u_clear_memory (
    .mem_clk            (mem_clk),
    .mem_reset          (mem_reset),
    .request            (request),
    .write_idle         (write_idle),
    .read_idle          (read_idle),
    .core_pointers_zero (commit_pointer_zero && descriptor_pointer_zero),
    .acknowledge        (acknowledge),
    .memory_restarted   (memory_restarted),
    .mem_draining       (mem_draining),
    .mem_clear          (mem_clear)
  );

  assign crossing_clear = acknowledge;

endmodule
