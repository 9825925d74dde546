// ============================================================================
// sbfd_xcheck_tb.sv : known control outputs after reset, from X
// ============================================================================
`timescale 1ns / 1ps

module sbfd_xcheck_tb;

  localparam real CORE_HALF_NS = 0.37035;
  localparam real TOD_HALF_NS  = 1.6;
  localparam int  CORE_RESET   = 16;
  localparam int  AXI_RESET    = 8;
  localparam int  TOD_RESET    = 16;
  localparam int  IDLE_CYCLES  = 400;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk is core_clk divided by two, rising edges aligned.
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;
  logic tod_clk  = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= #(CORE_HALF_NS) ~axi_clk;
  initial #(0.9) forever #(TOD_HALF_NS) tod_clk = ~tod_clk;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        tod_rst_n  = 1'b0;
  logic [63:0] tod_time   = 64'h0000_1234_5678_0000;

  always @(negedge tod_clk) tod_time <= tod_time + 64'd3;

  wire         p_hdr_in_valid       = 1'b0;
  wire [12:0]  p_hdr_in_meta        = '0;
  wire [127:0] p_hdr_in_src_addr    = '0;
  wire [127:0] p_hdr_in_dst_addr    = '0;
  wire [15:0]  p_hdr_in_src_port    = '0;
  wire [15:0]  p_hdr_in_dst_port    = '0;
  wire [1:0]   p_hdr_in_state       = '0;
  wire [31:0]  p_hdr_in_my_disc     = '0;
  wire [31:0]  p_hdr_in_your_disc   = '0;
  wire [15:0]  p_hdr_in_seq         = '0;
  wire [31:0]  p_hdr_in_stamp       = '0;

  logic [7:0]   hdr_out_valid;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic [5:0]   scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  sbfd_top dut (
    .core_clk (core_clk), .axi_clk (axi_clk), .tod_clk (tod_clk),
    .core_rst_n (core_rst_n), .axi_rst_n (axi_rst_n), .tod_rst_n (tod_rst_n),
`define SBFD_XCHECK_PIPE(k) \
    .p``k``_hdr_in_valid (p_hdr_in_valid), .p``k``_hdr_in_meta (p_hdr_in_meta), \
    .p``k``_hdr_in_src_addr (p_hdr_in_src_addr), .p``k``_hdr_in_dst_addr (p_hdr_in_dst_addr), \
    .p``k``_hdr_in_src_port (p_hdr_in_src_port), .p``k``_hdr_in_dst_port (p_hdr_in_dst_port), \
    .p``k``_hdr_in_state (p_hdr_in_state), .p``k``_hdr_in_my_disc (p_hdr_in_my_disc), \
    .p``k``_hdr_in_your_disc (p_hdr_in_your_disc), .p``k``_hdr_in_seq (p_hdr_in_seq), \
    .p``k``_hdr_in_stamp (p_hdr_in_stamp), .p``k``_hdr_out_valid (hdr_out_valid[k]), \
    .p``k``_hdr_out_meta (), .p``k``_hdr_out_src_addr (), .p``k``_hdr_out_dst_addr (), \
    .p``k``_hdr_out_src_port (), .p``k``_hdr_out_dst_port (), .p``k``_hdr_out_state (), \
    .p``k``_hdr_out_my_disc (), .p``k``_hdr_out_your_disc (), .p``k``_hdr_out_seq (), \
    .p``k``_hdr_out_stamp (),
    `SBFD_XCHECK_PIPE(0)
    `SBFD_XCHECK_PIPE(1)
    `SBFD_XCHECK_PIPE(2)
    `SBFD_XCHECK_PIPE(3)
    `SBFD_XCHECK_PIPE(4)
    `SBFD_XCHECK_PIPE(5)
    `SBFD_XCHECK_PIPE(6)
    `SBFD_XCHECK_PIPE(7)
    .desc_valid (desc_valid), .desc_ready (1'b1), .desc_data (desc_data),
    .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready), .s_axi_awaddr ('0), .s_axi_awprot ('0),
    .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready), .s_axi_wdata ('0), .s_axi_wstrb ('0),
    .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr ('0), .s_axi_arprot ('0),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp),
    .tod_time (tod_time),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );
`undef SBFD_XCHECK_PIPE

  // ==========================================================================
  // Resets, each for its minimum length
  // ==========================================================================
  // The design's assertions are disabled by resets that are still unknown
  // in the first cycles, so they wait for the core reset's release.
  bit core_acted, axi_acted, tod_acted;

  initial begin
    $assertoff(0, dut);
    repeat (CORE_RESET) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    core_acted = 1'b1;
    $asserton(0, dut);
  end

  initial begin
    repeat (AXI_RESET) @(posedge axi_clk);
    @(negedge axi_clk) axi_rst_n = 1'b1;
    axi_acted = 1'b1;
  end

  initial begin
    repeat (TOD_RESET) @(posedge tod_clk);
    @(negedge tod_clk) tod_rst_n = 1'b1;
    tod_acted = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Sampled on the falling edge, from the release of each reset on. The
  // slice links are seen on the band's side and at the slices' pins, with
  // the link stage between for slices 4 to 7.
  int      unknown = 0;
  int      unknown_samples [string];
  realtime unknown_first [string];
  string   unknown_value [string];

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        unknown_first[name] = $realtime;
        unknown_value[name] = $sformatf("%b", value);
      end
      unknown_samples[name]++;
      unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_acted) begin
      check("hdr_out_valid", hdr_out_valid);
      check("desc_valid", desc_valid);
    end
    if (core_acted && axi_acted && tod_acted)
      check("scan_out", scan_out);
  end

  // A netlist keeps the ports alone, so its run leaves out the links.
`ifndef SBFD_XCHECK_NETLIST
  always @(negedge core_clk) begin
    if (core_acted) begin
      check("slice rst_n", dut.slice_rst_n);
      check("slice cfg_req_valid", dut.cfg_req_valid);
      check("slice cfg_rsp_valid", dut.cfg_rsp_valid);
      check("slice desc_valid", dut.slice_desc_valid);
      check("slice desc_ready", dut.slice_desc_ready);
      check("slice rpt_valid", dut.slice_rpt_valid);
      check("slice rpt_ready", dut.slice_rpt_ready);
      check("stage rst_n", dut.south_rst_n);
      check("stage cfg_req_valid", dut.south_cfg_req_valid);
      check("pin cfg_rsp_valid", dut.pin_cfg_rsp_valid);
      check("pin desc_valid", dut.pin_desc_valid);
      check("pin desc_ready", dut.pin_desc_ready);
      check("pin rpt_valid", dut.pin_rpt_valid);
      check("pin rpt_ready", dut.pin_rpt_ready);
    end
  end
`endif

  always @(negedge axi_clk) begin
    if (axi_acted) begin
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
    end
  end

  initial begin
    wait (core_acted && axi_acted && tod_acted);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (unknown == 0) begin
      $display("XCHECK PASS %0d idle cycles after the resets, at %0t ps", IDLE_CYCLES, $realtime);
    end else begin
      foreach (unknown_samples[name])
        $display("XCHECK %s unknown in %0d samples, first at %0t ps as %s", name,
                 unknown_samples[name], unknown_first[name], unknown_value[name]);
      $display("XCHECK FAIL %0d unknown samples", unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
