// Shared widths and codes of the snapshot buffer.
package snapbuf_pkg;

  // SIZES
  localparam int LANES           = 8;      // partitions, one lane each
  localparam int BEAMLETS        = 64;     // per partition
  localparam int SAMPLE_BITS     = 64;     // X and Y, 16-bit I and Q each
  localparam int TIME_BITS       = 48;     // absolute sample time
  localparam int ROW_BITS        = 45;     // absolute row, sample time / 8
  localparam int DM_BITS         = 16;
  localparam int COEF_BITS       = 28;
  localparam int WINDOW_BITS     = 9;      // window length 8 to 256
  localparam int ADDR_BITS       = 32;
  localparam int AXI_DATA_BITS   = 128;
  localparam int READ_BEATS      = 8;      // beats per read burst, one chunk of 16 samples
  localparam int WRITE_BEATS     = 4;      // beats per write burst, one row of 8 samples
  localparam int RING_LOG2_MIN   = 6;
  localparam int RING_LOG2_MAX   = 20;

  // LANE BUS KINDS
  localparam logic [2:0] KIND_SAMPLE   = 3'd0;
  localparam logic [2:0] KIND_TRIGGER  = 3'd1;
  localparam logic [2:0] KIND_GEOMETRY = 3'd2;
  localparam logic [2:0] KIND_WINDOW   = 3'd3;
  localparam logic [2:0] KIND_EPOCH    = 3'd4;
  localparam logic [2:0] KIND_COEF     = 3'd5;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OPCODE_GEOMETRY = 8'h01;
  localparam logic [7:0] OPCODE_WINDOW   = 8'h02;
  localparam logic [7:0] OPCODE_EPOCH    = 8'h03;
  localparam logic [7:0] OPCODE_COEF     = 8'h04;

  // HEADER STATUS BITS
  localparam int STATUS_NOT_RUNNING = 0;   // header only, no data beats follow
  localparam int STATUS_TOO_OLD     = 1;   // some window lies wholly before the oldest valid row
  localparam int STATUS_TOO_NEW     = 2;   // some window ends beyond the future bound
  localparam int STATUS_PARTLY_OLD  = 3;   // some window starts before the oldest valid row

endpackage
