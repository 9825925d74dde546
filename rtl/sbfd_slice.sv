// ============================================================================
// sbfd_slice.sv : one engine slice, in line with one ingress pipe
// ============================================================================
module sbfd_slice
  import sbfd_pkg::*;
(
  // clock and reset
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  // header in, west edge, field order
  input  logic         hdr_in_valid,
  input  logic [12:0]  hdr_in_meta,
  input  logic [127:0] hdr_in_src_addr,
  input  logic [127:0] hdr_in_dst_addr,
  input  logic [15:0]  hdr_in_src_port,
  input  logic [15:0]  hdr_in_dst_port,
  input  logic [1:0]   hdr_in_state,
  input  logic [31:0]  hdr_in_my_disc,
  input  logic [31:0]  hdr_in_your_disc,
  input  logic [15:0]  hdr_in_seq,
  input  logic [31:0]  hdr_in_stamp,

  // header out, east edge, field order
  output logic         hdr_out_valid,
  output logic [12:0]  hdr_out_meta,
  output logic [127:0] hdr_out_src_addr,
  output logic [127:0] hdr_out_dst_addr,
  output logic [15:0]  hdr_out_src_port,
  output logic [15:0]  hdr_out_dst_port,
  output logic [1:0]   hdr_out_state,
  output logic [31:0]  hdr_out_my_disc,
  output logic [31:0]  hdr_out_your_disc,
  output logic [15:0]  hdr_out_seq,
  output logic [31:0]  hdr_out_stamp,

  // time of day, core copy
  input  logic [63:0]  time_now,

  // configuration request, shared bus
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic         cfg_req_all,
  input  logic [2:0]   cfg_req_slice,
  input  logic [11:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,

  // configuration response
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_error,
  output logic [31:0]  cfg_rsp_data,

  // descriptor link
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  // report link
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // TODO: units

endmodule
