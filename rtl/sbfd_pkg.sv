// ============================================================================
// sbfd_pkg.sv : shared sizes, field widths and codes
// ============================================================================
package sbfd_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int SESSIONS      = 1024;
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

endpackage
