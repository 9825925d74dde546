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
  output logic                    lookup_older,
  output logic                    lookup_newer,
  output logic [RECORD_WIDTH-1:0] newer_record
);

  logic                    older_valid;
  logic [ROW_WIDTH-1:0]    older_row;
  logic [RECORD_WIDTH-1:0] older_record;
  logic                    newer_valid;
  logic [ROW_WIDTH-1:0]    newer_row;
  logic                    older_keep;
  logic                    newer_keep;
  logic                    push_keep;
  logic                    older_load;
  logic                    newer_load;
  logic                    older_clk;
  logic                    newer_clk;
  logic                    push_hit;
  logic                    newer_hit;
  logic                    older_hit;

  // ---------------------------------------------------------------- survivors
  // A discard removes every entry of its row, including a push in the same
  // cycle, and a pop removes the older entry.
  assign older_keep = older_valid & !pop & !(discard && older_row == discard_row);
  assign newer_keep = newer_valid & !(discard && newer_row == discard_row);
  assign push_keep  = push & !(discard && push_row == discard_row);

  assign older_load = !older_keep & (newer_keep | push_keep);
  assign newer_load = (older_keep ^ newer_keep) & push_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
    end else begin
      older_valid <= older_keep | newer_keep | push_keep;
      newer_valid <= (older_keep & newer_keep) | ((older_keep | newer_keep) & push_keep);
    end
  end

  // ---------------------------------------------------------------- entries
  sbfd_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load),
    .test_enable (test_mode),
    .gated_clk   (older_clk)
  );

  sbfd_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (newer_load),
    .test_enable (test_mode),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge older_clk) begin
    older_row    <= newer_keep ? newer_row : push_row;
    older_record <= newer_keep ? newer_record : push_record;
  end

  always_ff @(posedge newer_clk) begin
    newer_row    <= push_row;
    newer_record <= push_record;
  end

  // ---------------------------------------------------------------- drain
  // A head discarded in this cycle is not offered for the drain.
  assign head_valid  = older_valid & !(discard && older_row == discard_row);
  assign head_row    = older_row;
  assign head_record = older_record;

  // ---------------------------------------------------------------- forwarding
  // The lookup names the slot that holds the newest entry of the row after
  // this cycle's updates. The caller registers it and takes the record from
  // that slot in the next cycle, when nothing has moved it yet.
  assign push_hit  = push_keep && push_row == lookup_row;
  assign newer_hit = newer_keep && newer_row == lookup_row;
  assign older_hit = older_keep && older_row == lookup_row;

  always_comb begin
    if (older_keep && newer_keep) begin
      lookup_newer = newer_hit;
      lookup_older = older_hit & !newer_hit;
    end else if (older_keep) begin
      lookup_newer = push_hit;
      lookup_older = older_hit & !push_hit;
    end else if (newer_keep) begin
      lookup_newer = push_hit;
      lookup_older = newer_hit & !push_hit;
    end else begin
      lookup_newer = 1'b0;
      lookup_older = push_hit;
    end
  end

  // ---------------------------------------------------------------- checks
  no_overflow : assert property (@(posedge clk) disable iff (rst) !(older_keep && newer_keep && push_keep))
    else $error("write buffer pushed while full");

  no_underflow : assert property (@(posedge clk) disable iff (rst) pop |-> older_valid)
    else $error("write buffer drained while empty");

endmodule
