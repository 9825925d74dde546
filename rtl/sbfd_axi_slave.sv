// ============================================================================
// sbfd_axi_slave.sv : AXI4-Lite register slave with ID and SCRATCH
// ============================================================================
module sbfd_axi_slave (
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [17:0]  s_axi_awaddr,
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
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // access to the core domain
  output logic         access_start,
  output logic         access_write,
  output logic         access_band,
  output logic         access_all,
  output logic [2:0]   access_slice,
  output logic [11:0]  access_word,
  output logic [31:0]  access_wdata,
  input  logic         access_idle,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [31:0]  access_rdata
);

  // ---------------------------------------------------------------- constants
  localparam logic [31:0] ID_VALUE      = 32'h5BFD_0100;
  localparam logic [2:0]  INDEX_ID      = 3'd0;
  localparam logic [2:0]  INDEX_SCRATCH = 3'd1;
  localparam logic [1:0]  RESP_OKAY     = 2'd0;
  localparam logic [1:0]  RESP_SLVERR   = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    EXECUTE,
    CORE,
    RESPOND
  } state_t;

  state_t       state;
  logic         awready;
  logic         wready;
  logic         arready;
  logic         bvalid;
  logic         rvalid;
  logic         write;
  logic [16:2]  address;
  logic [31:0]  wdata;
  logic         strobe_full;
  logic [31:0]  scratch;
  logic         response_error;
  logic [31:0]  response_data;

  logic [17:2]  next_address;
  logic         band_region;
  logic         all_region;
  logic         slice_region;
  logic [2:0]   band_index;
  logic         needs_core;
  logic         local_error;
  logic [31:0]  local_data;

  // ---------------------------------------------------------------- decode
  // Regions are decoded as the address is taken, so that the core side starts
  // from registers. Byte address bits 1:0 are not looked at.
  assign next_address = (state == WRITE) ? s_axi_awaddr[17:2] : s_axi_araddr[17:2];
  assign band_index   = address[4:2];

  // Writes to the read-only band registers change nothing and need no core.
  assign needs_core = all_region
                   || slice_region
                   || (band_region && band_index > INDEX_SCRATCH && !write);

  assign local_error = !(band_region || all_region || slice_region)
                    || (write && !strobe_full)
                    || (needs_core && !core_rst_n);

  assign local_data = (band_index == INDEX_ID) ? ID_VALUE : scratch;

  // A read of the broadcast window is served by slice 0.
  assign access_write = write;
  assign access_band  = band_region;
  assign access_all   = all_region && write;
  assign access_slice = slice_region ? {~address[16], address[15:14]} : 3'd0;
  assign access_word  = address[13:2];
  assign access_wdata = wdata;
  assign access_start = state == EXECUTE && !local_error && needs_core && access_idle;

  // ---------------------------------------------------------------- transaction
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      awready        <= 1'b0;
      wready         <= 1'b0;
      arready        <= 1'b0;
      bvalid         <= 1'b0;
      rvalid         <= 1'b0;
      write          <= 1'b0;
      scratch        <= '0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      case (state)

        // A write that has shown either half goes ahead of a waiting read.
        IDLE : begin
          if (s_axi_awvalid || s_axi_wvalid) begin
            state   <= WRITE;
            awready <= 1'b1;
            wready  <= 1'b1;
            write   <= 1'b1;
          end else if (s_axi_arvalid) begin
            state   <= READ;
            arready <= 1'b1;
            write   <= 1'b0;
          end
        end

        WRITE : begin
          if (s_axi_awvalid && awready)
            awready <= 1'b0;
          if (s_axi_wvalid && wready)
            wready <= 1'b0;
          if ((!awready || s_axi_awvalid) && (!wready || s_axi_wvalid))
            state <= EXECUTE;
        end

        READ : begin
          if (s_axi_arvalid) begin
            arready <= 1'b0;
            state   <= EXECUTE;
          end
        end

        EXECUTE : begin
          if (local_error || !needs_core) begin
            state          <= RESPOND;
            bvalid         <= write;
            rvalid         <= !write;
            response_error <= local_error;
            response_data  <= (local_error || write) ? '0 : local_data;
            if (write && !local_error && band_region && band_index == INDEX_SCRATCH)
              scratch <= wdata;
          end else if (access_idle) begin
            state <= CORE;
          end
        end

        CORE : begin
          if (access_done) begin
            state          <= RESPOND;
            bvalid         <= write;
            rvalid         <= !write;
            response_error <= access_error;
            response_data  <= (access_error || write) ? '0 : access_rdata;
          end
        end

        RESPOND : begin
          if ((bvalid && s_axi_bready) || (rvalid && s_axi_rready)) begin
            state  <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end

        default : begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ---------------------------------------------------------------- captured request
  always_ff @(posedge axi_clk) begin
    if ((state == WRITE && s_axi_awvalid && awready) || (state == READ && s_axi_arvalid)) begin
      address      <= next_address[16:2];
      band_region  <= next_address[17:5] == '0;
      all_region   <= next_address[17:14] == 4'b0011;
      slice_region <= next_address[17:16] == 2'b01 || next_address[17:16] == 2'b10;
    end
    if (state == WRITE && s_axi_wvalid && wready) begin
      wdata       <= s_axi_wdata;
      strobe_full <= &s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------- port
  // Every handshake output is held at 0 while the register domain is in reset.
  assign s_axi_awready = awready && rst_n;
  assign s_axi_wready  = wready && rst_n;
  assign s_axi_arready = arready && rst_n;
  assign s_axi_bvalid  = bvalid && rst_n;
  assign s_axi_rvalid  = rvalid && rst_n;
  assign s_axi_bresp   = response_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp   = response_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata   = response_data;

endmodule
