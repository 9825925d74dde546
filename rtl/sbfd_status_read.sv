// ============================================================================
// sbfd_status_read.sv : status read port with decoded row selects
// ============================================================================
module sbfd_status_read
  import sbfd_pkg::*;
(
  input  logic                     clk,

  // session read in the next cycle
  input  logic [SESSION_BITS-1:0]  session_next,

  // stored values
  input  logic [SESSIONS-1:0][2:0] status,
  input  logic [SESSIONS-1:0]      due,

  // value of this cycle's session
  output logic [2:0]               status_read,
  output logic                     due_read
);

  localparam int ROW_SESSIONS   = STATUS_ROW_SESSIONS;
  localparam int ROWS           = SESSIONS / ROW_SESSIONS;
  localparam int COLUMN_BITS    = $clog2(ROW_SESSIONS);
  localparam int ROW_INDEX_BITS = SESSION_BITS - COLUMN_BITS;

  logic [ROWS-1:0]         row_select;
  logic [ROW_SESSIONS-1:0] column_select;

  // ---------------------------------------------------------------- select decode, a cycle ahead
  for (genvar r = 0; r < ROWS; r++) begin : g_row_select
    always_ff @(posedge clk) begin
      row_select[r] <= (session_next[SESSION_BITS-1:COLUMN_BITS] == ROW_INDEX_BITS'(r));
    end
  end

  for (genvar c = 0; c < ROW_SESSIONS; c++) begin : g_column_select
    always_ff @(posedge clk) begin
      column_select[c] <= (session_next[COLUMN_BITS-1:0] == COLUMN_BITS'(c));
    end
  end

  // ---------------------------------------------------------------- rows
  logic [ROW_SESSIONS-1:0][2:0] column_status;
  logic [ROW_SESSIONS-1:0]      column_due;

  always_comb begin
    column_status = '0;
    column_due    = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < ROW_SESSIONS; c++) begin
        column_status[c] = column_status[c] | (status[r*ROW_SESSIONS + c] & {3{row_select[r]}});
        column_due[c]    = column_due[c] | (due[r*ROW_SESSIONS + c] & row_select[r]);
      end
    end
  end

  // ---------------------------------------------------------------- column
  always_comb begin
    status_read = 3'd0;
    due_read    = 1'b0;
    for (int c = 0; c < ROW_SESSIONS; c++) begin
      status_read = status_read | (column_status[c] & {3{column_select[c]}});
      due_read    = due_read | (column_due[c] & column_select[c]);
    end
  end

endmodule
