// ============================================================================
// sbfd_slice_xcheck_tb.sv : known slice outputs after reset, from X
// ============================================================================
`timescale 1ns / 1ps

module sbfd_slice_xcheck_tb;

  localparam real CORE_HALF_NS = 0.37035;
  localparam int  CORE_RESET   = 16;
  localparam int  IDLE_CYCLES  = 400;

  // ==========================================================================
  // Clock and idle inputs
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic [63:0] time_now = 64'h0000_1234_5678_0000;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always @(negedge core_clk) time_now <= time_now + 64'd1;

  logic        hdr_out_valid;
  logic        cfg_rsp_valid;
  logic        desc_valid;
  logic        rpt_valid;
  logic [3:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  sbfd_slice dut (
    .core_clk (core_clk), .rst_n (rst_n), .slice_id (3'd0),
    .hdr_in_valid (1'b0), .hdr_in_meta ('0), .hdr_in_src_addr ('0), .hdr_in_dst_addr ('0),
    .hdr_in_src_port ('0), .hdr_in_dst_port ('0), .hdr_in_state ('0), .hdr_in_my_disc ('0),
    .hdr_in_your_disc ('0), .hdr_in_seq ('0), .hdr_in_stamp ('0),
    .hdr_out_valid (hdr_out_valid), .hdr_out_meta (), .hdr_out_src_addr (), .hdr_out_dst_addr (),
    .hdr_out_src_port (), .hdr_out_dst_port (), .hdr_out_state (), .hdr_out_my_disc (),
    .hdr_out_your_disc (), .hdr_out_seq (), .hdr_out_stamp (),
    .time_now (time_now),
    .cfg_req_valid (1'b0), .cfg_req_write (1'b0), .cfg_req_all (1'b0), .cfg_req_slice ('0),
    .cfg_req_addr ('0), .cfg_req_wdata ('0),
    .cfg_rsp_valid (cfg_rsp_valid), .cfg_rsp_error (), .cfg_rsp_data (),
    .desc_valid (desc_valid), .desc_ready (1'b1), .desc_data (),
    .rpt_valid (rpt_valid), .rpt_ready (1'b1), .rpt_data (),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // ==========================================================================
  // Reset for its minimum length
  // ==========================================================================
  bit acted;

  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    @(negedge core_clk) rst_n = 1'b1;
    acted = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int unknown = 0;

  always @(negedge core_clk) begin
    if (acted && $isunknown({hdr_out_valid, cfg_rsp_valid, desc_valid, rpt_valid})) begin
      if (unknown < 20)
        $display("XCHECK %0t ps: hdr_out_valid %b cfg_rsp_valid %b desc_valid %b rpt_valid %b",
                 $realtime, hdr_out_valid, cfg_rsp_valid, desc_valid, rpt_valid);
      unknown++;
    end
  end

  initial begin
    wait (acted);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (unknown == 0) begin
      $display("XCHECK PASS %0d idle cycles after the reset, at %0t ps", IDLE_CYCLES, $realtime);
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknown);
      $error("slice outputs unknown after reset");
    end
    $finish;
  end

endmodule
