// ============================================================================
// sbfd_status_forward.sv : applies last cycle's status operations to one value
// ============================================================================
module sbfd_status_forward
  import sbfd_pkg::*;
(
  // value as it stood before last cycle's operations
  input  logic [SESSION_BITS-1:0] session,
  input  logic [2:0]              status,
  input  logic                    due,

  // operations written last cycle
  input  logic                    accept_valid,
  input  logic [SESSION_BITS-1:0] accept_session,
  input  logic                    age_valid,
  input  logic [SESSION_BITS-1:0] age_session,
  input  logic [2:0]              age_status,
  input  logic                    config_valid,
  input  logic [SESSION_BITS-1:0] config_session,
  input  logic                    config_enable,
  input  logic                    start,

  // current value
  output logic [2:0]              status_now,
  output logic                    due_now
);

  logic accept_hit;
  logic age_hit;
  logic config_hit;

  assign accept_hit = accept_valid & (accept_session == session);
  assign age_hit    = age_valid & (age_session == session);
  assign config_hit = config_valid & (config_session == session);

  // ---------------------------------------------------------------- status
  // Each operation's value already includes the operations ordered before it
  // in the same cycle, so the last one in order wins.
  always_comb begin
    if (config_hit) begin
      status_now = config_enable ? STATUS_DOWN : STATUS_OFF;
    end else if (age_hit) begin
      status_now = age_status;
    end else if (accept_hit) begin
      status_now = STATUS_UP0;
    end else begin
      status_now = status;
    end
  end

  // ---------------------------------------------------------------- due bit
  always_comb begin
    if (config_hit) begin
      due_now = config_enable;
    end else if (age_hit) begin
      due_now = 1'b0;
    end else begin
      due_now = due | (start & (status_now != STATUS_OFF));
    end
  end

endmodule
