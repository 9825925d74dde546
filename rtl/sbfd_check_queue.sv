// ============================================================================
// sbfd_check_queue.sv : reply queue of one bank
// ============================================================================
module sbfd_check_queue #(
  parameter int WIDTH = 111,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             full,
  output logic             head_valid,
  output logic [DEPTH-1:0] head_slot,
  output logic [WIDTH-1:0] head_entry,
  input  logic [DEPTH-1:0] select,
  output logic [WIDTH-1:0] selected_entry
);

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] slot_clk;
  logic [WIDTH-1:0] slot [DEPTH];

  // ---------------------------------------------------------------- pointers
  // Both pointers are one-hot and rotate. A slot is written only by a push,
  // so the choice of the head to leave never reaches the entry registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied   <= '0;
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
    end else begin
      occupied <= (occupied & ~(pop ? read_slot : '0)) | (push ? write_slot : '0);
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  assign full       = &occupied;
  assign head_valid = |(occupied & read_slot);

  // ---------------------------------------------------------------- entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic [WIDTH-1:0] entry;

    assign load[k] = push & write_slot[k];

    sbfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      entry <= push_entry;
    end

    assign slot[k] = entry;
  end

  // ---------------------------------------------------------------- head
  assign head_slot = read_slot;

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < DEPTH; k++)
      head_entry = head_entry | ({WIDTH{read_slot[k]}} & slot[k]);
  end

  // ---------------------------------------------------------------- read by slot
  // A popped slot keeps its entry until a later push reaches it, and a push
  // never lands on the slot popped at the same edge, because the queue was
  // then full and the push was refused. So the caller may read an entry by
  // slot in the cycle after its pop.
  always_comb begin
    selected_entry = '0;
    for (int k = 0; k < DEPTH; k++)
      selected_entry = selected_entry | ({WIDTH{select[k]}} & slot[k]);
  end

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

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) push |-> !full)
    else $error("check queue pushed while full");

  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) pop |-> head_valid)
    else $error("check queue popped while empty");

  no_push_on_popped_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) push && pop |-> !(|(write_slot & read_slot)))
    else $error("check queue overwrote the slot it popped");

  one_hot_pointers : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) $onehot(write_slot) && $onehot(read_slot))
    else $error("check queue pointer not one-hot");

endmodule
