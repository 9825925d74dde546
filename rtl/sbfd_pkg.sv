// ============================================================================
// sbfd_pkg.sv : shared sizes, field widths and codes
// ============================================================================
package sbfd_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int SESSIONS      = 448;
  localparam int SESSION_BITS  = 10;
  localparam int BANKS         = 4;
  localparam int ROW_BITS      = 8;
  localparam int SCAN_CHAINS   = 4;

  // ---------------------------------------------------------------- header
  localparam int META_BITS     = 13;
  localparam int ADDR_BITS     = 128;
  localparam int PORT_BITS     = 16;
  localparam int STATE_BITS    = 2;
  localparam int DISC_BITS     = 32;
  localparam int SEQ_BITS      = 16;
  localparam int STAMP_BITS    = 32;
  localparam int HEADER_BITS   = 416;
  localparam int HEADER_CYCLES = 10;

  localparam logic [15:0] SBFD_UDP_PORT = 16'd7784;
  localparam logic [1:0]  BFD_STATE_UP  = 2'd3;

  // ---------------------------------------------------------------- status
  localparam logic [2:0] STATUS_OFF   = 3'd0;
  localparam logic [2:0] STATUS_DOWN  = 3'd1;
  localparam logic [2:0] STATUS_UP0   = 3'd2;

  // ---------------------------------------------------------------- reports
  localparam logic [1:0] REPORT_NONE  = 2'd0;
  localparam logic [1:0] REPORT_RTT   = 2'd1;
  localparam logic [1:0] REPORT_UP    = 2'd2;
  localparam logic [1:0] REPORT_DOWN  = 2'd3;

  // ---------------------------------------------------------------- slice units
  localparam int REFLECTORS          = 16;
  localparam int DESC_FIFO_DEPTH     = 4;
  localparam int REPORT_FIFO_DEPTH   = 8;
  localparam int STATUS_ROW_SESSIONS = 8;
  localparam int STATUS_GROUP_ROWS   = 4;
  localparam int MULTIPLIER_MAX      = 5;
  localparam int TIME_BITS           = 48;
  localparam int RTT_BITS            = 32;

  // ---------------------------------------------------------------- slice registers, word addresses
  localparam logic [11:0] REG_CTRL            = 12'h000;
  localparam logic [11:0] REG_DISC_PREFIX     = 12'h001;
  localparam logic [11:0] REG_INTERVAL        = 12'h002;
  localparam logic [11:0] REG_SLICE_INFO      = 12'h003;
  localparam logic [11:0] REG_COUNTER_FIRST   = 12'h010;
  localparam int          COUNTERS            = 9;
  localparam logic [11:0] REG_REFLECTOR_FIRST = 12'h040;
  localparam logic [11:0] REG_STATUS_FIRST    = 12'h400;
  localparam logic [11:0] REG_CONTEXT_FIRST   = 12'h800;

  // ---------------------------------------------------------------- counter indices
  localparam int COUNT_HEADERS       = 0;
  localparam int COUNT_REFLECTED     = 1;
  localparam int COUNT_REPLIES       = 2;
  localparam int COUNT_ACCEPTED      = 3;
  localparam int COUNT_REJECTED      = 4;
  localparam int COUNT_UNCHECKED     = 5;
  localparam int COUNT_PROBES        = 6;
  localparam int COUNT_DEFERRED      = 7;
  localparam int COUNT_REPORT_LOSS   = 8;

endpackage
