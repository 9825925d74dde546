// ============================================================================
// sbfd_tod_cross.sv : time of day into the core clock domain
// ============================================================================
module sbfd_tod_cross
  import sbfd_pkg::*;
(
  // capture side
  input  logic         tod_clk,
  input  logic         tod_rst_n,
  input  logic [63:0]  tod_time,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [63:0]           time_copy,
  output logic [TIME_BITS-1:0]  time_now
);

  logic [63:0]  hold;
  logic         toggle;
  logic         toggle_return;
  logic         toggle_synced;
  logic         toggle_seen;
  logic         capture;

  // ---------------------------------------------------------------- capture side
  // The holding register has no reset and loads only outside the reset, so a
  // reset of this side alone leaves the value that the core may reload intact.
  assign capture = toggle_return == toggle;

  always_ff @(posedge tod_clk) begin
    if (!tod_rst_n)
      toggle <= 1'b0;
    else if (capture)
      toggle <= !toggle;
  end

  always_ff @(posedge tod_clk) begin
    if (tod_rst_n && capture)
      hold <= tod_time;
  end

  sbfd_sync u_return_sync (
    .clk (tod_clk),
    .d   (toggle_seen),
    .q   (toggle_return)
  );

  // ---------------------------------------------------------------- core side
  sbfd_sync u_toggle_sync (
    .clk (core_clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  // In a core reset the handshake keeps running without loading, so the
  // first sample after the reset is a fresh one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_seen <= toggle_synced;
      time_copy   <= '0;
    end else if (toggle_synced != toggle_seen) begin
      toggle_seen <= toggle_synced;
      time_copy   <= hold;
    end
  end

  // ---------------------------------------------------------------- broadcast
  // The first of the two broadcast registers. The band and the link stage
  // each hold a second, so every slice sees the same depth.
  always_ff @(posedge core_clk) begin
    time_now <= time_copy[TIME_BITS-1:0];
  end

endmodule
