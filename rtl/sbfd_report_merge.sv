// ============================================================================
// sbfd_report_merge.sv : round-robin merge of the slices' reports
// ============================================================================
module sbfd_report_merge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // report links from the slices
  input  logic [7:0]         link_valid,
  input  logic [7:0][31:0]   link_data,
  output logic [7:0]         link_ready,

  // band report FIFO
  input  logic               report_pop,
  output logic [6:0]         report_count,
  output logic [31:0]        report_drops,
  output logic [63:0]        report_head
);

  logic [7:0]               head_valid;
  logic [7:0][63:0]         head_data;
  logic [7:0]               pop;
  logic [7:0]               mask;
  logic [7:0]               masked;
  logic [7:0]               candidates;
  logic [7:0]               grant;
  logic [63:0]              grant_data;
  logic                     merged_valid;
  logic [63:0]              merged_data;
  logic                     full;
  logic                     fifo_push;
  logic                     fifo_pop;
  logic [5:0]               fifo_count;

  // ---------------------------------------------------------------- receivers
  // The links of slices 4 to 7 pass the link stage, so their receivers hold
  // one item more.
  for (genvar slice = 0; slice < 8; slice++) begin : g_receiver
    sbfd_link_receiver #(
      .BEAT_BITS (32),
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
  // One report leaves the receivers in every cycle in which any holds one.
  // The FIFO never holds the receivers back. It drops and counts instead.
  assign masked     = head_valid & mask;
  assign candidates = (masked != 0) ? masked : head_valid;
  assign grant      = candidates & (~candidates + 1'b1);
  assign pop        = grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mask <= '0;
    else if (head_valid != 0)
      mask <= ~(grant | (grant - 1'b1));
  end

  always_comb begin
    grant_data = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (grant[slice])
        grant_data = grant_data | head_data[slice];
    end
  end

  // ---------------------------------------------------------------- merge register
  always_ff @(posedge clk) begin
    if (!rst_n)
      merged_valid <= 1'b0;
    else
      merged_valid <= head_valid != 0;
  end

  always_ff @(posedge clk) begin
    merged_data <= grant_data;
  end

  // ---------------------------------------------------------------- report FIFO
  assign full         = fifo_count[5];
  assign fifo_push    = merged_valid && !full;
  assign fifo_pop     = report_pop && fifo_count != 0;
  assign report_count = {1'b0, fifo_count};

  sbfd_band_fifo #(
    .WIDTH      (64),
    .INDEX_BITS (5)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (fifo_push),
    .push_data (merged_data),
    .pop       (fifo_pop),
    .head_data (report_head),
    .count     (fifo_count)
  );

  // ---------------------------------------------------------------- drops
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_drops <= '0;
    else if (merged_valid && full)
      report_drops <= report_drops + 1'b1;
  end

endmodule
