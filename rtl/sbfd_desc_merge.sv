// ============================================================================
// sbfd_desc_merge.sv : round-robin merge of the slices' descriptors
// ============================================================================
module sbfd_desc_merge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // descriptor links from the slices
  input  logic [7:0]         link_valid,
  input  logic [7:0][63:0]   link_data,
  output logic [7:0]         link_ready,

  // descriptor port
  output logic               desc_valid,
  input  logic               desc_ready,
  output logic [127:0]       desc_data
);

  logic [7:0]               head_valid;
  logic [7:0][127:0]        head_data;
  logic [7:0]               pop;
  logic [7:0]               mask;
  logic [7:0]               masked;
  logic [7:0]               candidates;
  logic [7:0]               grant;
  logic                     push;
  logic [127:0]             push_data;
  logic                     output_valid;
  logic [127:0]             output_data;
  logic                     skid_valid;
  logic [127:0]             skid_data;
  logic                     output_load;
  logic                     output_clk;

  // ---------------------------------------------------------------- receivers
  // The links of slices 4 to 7 pass the link stage, so their receivers hold
  // one item more.
  for (genvar slice = 0; slice < 8; slice++) begin : g_receiver
    sbfd_link_receiver #(
      .BEAT_BITS (64),
      .ENTRIES   (slice < 4 ? 4 : 5)
    ) u_receiver (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .link_valid (link_valid[slice]),
      .link_data  (link_data[slice]),
      .link_ready (link_ready[slice]),
      .item_valid (head_valid[slice]),
      .item_data  (head_data[slice]),
      .item_pop   (pop[slice])
    );
  end

  // ---------------------------------------------------------------- round robin
  // The mask holds the slices above the last grant. When none of them has a
  // descriptor, the lowest requesting slice wins.
  assign masked     = head_valid & mask;
  assign candidates = (masked != 0) ? masked : head_valid;
  assign grant      = candidates & (~candidates + 1'b1);

  // Take a descriptor only while the two output registers have room at the
  // start of the cycle, so desc_ready reaches nothing but the output flops.
  assign push = (head_valid != 0) && !(output_valid && skid_valid);
  assign pop  = push ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mask <= '0;
    else if (push)
      mask <= ~(grant | (grant - 1'b1));
  end

  always_comb begin
    push_data = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (grant[slice])
        push_data = push_data | head_data[slice];
    end
  end

  // ---------------------------------------------------------------- output and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (desc_ready)
        output_valid <= skid_valid || push;
      else
        output_valid <= output_valid || push;
      skid_valid <= !desc_ready && output_valid && (skid_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= push_data;
  end

  // The output register loads on its own gated clock, so desc_ready drives one
  // gate enable instead of a multiplexer in front of each of the 128 bits.
  assign output_load = desc_ready || !output_valid;

  sbfd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= skid_valid ? skid_data : push_data;
  end

  // ---------------------------------------------------------------- port
  // desc_valid is the output register alone, with no gate on the reset,
  // because the port leaves only 370 ps. It falls at the first edge that sees
  // the band's core reset.
  assign desc_valid = output_valid;
  assign desc_data  = output_data;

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

  held_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    desc_valid && !desc_ready |=> desc_valid && $stable(desc_data));

endmodule
