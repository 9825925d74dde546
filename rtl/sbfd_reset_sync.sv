// ============================================================================
// sbfd_reset_sync.sv : reset synchronizer for one clock domain
// ============================================================================
module sbfd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic sync_first;
  logic sync_second;
  logic plain_first;
  logic plain_second;

  // ---------------------------------------------------------------- synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // ---------------------------------------------------------------- plain stages
  // These two have no clear, so the domain's synchronous reset is asserted and
  // released on a clock edge, never by the asynchronous clear.
  always_ff @(posedge clk) begin
    plain_first  <= sync_second;
    plain_second <= plain_first;
  end

  // ---------------------------------------------------------------- test bypass
  assign sync_rst_n = test_mode ? rst_n : plain_second;

endmodule
