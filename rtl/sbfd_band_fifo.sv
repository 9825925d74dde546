// ============================================================================
// sbfd_band_fifo.sv : first-in first-out store of the band
// ============================================================================
module sbfd_band_fifo #(
  parameter int WIDTH      = 64,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [INDEX_BITS:0]   count
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0]        write_index;
  logic [INDEX_BITS-1:0]        read_index;
  logic [DEPTH-1:0][WIDTH-1:0]  storage;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      count <= count + push - pop;
    end
  end

  // ---------------------------------------------------------------- storage
  // Each entry loads on its own gated clock, which saves the hold multiplexer
  // in front of every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    sbfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == entry),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  assign head_data = storage[read_index];

  // ---------------------------------------------------------------- checks
  // Checks start once a reset has lasted eight cycles, so that neither a
  // random state before the reset arrives nor the random levels that a
  // reset pipeline passes on in its first cycles after power-up are
  // judged. Every reset of this domain lasts longer (specification,
  // resets).
  logic [3:0] reset_run    = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_run <= 4'd0;
    else if (reset_run != 4'd8)
      reset_run <= reset_run + 4'd1;
    if (!rst_n && reset_run == 4'd7)
      checks_armed <= 1'b1;
  end

  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(push && !pop && count == (INDEX_BITS + 1)'(DEPTH)));

  underflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(pop && count == 0));

endmodule
