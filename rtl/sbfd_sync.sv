// ============================================================================
// sbfd_sync.sv : two-stage synchronizer for one level signal
// ============================================================================
module sbfd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so that a reset of the receiving domain alone leaves the
  // synchronized level intact.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
