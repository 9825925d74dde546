// ============================================================================
// sbfd_status_array.sv : session status and due bits in flip-flops
// ============================================================================
module sbfd_status_array
  import sbfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // operations written this cycle, stored next cycle
  input  logic                    accept_valid,
  input  logic [SESSION_BITS-1:0] accept_session,
  input  logic                    age_valid,
  input  logic [SESSION_BITS-1:0] age_session,
  input  logic [2:0]              age_status,
  input  logic                    config_valid,
  input  logic [SESSION_BITS-1:0] config_session,
  input  logic                    config_enable,
  input  logic                    start,

  // read ports, session of the next cycle and stored values of this one
  input  logic [SESSION_BITS-1:0] match_session_next,
  output logic [2:0]              match_status,
  input  logic [SESSION_BITS-1:0] shared_session_next,
  output logic [2:0]              shared_status,
  output logic                    shared_due,

  // no due bit set in the current cycle
  output logic                    all_clear
);

  localparam int ROW_SESSIONS = STATUS_ROW_SESSIONS;
  localparam int GROUP_ROWS   = STATUS_GROUP_ROWS;
  localparam int ROWS         = SESSIONS / ROW_SESSIONS;
  localparam int GROUPS       = ROWS / GROUP_ROWS;
  localparam int COLUMN_BITS  = $clog2(ROW_SESSIONS);

  logic [ROWS-1:0]         accept_row;
  logic [ROWS-1:0]         age_row;
  logic [ROWS-1:0]         config_row;
  logic [ROW_SESSIONS-1:0] accept_column;
  logic [ROW_SESSIONS-1:0] age_column;
  logic [ROW_SESSIONS-1:0] config_column;
  logic [2:0]              age_status_copy    [GROUPS];
  logic                    config_enable_copy [GROUPS];
  logic                    start_copy         [GROUPS];

  logic [SESSIONS-1:0][2:0] status_q;
  logic [SESSIONS-1:0][2:0] status_next;
  logic [SESSIONS-1:0]      due_q;
  logic [SESSIONS-1:0]      due_next;
  logic [GROUPS-1:0]        group_write;
  logic [GROUPS-1:0]        group_clk;

  // ---------------------------------------------------------------- write decode, a cycle ahead
  // During reset every session takes a disable operation, which clears status
  // and due bits through the ordinary write path.
  for (genvar r = 0; r < ROWS; r++) begin : g_row_decode
    always_ff @(posedge clk) begin
      if (rst) begin
        accept_row[r] <= 1'b0;
        age_row[r]    <= 1'b0;
        config_row[r] <= 1'b1;
      end else begin
        accept_row[r] <= accept_valid & (accept_session[SESSION_BITS-1:COLUMN_BITS] == r);
        age_row[r]    <= age_valid & (age_session[SESSION_BITS-1:COLUMN_BITS] == r);
        config_row[r] <= config_valid & (config_session[SESSION_BITS-1:COLUMN_BITS] == r);
      end
    end
  end

  for (genvar c = 0; c < ROW_SESSIONS; c++) begin : g_column_decode
    always_ff @(posedge clk) begin
      accept_column[c] <= (accept_session[COLUMN_BITS-1:0] == c);
      age_column[c]    <= (age_session[COLUMN_BITS-1:0] == c);
      config_column[c] <= rst | (config_session[COLUMN_BITS-1:0] == c);
    end
  end

  // ---------------------------------------------------------------- write data, one copy per row group
  for (genvar g = 0; g < GROUPS; g++) begin : g_data_copy
    always_ff @(posedge clk) begin
      if (rst) begin
        config_enable_copy[g] <= 1'b0;
        start_copy[g]         <= 1'b0;
      end else begin
        config_enable_copy[g] <= config_enable;
        start_copy[g]         <= start;
      end
    end

    always_ff @(posedge clk) begin
      age_status_copy[g] <= age_status;
    end
  end

  // ---------------------------------------------------------------- row group clock gates
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_write[g] = (|accept_row[g*GROUP_ROWS +: GROUP_ROWS])
                          | (|age_row[g*GROUP_ROWS +: GROUP_ROWS])
                          | (|config_row[g*GROUP_ROWS +: GROUP_ROWS])
                          | start_copy[g];

    sbfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write[g]),
      .test_enable (test_mode),
      .gated_clk   (group_clk[g])
    );
  end

  // ---------------------------------------------------------------- sessions
  for (genvar s = 0; s < SESSIONS; s++) begin : g_session
    localparam int ROW    = s / ROW_SESSIONS;
    localparam int COLUMN = s % ROW_SESSIONS;
    localparam int GROUP  = ROW / GROUP_ROWS;

    logic       accept_hit;
    logic       age_hit;
    logic       config_hit;
    logic [2:0] status_stored;
    logic       due_stored;

    assign accept_hit = accept_row[ROW] & accept_column[COLUMN];
    assign age_hit    = age_row[ROW] & age_column[COLUMN];
    assign config_hit = config_row[ROW] & config_column[COLUMN];

    always_comb begin
      if (config_hit) begin
        status_next[s] = {2'b00, config_enable_copy[GROUP]};
      end else if (age_hit) begin
        status_next[s] = age_status_copy[GROUP];
      end else if (accept_hit) begin
        status_next[s] = STATUS_UP0;
      end else begin
        status_next[s] = status_q[s];
      end
    end

    // A round start marks the sessions configured after this cycle's
    // operations. Only a configuration changes that, and it takes priority.
    always_comb begin
      if (config_hit) begin
        due_next[s] = config_enable_copy[GROUP];
      end else if (age_hit) begin
        due_next[s] = 1'b0;
      end else begin
        due_next[s] = due_q[s] | (start_copy[GROUP] & (status_q[s] != STATUS_OFF));
      end
    end

    always_ff @(posedge group_clk[GROUP]) begin
      status_stored <= status_next[s];
      due_stored    <= due_next[s];
    end

    assign status_q[s] = status_stored;
    assign due_q[s]    = due_stored;
  end

  // ---------------------------------------------------------------- read ports
  sbfd_status_read u_match_read (
    .clk          (clk),
    .session_next (match_session_next),
    .status       (status_q),
    .due          (due_q),
    .status_read  (match_status),
    .due_read     ()
  );

  sbfd_status_read u_shared_read (
    .clk          (clk),
    .session_next (shared_session_next),
    .status       (status_q),
    .due          (due_q),
    .status_read  (shared_status),
    .due_read     (shared_due)
  );

  // ---------------------------------------------------------------- all-clear detection
  assign all_clear = ~|due_next;

  // ---------------------------------------------------------------- checks
  a_whole_groups : assert property (@(posedge clk) (SESSIONS % (ROW_SESSIONS * GROUP_ROWS)) == 0);

endmodule
