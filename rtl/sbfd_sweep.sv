// ============================================================================
// sbfd_sweep.sv : session sweep, probe rounds and probe descriptors
// ============================================================================
module sbfd_sweep
  import sbfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [2:0]              slice_id,
  input  logic [TIME_BITS-1:0]    time_stamp,

  // settings
  input  logic                    sweep_enable,
  input  logic [31:0]             interval,
  input  logic                    interval_write,

  // cycle count
  output logic [2:0]              phase,

  // status
  output logic                    sweep_read_next,
  output logic [SESSION_BITS-1:0] sweep_read_session,
  input  logic [2:0]              decision_status,
  input  logic                    decision_due,
  output logic                    round_pending,
  output logic                    round_swept,
  input  logic                    round_start,
  output logic                    age_valid,
  output logic [SESSION_BITS-1:0] age_session,
  output logic [7:0]              age_multiplier,
  input  logic                    age_was_down,

  // configured operations
  input  logic                    config_op_valid,
  input  logic [SESSION_BITS-1:0] config_op_session,

  // matcher
  output logic                    sweep_read,
  output logic [SESSION_BITS-1:0] sweep_session,
  input  logic [63:0]             sweep_context,
  output logic                    record_push,
  output logic [SESSION_BITS-1:0] record_session,
  output logic [63:0]             record_data,

  // descriptor FIFO
  input  logic [$clog2(DESC_FIFO_DEPTH+1)-1:0] desc_count,
  output logic                    desc_push,
  output logic [127:0]            desc_data,

  // counter events
  output logic                    count_probe,
  output logic                    count_defer
);

  localparam int PASS_CYCLES   = 2 * SESSIONS;
  localparam int POSITION_BITS = $clog2(PASS_CYCLES);
  localparam int COUNT_BITS    = $clog2(DESC_FIFO_DEPTH + 1);

  // ---------------------------------------------------------------- cycle count
  // Only n mod 2 x SESSIONS is kept. SESSIONS is a multiple of 4, so its low
  // three bits are n mod 8, the bank schedule's phase.
  logic [POSITION_BITS-1:0] position;
  logic                     visit_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (position == POSITION_BITS'(PASS_CYCLES - 1)) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign phase       = position[2:0];
  assign visit_cycle = ~position[0];

  // ---------------------------------------------------------------- round timer
  logic [31:0] timer;
  logic        timer_reached;

  assign timer_reached = (interval != 32'd0) & (timer + 32'd1 == interval);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 32'd0;
    end else if (interval_write || timer_reached) begin
      timer <= 32'd0;
    end else if (interval != 32'd0) begin
      timer <= timer + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_pending <= 1'b0;
    end else begin
      round_pending <= (round_pending & ~round_start) | (timer_reached & ~interval_write);
    end
  end

  // ---------------------------------------------------------------- visit order
  // The status is read in cycle A-2, so the session read next is the one
  // visited two cycles after the coming even cycle. Session 0's first visit,
  // at cycle 0, falls in reset.
  logic [SESSION_BITS-1:0] decide_session;

  assign sweep_read_next = rst | position[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read_session <= SESSION_BITS'(1);
    end else if (visit_cycle) begin
      if (sweep_read_session == SESSION_BITS'(SESSIONS - 1)) begin
        sweep_read_session <= '0;
      end else begin
        sweep_read_session <= sweep_read_session + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (visit_cycle) begin
      decide_session <= sweep_read_session;
    end
  end

  // ---------------------------------------------------------------- decision, cycle A-1
  logic                    candidate;
  logic                    room;
  logic                    probe;
  logic                    visit_valid;
  logic [SESSION_BITS-1:0] visit_session;
  logic                    probe_valid;
  logic                    commit;

  // A probe between its decision and its descriptor push holds a place in
  // the FIFO, and only the one at A+1 can be in flight at a decision.
  assign candidate = ~rst & position[0] & sweep_enable & decision_due & (decision_status != STATUS_OFF);
  assign room      = ({1'b0, desc_count} + (COUNT_BITS+1)'(probe_valid)) < (COUNT_BITS+1)'(DESC_FIFO_DEPTH);
  assign probe     = candidate & room;

  assign sweep_read    = probe;
  assign sweep_session = decide_session;

  // ---------------------------------------------------------------- cancellation, cycles A-1 to A+1
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_valid <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      visit_valid <= probe & ~(config_op_valid & (config_op_session == decide_session));
      probe_valid <= visit_valid & ~(config_op_valid & (config_op_session == visit_session));
    end
  end

  always_ff @(posedge clk) begin
    visit_session  <= decide_session;
    record_session <= visit_session;
  end

  assign commit = probe_valid & ~(config_op_valid & (config_op_session == record_session));

  // ---------------------------------------------------------------- sequence counter
  logic [SEQ_BITS-1:0] sequence_number;
  logic [SEQ_BITS-1:0] sequence_next;

  assign sequence_next = sequence_number + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= SEQ_BITS'(1);
    end else if (commit) begin
      sequence_number <= (sequence_next == '0) ? SEQ_BITS'(1) : sequence_next;
    end
  end

  // ---------------------------------------------------------------- probe, cycle A+1
  assign age_valid      = commit;
  assign age_session    = record_session;
  assign age_multiplier = sweep_context[15:8];

  assign record_push = commit;
  assign record_data = {sequence_number, time_stamp};

  assign desc_push = commit;
  assign desc_data = {slice_id,
                      record_session,
                      2'b00,
                      age_was_down,
                      sweep_context[63:32],
                      sweep_context[31:16],
                      sequence_number,
                      time_stamp};

  assign count_probe = commit;
  assign count_defer = candidate & ~room;

  // ---------------------------------------------------------------- visits since the round start
  // A full pass of visits with no due session left unprobed has probed every
  // session of the last round. Configurations set due bits too, so this,
  // not the all-clear alone, lets the next round start while they go on.
  // A start waits until no probe decided before it is still to be aged,
  // since that age would clear the new round's mark of its session.
  localparam int SWEPT_BITS = $clog2(SESSIONS + 1);

  logic [SWEPT_BITS-1:0] swept_visits;
  logic                  unprobed;
  logic                  probe_first;
  logic                  probe_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_first  <= 1'b0;
      probe_second <= 1'b0;
    end else begin
      probe_first  <= probe;
      probe_second <= probe_first;
    end
  end

  assign unprobed = ~rst & position[0] & decision_due & (decision_status != STATUS_OFF) & ~probe;

  always_ff @(posedge clk) begin
    if (rst || round_start || unprobed) begin
      swept_visits <= '0;
    end else if (position[0] && swept_visits != SWEPT_BITS'(SESSIONS)) begin
      swept_visits <= swept_visits + 1'b1;
    end
  end

  assign round_swept = (swept_visits == SWEPT_BITS'(SESSIONS)) & ~probe_first & ~probe_second;

  // ---------------------------------------------------------------- checks
  a_pass_whole_banks : assert property (@(posedge clk) (SESSIONS % 4) == 0);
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

  a_probe_in_reserved : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    sweep_read |-> (phase + 3'd1 == {decide_session[1:0], 1'b0}));

endmodule
