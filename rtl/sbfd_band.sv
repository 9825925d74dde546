// ============================================================================
// sbfd_band.sv : shared band at the north edge of the engine
// ============================================================================
module sbfd_band
  import sbfd_pkg::*;
(
  // clocks and resets
  input  logic                  core_clk,
  input  logic                  axi_clk,
  input  logic                  tod_clk,
  input  logic                  core_rst_n,
  input  logic                  axi_rst_n,
  input  logic                  tod_rst_n,
  input  logic                  test_mode,

  // to slices 0 to 3
  output logic                  slice_rst_n,
  output logic [TIME_BITS-1:0]  time_now,
  output logic                  cfg_req_valid,
  output logic                  cfg_req_write,
  output logic                  cfg_req_all,
  output logic [2:0]            cfg_req_slice,
  output logic [11:0]           cfg_req_addr,
  output logic [31:0]           cfg_req_wdata,

  // to the link stage, for slices 4 to 7
  output logic                  stage_rst_n,
  output logic [TIME_BITS-1:0]  stage_time_now,
  output logic                  stage_cfg_req_valid,
  output logic                  stage_cfg_req_write,
  output logic                  stage_cfg_req_all,
  output logic [2:0]            stage_cfg_req_slice,
  output logic [11:0]           stage_cfg_req_addr,
  output logic [31:0]           stage_cfg_req_wdata,

  // from each slice
  input  logic [7:0]            cfg_rsp_valid,
  input  logic [7:0]            cfg_rsp_error,
  input  logic [7:0][31:0]      cfg_rsp_data,
  input  logic [7:0]            slice_desc_valid,
  input  logic [7:0][63:0]      slice_desc_data,
  output logic [7:0]            slice_desc_ready,
  input  logic [7:0]            slice_rpt_valid,
  input  logic [7:0][31:0]      slice_rpt_data,
  output logic [7:0]            slice_rpt_ready,

  // probe descriptors
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [127:0]          desc_data,

  // AXI4-Lite registers
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [17:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [17:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // time of day
  input  logic [63:0]           tod_time
);

  logic              core_reset_n;
  logic              axi_reset_n;
  logic              tod_reset_n;
  logic              slice_reset_first;
  logic              slice_reset_second;

  logic              access_start;
  logic              access_write;
  logic              access_band;
  logic              access_all;
  logic [2:0]        access_slice;
  logic [11:0]       access_word;
  logic [31:0]       access_wdata;
  logic              access_idle;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_rdata;

  logic [6:0]        report_count;
  logic [31:0]       report_drops;
  logic [63:0]       report_head;
  logic              report_pop;
  logic [63:0]       time_copy;

  // ---------------------------------------------------------------- resets
  sbfd_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  sbfd_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (axi_reset_n)
  );

  sbfd_reset_sync u_tod_reset (
    .clk        (tod_clk),
    .rst_n      (tod_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (tod_reset_n)
  );

  // Two plain stages from the band's core reset to every slice, so the slices
  // leave reset two cycles after the band and all in the same cycle. The
  // second stage of slices 4 to 7 is the link stage's, which the first
  // stage here feeds.
  always_ff @(posedge core_clk) begin
    slice_reset_first  <= core_reset_n;
    slice_reset_second <= slice_reset_first;
  end

  assign slice_rst_n = test_mode ? core_rst_n : slice_reset_second;
  assign stage_rst_n = slice_reset_first;

  // ---------------------------------------------------------------- register slave
  sbfd_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_reset_n),
    .core_rst_n    (core_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_band   (access_band),
    .access_all    (access_all),
    .access_slice  (access_slice),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_idle   (access_idle),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  // ---------------------------------------------------------------- register bridge
  sbfd_register_bridge u_register_bridge (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_reset_n),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_band   (access_band),
    .access_all    (access_all),
    .access_slice  (access_slice),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_idle   (access_idle),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .cfg_req_valid (stage_cfg_req_valid),
    .cfg_req_write (stage_cfg_req_write),
    .cfg_req_all   (stage_cfg_req_all),
    .cfg_req_slice (stage_cfg_req_slice),
    .cfg_req_addr  (stage_cfg_req_addr),
    .cfg_req_wdata (stage_cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_data  (cfg_rsp_data),
    .report_count  (report_count),
    .report_drops  (report_drops),
    .report_head   (report_head),
    .report_pop    (report_pop),
    .time_copy     (time_copy)
  );

  // ---------------------------------------------------------------- time of day
  sbfd_tod_cross u_tod_cross (
    .tod_clk    (tod_clk),
    .tod_rst_n  (tod_reset_n),
    .tod_time   (tod_time),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .time_copy  (time_copy),
    .time_now   (stage_time_now)
  );

  // ---------------------------------------------------------------- broadcast to slices 0 to 3
  // The time and the request bus pass one more register here, as they do in
  // the link stage for slices 4 to 7, so every slice sees the same latency.
  // The valid bit is cleared by the slices' second reset stage, as in the
  // link stage, so both copies of a request behave alike across a core reset.
  always_ff @(posedge core_clk) begin
    if (!slice_reset_second)
      cfg_req_valid <= 1'b0;
    else
      cfg_req_valid <= stage_cfg_req_valid;
  end

  always_ff @(posedge core_clk) begin
    time_now      <= stage_time_now;
    cfg_req_write <= stage_cfg_req_write;
    cfg_req_all   <= stage_cfg_req_all;
    cfg_req_slice <= stage_cfg_req_slice;
    cfg_req_addr  <= stage_cfg_req_addr;
    cfg_req_wdata <= stage_cfg_req_wdata;
  end

  // ---------------------------------------------------------------- descriptor merge
  sbfd_desc_merge u_desc_merge (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .link_valid (slice_desc_valid),
    .link_data  (slice_desc_data),
    .link_ready (slice_desc_ready),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  // ---------------------------------------------------------------- report merge
  sbfd_report_merge u_report_merge (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .link_valid   (slice_rpt_valid),
    .link_data    (slice_rpt_data),
    .link_ready   (slice_rpt_ready),
    .report_pop   (report_pop),
    .report_count (report_count),
    .report_drops (report_drops),
    .report_head  (report_head)
  );

endmodule
