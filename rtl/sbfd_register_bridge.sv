// ============================================================================
// sbfd_register_bridge.sv : register accesses into the core domain
// ============================================================================
module sbfd_register_bridge (
  // register side
  input  logic              axi_clk,
  input  logic              axi_rst_n,
  input  logic              access_start,
  input  logic              access_write,
  input  logic              access_band,
  input  logic              access_all,
  input  logic [2:0]        access_slice,
  input  logic [11:0]       access_word,
  input  logic [31:0]       access_wdata,
  output logic              access_idle,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  // core side
  input  logic              core_clk,
  input  logic              core_rst_n,

  // configuration request, shared bus
  output logic              cfg_req_valid,
  output logic              cfg_req_write,
  output logic              cfg_req_all,
  output logic [2:0]        cfg_req_slice,
  output logic [11:0]       cfg_req_addr,
  output logic [31:0]       cfg_req_wdata,

  // configuration responses
  input  logic [7:0]        cfg_rsp_valid,
  input  logic [7:0]        cfg_rsp_error,
  input  logic [7:0][31:0]  cfg_rsp_data,

  // band registers
  input  logic [6:0]        report_count,
  input  logic [31:0]       report_drops,
  input  logic [63:0]       report_head,
  output logic              report_pop,
  input  logic [63:0]       time_copy
);

  // ---------------------------------------------------------------- band offsets
  localparam logic [2:0] INDEX_REPORT_COUNT = 3'd2;
  localparam logic [2:0] INDEX_REPORT_DROPS = 3'd3;
  localparam logic [2:0] INDEX_REPORT_LO    = 3'd4;
  localparam logic [2:0] INDEX_REPORT_HI    = 3'd5;
  localparam logic [2:0] INDEX_TIME_LO      = 3'd6;
  localparam logic [2:0] INDEX_TIME_HI      = 3'd7;

  logic              release_first;
  logic              release_second;
  logic              slices_released;
  logic              request;
  logic              acknowledge;
  logic              busy;
  logic              abandoned;
  logic              response_error;
  logic [31:0]       response_data;
  logic [7:0]        pending;
  logic [31:0]       time_high;
  logic [7:0]        arrival_valid;
  logic [7:0]        arrival_error;
  logic [7:0][31:0]  arrival_data;
  logic [7:0]        arrived;
  logic [31:0]       arrived_data;
  logic              start;
  logic              band_start;
  logic              slice_start;
  logic              report_present;
  logic [2:0]        band_index;
  logic [31:0]       band_value;

  // ---------------------------------------------------------------- slices out of reset
  // The slices leave reset three cycles after this side, when their own
  // register of rst_n takes the 1 from the band's two plain stages. A slice
  // clears a request that reaches it before then, and the access would wait
  // for ever. These three plain stages keep the register side from starting
  // an access until that cycle. The hold acts on the register side, so that
  // it stays off the core side's start path.
  always_ff @(posedge core_clk) begin
    release_first   <= core_rst_n;
    release_second  <= release_first;
    slices_released <= release_second;
  end

  // ---------------------------------------------------------------- request, register side
  // The request level is held until the core answers. A core reset answers
  // at once with an error, because the core side then never will.
  assign access_idle  = !request && !acknowledge && slices_released;
  assign access_done  = request && (acknowledge || !core_rst_n);
  assign access_error = acknowledge ? response_error : 1'b1;
  assign access_rdata = acknowledge ? response_data : '0;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n)
      request <= 1'b0;
    else if (access_start)
      request <= 1'b1;
    else if (access_done)
      request <= 1'b0;
  end

  // ---------------------------------------------------------------- band registers
  assign band_index     = access_word[2:0];
  assign report_present = report_count != 0;

  always_comb begin
    case (band_index)
      INDEX_REPORT_COUNT : band_value = {25'd0, report_count};
      INDEX_REPORT_DROPS : band_value = report_drops;
      INDEX_REPORT_LO    : band_value = report_present ? report_head[31:0] : '0;
      INDEX_REPORT_HI    : band_value = report_present ? report_head[63:32] : '0;
      INDEX_TIME_LO      : band_value = time_copy[31:0];
      INDEX_TIME_HI      : band_value = time_high;
      default            : band_value = '0;
    endcase
  end

  // ---------------------------------------------------------------- acknowledge, core side
  // The register side may drop the request during its own reset while the
  // slices still work on it. The access is then finished without an answer,
  // so that a later request never takes the old response.
  assign start       = request && !acknowledge && !busy;
  assign band_start  = start && access_band;
  assign slice_start = start && !access_band;
  assign report_pop  = band_start && band_index == INDEX_REPORT_HI && report_present;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge   <= 1'b0;
      busy          <= 1'b0;
      abandoned     <= 1'b0;
      pending       <= '0;
      cfg_req_valid <= 1'b0;
      time_high     <= '0;
    end else begin
      cfg_req_valid <= slice_start;
      if (slice_start) begin
        busy      <= 1'b1;
        abandoned <= 1'b0;
        pending   <= access_all ? 8'hFF : 8'(1 << access_slice);
      end else if (busy) begin
        pending <= pending & ~arrived;
        if (!request)
          abandoned <= 1'b1;
        if (pending == 0)
          busy <= 1'b0;
      end
      if (band_start)
        acknowledge <= 1'b1;
      else if (busy && pending == 0)
        acknowledge <= !abandoned && request;
      else if (!request)
        acknowledge <= 1'b0;
      if (band_start && band_index == INDEX_TIME_LO)
        time_high <= time_copy[63:32];
    end
  end

  // ---------------------------------------------------------------- configuration request
  always_ff @(posedge core_clk) begin
    if (slice_start) begin
      cfg_req_write <= access_write;
      cfg_req_all   <= access_all;
      cfg_req_slice <= access_slice;
      cfg_req_addr  <= access_word;
      cfg_req_wdata <= access_wdata;
    end
  end

  // ---------------------------------------------------------------- responses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      arrival_valid <= '0;
    else
      arrival_valid <= cfg_rsp_valid;
  end

  always_ff @(posedge core_clk) begin
    arrival_error <= cfg_rsp_error;
    arrival_data  <= cfg_rsp_data;
  end

  assign arrived = arrival_valid & pending;

  always_comb begin
    arrived_data = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (arrived[slice])
        arrived_data = arrived_data | arrival_data[slice];
    end
  end

  // A broadcast write is rejected when any slice rejects it.
  always_ff @(posedge core_clk) begin
    if (band_start) begin
      response_error <= 1'b0;
      response_data  <= band_value;
    end else if (slice_start) begin
      response_error <= 1'b0;
      response_data  <= '0;
    end else if (busy) begin
      response_error <= response_error || (arrived & arrival_error) != 0;
      response_data  <= response_data | arrived_data;
    end
  end

endmodule
