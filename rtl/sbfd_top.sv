// ============================================================================
// sbfd_top.sv : SBFD engine, eight slices and the shared band
// ============================================================================
module sbfd_top
  import sbfd_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         tod_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         tod_rst_n,

  // pipe 0 header in and out
  input  logic         p0_hdr_in_valid,
  input  logic [12:0]  p0_hdr_in_meta,
  input  logic [127:0] p0_hdr_in_src_addr,
  input  logic [127:0] p0_hdr_in_dst_addr,
  input  logic [15:0]  p0_hdr_in_src_port,
  input  logic [15:0]  p0_hdr_in_dst_port,
  input  logic [1:0]   p0_hdr_in_state,
  input  logic [31:0]  p0_hdr_in_my_disc,
  input  logic [31:0]  p0_hdr_in_your_disc,
  input  logic [15:0]  p0_hdr_in_seq,
  input  logic [31:0]  p0_hdr_in_stamp,
  output logic         p0_hdr_out_valid,
  output logic [12:0]  p0_hdr_out_meta,
  output logic [127:0] p0_hdr_out_src_addr,
  output logic [127:0] p0_hdr_out_dst_addr,
  output logic [15:0]  p0_hdr_out_src_port,
  output logic [15:0]  p0_hdr_out_dst_port,
  output logic [1:0]   p0_hdr_out_state,
  output logic [31:0]  p0_hdr_out_my_disc,
  output logic [31:0]  p0_hdr_out_your_disc,
  output logic [15:0]  p0_hdr_out_seq,
  output logic [31:0]  p0_hdr_out_stamp,

  // pipe 1 header in and out
  input  logic         p1_hdr_in_valid,
  input  logic [12:0]  p1_hdr_in_meta,
  input  logic [127:0] p1_hdr_in_src_addr,
  input  logic [127:0] p1_hdr_in_dst_addr,
  input  logic [15:0]  p1_hdr_in_src_port,
  input  logic [15:0]  p1_hdr_in_dst_port,
  input  logic [1:0]   p1_hdr_in_state,
  input  logic [31:0]  p1_hdr_in_my_disc,
  input  logic [31:0]  p1_hdr_in_your_disc,
  input  logic [15:0]  p1_hdr_in_seq,
  input  logic [31:0]  p1_hdr_in_stamp,
  output logic         p1_hdr_out_valid,
  output logic [12:0]  p1_hdr_out_meta,
  output logic [127:0] p1_hdr_out_src_addr,
  output logic [127:0] p1_hdr_out_dst_addr,
  output logic [15:0]  p1_hdr_out_src_port,
  output logic [15:0]  p1_hdr_out_dst_port,
  output logic [1:0]   p1_hdr_out_state,
  output logic [31:0]  p1_hdr_out_my_disc,
  output logic [31:0]  p1_hdr_out_your_disc,
  output logic [15:0]  p1_hdr_out_seq,
  output logic [31:0]  p1_hdr_out_stamp,

  // pipe 2 header in and out
  input  logic         p2_hdr_in_valid,
  input  logic [12:0]  p2_hdr_in_meta,
  input  logic [127:0] p2_hdr_in_src_addr,
  input  logic [127:0] p2_hdr_in_dst_addr,
  input  logic [15:0]  p2_hdr_in_src_port,
  input  logic [15:0]  p2_hdr_in_dst_port,
  input  logic [1:0]   p2_hdr_in_state,
  input  logic [31:0]  p2_hdr_in_my_disc,
  input  logic [31:0]  p2_hdr_in_your_disc,
  input  logic [15:0]  p2_hdr_in_seq,
  input  logic [31:0]  p2_hdr_in_stamp,
  output logic         p2_hdr_out_valid,
  output logic [12:0]  p2_hdr_out_meta,
  output logic [127:0] p2_hdr_out_src_addr,
  output logic [127:0] p2_hdr_out_dst_addr,
  output logic [15:0]  p2_hdr_out_src_port,
  output logic [15:0]  p2_hdr_out_dst_port,
  output logic [1:0]   p2_hdr_out_state,
  output logic [31:0]  p2_hdr_out_my_disc,
  output logic [31:0]  p2_hdr_out_your_disc,
  output logic [15:0]  p2_hdr_out_seq,
  output logic [31:0]  p2_hdr_out_stamp,

  // pipe 3 header in and out
  input  logic         p3_hdr_in_valid,
  input  logic [12:0]  p3_hdr_in_meta,
  input  logic [127:0] p3_hdr_in_src_addr,
  input  logic [127:0] p3_hdr_in_dst_addr,
  input  logic [15:0]  p3_hdr_in_src_port,
  input  logic [15:0]  p3_hdr_in_dst_port,
  input  logic [1:0]   p3_hdr_in_state,
  input  logic [31:0]  p3_hdr_in_my_disc,
  input  logic [31:0]  p3_hdr_in_your_disc,
  input  logic [15:0]  p3_hdr_in_seq,
  input  logic [31:0]  p3_hdr_in_stamp,
  output logic         p3_hdr_out_valid,
  output logic [12:0]  p3_hdr_out_meta,
  output logic [127:0] p3_hdr_out_src_addr,
  output logic [127:0] p3_hdr_out_dst_addr,
  output logic [15:0]  p3_hdr_out_src_port,
  output logic [15:0]  p3_hdr_out_dst_port,
  output logic [1:0]   p3_hdr_out_state,
  output logic [31:0]  p3_hdr_out_my_disc,
  output logic [31:0]  p3_hdr_out_your_disc,
  output logic [15:0]  p3_hdr_out_seq,
  output logic [31:0]  p3_hdr_out_stamp,

  // pipe 4 header in and out
  input  logic         p4_hdr_in_valid,
  input  logic [12:0]  p4_hdr_in_meta,
  input  logic [127:0] p4_hdr_in_src_addr,
  input  logic [127:0] p4_hdr_in_dst_addr,
  input  logic [15:0]  p4_hdr_in_src_port,
  input  logic [15:0]  p4_hdr_in_dst_port,
  input  logic [1:0]   p4_hdr_in_state,
  input  logic [31:0]  p4_hdr_in_my_disc,
  input  logic [31:0]  p4_hdr_in_your_disc,
  input  logic [15:0]  p4_hdr_in_seq,
  input  logic [31:0]  p4_hdr_in_stamp,
  output logic         p4_hdr_out_valid,
  output logic [12:0]  p4_hdr_out_meta,
  output logic [127:0] p4_hdr_out_src_addr,
  output logic [127:0] p4_hdr_out_dst_addr,
  output logic [15:0]  p4_hdr_out_src_port,
  output logic [15:0]  p4_hdr_out_dst_port,
  output logic [1:0]   p4_hdr_out_state,
  output logic [31:0]  p4_hdr_out_my_disc,
  output logic [31:0]  p4_hdr_out_your_disc,
  output logic [15:0]  p4_hdr_out_seq,
  output logic [31:0]  p4_hdr_out_stamp,

  // pipe 5 header in and out
  input  logic         p5_hdr_in_valid,
  input  logic [12:0]  p5_hdr_in_meta,
  input  logic [127:0] p5_hdr_in_src_addr,
  input  logic [127:0] p5_hdr_in_dst_addr,
  input  logic [15:0]  p5_hdr_in_src_port,
  input  logic [15:0]  p5_hdr_in_dst_port,
  input  logic [1:0]   p5_hdr_in_state,
  input  logic [31:0]  p5_hdr_in_my_disc,
  input  logic [31:0]  p5_hdr_in_your_disc,
  input  logic [15:0]  p5_hdr_in_seq,
  input  logic [31:0]  p5_hdr_in_stamp,
  output logic         p5_hdr_out_valid,
  output logic [12:0]  p5_hdr_out_meta,
  output logic [127:0] p5_hdr_out_src_addr,
  output logic [127:0] p5_hdr_out_dst_addr,
  output logic [15:0]  p5_hdr_out_src_port,
  output logic [15:0]  p5_hdr_out_dst_port,
  output logic [1:0]   p5_hdr_out_state,
  output logic [31:0]  p5_hdr_out_my_disc,
  output logic [31:0]  p5_hdr_out_your_disc,
  output logic [15:0]  p5_hdr_out_seq,
  output logic [31:0]  p5_hdr_out_stamp,

  // pipe 6 header in and out
  input  logic         p6_hdr_in_valid,
  input  logic [12:0]  p6_hdr_in_meta,
  input  logic [127:0] p6_hdr_in_src_addr,
  input  logic [127:0] p6_hdr_in_dst_addr,
  input  logic [15:0]  p6_hdr_in_src_port,
  input  logic [15:0]  p6_hdr_in_dst_port,
  input  logic [1:0]   p6_hdr_in_state,
  input  logic [31:0]  p6_hdr_in_my_disc,
  input  logic [31:0]  p6_hdr_in_your_disc,
  input  logic [15:0]  p6_hdr_in_seq,
  input  logic [31:0]  p6_hdr_in_stamp,
  output logic         p6_hdr_out_valid,
  output logic [12:0]  p6_hdr_out_meta,
  output logic [127:0] p6_hdr_out_src_addr,
  output logic [127:0] p6_hdr_out_dst_addr,
  output logic [15:0]  p6_hdr_out_src_port,
  output logic [15:0]  p6_hdr_out_dst_port,
  output logic [1:0]   p6_hdr_out_state,
  output logic [31:0]  p6_hdr_out_my_disc,
  output logic [31:0]  p6_hdr_out_your_disc,
  output logic [15:0]  p6_hdr_out_seq,
  output logic [31:0]  p6_hdr_out_stamp,

  // pipe 7 header in and out
  input  logic         p7_hdr_in_valid,
  input  logic [12:0]  p7_hdr_in_meta,
  input  logic [127:0] p7_hdr_in_src_addr,
  input  logic [127:0] p7_hdr_in_dst_addr,
  input  logic [15:0]  p7_hdr_in_src_port,
  input  logic [15:0]  p7_hdr_in_dst_port,
  input  logic [1:0]   p7_hdr_in_state,
  input  logic [31:0]  p7_hdr_in_my_disc,
  input  logic [31:0]  p7_hdr_in_your_disc,
  input  logic [15:0]  p7_hdr_in_seq,
  input  logic [31:0]  p7_hdr_in_stamp,
  output logic         p7_hdr_out_valid,
  output logic [12:0]  p7_hdr_out_meta,
  output logic [127:0] p7_hdr_out_src_addr,
  output logic [127:0] p7_hdr_out_dst_addr,
  output logic [15:0]  p7_hdr_out_src_port,
  output logic [15:0]  p7_hdr_out_dst_port,
  output logic [1:0]   p7_hdr_out_state,
  output logic [31:0]  p7_hdr_out_my_disc,
  output logic [31:0]  p7_hdr_out_your_disc,
  output logic [15:0]  p7_hdr_out_seq,
  output logic [31:0]  p7_hdr_out_stamp,

  // probe descriptors
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,

  // AXI4-Lite registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [17:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [17:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // time of day
  input  logic [63:0]  tod_time,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // ---------------------------------------------------------------- pipe bundles
  logic [7:0]           hdr_in_valid;
  logic [7:0][12:0]     hdr_in_meta;
  logic [7:0][127:0]    hdr_in_src_addr;
  logic [7:0][127:0]    hdr_in_dst_addr;
  logic [7:0][15:0]     hdr_in_src_port;
  logic [7:0][15:0]     hdr_in_dst_port;
  logic [7:0][1:0]      hdr_in_state;
  logic [7:0][31:0]     hdr_in_my_disc;
  logic [7:0][31:0]     hdr_in_your_disc;
  logic [7:0][15:0]     hdr_in_seq;
  logic [7:0][31:0]     hdr_in_stamp;

  logic [7:0]           hdr_out_valid;
  logic [7:0][12:0]     hdr_out_meta;
  logic [7:0][127:0]    hdr_out_src_addr;
  logic [7:0][127:0]    hdr_out_dst_addr;
  logic [7:0][15:0]     hdr_out_src_port;
  logic [7:0][15:0]     hdr_out_dst_port;
  logic [7:0][1:0]      hdr_out_state;
  logic [7:0][31:0]     hdr_out_my_disc;
  logic [7:0][31:0]     hdr_out_your_disc;
  logic [7:0][15:0]     hdr_out_seq;
  logic [7:0][31:0]     hdr_out_stamp;

  // ---------------------------------------------------------------- band to slices 0 to 3
  logic                 slice_rst_n;
  logic [TIME_BITS-1:0] time_now;
  logic                 cfg_req_valid;
  logic                 cfg_req_write;
  logic                 cfg_req_all;
  logic [2:0]           cfg_req_slice;
  logic [11:0]          cfg_req_addr;
  logic [31:0]          cfg_req_wdata;

  // ---------------------------------------------------------------- band to link stage
  logic                 stage_rst_n;
  logic [TIME_BITS-1:0] stage_time_now;
  logic                 stage_cfg_req_valid;
  logic                 stage_cfg_req_write;
  logic                 stage_cfg_req_all;
  logic [2:0]           stage_cfg_req_slice;
  logic [11:0]          stage_cfg_req_addr;
  logic [31:0]          stage_cfg_req_wdata;

  // ---------------------------------------------------------------- link stage to slices 4 to 7
  logic                 south_rst_n;
  logic [TIME_BITS-1:0] south_time_now;
  logic                 south_cfg_req_valid;
  logic                 south_cfg_req_write;
  logic                 south_cfg_req_all;
  logic [2:0]           south_cfg_req_slice;
  logic [11:0]          south_cfg_req_addr;
  logic [31:0]          south_cfg_req_wdata;

  // ---------------------------------------------------------------- slice links, band side
  logic [7:0]           cfg_rsp_valid;
  logic [7:0]           cfg_rsp_error;
  logic [7:0][31:0]     cfg_rsp_data;
  logic [7:0]           slice_desc_valid;
  logic [7:0][63:0]     slice_desc_data;
  logic [7:0]           slice_desc_ready;
  logic [7:0]           slice_rpt_valid;
  logic [7:0][31:0]     slice_rpt_data;
  logic [7:0]           slice_rpt_ready;

  // ---------------------------------------------------------------- slice links, slice side
  logic [7:0]           pin_cfg_rsp_valid;
  logic [7:0]           pin_cfg_rsp_error;
  logic [7:0][31:0]     pin_cfg_rsp_data;
  logic [7:0]           pin_desc_valid;
  logic [7:0][63:0]     pin_desc_data;
  logic [7:0]           pin_desc_ready;
  logic [7:0]           pin_rpt_valid;
  logic [7:0][31:0]     pin_rpt_data;
  logic [7:0]           pin_rpt_ready;

  logic [8:0][3:0]      scan_chain;

  // ---------------------------------------------------------------- pipes
  // Slice k serves pipe k, so element k of each bundle is pipe k.
  assign hdr_in_valid = {
    p7_hdr_in_valid, p6_hdr_in_valid, p5_hdr_in_valid, p4_hdr_in_valid,
    p3_hdr_in_valid, p2_hdr_in_valid, p1_hdr_in_valid, p0_hdr_in_valid
  };
  assign hdr_in_meta = {
    p7_hdr_in_meta, p6_hdr_in_meta, p5_hdr_in_meta, p4_hdr_in_meta,
    p3_hdr_in_meta, p2_hdr_in_meta, p1_hdr_in_meta, p0_hdr_in_meta
  };
  assign hdr_in_src_addr = {
    p7_hdr_in_src_addr, p6_hdr_in_src_addr, p5_hdr_in_src_addr, p4_hdr_in_src_addr,
    p3_hdr_in_src_addr, p2_hdr_in_src_addr, p1_hdr_in_src_addr, p0_hdr_in_src_addr
  };
  assign hdr_in_dst_addr = {
    p7_hdr_in_dst_addr, p6_hdr_in_dst_addr, p5_hdr_in_dst_addr, p4_hdr_in_dst_addr,
    p3_hdr_in_dst_addr, p2_hdr_in_dst_addr, p1_hdr_in_dst_addr, p0_hdr_in_dst_addr
  };
  assign hdr_in_src_port = {
    p7_hdr_in_src_port, p6_hdr_in_src_port, p5_hdr_in_src_port, p4_hdr_in_src_port,
    p3_hdr_in_src_port, p2_hdr_in_src_port, p1_hdr_in_src_port, p0_hdr_in_src_port
  };
  assign hdr_in_dst_port = {
    p7_hdr_in_dst_port, p6_hdr_in_dst_port, p5_hdr_in_dst_port, p4_hdr_in_dst_port,
    p3_hdr_in_dst_port, p2_hdr_in_dst_port, p1_hdr_in_dst_port, p0_hdr_in_dst_port
  };
  assign hdr_in_state = {
    p7_hdr_in_state, p6_hdr_in_state, p5_hdr_in_state, p4_hdr_in_state,
    p3_hdr_in_state, p2_hdr_in_state, p1_hdr_in_state, p0_hdr_in_state
  };
  assign hdr_in_my_disc = {
    p7_hdr_in_my_disc, p6_hdr_in_my_disc, p5_hdr_in_my_disc, p4_hdr_in_my_disc,
    p3_hdr_in_my_disc, p2_hdr_in_my_disc, p1_hdr_in_my_disc, p0_hdr_in_my_disc
  };
  assign hdr_in_your_disc = {
    p7_hdr_in_your_disc, p6_hdr_in_your_disc, p5_hdr_in_your_disc, p4_hdr_in_your_disc,
    p3_hdr_in_your_disc, p2_hdr_in_your_disc, p1_hdr_in_your_disc, p0_hdr_in_your_disc
  };
  assign hdr_in_seq = {
    p7_hdr_in_seq, p6_hdr_in_seq, p5_hdr_in_seq, p4_hdr_in_seq,
    p3_hdr_in_seq, p2_hdr_in_seq, p1_hdr_in_seq, p0_hdr_in_seq
  };
  assign hdr_in_stamp = {
    p7_hdr_in_stamp, p6_hdr_in_stamp, p5_hdr_in_stamp, p4_hdr_in_stamp,
    p3_hdr_in_stamp, p2_hdr_in_stamp, p1_hdr_in_stamp, p0_hdr_in_stamp
  };

  assign {
    p7_hdr_out_valid, p6_hdr_out_valid, p5_hdr_out_valid, p4_hdr_out_valid,
    p3_hdr_out_valid, p2_hdr_out_valid, p1_hdr_out_valid, p0_hdr_out_valid
  } = hdr_out_valid;
  assign {
    p7_hdr_out_meta, p6_hdr_out_meta, p5_hdr_out_meta, p4_hdr_out_meta,
    p3_hdr_out_meta, p2_hdr_out_meta, p1_hdr_out_meta, p0_hdr_out_meta
  } = hdr_out_meta;
  assign {
    p7_hdr_out_src_addr, p6_hdr_out_src_addr, p5_hdr_out_src_addr, p4_hdr_out_src_addr,
    p3_hdr_out_src_addr, p2_hdr_out_src_addr, p1_hdr_out_src_addr, p0_hdr_out_src_addr
  } = hdr_out_src_addr;
  assign {
    p7_hdr_out_dst_addr, p6_hdr_out_dst_addr, p5_hdr_out_dst_addr, p4_hdr_out_dst_addr,
    p3_hdr_out_dst_addr, p2_hdr_out_dst_addr, p1_hdr_out_dst_addr, p0_hdr_out_dst_addr
  } = hdr_out_dst_addr;
  assign {
    p7_hdr_out_src_port, p6_hdr_out_src_port, p5_hdr_out_src_port, p4_hdr_out_src_port,
    p3_hdr_out_src_port, p2_hdr_out_src_port, p1_hdr_out_src_port, p0_hdr_out_src_port
  } = hdr_out_src_port;
  assign {
    p7_hdr_out_dst_port, p6_hdr_out_dst_port, p5_hdr_out_dst_port, p4_hdr_out_dst_port,
    p3_hdr_out_dst_port, p2_hdr_out_dst_port, p1_hdr_out_dst_port, p0_hdr_out_dst_port
  } = hdr_out_dst_port;
  assign {
    p7_hdr_out_state, p6_hdr_out_state, p5_hdr_out_state, p4_hdr_out_state,
    p3_hdr_out_state, p2_hdr_out_state, p1_hdr_out_state, p0_hdr_out_state
  } = hdr_out_state;
  assign {
    p7_hdr_out_my_disc, p6_hdr_out_my_disc, p5_hdr_out_my_disc, p4_hdr_out_my_disc,
    p3_hdr_out_my_disc, p2_hdr_out_my_disc, p1_hdr_out_my_disc, p0_hdr_out_my_disc
  } = hdr_out_my_disc;
  assign {
    p7_hdr_out_your_disc, p6_hdr_out_your_disc, p5_hdr_out_your_disc, p4_hdr_out_your_disc,
    p3_hdr_out_your_disc, p2_hdr_out_your_disc, p1_hdr_out_your_disc, p0_hdr_out_your_disc
  } = hdr_out_your_disc;
  assign {
    p7_hdr_out_seq, p6_hdr_out_seq, p5_hdr_out_seq, p4_hdr_out_seq,
    p3_hdr_out_seq, p2_hdr_out_seq, p1_hdr_out_seq, p0_hdr_out_seq
  } = hdr_out_seq;
  assign {
    p7_hdr_out_stamp, p6_hdr_out_stamp, p5_hdr_out_stamp, p4_hdr_out_stamp,
    p3_hdr_out_stamp, p2_hdr_out_stamp, p1_hdr_out_stamp, p0_hdr_out_stamp
  } = hdr_out_stamp;

  // ---------------------------------------------------------------- band
  sbfd_band u_band (
    .core_clk            (core_clk),
    .axi_clk             (axi_clk),
    .tod_clk             (tod_clk),
    .core_rst_n          (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .tod_rst_n           (tod_rst_n),
    .test_mode           (test_mode),
    .slice_rst_n         (slice_rst_n),
    .time_now            (time_now),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_all         (cfg_req_all),
    .cfg_req_slice       (cfg_req_slice),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .stage_rst_n         (stage_rst_n),
    .stage_time_now      (stage_time_now),
    .stage_cfg_req_valid (stage_cfg_req_valid),
    .stage_cfg_req_write (stage_cfg_req_write),
    .stage_cfg_req_all   (stage_cfg_req_all),
    .stage_cfg_req_slice (stage_cfg_req_slice),
    .stage_cfg_req_addr  (stage_cfg_req_addr),
    .stage_cfg_req_wdata (stage_cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_error       (cfg_rsp_error),
    .cfg_rsp_data        (cfg_rsp_data),
    .slice_desc_valid    (slice_desc_valid),
    .slice_desc_data     (slice_desc_data),
    .slice_desc_ready    (slice_desc_ready),
    .slice_rpt_valid     (slice_rpt_valid),
    .slice_rpt_data      (slice_rpt_data),
    .slice_rpt_ready     (slice_rpt_ready),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .tod_time            (tod_time)
  );

  // ---------------------------------------------------------------- link stage
  sbfd_link_stage u_stage (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .band_rst_n          (stage_rst_n),
    .band_time_now       (stage_time_now),
    .band_cfg_req_valid  (stage_cfg_req_valid),
    .band_cfg_req_write  (stage_cfg_req_write),
    .band_cfg_req_all    (stage_cfg_req_all),
    .band_cfg_req_slice  (stage_cfg_req_slice),
    .band_cfg_req_addr   (stage_cfg_req_addr),
    .band_cfg_req_wdata  (stage_cfg_req_wdata),
    .band_cfg_rsp_valid  (cfg_rsp_valid[7:4]),
    .band_cfg_rsp_error  (cfg_rsp_error[7:4]),
    .band_cfg_rsp_data   (cfg_rsp_data[7:4]),
    .band_desc_valid     (slice_desc_valid[7:4]),
    .band_desc_data      (slice_desc_data[7:4]),
    .band_desc_ready     (slice_desc_ready[7:4]),
    .band_rpt_valid      (slice_rpt_valid[7:4]),
    .band_rpt_data       (slice_rpt_data[7:4]),
    .band_rpt_ready      (slice_rpt_ready[7:4]),
    .slice_rst_n         (south_rst_n),
    .slice_time_now      (south_time_now),
    .slice_cfg_req_valid (south_cfg_req_valid),
    .slice_cfg_req_write (south_cfg_req_write),
    .slice_cfg_req_all   (south_cfg_req_all),
    .slice_cfg_req_slice (south_cfg_req_slice),
    .slice_cfg_req_addr  (south_cfg_req_addr),
    .slice_cfg_req_wdata (south_cfg_req_wdata),
    .slice_cfg_rsp_valid (pin_cfg_rsp_valid[7:4]),
    .slice_cfg_rsp_error (pin_cfg_rsp_error[7:4]),
    .slice_cfg_rsp_data  (pin_cfg_rsp_data[7:4]),
    .slice_desc_valid    (pin_desc_valid[7:4]),
    .slice_desc_data     (pin_desc_data[7:4]),
    .slice_desc_ready    (pin_desc_ready[7:4]),
    .slice_rpt_valid     (pin_rpt_valid[7:4]),
    .slice_rpt_data      (pin_rpt_data[7:4]),
    .slice_rpt_ready     (pin_rpt_ready[7:4])
  );

  // ---------------------------------------------------------------- links of slices 0 to 3
  assign cfg_rsp_valid[3:0]    = pin_cfg_rsp_valid[3:0];
  assign cfg_rsp_error[3:0]    = pin_cfg_rsp_error[3:0];
  assign cfg_rsp_data[3:0]     = pin_cfg_rsp_data[3:0];
  assign slice_desc_valid[3:0] = pin_desc_valid[3:0];
  assign slice_desc_data[3:0]  = pin_desc_data[3:0];
  assign pin_desc_ready[3:0]   = slice_desc_ready[3:0];
  assign slice_rpt_valid[3:0]  = pin_rpt_valid[3:0];
  assign slice_rpt_data[3:0]   = pin_rpt_data[3:0];
  assign pin_rpt_ready[3:0]    = slice_rpt_ready[3:0];

  // ---------------------------------------------------------------- slices
  // Slices 0 to 3 take the shared buses from the band, and slices 4 to 7
  // from the link stage.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam bit NORTH = slice < 4;

    sbfd_slice u_slice (
      .core_clk          (core_clk),
      .rst_n             (NORTH ? slice_rst_n : south_rst_n),
      .slice_id          (3'(slice)),
      .hdr_in_valid      (hdr_in_valid[slice]),
      .hdr_in_meta       (hdr_in_meta[slice]),
      .hdr_in_src_addr   (hdr_in_src_addr[slice]),
      .hdr_in_dst_addr   (hdr_in_dst_addr[slice]),
      .hdr_in_src_port   (hdr_in_src_port[slice]),
      .hdr_in_dst_port   (hdr_in_dst_port[slice]),
      .hdr_in_state      (hdr_in_state[slice]),
      .hdr_in_my_disc    (hdr_in_my_disc[slice]),
      .hdr_in_your_disc  (hdr_in_your_disc[slice]),
      .hdr_in_seq        (hdr_in_seq[slice]),
      .hdr_in_stamp      (hdr_in_stamp[slice]),
      .hdr_out_valid     (hdr_out_valid[slice]),
      .hdr_out_meta      (hdr_out_meta[slice]),
      .hdr_out_src_addr  (hdr_out_src_addr[slice]),
      .hdr_out_dst_addr  (hdr_out_dst_addr[slice]),
      .hdr_out_src_port  (hdr_out_src_port[slice]),
      .hdr_out_dst_port  (hdr_out_dst_port[slice]),
      .hdr_out_state     (hdr_out_state[slice]),
      .hdr_out_my_disc   (hdr_out_my_disc[slice]),
      .hdr_out_your_disc (hdr_out_your_disc[slice]),
      .hdr_out_seq       (hdr_out_seq[slice]),
      .hdr_out_stamp     (hdr_out_stamp[slice]),
      .time_now          (NORTH ? time_now : south_time_now),
      .cfg_req_valid     (NORTH ? cfg_req_valid : south_cfg_req_valid),
      .cfg_req_write     (NORTH ? cfg_req_write : south_cfg_req_write),
      .cfg_req_all       (NORTH ? cfg_req_all : south_cfg_req_all),
      .cfg_req_slice     (NORTH ? cfg_req_slice : south_cfg_req_slice),
      .cfg_req_addr      (NORTH ? cfg_req_addr : south_cfg_req_addr),
      .cfg_req_wdata     (NORTH ? cfg_req_wdata : south_cfg_req_wdata),
      .cfg_rsp_valid     (pin_cfg_rsp_valid[slice]),
      .cfg_rsp_error     (pin_cfg_rsp_error[slice]),
      .cfg_rsp_data      (pin_cfg_rsp_data[slice]),
      .desc_valid        (pin_desc_valid[slice]),
      .desc_ready        (pin_desc_ready[slice]),
      .desc_data         (pin_desc_data[slice]),
      .rpt_valid         (pin_rpt_valid[slice]),
      .rpt_ready         (pin_rpt_ready[slice]),
      .rpt_data          (pin_rpt_data[slice]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_chain[slice]),
      .scan_out          (scan_chain[slice + 1])
    );
  end

  // ---------------------------------------------------------------- scan
  // Core chains run through slices 0 to 7 in turn. The band's registers and
  // the register and time-of-day chains are stitched in the layout.
  assign scan_chain[0]  = scan_in[3:0];
  assign scan_out[3:0]  = scan_chain[8];
  assign scan_out[5:4]  = 2'b00;

endmodule
