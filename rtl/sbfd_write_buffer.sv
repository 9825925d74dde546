// ============================================================================
// sbfd_write_buffer.sv : transmit record buffer of one bank
// ============================================================================
module sbfd_write_buffer #(
  parameter int ROW_WIDTH    = 8,
  parameter int RECORD_WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // sweep record
  input  logic                    push,
  input  logic [ROW_WIDTH-1:0]    push_row,
  input  logic [RECORD_WIDTH-1:0] push_record,

  // configured operation
  input  logic                    discard,
  input  logic [ROW_WIDTH-1:0]    discard_row,

  // drain
  input  logic                    pop,
  output logic                    head_valid,
  output logic [ROW_WIDTH-1:0]    head_row,
  output logic [RECORD_WIDTH-1:0] head_record,

  // forwarding
  input  logic [ROW_WIDTH-1:0]    lookup_row,
  output logic                    lookup_hit
);

  logic entry_valid;
  logic entry_keep;
  logic push_keep;
  logic entry_clk;

  // ---------------------------------------------------------------- survivors
  // One entry is enough: a bank's record is pushed at the end of cycle A + 1
  // and drained in the bank's next reserved cycle, A + 8, before the sweep
  // can push the next one at the end of A + 9. A discard removes the entry
  // of its row, including a push in the same cycle.
  assign entry_keep = entry_valid & !pop & !(discard && head_row == discard_row);
  assign push_keep  = push & !(discard && push_row == discard_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_keep | push_keep;
    end
  end

  // ---------------------------------------------------------------- entry
  sbfd_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push_keep),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    head_row    <= push_row;
    head_record <= push_record;
  end

  // ---------------------------------------------------------------- drain
  // An entry discarded in this cycle is not offered for the drain.
  assign head_valid = entry_valid & !(discard && head_row == discard_row);

  // ---------------------------------------------------------------- forwarding
  // The lookup tells whether the entry holds the row after this cycle's
  // updates. The caller registers it and takes the record in the next
  // cycle, when nothing has moved it yet.
  assign lookup_hit = (push_keep && push_row == lookup_row)
                    | (entry_keep && head_row == lookup_row);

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

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(entry_keep && push_keep))
    else $error("write buffer pushed while full");

  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) pop |-> entry_valid)
    else $error("write buffer drained while empty");

endmodule
