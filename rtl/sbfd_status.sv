// ============================================================================
// sbfd_status.sv : session status operations, read ports and rounds
// ============================================================================
module sbfd_status
  import sbfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // matcher, cycles I+1 and I+3
  input  logic                    issue_valid,
  input  logic [SESSION_BITS-1:0] issue_session,
  input  logic                    check_valid,
  input  logic                    check_pass,
  input  logic [SESSION_BITS-1:0] check_session,
  output logic                    accept,
  output logic                    accept_was_down,
  output logic                    reject,

  // shared read port, sweep in even cycles and configuration in odd ones
  input  logic                    sweep_read_next,
  input  logic [SESSION_BITS-1:0] sweep_read_session,
  input  logic [SESSION_BITS-1:0] config_read_session,
  output logic [2:0]              decision_status,
  output logic                    decision_due,
  output logic [2:0]              config_status,

  // aged operation, cycle A+1
  input  logic                    age_valid,
  input  logic [SESSION_BITS-1:0] age_session,
  input  logic [7:0]              age_multiplier,
  output logic                    age_down_event,
  output logic                    age_was_down,

  // configured operation
  input  logic                    config_op_valid,
  input  logic [SESSION_BITS-1:0] config_op_session,
  input  logic                    config_op_enable,

  // rounds
  input  logic                    round_pending,
  input  logic                    round_swept,
  output logic                    round_start
);

  // ---------------------------------------------------------------- operations of the last cycle
  logic                    accept_valid_q;
  logic [SESSION_BITS-1:0] accept_session_q;
  logic                    age_valid_q;
  logic [SESSION_BITS-1:0] age_session_q;
  logic [2:0]              age_status_q;
  logic                    config_valid_q;
  logic [SESSION_BITS-1:0] config_session_q;
  logic                    config_enable_q;
  logic                    start_q;

  logic [2:0]              age_status;
  logic                    all_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid_q <= 1'b0;
      age_valid_q    <= 1'b0;
      config_valid_q <= 1'b0;
      start_q        <= 1'b0;
    end else begin
      accept_valid_q <= accept;
      age_valid_q    <= age_valid;
      config_valid_q <= config_op_valid;
      start_q        <= round_start;
    end
  end

  always_ff @(posedge clk) begin
    accept_session_q <= check_session;
    age_session_q    <= age_session;
    age_status_q     <= age_status;
    config_session_q <= config_op_session;
    config_enable_q  <= config_op_enable;
  end

  // ---------------------------------------------------------------- array
  // Each read port decodes its session a cycle before the read.
  logic [SESSION_BITS-1:0] shared_session_next;
  logic [2:0]              match_stored;
  logic [2:0]              shared_stored;
  logic                    shared_stored_due;

  sbfd_status_array u_array (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .accept_valid        (accept),
    .accept_session      (check_session),
    .age_valid           (age_valid),
    .age_session         (age_session),
    .age_status          (age_status),
    .config_valid        (config_op_valid),
    .config_session      (config_op_session),
    .config_enable       (config_op_enable),
    .start               (round_start),
    .match_session_next  (issue_session),
    .match_status        (match_stored),
    .shared_session_next (shared_session_next),
    .shared_status       (shared_stored),
    .shared_due          (shared_stored_due),
    .all_clear           (all_clear)
  );

  // ---------------------------------------------------------------- matcher port
  // The stored value lags by the operations of the last cycle, which every
  // stage below applies from the operation registers.
  logic [SESSION_BITS-1:0] match_session_q;
  logic [2:0]              match_read_status;
  logic [2:0]              match_status_q;
  logic [SESSION_BITS-1:0] match_session_r;
  logic [2:0]              match_status_now;

  always_ff @(posedge clk) begin
    match_session_q <= issue_session;
  end

  sbfd_status_forward u_match_read (
    .session        (match_session_q),
    .status         (match_stored),
    .due            (1'b0),
    .accept_valid   (accept_valid_q),
    .accept_session (accept_session_q),
    .age_valid      (age_valid_q),
    .age_session    (age_session_q),
    .age_status     (age_status_q),
    .config_valid   (config_valid_q),
    .config_session (config_session_q),
    .config_enable  (config_enable_q),
    .start          (start_q),
    .status_now     (match_read_status),
    .due_now        ()
  );

  always_ff @(posedge clk) begin
    match_status_q  <= match_read_status;
    match_session_r <= match_session_q;
  end

  sbfd_status_forward u_match_check (
    .session        (match_session_r),
    .status         (match_status_q),
    .due            (1'b0),
    .accept_valid   (accept_valid_q),
    .accept_session (accept_session_q),
    .age_valid      (age_valid_q),
    .age_session    (age_session_q),
    .age_status     (age_status_q),
    .config_valid   (config_valid_q),
    .config_session (config_session_q),
    .config_enable  (config_enable_q),
    .start          (start_q),
    .status_now     (match_status_now),
    .due_now        ()
  );

  // ---------------------------------------------------------------- acceptance, cycle I+3
  assign accept          = check_valid & check_pass & (match_status_now != STATUS_OFF);
  assign accept_was_down = (match_status_now == STATUS_DOWN);
  assign reject          = check_valid & ~accept;

  // ---------------------------------------------------------------- shared port
  logic [SESSION_BITS-1:0] shared_session_q;
  logic [2:0]              shared_read_status;
  logic                    shared_read_due;
  logic [2:0]              shared_status_q;
  logic                    shared_due_q;
  logic [SESSION_BITS-1:0] shared_session_r;
  logic                    config_turn;

  assign shared_session_next = sweep_read_next ? sweep_read_session : config_read_session;

  always_ff @(posedge clk) begin
    config_turn      <= ~sweep_read_next;
    shared_session_q <= shared_session_next;
  end

  sbfd_status_forward u_shared_read (
    .session        (shared_session_q),
    .status         (shared_stored),
    .due            (shared_stored_due),
    .accept_valid   (accept_valid_q),
    .accept_session (accept_session_q),
    .age_valid      (age_valid_q),
    .age_session    (age_session_q),
    .age_status     (age_status_q),
    .config_valid   (config_valid_q),
    .config_session (config_session_q),
    .config_enable  (config_enable_q),
    .start          (start_q),
    .status_now     (shared_read_status),
    .due_now        (shared_read_due)
  );

  always_ff @(posedge clk) begin
    shared_status_q  <= shared_read_status;
    shared_due_q     <= shared_read_due;
    shared_session_r <= shared_session_q;
  end

  // The configuration's result is held, since the sweep reuses the port in
  // the next cycle.
  always_ff @(posedge clk) begin
    if (config_turn) begin
      config_status <= shared_read_status;
    end
  end

  // ---------------------------------------------------------------- sweep decision, cycle A-1
  sbfd_status_forward u_decision (
    .session        (shared_session_r),
    .status         (shared_status_q),
    .due            (shared_due_q),
    .accept_valid   (accept_valid_q),
    .accept_session (accept_session_q),
    .age_valid      (age_valid_q),
    .age_session    (age_session_q),
    .age_status     (age_status_q),
    .config_valid   (config_valid_q),
    .config_session (config_session_q),
    .config_enable  (config_enable_q),
    .start          (start_q),
    .status_now     (decision_status),
    .due_now        (decision_due)
  );

  // ---------------------------------------------------------------- sweep tracking to cycle A+1
  logic [2:0]              visit_status_q;
  logic [SESSION_BITS-1:0] visit_session_q;
  logic [2:0]              visit_status_now;
  logic [2:0]              probe_status_q;
  logic [SESSION_BITS-1:0] probe_session_q;
  logic [2:0]              probe_status_now;

  always_ff @(posedge clk) begin
    visit_status_q  <= decision_status;
    visit_session_q <= shared_session_r;
  end

  sbfd_status_forward u_visit (
    .session        (visit_session_q),
    .status         (visit_status_q),
    .due            (1'b0),
    .accept_valid   (accept_valid_q),
    .accept_session (accept_session_q),
    .age_valid      (age_valid_q),
    .age_session    (age_session_q),
    .age_status     (age_status_q),
    .config_valid   (config_valid_q),
    .config_session (config_session_q),
    .config_enable  (config_enable_q),
    .start          (start_q),
    .status_now     (visit_status_now),
    .due_now        ()
  );

  always_ff @(posedge clk) begin
    probe_status_q  <= visit_status_now;
    probe_session_q <= visit_session_q;
  end

  sbfd_status_forward u_probe (
    .session        (probe_session_q),
    .status         (probe_status_q),
    .due            (1'b0),
    .accept_valid   (accept_valid_q),
    .accept_session (accept_session_q),
    .age_valid      (age_valid_q),
    .age_session    (age_session_q),
    .age_status     (age_status_q),
    .config_valid   (config_valid_q),
    .config_session (config_session_q),
    .config_enable  (config_enable_q),
    .start          (start_q),
    .status_now     (probe_status_now),
    .due_now        ()
  );

  // ---------------------------------------------------------------- aged operation, cycle A+1
  // A reply accepted in the same cycle is applied first.
  logic [2:0] aged_from;
  logic [2:0] misses;
  logic       up;
  logic       reached;

  assign aged_from = (accept & (check_session == probe_session_q)) ? STATUS_UP0 : probe_status_now;
  assign up        = (aged_from >= STATUS_UP0);
  assign misses    = aged_from - STATUS_UP0;
  assign reached   = ({5'b0, misses} >= age_multiplier);

  always_comb begin
    if (!up) begin
      age_status = aged_from;
    end else if (reached) begin
      age_status = STATUS_DOWN;
    end else begin
      age_status = aged_from + 3'd1;
    end
  end

  assign age_down_event = age_valid & up & reached;
  assign age_was_down   = (aged_from == STATUS_DOWN);

  // ---------------------------------------------------------------- rounds
  // The all-clear is taken from the array's next values, which hold every
  // operation written up to the last cycle, so a round starts in the exact
  // cycle. The start is registered and its marks are stored a cycle later,
  // forwarded to every read like any other operation. A sweep clear cannot
  // meet a start, since it clears a due bit that is still set at the start
  // and the sweep's own start waits until no probe is in flight.
  assign round_start = round_pending & (all_clear | round_swept);

  // ---------------------------------------------------------------- checks
  // Checks start once a reset has lasted eight cycles, so that neither a
  // random state before the reset arrives nor the random levels that a
  // reset pipeline passes on in its first cycles after power-up are
  // judged. Every reset of this domain lasts longer (specification,
  // resets).
  logic [3:0] reset_run    = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst)
      reset_run <= 4'd0;
    else if (reset_run != 4'd8)
      reset_run <= reset_run + 4'd1;
    if (rst && reset_run == 4'd7)
      checks_armed <= 1'b1;
  end

  a_check_follows_read : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    check_valid |-> $past(issue_valid, 2) && (check_session == match_session_r));
  a_age_session : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    age_valid |-> (age_session == probe_session_q) && (aged_from != STATUS_OFF));
  a_due_configured : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    decision_due |-> (decision_status != STATUS_OFF));

endmodule
