// ============================================================================
// sbfd_link_stage.sv : mid-height registers between band and slices 4 to 7
// ============================================================================
module sbfd_link_stage
  import sbfd_pkg::*;
(
  // clock, reset bypass and test
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,

  // band side
  input  logic                  band_rst_n,
  input  logic [TIME_BITS-1:0]  band_time_now,
  input  logic                  band_cfg_req_valid,
  input  logic                  band_cfg_req_write,
  input  logic                  band_cfg_req_all,
  input  logic [2:0]            band_cfg_req_slice,
  input  logic [11:0]           band_cfg_req_addr,
  input  logic [31:0]           band_cfg_req_wdata,
  output logic [7:4]            band_cfg_rsp_valid,
  output logic [7:4]            band_cfg_rsp_error,
  output logic [7:4][31:0]      band_cfg_rsp_data,
  output logic [7:4]            band_desc_valid,
  output logic [7:4][63:0]      band_desc_data,
  input  logic [7:4]            band_desc_ready,
  output logic [7:4]            band_rpt_valid,
  output logic [7:4][31:0]      band_rpt_data,
  input  logic [7:4]            band_rpt_ready,

  // slice side, slices 4 to 7
  output logic                  slice_rst_n,
  output logic [TIME_BITS-1:0]  slice_time_now,
  output logic                  slice_cfg_req_valid,
  output logic                  slice_cfg_req_write,
  output logic                  slice_cfg_req_all,
  output logic [2:0]            slice_cfg_req_slice,
  output logic [11:0]           slice_cfg_req_addr,
  output logic [31:0]           slice_cfg_req_wdata,
  input  logic [7:4]            slice_cfg_rsp_valid,
  input  logic [7:4]            slice_cfg_rsp_error,
  input  logic [7:4][31:0]      slice_cfg_rsp_data,
  input  logic [7:4]            slice_desc_valid,
  input  logic [7:4][63:0]      slice_desc_data,
  output logic [7:4]            slice_desc_ready,
  input  logic [7:4]            slice_rpt_valid,
  input  logic [7:4][31:0]      slice_rpt_data,
  output logic [7:4]            slice_rpt_ready
);

  logic slice_reset_second;

  // ---------------------------------------------------------------- slice reset
  // The second of the slices' two plain reset stages. The band holds the
  // first, so slices 4 to 7 leave reset in the same cycle as slices 0 to 3.
  always_ff @(posedge core_clk) begin
    slice_reset_second <= band_rst_n;
  end

  assign slice_rst_n = test_mode ? core_rst_n : slice_reset_second;

  // ---------------------------------------------------------------- valid and ready
  // Cleared by the reset stage itself rather than by the test-mode bypass,
  // so that the bypass reaches nothing but the slices' rst_n.
  always_ff @(posedge core_clk) begin
    if (!slice_reset_second) begin
      slice_cfg_req_valid <= 1'b0;
      band_cfg_rsp_valid  <= '0;
      band_desc_valid     <= '0;
      slice_desc_ready    <= '0;
      band_rpt_valid      <= '0;
      slice_rpt_ready     <= '0;
    end else begin
      slice_cfg_req_valid <= band_cfg_req_valid;
      band_cfg_rsp_valid  <= slice_cfg_rsp_valid;
      band_desc_valid     <= slice_desc_valid;
      slice_desc_ready    <= band_desc_ready;
      band_rpt_valid      <= slice_rpt_valid;
      slice_rpt_ready     <= band_rpt_ready;
    end
  end

  // ---------------------------------------------------------------- toward the slices
  always_ff @(posedge core_clk) begin
    slice_time_now      <= band_time_now;
    slice_cfg_req_write <= band_cfg_req_write;
    slice_cfg_req_all   <= band_cfg_req_all;
    slice_cfg_req_slice <= band_cfg_req_slice;
    slice_cfg_req_addr  <= band_cfg_req_addr;
    slice_cfg_req_wdata <= band_cfg_req_wdata;
  end

  // ---------------------------------------------------------------- toward the band
  always_ff @(posedge core_clk) begin
    band_cfg_rsp_error <= slice_cfg_rsp_error;
    band_cfg_rsp_data  <= slice_cfg_rsp_data;
    band_desc_data     <= slice_desc_data;
    band_rpt_data      <= slice_rpt_data;
  end

endmodule
