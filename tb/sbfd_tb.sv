// ============================================================================
// sbfd_tb.sv : self-checking top-level testbench of the SBFD engine
// ============================================================================
`timescale 1ns / 1ps

module sbfd_tb;
  import sbfd_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and time of day
  // ==========================================================================
  localparam int    TOD_RING    = 4096;
  localparam int    CYCLE_RING  = 16384;
  localparam real   TOD_HALF_NS = 1.6;
  localparam real   TIME_WINDOW_NS = 40.0;

  logic        core_clk   = 1'b0;
  logic        axi_clk    = 1'b0;
  logic        tod_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        tod_rst_n  = 1'b0;
  logic [63:0] tod_time   = 64'h0000_1234_5678_0000;
  real         core_period_ns = 0.7407;
  bit          tod_running    = 1'b1;

  real         tod_sample_time  [TOD_RING];
  logic [63:0] tod_sample_value [TOD_RING];
  longint      tod_samples = 0;

  longint      cyc = 0;
  real         cycle_time [CYCLE_RING];

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    cycle_time[cyc % CYCLE_RING] = $realtime;
  end

  // The time of day changes only at falling edges, so it is stable around
  // every rising edge; the odd start offset keeps it off the core edges.
  initial begin
    #1.913;
    forever begin
      tod_clk = 1'b1;
      tod_sample_time[tod_samples % TOD_RING]  = $realtime;
      tod_sample_value[tod_samples % TOD_RING] = tod_time;
      tod_samples++;
      #(TOD_HALF_NS);
      tod_clk = 1'b0;
      if (tod_running)
        tod_time = tod_time + 64'd3 + 64'($urandom_range(0, 1));
      #(TOD_HALF_NS);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [415:0] hdr_in_bus  [8];
  wire  [415:0] hdr_out_bus [8];

  wire          desc_valid;
  logic         desc_ready    = 1'b0;
  logic         test_mode     = 1'b0;
  wire  [127:0] desc_data;

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [17:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready  = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [17:0]  s_axi_araddr  = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready  = 1'b1;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [5:0]   scan_out;

  initial
    for (int p = 0; p < 8; p++)
      hdr_in_bus[p] = '0;

  sbfd_top dut (
    .core_clk            (core_clk),
    .axi_clk             (axi_clk),
    .tod_clk             (tod_clk),
    .core_rst_n          (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .tod_rst_n           (tod_rst_n),

    .p0_hdr_in_valid     (hdr_in_bus[0][415]),
    .p0_hdr_in_meta      (hdr_in_bus[0][414:402]),
    .p0_hdr_in_src_addr  (hdr_in_bus[0][401:274]),
    .p0_hdr_in_dst_addr  (hdr_in_bus[0][273:146]),
    .p0_hdr_in_src_port  (hdr_in_bus[0][145:130]),
    .p0_hdr_in_dst_port  (hdr_in_bus[0][129:114]),
    .p0_hdr_in_state     (hdr_in_bus[0][113:112]),
    .p0_hdr_in_my_disc   (hdr_in_bus[0][111:80]),
    .p0_hdr_in_your_disc (hdr_in_bus[0][79:48]),
    .p0_hdr_in_seq       (hdr_in_bus[0][47:32]),
    .p0_hdr_in_stamp     (hdr_in_bus[0][31:0]),
    .p0_hdr_out_valid    (hdr_out_bus[0][415]),
    .p0_hdr_out_meta     (hdr_out_bus[0][414:402]),
    .p0_hdr_out_src_addr (hdr_out_bus[0][401:274]),
    .p0_hdr_out_dst_addr (hdr_out_bus[0][273:146]),
    .p0_hdr_out_src_port (hdr_out_bus[0][145:130]),
    .p0_hdr_out_dst_port (hdr_out_bus[0][129:114]),
    .p0_hdr_out_state    (hdr_out_bus[0][113:112]),
    .p0_hdr_out_my_disc  (hdr_out_bus[0][111:80]),
    .p0_hdr_out_your_disc(hdr_out_bus[0][79:48]),
    .p0_hdr_out_seq      (hdr_out_bus[0][47:32]),
    .p0_hdr_out_stamp    (hdr_out_bus[0][31:0]),

    .p1_hdr_in_valid     (hdr_in_bus[1][415]),
    .p1_hdr_in_meta      (hdr_in_bus[1][414:402]),
    .p1_hdr_in_src_addr  (hdr_in_bus[1][401:274]),
    .p1_hdr_in_dst_addr  (hdr_in_bus[1][273:146]),
    .p1_hdr_in_src_port  (hdr_in_bus[1][145:130]),
    .p1_hdr_in_dst_port  (hdr_in_bus[1][129:114]),
    .p1_hdr_in_state     (hdr_in_bus[1][113:112]),
    .p1_hdr_in_my_disc   (hdr_in_bus[1][111:80]),
    .p1_hdr_in_your_disc (hdr_in_bus[1][79:48]),
    .p1_hdr_in_seq       (hdr_in_bus[1][47:32]),
    .p1_hdr_in_stamp     (hdr_in_bus[1][31:0]),
    .p1_hdr_out_valid    (hdr_out_bus[1][415]),
    .p1_hdr_out_meta     (hdr_out_bus[1][414:402]),
    .p1_hdr_out_src_addr (hdr_out_bus[1][401:274]),
    .p1_hdr_out_dst_addr (hdr_out_bus[1][273:146]),
    .p1_hdr_out_src_port (hdr_out_bus[1][145:130]),
    .p1_hdr_out_dst_port (hdr_out_bus[1][129:114]),
    .p1_hdr_out_state    (hdr_out_bus[1][113:112]),
    .p1_hdr_out_my_disc  (hdr_out_bus[1][111:80]),
    .p1_hdr_out_your_disc(hdr_out_bus[1][79:48]),
    .p1_hdr_out_seq      (hdr_out_bus[1][47:32]),
    .p1_hdr_out_stamp    (hdr_out_bus[1][31:0]),

    .p2_hdr_in_valid     (hdr_in_bus[2][415]),
    .p2_hdr_in_meta      (hdr_in_bus[2][414:402]),
    .p2_hdr_in_src_addr  (hdr_in_bus[2][401:274]),
    .p2_hdr_in_dst_addr  (hdr_in_bus[2][273:146]),
    .p2_hdr_in_src_port  (hdr_in_bus[2][145:130]),
    .p2_hdr_in_dst_port  (hdr_in_bus[2][129:114]),
    .p2_hdr_in_state     (hdr_in_bus[2][113:112]),
    .p2_hdr_in_my_disc   (hdr_in_bus[2][111:80]),
    .p2_hdr_in_your_disc (hdr_in_bus[2][79:48]),
    .p2_hdr_in_seq       (hdr_in_bus[2][47:32]),
    .p2_hdr_in_stamp     (hdr_in_bus[2][31:0]),
    .p2_hdr_out_valid    (hdr_out_bus[2][415]),
    .p2_hdr_out_meta     (hdr_out_bus[2][414:402]),
    .p2_hdr_out_src_addr (hdr_out_bus[2][401:274]),
    .p2_hdr_out_dst_addr (hdr_out_bus[2][273:146]),
    .p2_hdr_out_src_port (hdr_out_bus[2][145:130]),
    .p2_hdr_out_dst_port (hdr_out_bus[2][129:114]),
    .p2_hdr_out_state    (hdr_out_bus[2][113:112]),
    .p2_hdr_out_my_disc  (hdr_out_bus[2][111:80]),
    .p2_hdr_out_your_disc(hdr_out_bus[2][79:48]),
    .p2_hdr_out_seq      (hdr_out_bus[2][47:32]),
    .p2_hdr_out_stamp    (hdr_out_bus[2][31:0]),

    .p3_hdr_in_valid     (hdr_in_bus[3][415]),
    .p3_hdr_in_meta      (hdr_in_bus[3][414:402]),
    .p3_hdr_in_src_addr  (hdr_in_bus[3][401:274]),
    .p3_hdr_in_dst_addr  (hdr_in_bus[3][273:146]),
    .p3_hdr_in_src_port  (hdr_in_bus[3][145:130]),
    .p3_hdr_in_dst_port  (hdr_in_bus[3][129:114]),
    .p3_hdr_in_state     (hdr_in_bus[3][113:112]),
    .p3_hdr_in_my_disc   (hdr_in_bus[3][111:80]),
    .p3_hdr_in_your_disc (hdr_in_bus[3][79:48]),
    .p3_hdr_in_seq       (hdr_in_bus[3][47:32]),
    .p3_hdr_in_stamp     (hdr_in_bus[3][31:0]),
    .p3_hdr_out_valid    (hdr_out_bus[3][415]),
    .p3_hdr_out_meta     (hdr_out_bus[3][414:402]),
    .p3_hdr_out_src_addr (hdr_out_bus[3][401:274]),
    .p3_hdr_out_dst_addr (hdr_out_bus[3][273:146]),
    .p3_hdr_out_src_port (hdr_out_bus[3][145:130]),
    .p3_hdr_out_dst_port (hdr_out_bus[3][129:114]),
    .p3_hdr_out_state    (hdr_out_bus[3][113:112]),
    .p3_hdr_out_my_disc  (hdr_out_bus[3][111:80]),
    .p3_hdr_out_your_disc(hdr_out_bus[3][79:48]),
    .p3_hdr_out_seq      (hdr_out_bus[3][47:32]),
    .p3_hdr_out_stamp    (hdr_out_bus[3][31:0]),

    .p4_hdr_in_valid     (hdr_in_bus[4][415]),
    .p4_hdr_in_meta      (hdr_in_bus[4][414:402]),
    .p4_hdr_in_src_addr  (hdr_in_bus[4][401:274]),
    .p4_hdr_in_dst_addr  (hdr_in_bus[4][273:146]),
    .p4_hdr_in_src_port  (hdr_in_bus[4][145:130]),
    .p4_hdr_in_dst_port  (hdr_in_bus[4][129:114]),
    .p4_hdr_in_state     (hdr_in_bus[4][113:112]),
    .p4_hdr_in_my_disc   (hdr_in_bus[4][111:80]),
    .p4_hdr_in_your_disc (hdr_in_bus[4][79:48]),
    .p4_hdr_in_seq       (hdr_in_bus[4][47:32]),
    .p4_hdr_in_stamp     (hdr_in_bus[4][31:0]),
    .p4_hdr_out_valid    (hdr_out_bus[4][415]),
    .p4_hdr_out_meta     (hdr_out_bus[4][414:402]),
    .p4_hdr_out_src_addr (hdr_out_bus[4][401:274]),
    .p4_hdr_out_dst_addr (hdr_out_bus[4][273:146]),
    .p4_hdr_out_src_port (hdr_out_bus[4][145:130]),
    .p4_hdr_out_dst_port (hdr_out_bus[4][129:114]),
    .p4_hdr_out_state    (hdr_out_bus[4][113:112]),
    .p4_hdr_out_my_disc  (hdr_out_bus[4][111:80]),
    .p4_hdr_out_your_disc(hdr_out_bus[4][79:48]),
    .p4_hdr_out_seq      (hdr_out_bus[4][47:32]),
    .p4_hdr_out_stamp    (hdr_out_bus[4][31:0]),

    .p5_hdr_in_valid     (hdr_in_bus[5][415]),
    .p5_hdr_in_meta      (hdr_in_bus[5][414:402]),
    .p5_hdr_in_src_addr  (hdr_in_bus[5][401:274]),
    .p5_hdr_in_dst_addr  (hdr_in_bus[5][273:146]),
    .p5_hdr_in_src_port  (hdr_in_bus[5][145:130]),
    .p5_hdr_in_dst_port  (hdr_in_bus[5][129:114]),
    .p5_hdr_in_state     (hdr_in_bus[5][113:112]),
    .p5_hdr_in_my_disc   (hdr_in_bus[5][111:80]),
    .p5_hdr_in_your_disc (hdr_in_bus[5][79:48]),
    .p5_hdr_in_seq       (hdr_in_bus[5][47:32]),
    .p5_hdr_in_stamp     (hdr_in_bus[5][31:0]),
    .p5_hdr_out_valid    (hdr_out_bus[5][415]),
    .p5_hdr_out_meta     (hdr_out_bus[5][414:402]),
    .p5_hdr_out_src_addr (hdr_out_bus[5][401:274]),
    .p5_hdr_out_dst_addr (hdr_out_bus[5][273:146]),
    .p5_hdr_out_src_port (hdr_out_bus[5][145:130]),
    .p5_hdr_out_dst_port (hdr_out_bus[5][129:114]),
    .p5_hdr_out_state    (hdr_out_bus[5][113:112]),
    .p5_hdr_out_my_disc  (hdr_out_bus[5][111:80]),
    .p5_hdr_out_your_disc(hdr_out_bus[5][79:48]),
    .p5_hdr_out_seq      (hdr_out_bus[5][47:32]),
    .p5_hdr_out_stamp    (hdr_out_bus[5][31:0]),

    .p6_hdr_in_valid     (hdr_in_bus[6][415]),
    .p6_hdr_in_meta      (hdr_in_bus[6][414:402]),
    .p6_hdr_in_src_addr  (hdr_in_bus[6][401:274]),
    .p6_hdr_in_dst_addr  (hdr_in_bus[6][273:146]),
    .p6_hdr_in_src_port  (hdr_in_bus[6][145:130]),
    .p6_hdr_in_dst_port  (hdr_in_bus[6][129:114]),
    .p6_hdr_in_state     (hdr_in_bus[6][113:112]),
    .p6_hdr_in_my_disc   (hdr_in_bus[6][111:80]),
    .p6_hdr_in_your_disc (hdr_in_bus[6][79:48]),
    .p6_hdr_in_seq       (hdr_in_bus[6][47:32]),
    .p6_hdr_in_stamp     (hdr_in_bus[6][31:0]),
    .p6_hdr_out_valid    (hdr_out_bus[6][415]),
    .p6_hdr_out_meta     (hdr_out_bus[6][414:402]),
    .p6_hdr_out_src_addr (hdr_out_bus[6][401:274]),
    .p6_hdr_out_dst_addr (hdr_out_bus[6][273:146]),
    .p6_hdr_out_src_port (hdr_out_bus[6][145:130]),
    .p6_hdr_out_dst_port (hdr_out_bus[6][129:114]),
    .p6_hdr_out_state    (hdr_out_bus[6][113:112]),
    .p6_hdr_out_my_disc  (hdr_out_bus[6][111:80]),
    .p6_hdr_out_your_disc(hdr_out_bus[6][79:48]),
    .p6_hdr_out_seq      (hdr_out_bus[6][47:32]),
    .p6_hdr_out_stamp    (hdr_out_bus[6][31:0]),

    .p7_hdr_in_valid     (hdr_in_bus[7][415]),
    .p7_hdr_in_meta      (hdr_in_bus[7][414:402]),
    .p7_hdr_in_src_addr  (hdr_in_bus[7][401:274]),
    .p7_hdr_in_dst_addr  (hdr_in_bus[7][273:146]),
    .p7_hdr_in_src_port  (hdr_in_bus[7][145:130]),
    .p7_hdr_in_dst_port  (hdr_in_bus[7][129:114]),
    .p7_hdr_in_state     (hdr_in_bus[7][113:112]),
    .p7_hdr_in_my_disc   (hdr_in_bus[7][111:80]),
    .p7_hdr_in_your_disc (hdr_in_bus[7][79:48]),
    .p7_hdr_in_seq       (hdr_in_bus[7][47:32]),
    .p7_hdr_in_stamp     (hdr_in_bus[7][31:0]),
    .p7_hdr_out_valid    (hdr_out_bus[7][415]),
    .p7_hdr_out_meta     (hdr_out_bus[7][414:402]),
    .p7_hdr_out_src_addr (hdr_out_bus[7][401:274]),
    .p7_hdr_out_dst_addr (hdr_out_bus[7][273:146]),
    .p7_hdr_out_src_port (hdr_out_bus[7][145:130]),
    .p7_hdr_out_dst_port (hdr_out_bus[7][129:114]),
    .p7_hdr_out_state    (hdr_out_bus[7][113:112]),
    .p7_hdr_out_my_disc  (hdr_out_bus[7][111:80]),
    .p7_hdr_out_your_disc(hdr_out_bus[7][79:48]),
    .p7_hdr_out_seq      (hdr_out_bus[7][47:32]),
    .p7_hdr_out_stamp    (hdr_out_bus[7][31:0]),

    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (3'b000),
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
    .s_axi_arprot        (3'b000),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .tod_time            (tod_time),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .scan_in             (6'b000000),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Loop bounds that include this are unknown when the bench is built, so a
  // loop with waits in it is not copied out once for every pass.
  int              dynamic_zero = 0;

  typedef struct {
    longint  due;
    header_t h;
  } queued_t;

  localparam longint NEVER = 64'sd1 << 50;
  localparam int     ROUND_PERIOD = 1001;
  localparam int     ROUND_IDLE   = 40;

  string           test_name  = "workload";
  int              seed       = 1;
  longint          max_cycles = 60000;
  int              errors     = 0;
  bit              finished   = 1'b0;

  sbfd_slice_model models [8];
  sbfd_report_path report_paths [8][4];
  int              reports_seen_by_path [8];

  // core reset timing, in bench cycles
  longint          cycle0       = NEVER;
  longint          model_stop   = NEVER;
  longint          reset_first [$];
  longint          reset_last  [$];
  longint          core_fall    = 0;
  longint          core_rise    = NEVER;
  longint          check_from   = 24;
  longint          axi_fall     = 0;
  longint          axi_rise     = NEVER;

  // header pipes
  header_t         in_ring [8][16];
  queued_t         pipe_queue [8][$];
  int              fill_mode = 0;
  bit              hold_traffic = 1'b0;
  bit              stamp_every_reply = 1'b1;
  logic [18:0]     disc_prefix = 19'h5BFD3;
  logic [31:0]     table_disc [TABLE_ENTRIES];
  int              table_entries = 4;

  int              stream_pipe = -1;
  int              stream_session = 4;
  longint          interval_written = 0;
  longint          longest_gap = 0;

  // far reflector
  int              peer_answers [8][SESSIONS];
  int              peer_delay_min = 16;
  int              peer_delay_max = 64;

  // descriptors
  int              desc_mode = 0;
  int              ready_percent = 100;
  bit              prev_desc_stall = 1'b0;
  logic [127:0]    prev_desc_data = '0;
  probe_t          maybe_probes [8][$];
  descriptor_t     last_probe [8][SESSIONS];
  longint          last_probe_cycle [8][SESSIONS];
  int              probe_count [8][SESSIONS];
  int              pass_gaps [8][longint];
  logic [47:0]     tx_stamp [int];
  longint          descriptors_taken = 0;
  logic [47:0]     last_tx48 [8];
  bit              last_tx48_valid [8];

  // receive times seen in reflected stamps, by bench cycle
  logic [31:0]     seen_time [longint];
  logic [31:0]     last_time32 = '0;
  bit              last_time32_valid = 1'b0;
  longint          time_free_until = 0;
  longint          stale_until = 0;
  longint          fresh_time_from = NEVER;

  // reports
  int              report_pos [8];
  int              report_skipped [8];
  report_t         skipped_reports [$];
  int              reports_read = 0;
  bit              merge_saturated = 1'b0;

  // figures
  longint          latency_min = 64'sd1 << 40;
  longint          latency_max = -1;
  longint          headers_out = 0;
  longint          window_first = NEVER;
  longint          window_last  = NEVER;
  longint          headers_checked [8];
  longint          desc_stalls = 0;
  longint          stamps_across_halves = 0;
  longint          desc_stamps_compared = 0;
  int              stamp_half [longint];
  logic [47:0]     visit_stamp [longint];
  int              visit_stamp_half [longint];

  // register port
  logic [31:0]     scratch_value = '0;
  bit              pending_write = 1'b0;
  int              pending_targets = 0;
  logic [11:0]     pending_word = '0;
  logic [31:0]     pending_data = '0;
  bit              pending_access = 1'b0;
  int              read_state = 0;
  int              pending_bank = 0;
  longint          last_write_cycle = -1;
  longint          max_write_cycles = 0;
  longint          handshake_lag = 0;
  longint          probe_cycles [int][$];

  // rounds of one slice, by the first probe after an idle stretch
  int              round_slice = -1;
  longint          round_firsts [$];
  int              round_probes [$];
  longint          round_last_probe = -NEVER;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%s): %s", cyc, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d (%s): %s", cyc, test_name, message);
  endfunction

  // ==========================================================================
  // Time of day
  // ==========================================================================
  // Says whether value matches a sample of tod_time in its low bits, taken
  // before t_end and no earlier than the window, or at any time when stale.
  function automatic bit time_sample_ok(logic [63:0] value, int bits, real t_end, bit stale);
    logic [63:0] mask;
    longint      index;
    real         t;
    mask = (bits >= 64) ? '1 : ((64'd1 << bits) - 64'd1);
    for (longint i = tod_samples - 1; i >= 0 && i >= tod_samples - TOD_RING; i--) begin
      index = i % TOD_RING;
      t = tod_sample_time[index];
      if (t > t_end)
        continue;
      if (!stale && t < t_end - TIME_WINDOW_NS)
        return 1'b0;
      if ((tod_sample_value[index] & mask) == (value & mask))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Number of the newest sample of tod_time taken by t_seen that matches
  // value in its low bits, or -1 when no recorded sample does.
  function automatic longint time_sample_match(logic [63:0] value, int bits, real t_seen);
    logic [63:0] mask;
    longint      index;
    mask = (bits >= 64) ? '1 : ((64'd1 << bits) - 64'd1);
    for (longint i = tod_samples - 1; i >= 0 && i >= tod_samples - TOD_RING; i--) begin
      index = i % TOD_RING;
      if (tod_sample_time[index] <= t_seen && (tod_sample_value[index] & mask) == (value & mask))
        return i;
    end
    return -1;
  endfunction

  function automatic void compare_stamps(longint m);
    desc_stamps_compared++;
    if (visit_stamp[m][31:0] !== seen_time[m])
      fail($sformatf("descriptor stamp %h of a visit in cycle %0d differs from the reflected stamp %h",
                     visit_stamp[m], m, seen_time[m]));
  endfunction

  // The core copy of the time is refreshed every 3 to 4 tod_clk cycles, at
  // most 12.8 ns, and a capture reaches the copy through the toggle's
  // two-stage synchronizer within three core edges (2.2 ns). The bench sees
  // the copy at most four core cycles (3.0 ns) later, at a slice port
  // through the two broadcast registers or on the register port through the
  // bridge's and the slave's response registers. A time seen there is
  // therefore a sample of tod_time no more than 18 ns old.
  localparam real TIME_AGE_NS = 18.0;

  function automatic real check_time_age(string what, logic [63:0] value, int bits, real t_seen);
    longint number;
    real    age;
    number = time_sample_match(value, bits, t_seen);
    age = (number < 0) ? -1.0 : t_seen - tod_sample_time[number % TOD_RING];
    if (age < 0.0)
      fail($sformatf("%s %h is no time-of-day sample of the last %0.0f ns", what, value,
                     TOD_RING * 2.0 * TOD_HALF_NS));
    else if (age > TIME_AGE_NS)
      fail($sformatf("%s %h is a time-of-day sample %0.1f ns old, at most %0.1f ns allowed",
                     what, value, age, TIME_AGE_NS));
    return age;
  endfunction

  // Slices 0 to 3 and 4 to 7 take the time from the band by paths of their
  // own, so the comparisons between the two halves are counted.
  function automatic void check_time32(int p, longint m, logic [31:0] stamp, string what);
    real t_end;
    bit  loose;
    t_end = cycle_time[m % CYCLE_RING] + 0.001;
    loose = m < time_free_until;
    if (seen_time.exists(m)) begin
      if (seen_time[m] !== stamp)
        fail($sformatf("%s stamp %h differs from %h seen by another pipe in the same cycle",
                       what, stamp, seen_time[m]));
      else if (stamp_half[m] != p / 4)
        stamps_across_halves++;
      return;
    end
    seen_time[m] = stamp;
    stamp_half[m] = p / 4;
    if (visit_stamp.exists(m))
      compare_stamps(m);
    if (loose && stamp == 32'd0)
      return;
    if (!time_sample_ok({32'd0, stamp}, 32, t_end, loose || m < stale_until))
      fail($sformatf("%s stamp %h of cycle %0d is no time-of-day sample of the last %0.1f ns",
                     what, stamp, m, TIME_WINDOW_NS));
    if (m >= fresh_time_from)
      void'(check_time_age($sformatf("%s stamp of cycle %0d", what, m), {32'd0, stamp}, 32,
                           cycle_time[m % CYCLE_RING] + core_period_ns));
    if (last_time32_valid && !loose && (stamp - last_time32) >= 32'h8000_0000)
      fail($sformatf("%s stamp %h runs back from %h", what, stamp, last_time32));
    if (!loose) begin
      last_time32 = stamp;
      last_time32_valid = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Core reset windows
  // ==========================================================================
  function automatic bit slice_reset_between(longint first, longint last);
    foreach (reset_first[i])
      if (reset_first[i] <= last && reset_last[i] >= first)
        return 1'b1;
    return 1'b0;
  endfunction

  // Cycles in which the band's descriptor register must be held at 0.
  function automatic bit band_in_reset(longint c);
    return core_rise != NEVER && c >= core_fall + 3 && c <= core_rise + 4;
  endfunction

  // 0: the core domain is up, 1: surely in reset, 2: near an edge of reset.
  function automatic int core_state(longint t);
    if (t < core_fall + 10)
      return (t >= core_fall) ? 2 : 0;
    if (t <= core_rise)
      return 1;
    if (t <= core_rise + 8)
      return 2;
    return 0;
  endfunction

  // ==========================================================================
  // Headers
  // ==========================================================================
  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic header_t random_header();
    header_t h;
    h.valid     = 1'b1;
    h.meta      = 13'($urandom());
    h.src_addr  = random128();
    h.dst_addr  = random128();
    h.src_port  = 16'($urandom_range(1024, 65535));
    h.dst_port  = 16'($urandom_range(1024, 65535));
    h.state     = 2'($urandom());
    h.my_disc   = $urandom();
    h.your_disc = $urandom();
    h.seq       = 16'($urandom());
    h.stamp     = $urandom();
    if (h.src_port == SBFD_PORT)
      h.src_port = 16'd7785;
    if (h.dst_port == SBFD_PORT)
      h.dst_port = 16'd7785;
    return h;
  endfunction

  function automatic header_t request_header(int p);
    header_t h;
    h = random_header();
    h.meta[0]   = 1'b1;
    h.dst_port  = SBFD_PORT;
    h.your_disc = table_disc[$urandom_range(0, table_entries - 1)];
    return h;
  endfunction

  function automatic header_t reply_header(int p, int session, logic [31:0] disc, logic [15:0] seq);
    header_t h;
    h = random_header();
    h.meta[0]   = 1'b1;
    h.src_port  = SBFD_PORT;
    h.state     = 2'd3;
    h.my_disc   = disc;
    h.your_disc = probe_disc(disc_prefix, 3'(p), 10'(session));
    h.seq       = seq;
    return h;
  endfunction

  // Traffic that is neither a request nor a reply of this slice, with near
  // misses on every field that the classifier reads.
  function automatic header_t plain_header(int p);
    header_t h;
    h = random_header();
    case ($urandom_range(0, 9))
      0: begin
        h.meta[0]   = 1'b1;
        h.dst_port  = SBFD_PORT;
        h.your_disc = table_disc[$urandom_range(0, 3)] ^ 32'h0000_0100;
      end
      1: begin
        h.meta[0]   = 1'b0;
        h.dst_port  = SBFD_PORT;
        h.your_disc = table_disc[$urandom_range(0, 3)];
      end
      2: begin
        h.meta[0]   = 1'b1;
        h.src_port  = SBFD_PORT;
        h.your_disc = probe_disc(disc_prefix, 3'(p + 1), 10'($urandom()));
      end
      3: begin
        h.meta[0]   = 1'b1;
        h.src_port  = SBFD_PORT;
        h.your_disc = probe_disc(disc_prefix ^ 19'h00400, 3'(p), 10'($urandom()));
      end
      4: begin
        h.meta[0]   = 1'b0;
        h.src_port  = SBFD_PORT;
        h.your_disc = probe_disc(disc_prefix, 3'(p), 10'($urandom()));
      end
      default: ;
    endcase
    return h;
  endfunction

  function automatic header_t filler_header(int p);
    header_t h;
    int      draw;
    if (p == stream_pipe)
      return stream_reply(p);
    draw = $urandom_range(0, 99);
    if (fill_mode == 0 || hold_traffic || (fill_mode == 2 && draw < 30)) begin
      h = random_header();
      h.valid = 1'b0;
      if (draw % 2 == 0) begin
        h.meta[0]  = 1'b1;
        h.dst_port = SBFD_PORT;
        h.your_disc = table_disc[0];
      end
      return h;
    end
    if (draw < 65)
      return request_header(p);
    return plain_header(p);
  endfunction

  function automatic void queue_header(int p, longint due, header_t h);
    queued_t q;
    int      at;
    q.due = due;
    q.h = h;
    at = pipe_queue[p].size();
    while (at > 0 && pipe_queue[p][at - 1].due > due)
      at--;
    pipe_queue[p].insert(at, q);
  endfunction

  function automatic bit pipes_idle();
    for (int p = 0; p < 8; p++)
      if (pipe_queue[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Per-cycle work
  // ==========================================================================
  function automatic void drive_headers(longint c);
    header_t      h [8];
    bit           filler [8];
    bit           any_reply;
    bit           any_request;
    header_kind_e kind;
    int           spare;
    any_reply = 1'b0;
    any_request = 1'b0;
    spare = -1;
    for (int p = 0; p < 8; p++) begin
      if (pipe_queue[p].size() > 0 && pipe_queue[p][0].due <= c) begin
        h[p] = pipe_queue[p].pop_front().h;
        filler[p] = 1'b0;
      end else begin
        h[p] = filler_header(p);
        filler[p] = 1'b1;
        if (p != stream_pipe && (spare < 0 || $urandom_range(0, 3) == 0))
          spare = p;
      end
      h[p].meta[12:1] = c[11:0];
      kind = models[p].classify(h[p]);
      any_reply |= kind == HDR_REPLY;
      any_request |= kind == HDR_REQUEST;
    end

    // A request beside every reply gives the exact receive time.
    if (stamp_every_reply && any_reply && !any_request && spare >= 0) begin
      h[spare] = request_header(spare);
      h[spare].meta[12:1] = c[11:0];
    end

    for (int p = 0; p < 8; p++) begin
      hdr_in_bus[p] = h[p];
      in_ring[p][c % 16] = h[p];
    end

    if (c == cycle0)
      for (int p = 0; p < 8; p++) begin
        models[p].reset();
        for (int d = 0; d < 4; d++)
          report_paths[p][d] = new(d + 1);
        reports_seen_by_path[p] = 0;
        report_pos[p] = 0;
        report_skipped[p] = 0;
        models[p].reports_out.delete();
        models[p].probes_out.delete();
      end
    if (c >= cycle0 && c < model_stop)
      for (int p = 0; p < 8; p++) begin
        models[p].step(h[p], 1'b1);
        for (int d = 0; d < 4; d++)
          report_paths[p][d].step(models[p].cycle - 1,
                                  models[p].reports_out.size() - reports_seen_by_path[p]);
        reports_seen_by_path[p] = models[p].reports_out.size();
      end
  endfunction

  function automatic void check_pipe(int p, longint c);
    longint       m;
    longint       n;
    header_t      got;
    header_t      sent;
    header_t      wanted;
    header_t      other;
    header_kind_e kind;
    bit           valid_expected;
    bit           reflected;
    bit           other_ok;
    longint       latency;
    m = c - HEADER_LATENCY;
    got = hdr_out_bus[p];
    sent = in_ring[p][m % 16];
    if ($isunknown(got.valid)) begin
      fail($sformatf("pipe %0d valid output unknown", p));
      return;
    end
    if (got.valid === 1'b1) begin
      latency = longint'(12'(c[11:0] - got.meta[12:1]));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != HEADER_LATENCY)
        fail($sformatf("pipe %0d header tagged in cycle %0d left after %0d cycles", p,
                       c - latency, latency));
      headers_checked[p]++;
      if (c >= window_first && c <= window_last)
        headers_out++;
      if ($isunknown(got))
        fail($sformatf("pipe %0d header out with valid set has unknown bits", p));
    end

    valid_expected = sent.valid && !slice_reset_between(m - 1, m + 8);
    reflected = 1'b0;
    other_ok = 1'b0;
    wanted = sent;
    if (valid_expected) begin
      n = m - cycle0;
      if (!models[p].output_known(n)) begin
        fail($sformatf("pipe %0d: model holds no header for cycle %0d", p, m));
        return;
      end
      wanted = models[p].output_header(n);
      kind = models[p].output_kind(n);
      reflected = kind == HDR_REQUEST;
    end else begin
      wanted.valid = 1'b0;
      if (sent.valid) begin
        other = models[p].reflect(sent);
        other.valid = 1'b0;
        other.stamp = got.stamp;
        other_ok = got === other;
      end
    end

    if (reflected) begin
      other = wanted;
      other.stamp = got.stamp;
      if (got !== other)
        fail($sformatf("pipe %0d reflected header of cycle %0d: got %h expected %h",
                       p, m, got, other));
      check_time32(p, m, got.stamp, $sformatf("pipe %0d reflected", p));
    end else if (got !== wanted && !other_ok) begin
      fail($sformatf("pipe %0d header of cycle %0d: got %h expected %h", p, m, got, wanted));
    end
  endfunction

  function automatic int probe_key(int slice, int session, logic [15:0] seq);
    return (slice << 26) | (session << 16) | int'(seq);
  endfunction

  function automatic void take_descriptor(longint c);
    descriptor_t d;
    probe_t      wanted;
    string       fault;
    longint      gap;
    longint      visit;
    header_t     reply;
    int          s;
    int          k;
    d = decode_descriptor(desc_data);
    if ($isunknown(desc_data)) begin
      fail("descriptor with unknown bits");
      return;
    end
    k = d.slice;
    s = d.session;
    descriptors_taken++;
    visit = -1;

    case (desc_mode)
      0: begin
        if (models[k].probes_out.size() > 0) begin
          wanted = models[k].probes_out.pop_front();
          wanted.fields.stamp = d.stamp;
          if (wanted.fields !== d)
            fail($sformatf("descriptor: got slice %0d session %0d flags %0d disc %h segment %h seq %0d, expected session %0d flags %0d disc %h segment %h seq %0d",
                           d.slice, d.session, d.flags, d.disc, d.segment, d.seq,
                           wanted.fields.session, wanted.fields.flags, wanted.fields.disc,
                           wanted.fields.segment, wanted.fields.seq));
          visit = wanted.visit_cycle + cycle0;
        end else if (maybe_probes[k].size() > 0) begin
          while (maybe_probes[k].size() > 0 && maybe_probes[k][0].fields.seq != d.seq)
            void'(maybe_probes[k].pop_front());
          if (maybe_probes[k].size() == 0)
            fail($sformatf("descriptor of slice %0d session %0d seq %0d from before a reset matches none in flight",
                           k, s, d.seq));
          else
            void'(maybe_probes[k].pop_front());
        end else
          fail($sformatf("descriptor of slice %0d session %0d seq %0d that the model did not send",
                         k, s, d.seq));
      end
      1: begin
        models[k].observe_probe(d, c - cycle0, fault);
        if (fault != "")
          fail($sformatf("descriptor of slice %0d session %0d: %s", k, s, fault));
      end
      default: ;
    endcase

    // transmit stamp against the time of day at the visit
    if (visit >= 0 && visit > c - CYCLE_RING) begin
      if (!time_sample_ok({16'd0, d.stamp}, 48, cycle_time[visit % CYCLE_RING] + 0.001,
                          visit < time_free_until || visit < stale_until))
        fail($sformatf("descriptor stamp %h is no time-of-day sample before its visit", d.stamp));
    end else if (!time_sample_ok({16'd0, d.stamp}, 48, cycle_time[c % CYCLE_RING] + 0.001, 1'b1))
      fail($sformatf("descriptor stamp %h is no time-of-day sample", d.stamp));

    // against the other slices' probes and the reflected stamps of the visit
    if (visit >= 0) begin
      if (!visit_stamp.exists(visit)) begin
        visit_stamp[visit] = d.stamp;
        visit_stamp_half[visit] = k / 4;
        if (seen_time.exists(visit))
          compare_stamps(visit);
      end else if (visit_stamp[visit] !== d.stamp)
        fail($sformatf("slice %0d descriptor stamp %h differs from %h of another slice's visit in the same cycle",
                       k, d.stamp, visit_stamp[visit]));
      else if (visit_stamp_half[visit] != k / 4)
        stamps_across_halves++;
    end
    if (last_tx48_valid[k] && d.stamp - last_tx48[k] >= 48'h8000_0000_0000)
      fail($sformatf("slice %0d descriptor stamp %h runs back from %h", k, d.stamp, last_tx48[k]));
    last_tx48[k] = d.stamp;
    last_tx48_valid[k] = 1'b1;
    tx_stamp[probe_key(k, s, d.seq)] = d.stamp;

    // sweep pass, from two probes of one session in consecutive passes
    if (probe_count[k][s] > 0) begin
      gap = c - last_probe_cycle[k][s];
      if (gap > longest_gap)
        longest_gap = gap;
      if (gap >= PASS_CYCLES / 2 && gap < 3 * PASS_CYCLES / 2) begin
        if (!pass_gaps[k].exists(gap))
          pass_gaps[k][gap] = 0;
        pass_gaps[k][gap]++;
      end
    end
    probe_count[k][s]++;
    probe_cycles[k * 1024 + s].push_back(c);
    if (k == round_slice) begin
      if (c - round_last_probe > ROUND_IDLE) begin
        round_firsts.push_back(c);
        round_probes.push_back(0);
      end
      round_probes[round_probes.size() - 1]++;
      round_last_probe = c;
    end
    last_probe[k][s] = d;
    last_probe_cycle[k][s] = c;

    // far reflector
    if (peer_answers[k][s] != 0) begin
      if (peer_answers[k][s] > 0)
        peer_answers[k][s]--;
      reply = reply_header(k, s, d.disc, d.seq);
      queue_header(k, c + $urandom_range(peer_delay_min, peer_delay_max), reply);
    end
  endfunction

  function automatic void check_ports(longint c);
    if ($isunknown(desc_valid))
      fail("desc_valid unknown");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("register port handshake output unknown");
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      fail("bresp unknown");
    if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
      fail("read response unknown");
    if (axi_rise != NEVER && c >= axi_fall + 12 && c <= axi_rise &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail("register port not idle during its reset");

    if (prev_desc_stall && test_mode === 1'b0 &&
        !(core_rise != NEVER && c >= core_fall && c <= core_rise + 8)) begin
      if (desc_valid !== 1'b1 || desc_data !== prev_desc_data)
        fail("descriptor withdrawn or changed before it was taken");
    end
    prev_desc_stall = desc_valid === 1'b1 && desc_ready === 1'b0;
    if (prev_desc_stall && c >= window_first && c <= window_last)
      desc_stalls++;
    prev_desc_data = desc_data;
    if (band_in_reset(c) && desc_valid !== 1'b0)
      fail("desc_valid set during a core reset");
    if (desc_valid === 1'b1 && desc_ready === 1'b1 && !band_in_reset(c) && test_mode === 1'b0)
      take_descriptor(c);
  endfunction

  always @(negedge core_clk) begin
    if (!finished) begin
      desc_ready = $urandom_range(0, 99) < ready_percent;
      if (cyc >= check_from) begin
        for (int p = 0; p < 8; p++)
          check_pipe(p, cyc);
        check_ports(cyc);
      end
      drive_headers(cyc);
      if (cyc > max_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint c);
    while (cyc < c)
      @(negedge core_clk);
  endtask

  // Leaves the caller at a falling core edge just before a rising AXI edge.
  task automatic wait_slot();
    @(negedge core_clk);
    while (axi_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  // The model learns of a register write in the cycle of its handshake.
  function automatic void write_handshake(longint t);
    last_write_cycle = t;
    if (pending_write) begin
      for (int k = 0; k < 8; k++)
        if (pending_targets[k])
          models[k].schedule_write(t + CONFIG_LATENCY - cycle0, pending_word, pending_data);
      pending_write = 1'b0;
    end
  endfunction

  function automatic void read_handshake(longint t);
    if (pending_access) begin
      for (int k = 0; k < 8; k++)
        if (pending_targets[k])
          models[k].schedule_bank_access(t + CONFIG_LATENCY - cycle0, pending_bank);
      pending_access = 1'b0;
    end
  endfunction

  // resp 3 means the access was abandoned by a register reset.
  task automatic axi_write(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output longint hand);
    bit     aw_done;
    bit     w_done;
    bit     aw_fire;
    bit     w_fire;
    longint start;
    longint first_slot;
    wait_slot();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    first_slot = cyc;
    aw_done = 1'b0;
    w_done = 1'b0;
    hand = -1;
    resp = 2'b11;
    start = cyc;
    while (!(aw_done && w_done)) begin
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1 && axi_rst_n === 1'b1;
      w_fire  = s_axi_wvalid && s_axi_wready === 1'b1 && axi_rst_n === 1'b1;
      aw_done |= aw_fire;
      w_done |= w_fire;
      if (aw_done && w_done) begin
        hand = cyc;
        handshake_lag = cyc - first_slot;
        write_handshake(cyc);
      end
      @(negedge core_clk);
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (aw_done && w_done)
        break;
      if (axi_rst_n !== 1'b1 || cyc - start > 4000) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        pending_write = 1'b0;
        if (axi_rst_n === 1'b1)
          fail($sformatf("write of %h never taken", addr));
        return;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    forever begin
      if (s_axi_bvalid === 1'b1 && axi_rst_n === 1'b1) begin
        resp = s_axi_bresp;
        @(negedge core_clk);
        break;
      end
      @(negedge core_clk);
      if (axi_rst_n !== 1'b1)
        return;
      if (cyc - start > 4000) begin
        fail($sformatf("write of %h never answered", addr));
        return;
      end
      @(negedge core_clk);
    end
    if (cyc - start > max_write_cycles)
      max_write_cycles = cyc - start;
  endtask

  task automatic axi_read(input logic [17:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit     done;
    bit     fire;
    longint start;
    wait_slot();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    start = cyc;
    while (!done) begin
      fire = s_axi_arready === 1'b1 && axi_rst_n === 1'b1;
      done = fire;
      if (fire)
        read_handshake(cyc);
      @(negedge core_clk);
      if (fire) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      if (axi_rst_n !== 1'b1 || cyc - start > 4000) begin
        s_axi_arvalid = 1'b0;
        pending_access = 1'b0;
        if (axi_rst_n === 1'b1)
          fail($sformatf("read of %h never taken", addr));
        return;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    forever begin
      if (s_axi_rvalid === 1'b1 && axi_rst_n === 1'b1) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        @(negedge core_clk);
        break;
      end
      @(negedge core_clk);
      if (axi_rst_n !== 1'b1)
        return;
      if (cyc - start > 4000) begin
        fail($sformatf("read of %h never answered", addr));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // All accesses go through this one process, which keeps the port's code in
  // one place however many steps of the runs use it.
  typedef struct {
    bit          write;
    logic [17:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          check;
  } access_t;

  access_t     access_queue[$];
  int          accesses_posted = 0;
  int          accesses_done = 0;
  logic [1:0]  access_resp = '0;
  logic [31:0] access_data = '0;
  longint      access_hand = -1;
  event        access_posted;
  event        access_finished;

  initial begin
    access_t a;
    int      state;
    forever begin
      while (access_queue.size() == 0)
        @(access_posted);
      a = access_queue.pop_front();
      if (a.write) begin
        prepare_write(a.addr, a.data, a.strb);
        axi_write(a.addr, a.data, a.strb, access_resp, access_hand);
        finish_write(a.addr, a.data, a.strb, access_resp);
      end else begin
        prepare_read(a.addr);
        state = read_state;
        axi_read(a.addr, access_data, access_resp);
        finish_read(a.addr, access_data, access_resp, a.check, state);
      end
      accesses_done++;
      -> access_finished;
    end
  end

  task automatic port_access(input bit write, input logic [17:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input int check, output logic [1:0] resp,
                             output logic [31:0] read_data);
    access_t a;
    int      ticket;
    a.write = write;
    a.addr = addr;
    a.data = data;
    a.strb = strb;
    a.check = check;
    ticket = accesses_posted;
    accesses_posted++;
    access_queue.push_back(a);
    -> access_posted;
    while (accesses_done <= ticket)
      @(access_finished);
    resp = access_resp;
    read_data = access_data;
  endtask

  // ----------------------------------------------------------- address map
  // region 0 unmapped, 1 band, 2 broadcast window, 3 slice window
  function automatic void decode(input logic [17:0] addr, output int region, output int slice,
                                 output logic [11:0] word);
    slice = 0;
    word = addr[13:2];
    if (addr < 18'h20)
      region = 1;
    else if (addr >= BROADCAST_BASE && addr < SLICE_BASE)
      region = 2;
    else if (addr >= SLICE_BASE && addr < SLICE_BASE + 8 * WINDOW_BYTES) begin
      region = 3;
      slice = (addr - SLICE_BASE) / WINDOW_BYTES;
    end else
      region = 0;
  endfunction

  function automatic logic [17:0] slice_addr(int slice, logic [13:0] offset);
    return (slice < 0) ? BROADCAST_BASE + offset : SLICE_BASE + slice * WINDOW_BYTES + offset;
  endfunction

  function automatic logic [13:0] context_offset(int session, bit config_word);
    return REG_CONTEXT + 14'(8 * session) + (config_word ? 14'd4 : 14'd0);
  endfunction

  bit          expect_known = 1'b0;
  logic [1:0]  expect_resp = '0;

  function automatic void prepare_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb);
    int          region;
    int          slice;
    logic [11:0] word;
    int          state;
    decode(addr, region, slice, word);
    state = core_state(cyc);
    expect_known = 1'b1;
    expect_resp = 2'b00;
    if (region == 0 || strb != 4'hF)
      expect_resp = 2'b10;
    else if (region == 1)
      expect_known = 1'b1;
    else if (state == 1)
      expect_resp = 2'b10;
    else if (state == 2)
      expect_known = 1'b0;
    else begin
      pending_targets = (region == 2) ? 8'hFF : (1 << slice);
      for (int k = 0; k < 8; k++)
        if (pending_targets[k] && models[k].write_rejected(word, data))
          expect_resp = 2'b10;
      pending_word = word;
      pending_data = data;
      pending_write = expect_resp == 2'b00;
    end
  endfunction

  function automatic void finish_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb,
                                       logic [1:0] resp);
    if (resp == 2'b11)
      return;
    if (expect_known && resp !== expect_resp)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, addr, resp, expect_resp));
    if (addr == BAND_SCRATCH && resp == 2'b00 && strb == 4'hF)
      scratch_value = data;
  endfunction

  task automatic reg_write(input logic [17:0] addr, input logic [31:0] data,
                           output logic [1:0] resp, input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    port_access(1'b1, addr, data, strb, 1, resp, unused);
  endtask

  function automatic void prepare_read(logic [17:0] addr);
    int          region;
    int          slice;
    logic [11:0] word;
    decode(addr, region, slice, word);
    read_state = core_state(cyc);
    if (region >= 2 && read_state == 0 && {word, 2'b00} >= REG_CONTEXT) begin
      pending_targets = 1 << slice;
      pending_bank = (({word, 2'b00} - REG_CONTEXT) / 8) % BANKS;
      pending_access = 1'b1;
    end
  endfunction

  // check: 0 none, 1 response, 2 response and data
  function automatic void finish_read(logic [17:0] addr, logic [31:0] data, logic [1:0] resp,
                                      int check, int state);
    int          region;
    int          slice;
    logic [11:0] word;
    logic [1:0]  wanted;
    logic [31:0] value;
    bit          known;
    if (resp == 2'b11 || check == 0)
      return;
    decode(addr, region, slice, word);
    known = 1'b1;
    wanted = 2'b00;
    value = '0;
    if (region == 0)
      wanted = 2'b10;
    else if (region == 1) begin
      if (addr == BAND_ID)
        value = ID_VALUE;
      else if (addr == BAND_SCRATCH)
        value = scratch_value;
      else
        known = 1'b0;
    end else if (state == 1)
      wanted = 2'b10;
    else if (state == 2)
      known = 1'b0;
    else if (models[slice].read_rejected(word))
      wanted = 2'b10;
    else
      value = models[slice].read_value(word);
    if (!known)
      return;
    if (resp !== wanted)
      fail($sformatf("read of %h: response %0d, expected %0d", addr, resp, wanted));
    else if (check == 2 && data !== value)
      fail($sformatf("read of %h: %h, expected %h", addr, data, value));
    else if (wanted == 2'b10 && data !== 32'd0)
      fail($sformatf("read of %h: error response with data %h", addr, data));
  endfunction

  task automatic reg_read(input logic [17:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, input int check = 2);
    port_access(1'b0, addr, '0, 4'h0, check, resp, data);
  endtask

  task automatic write_ok(input logic [17:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    reg_write(addr, data, resp);
  endtask

  task automatic read_check(input logic [17:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    reg_read(addr, data, resp);
  endtask

  // ==========================================================================
  // Configuration steps
  // ==========================================================================
  // Waits until a configuration of session s on the given slices cannot meet
  // a visit or a round start, whatever its latency within the write.
  function automatic int quiet_span();
    return (max_write_cycles > 16) ? max_write_cycles + 8 : 24;
  endfunction

  task automatic wait_quiet_session(int slice, int s);
    int span;
    bit sensitive;
    int tries;
    span = quiet_span();
    tries = 0;
    do begin
      sensitive = 1'b0;
      for (int k = 0; k < 8 + dynamic_zero; k++)
        if ((slice < 0 || slice == k) && cyc >= cycle0)
          sensitive |= models[k].config_sensitive(s, cyc - cycle0, cyc - cycle0 + span);
      if (sensitive)
        wait_cycles(2);
      tries++;
    end while (sensitive && tries < 2000);
    if (sensitive)
      fail($sformatf("no quiet span to configure session %0d", s));
  endtask

  task automatic configure_body(int slice, int s, logic [31:0] disc, logic [31:0] word, bit quiet);
    write_ok(slice_addr(slice, context_offset(s, 1'b0)), disc);
    if (quiet)
      wait_quiet_session(slice, s);
    write_ok(slice_addr(slice, context_offset(s, 1'b1)), word);
  endtask

  function automatic logic [31:0] config_word(int multiplier, bit enable, logic [15:0] segment);
    return {segment, 8'(multiplier), 7'd0, enable};
  endfunction

  // Waits until no due session of any slice is visited for a while, so that
  // a CTRL write can land anywhere in the span.
  task automatic wait_quiet_sweep();
    int     span;
    bit     sensitive;
    longint n;
    longint a;
    int     tries;
    span = quiet_span();
    tries = 0;
    do begin
      sensitive = 1'b0;
      n = cyc - cycle0;
      for (int k = 0; k < 8 + dynamic_zero; k++)
        for (int s = 0; s < SESSIONS + dynamic_zero; s++)
          if (models[k].status[s] != STATUS_OFF && !sensitive) begin
            a = n - (n % PASS_CYCLES) + 2 * s;
            if (a + 2 < n)
              a += PASS_CYCLES;
            if (a - 2 <= n + span)
              sensitive = 1'b1;
          end
      if (sensitive)
        wait_cycles(2);
      tries++;
    end while (sensitive && tries < 2000);
    if (sensitive)
      fail("no quiet span for a CTRL write");
  endtask

  task automatic set_ctrl_body(int slice, logic [2:0] value, bit quiet);
    if (quiet)
      wait_quiet_sweep();
    write_ok(slice_addr(slice, REG_CTRL), {29'd0, value});
  endtask

  // ==========================================================================
  // Reports and counters
  // ==========================================================================
  function automatic logic [31:0] expected_rtt(report_t r, output bit exact);
    logic [47:0] tx;
    logic [31:0] rx;
    longint      rx_cycle;
    exact = 1'b0;
    if (!tx_stamp.exists(probe_key(r.slice, r.session, r.seq)))
      return '0;
    tx = tx_stamp[probe_key(r.slice, r.session, r.seq)];
    rx_cycle = r.rx_cycle + cycle0;
    if (!seen_time.exists(rx_cycle))
      return '0;
    rx = seen_time[rx_cycle];
    exact = 1'b1;
    return round_trip(tx + 48'(rx - tx[31:0]), tx);
  endfunction

  function automatic void match_report(logic [31:0] lo, logic [31:0] hi);
    int          k;
    int          pos;
    report_t     r;
    logic [31:0] rtt;
    bit          exact;
    k = lo[29:27];
    reports_read++;
    if (lo[26] !== 1'b0 || $isunknown({lo, hi}))
      fail($sformatf("report %h %h with reserved bit set or unknown bits", lo, hi));
    pos = report_pos[k];
    while (pos < models[k].reports_out.size()) begin
      r = models[k].reports_out[pos];
      if (r.kind == lo[31:30] && r.session == lo[25:16] && r.seq == lo[15:0])
        break;
      pos++;
    end
    if (pos >= models[k].reports_out.size()) begin
      fail($sformatf("report kind %0d slice %0d session %0d seq %0d not expected next",
                     lo[31:30], k, lo[25:16], lo[15:0]));
      return;
    end
    for (int i = report_pos[k]; i < pos; i++)
      skipped_reports.push_back(models[k].reports_out[i]);
    report_skipped[k] += pos - report_pos[k];
    report_pos[k] = pos + 1;
    if (r.kind == KIND_DOWN) begin
      if (hi !== 32'd0)
        fail($sformatf("down event of slice %0d session %0d with time %h", k, r.session, hi));
      return;
    end
    rtt = expected_rtt(r, exact);
    if (exact && hi !== rtt)
      fail($sformatf("report slice %0d session %0d seq %0d: round trip %0d, expected %0d",
                     k, r.session, r.seq, hi, rtt));
    if (!exact && hi > 32'd100000)
      fail($sformatf("report slice %0d session %0d: round trip %0d out of reach", k, r.session, hi));
  endfunction

  task automatic drain_body(int limit);
    logic [31:0] count;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [1:0]  resp;
    int          taken;
    taken = 0;
    forever begin
      reg_read(BAND_REPORT_COUNT, count, resp, 0);
      if (resp !== 2'b00) begin
        fail($sformatf("REPORT_COUNT read gave response %0d", resp));
        return;
      end
      if (count > BAND_REPORTS)
        fail($sformatf("REPORT_COUNT %0d above the FIFO size", count));
      if (count == 0 || taken >= limit)
        return;
      repeat (count) begin
        reg_read(BAND_REPORT_LO, lo, resp, 0);
        reg_read(BAND_REPORT_HI, hi, resp, 0);
        match_report(lo, hi);
        taken++;
      end
    end
  endtask

  function automatic int lost_reports();
    int lost;
    lost = 0;
    for (int k = 0; k < 8 + dynamic_zero; k++)
      lost += report_skipped[k] + models[k].reports_out.size() - report_pos[k];
    return lost;
  endfunction

  // Compares every counter of a slice with the model. The descriptor port
  // decides DEFERRED and the link decides REPORT_LOSS, so those two are
  // given by the caller where the model cannot predict them.
  task automatic check_counters(int k, bit exact_deferred = 1'b1, output int loss);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          found;
    loss = 0;
    for (int i = 0; i < COUNTERS + dynamic_zero; i++) begin
      reg_read(slice_addr(k, REG_COUNTERS + 14'(4 * i)), value, resp, 0);
      if (resp !== 2'b00)
        fail($sformatf("slice %0d %s read response %0d", k, counter_name(i), resp));
      if (i == CNT_REPORT_LOSS) begin
        loss = value;
        found = 1'b0;
        for (int d = 0; d < 4 + dynamic_zero; d++)
          found |= value == report_paths[k][d].lost;
        // The band's merge takes one report a cycle from all eight links.
        // Where the slices' reports reach that rate it holds some links
        // back, in an order the specification leaves open, and a held link
        // can only add to its slice's loss.
        if (merge_saturated)
          found = value >= report_paths[k][0].lost;
        if (!found)
          fail($sformatf("slice %0d REPORT_LOSS %0d, model gives %0d to %0d", k, value,
                         report_paths[k][3].lost, report_paths[k][0].lost));
      end else if (i == CNT_DEFERRED && !exact_deferred) begin
      end else if (value !== models[k].counters[i])
        fail($sformatf("slice %0d %s %0d, model %0d", k, counter_name(i), value,
                       models[k].counters[i]));
    end
  endtask

  // Stops the traffic and the sweeps, lets replies land, drains the reports
  // and compares counters and report accounting with the model.
  task automatic settle_body(bit exact_deferred);
    int          loss;
    int          total_loss;
    logic [31:0] drops;
    logic [1:0]  resp;
    for (int k = 0; k < 8 + dynamic_zero; k++)
      for (int s = 0; s < SESSIONS + dynamic_zero; s++)
        peer_answers[k][s] = (peer_answers[k][s] != 0) ? 1 : 0;
    set_ctrl_body(-1, CTRL_REFLECT | CTRL_MATCH, desc_mode == 0);
    fill_mode = 0;
    while (!pipes_idle())
      wait_cycles(16);
    wait_cycles(200);
    drain_body(100000);
    total_loss = 0;
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      check_counters(k, exact_deferred, loss);
      total_loss += loss;
    end
    reg_read(BAND_REPORT_DROPS, drops, resp, 0);
    if (total_loss + drops != lost_reports()) begin
      fail($sformatf("reports: %0d lost in slices and %0d dropped in the band, the model lost %0d",
                     total_loss, drops, lost_reports()));
      foreach (skipped_reports[i])
        note($sformatf("not delivered: kind %0d slice %0d session %0d seq %0d written in cycle %0d",
                       skipped_reports[i].kind, skipped_reports[i].slice, skipped_reports[i].session,
                       skipped_reports[i].seq, skipped_reports[i].op_cycle + cycle0));
      for (int k = 0; k < 8; k++)
        for (int i = report_pos[k]; i < models[k].reports_out.size(); i++)
          note($sformatf("never read: slice %0d session %0d written in cycle %0d", k,
                         models[k].reports_out[i].session, models[k].reports_out[i].op_cycle + cycle0));
    end
  endtask

  // ==========================================================================
  // Command process
  // ==========================================================================
  // Every step that the runs use many times runs here, so its code exists
  // once however often the runs call it.
  typedef enum int {
    CMD_CONFIGURE, CMD_SET_CTRL, CMD_DRAIN, CMD_SETTLE, CMD_BRING_UP, CMD_STATUS, CMD_TIME
  } command_e;

  typedef struct {
    command_e    kind;
    int          a;
    int          b;
    logic [31:0] c;
    logic [31:0] d;
    bit          flag;
  } command_t;

  command_t    command_queue[$];
  int          commands_posted = 0;
  int          commands_done = 0;
  event        command_posted;
  event        command_finished;

  initial begin
    command_t c;
    forever begin
      while (command_queue.size() == 0)
        @(command_posted);
      c = command_queue.pop_front();
      case (c.kind)
        CMD_CONFIGURE: configure_body(c.a, c.b, c.c, c.d, c.flag);
        CMD_SET_CTRL:  set_ctrl_body(c.a, c.c[2:0], c.flag);
        CMD_DRAIN:     drain_body(c.a);
        CMD_SETTLE:    settle_body(c.flag);
        CMD_BRING_UP:  bring_up_body(c.a);
        CMD_STATUS:    status_body(c.a, c.b);
        default:       time_body(c.flag);
      endcase
      commands_done++;
      -> command_finished;
    end
  end

  task automatic command(command_e kind, int a = 0, int b = 0, logic [31:0] c = '0,
                         logic [31:0] d = '0, bit flag = 1'b0);
    command_t item;
    int       ticket;
    item.kind = kind;
    item.a = a;
    item.b = b;
    item.c = c;
    item.d = d;
    item.flag = flag;
    ticket = commands_posted;
    commands_posted++;
    command_queue.push_back(item);
    -> command_posted;
    while (commands_done <= ticket)
      @(command_finished);
  endtask

  task automatic configure(int slice, int s, logic [31:0] disc, logic [31:0] word,
                           bit quiet = 1'b1);
    command(CMD_CONFIGURE, slice, s, disc, word, quiet);
  endtask

  task automatic set_ctrl(int slice, logic [2:0] value, bit quiet = 1'b1);
    command(CMD_SET_CTRL, slice, 0, {29'd0, value}, '0, quiet);
  endtask

  task automatic drain_reports(int limit = 200);
    command(CMD_DRAIN, limit);
  endtask

  task automatic settle_and_check(bit exact_deferred = 1'b1);
    command(CMD_SETTLE, 0, 0, '0, '0, exact_deferred);
  endtask

  task automatic bring_up(int interval = 64);
    command(CMD_BRING_UP, interval);
  endtask

  task automatic check_status(int k, int s);
    command(CMD_STATUS, k, s);
  endtask

  task automatic check_time_registers(bit fresh);
    command(CMD_TIME, 0, 0, '0, '0, fresh);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The core reset's edges are kept in bench cycles: the slices' rst_n falls
  // four edges after core_rst_n falls and rises six edges after the first
  // edge that sees core_rst_n high, and cycle 0 follows one edge later.
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall = cyc;
    core_rise = NEVER - 1;
    model_stop = cyc + 5;
    reset_first.push_back(cyc + 4);
    reset_last.push_back(NEVER);
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      for (int i = 0; i < models[k].probes_out.size() + dynamic_zero; i++)
        maybe_probes[k].push_back(models[k].probes_out[i]);
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_rise = cyc;
    reset_last[reset_last.size() - 1] = cyc + 5;
    cycle0 = cyc + 7;
    model_stop = NEVER;
    time_free_until = cyc + 80;
    last_time32_valid = 1'b0;
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      last_tx48_valid[k] = 1'b0;
      pipe_queue[k].delete();
      for (int s = 0; s < SESSIONS + dynamic_zero; s++)
        peer_answers[k][s] = 0;
    end
  endtask

  // Clears the probes that no longer can leave once cycle 0 has begun.
  task automatic forget_old_epoch();
    wait_until(cycle0 + 2);
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      maybe_probes[k].delete();
      models[k].probes_out.delete();
    end
  endtask

  task automatic core_reset(int length = 16, int phase = 0);
    wait_cycles(1);
    core_reset_assert();
    wait_cycles(length);
    if (phase != 0)
      while ((axi_clk === 1'b1) != (phase > 0))
        wait_cycles(1);
    core_reset_release();
    forget_old_epoch();
  endtask

  task automatic axi_reset(int axi_cycles = 8);
    wait_slot();
    axi_rst_n = 1'b0;
    axi_fall = cyc;
    axi_rise = NEVER - 1;
    wait_cycles(2 * axi_cycles);
    axi_rst_n = 1'b1;
    axi_rise = cyc;
    scratch_value = '0;
  endtask

  task automatic tod_reset(int tod_cycles = 16);
    @(negedge tod_clk);
    tod_rst_n = 1'b0;
    stale_until = NEVER;
    repeat (tod_cycles)
      @(negedge tod_clk);
    tod_rst_n = 1'b1;
    stale_until = cyc + 16 * 5 + 80;
  endtask

  // Power-up: every reset from time 0, released in turn.
  task automatic power_up();
    reset_first.push_back(-1000);
    reset_last.push_back(NEVER);
    core_fall = -1000;
    core_rise = NEVER - 1;
    model_stop = 0;
    wait_cycles(40);
    axi_rst_n = 1'b1;
    axi_rise = cyc;
    axi_fall = -100;
    tod_rst_n = 1'b1;
    wait_cycles(4);
    core_reset_release();
    stale_until = cyc + 120;
    forget_old_epoch();
    wait_cycles(60);
  endtask

  // Standard configuration after a reset: prefix, a reflector table of four
  // entries, reflect and match on, the sweep off, rounds every interval.
  // Requests stop while the table and CTRL change, since the cycle in which
  // a register write takes effect is not given.
  task automatic bring_up_body(int interval);
    hold_traffic = 1'b1;
    wait_cycles(12);
    write_ok(slice_addr(-1, REG_DISC_PREFIX), {13'd0, disc_prefix});
    for (int i = 0; i < 4 + dynamic_zero; i++) begin
      write_ok(slice_addr(-1, REG_REFLECTOR + 14'(8 * i)), table_disc[i]);
      write_ok(slice_addr(-1, REG_REFLECTOR + 14'(8 * i + 4)), 32'd1);
    end
    write_ok(slice_addr(-1, REG_REFLECTOR + 14'(8 * 9)), table_disc[0] ^ 32'h0000_0100);
    write_ok(slice_addr(-1, REG_CTRL), {29'd0, CTRL_REFLECT | CTRL_MATCH});
    write_ok(slice_addr(-1, REG_INTERVAL), interval);
    interval_written = cyc;
    wait_cycles(40);
    hold_traffic = 1'b0;
  endtask

  function automatic logic [31:0] session_disc(int k, int s);
    return 32'hC000_0000 | (k << 16) | s;
  endfunction

  // Rounds every 64 cycles keep a round pending whenever the last due bit
  // clears, so round starts follow the visits and not the timer's phase.
  // The sweep is enabled once nothing due is near.
  task automatic start_sweep();
    wait_until(interval_written + 150);
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  // The most frequent interval between probes of one session, -1 for none.
  function automatic longint slice_pass(int k);
    longint mode;
    longint gap;
    mode = -1;
    if (pass_gaps[k].first(gap))
      do begin
        if (mode < 0 || pass_gaps[k][gap] > pass_gaps[k][mode])
          mode = gap;
      end while (pass_gaps[k].next(gap));
    return mode;
  endfunction

  task automatic finish_run();
    longint pass;
    pass = -1;
    for (int k = 0; k < 8 + dynamic_zero; k++)
      if (slice_pass(k) > pass)
        pass = slice_pass(k);
    if (pass < 0)
      fail("no session was probed in two consecutive passes, so no sweep pass was measured");
    if (latency_max < 0)
      fail("no header came out");
    if (window_first != NEVER && window_last != NEVER && window_last > window_first)
      $display("FIGURE headers_per_kcycle %0d",
               (headers_out * 1000) / (8 * (window_last - window_first + 1)));
    $display("FIGURE sweep_pass_cycles %0d", pass);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("RUN %s: %0d cycles, %0d descriptors, %0d reports read", test_name, cyc,
             descriptors_taken, reports_read);
    finished = 1'b1;
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Shared steps of the runs
  // ==========================================================================
  bit     axi_phase_known = 1'b0;
  longint axi_phase_cycle = 0;
  logic   axi_phase_level = 1'b0;

  // A slot cycle is one whose inputs are sampled by a rising AXI edge.
  function automatic bit slot_cycle(longint c);
    return (axi_phase_level ^ ((c - axi_phase_cycle) % 2 != 0)) == 1'b0;
  endfunction

  task automatic learn_axi_phase();
    @(negedge core_clk);
    axi_phase_cycle = cyc;
    axi_phase_level = axi_clk;
    axi_phase_known = 1'b1;
  endtask

  // Starts a write so that its handshake falls in slot cycle t, when the
  // port is idle and ready, and returns the cycle it really took.
  task automatic write_at(longint t, logic [17:0] addr, logic [31:0] data, output longint hand);
    logic [1:0] resp;
    wait_until(t - 2 - handshake_lag);
    reg_write(addr, data, resp);
    hand = last_write_cycle;
    if (hand != t)
      note($sformatf("write to %h planned for cycle %0d was taken in %0d", addr, t, hand));
  endtask

  // Bench cycle of the first visit of session s at or after bench cycle c.
  function automatic longint next_visit(int s, longint c);
    longint a;
    a = cycle0 + ((c - cycle0) / PASS_CYCLES) * PASS_CYCLES + 2 * s;
    while (a < c)
      a += PASS_CYCLES;
    return a;
  endfunction

  task automatic status_body(int k, int s);
    read_check(slice_addr(k, REG_STATUS + 14'(4 * s)));
  endtask

  task automatic run_for(longint count, bit drain = 1'b1);
    longint stop;
    stop = cyc + count;
    while (cyc < stop) begin
      if (drain)
        drain_reports(40);
      wait_cycles(20);
    end
  endtask

  // Reads the core copy of the time and checks it against the time of day.
  task automatic time_body(bit fresh);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] hi_again;
    logic [1:0]  resp;
    real         t_end;
    reg_read(BAND_TIME_LO, lo, resp, 0);
    t_end = $realtime;
    reg_read(BAND_TIME_HI, hi, resp, 0);
    reg_read(BAND_TIME_HI, hi_again, resp, 0);
    if (hi !== hi_again)
      fail($sformatf("TIME_HI changed between two reads without a TIME_LO read: %h %h", hi, hi_again));
    if (!time_sample_ok({hi, lo}, 64, t_end, !fresh))
      fail($sformatf("TIME_HI/TIME_LO %h_%h is no recent time-of-day sample", hi, lo));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    longint start;
    tod_time = 64'h1234_FFFF_FFFF_E800;
    power_up();
    bring_up();

    for (int j = 0; j < 16 + dynamic_zero; j++) begin
      configure(-1, 28 * j + 5, 32'hD000_0000 | (j << 4),
                config_word((j == 14) ? 1 : 3, 1'b1, 16'(100 + j)), 1'b0);
      for (int k = 0; k < 8 + dynamic_zero; k++)
        peer_answers[k][28 * j + 5] = (j == 14) ? 1 : (j == 15) ? 0 : -1;
    end
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      configure(k, 440 + k, session_disc(k, 440 + k), config_word(2, 1'b1, 16'(k)), 1'b0);
      peer_answers[k][440 + k] = -1;
    end

    fill_mode = 1;
    ready_percent = 90;
    start_sweep();
    window_first = cyc + 20;
    start = cyc;
    run_for(3 * PASS_CYCLES + 400);
    window_last = cyc;
    ready_percent = 100;
    wait_cycles(1);
    check_workload_window();
    settle_and_check();
  endtask

  // Every pipe carried a header in every cycle of the window, every slice's
  // sweep ran whole passes, the port stalled, and stamps were compared
  // between the two halves of the stack.
  task automatic check_workload_window();
    longint cycles;
    cycles = window_last - window_first + 1;
    for (int p = 0; p < 8 + dynamic_zero; p++)
      if (headers_checked[p] < cycles)
        fail($sformatf("pipe %0d: %0d headers out in a window of %0d cycles", p,
                       headers_checked[p], cycles));
    if (headers_out < 8 * cycles)
      fail($sformatf("%0d headers out of 8 pipes in %0d cycles", headers_out, cycles));
    // The pass is read at the port, where a stall can move a probe by a cycle.
    for (int k = 0; k < 8 + dynamic_zero; k++)
      if (slice_pass(k) < 0 || slice_pass(k) > 2048)
        fail($sformatf("slice %0d: sweep pass %0d cycles, the specification allows up to 2,048",
                       k, slice_pass(k)));
    if (desc_stalls == 0)
      fail("the descriptor port never held a descriptor back");
    if (stamps_across_halves == 0 || desc_stamps_compared == 0)
      fail($sformatf("stamps compared: %0d between slices 0 to 3 and 4 to 7, %0d descriptor against reflected",
                     stamps_across_halves, desc_stamps_compared));
    note($sformatf("workload: %0d cycles, %0d port stalls, %0d stamp pairs across the halves, %0d descriptor stamps against reflected ones",
                   cycles, desc_stalls, stamps_across_halves, desc_stamps_compared));
  endtask

  // ==========================================================================
  // Run: every header a reply to one bank
  // ==========================================================================
  function automatic header_t stream_reply(int p);
    header_t h;
    h = reply_header(p, stream_session, session_disc(p, stream_session), 16'($urandom()));
    case ($urandom_range(0, 3))
      0: h.seq = 16'd0;
      1: h.my_disc = h.my_disc ^ 32'h1;
      2: h.your_disc[9:0] = 10'(4 * $urandom_range(0, SESSIONS / 4 - 1));
      default: h.seq = 16'hFFFF;
    endcase
    return h;
  endfunction

  task automatic test_bank_stream();
    int          k;
    longint      replies_before;
    logic [31:0] value;
    logic [1:0]  resp;
    longint      begin_write;
    k = 2;
    power_up();
    bring_up();
    for (int j = 0; j < 16 + dynamic_zero; j++) begin
      configure(k, 4 * j, session_disc(k, 4 * j), config_word(1, 1'b1, 16'(j)), 1'b0);
      peer_answers[k][4 * j] = (j == 2) ? 1 : -1;
    end
    configure(0, 447, session_disc(0, 447), config_word(3, 1'b1, 16'd1), 1'b0);
    peer_answers[0][447] = -1;

    fill_mode = 2;
    start_sweep();
    stream_pipe = k;
    replies_before = models[k].counters[CNT_REPLIES];
    run_for(PASS_CYCLES + 300);

    // configuration and a context read of the streamed bank, mid-stream
    begin_write = cyc;
    configure(k, 100, session_disc(k, 100), config_word(4, 1'b1, 16'h77));
    if (cyc - begin_write > 400)
      fail($sformatf("configuration write into the streamed bank took %0d cycles", cyc - begin_write));
    reg_read(slice_addr(k, context_offset(100, 1'b1)), value, resp, 0);
    if (resp !== 2'b00 || value !== config_word(4, 1'b1, 16'h77))
      fail($sformatf("context read of session 100 under the stream: %h response %0d", value, resp));
    peer_answers[k][100] = -1;
    run_for(2 * PASS_CYCLES);
    stream_pipe = -1;

    if (models[k].counters[CNT_UNCHECKED] * 8 > models[k].counters[CNT_REPLIES] - replies_before + 16)
      fail("model loses more than one reply in eight");
    note($sformatf("stream: %0d replies, %0d unchecked in the model",
                   models[k].counters[CNT_REPLIES] - replies_before, models[k].counters[CNT_UNCHECKED]));
    check_status(k, 8);
    if (models[k].status[8] != STATUS_DOWN)
      fail("the dead peer of session 8 is not down in the model");
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: reply check, visit and configuration meeting on one session
  // ==========================================================================
  // A configuration of an already probed session at chosen offsets around a
  // visit shows the cycle of its configured operation, since the probe goes
  // missing when that cycle falls from A - 1 to A + 1. The cycle found must
  // be the stated one.
  task automatic check_config_latency();
    int     sessions [24];
    int     gaps [24];
    longint visits [24];
    longint hands [24];
    bit     missing [24];
    int     count;
    int     fits;
    int     chosen;
    bit     stated;
    bit     ok;
    longint t;
    longint first;
    desc_mode = 2;
    write_ok(slice_addr(0, context_offset(0, 1'b0)), 32'hCA11_B000);
    first = next_visit(0, cyc + 800);
    count = 0;
    for (int j = 0; j < 24 + dynamic_zero; j++) begin
      sessions[j] = 18 * j;
      count++;
    end
    for (int j = 0; j < count + dynamic_zero; j++)
      write_ok(slice_addr(0, context_offset(sessions[j], 1'b1)), config_word(5, 1'b1, 16'd0));
    wait_until(first - 200);
    set_ctrl(0, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP, 1'b0);
    for (int j = 0; j < count + dynamic_zero; j++) begin
      visits[j] = first + 2 * sessions[j];
      t = visits[j] - 2 - 2 * j;
      while (!slot_cycle(t))
        t--;
      if (t - 2 < cyc)
        fail("latency check fell behind its plan");
      write_at(t, slice_addr(0, context_offset(sessions[j], 1'b1)), config_word(5, 1'b1, 16'd0), hands[j]);
      gaps[j] = visits[j] - hands[j];
    end
    wait_cycles(300);
    for (int j = 0; j < count + dynamic_zero; j++) begin
      missing[j] = 1'b1;
      if (probe_cycles.exists(sessions[j]))
        for (int i = 0; i < probe_cycles[sessions[j]].size(); i++)
          if (probe_cycles[sessions[j]][i] > visits[j] && probe_cycles[sessions[j]][i] < visits[j] + 200)
            missing[j] = 1'b0;
    end

    fits = 0;
    chosen = -1;
    stated = 1'b0;
    for (int latency = 1; latency < 60 + dynamic_zero; latency++) begin
      ok = 1'b1;
      for (int j = 0; j < count + dynamic_zero; j++)
        if (missing[j] != (gaps[j] >= latency - 1 && gaps[j] <= latency + 1))
          ok = 1'b0;
      if (ok) begin
        fits++;
        if (chosen < 0)
          chosen = latency;
        if (latency == CONFIG_LATENCY)
          stated = 1'b1;
      end
    end
    for (int j = 0; j < count + dynamic_zero; j++)
      $display("LATENCY write %0d cycles ahead of the visit: probe %s", gaps[j],
               missing[j] ? "cancelled" : "sent");
    if (fits == 0)
      fail("the probes cancelled by configuration writes do not form a window of three cycles");
    else if (!stated)
      fail($sformatf("configured operation written %0d cycles after the write's handshake, %0d stated",
                     chosen, CONFIG_LATENCY));
    else
      note($sformatf("configured operation written %0d cycles after the write's handshake, as stated",
                     CONFIG_LATENCY));
    desc_mode = 0;
  endtask

  typedef struct {
    int     group;
    int     offset;
    int     session;
    longint at;
  } meet_case_t;

  localparam logic [31:0] MEET_DISC = 32'hC1C1_0001;
  localparam int          MEET_IDLE = 4;

  // Cases of one reset epoch, each at offsets -4 to +4 between the cycles of
  // the status operations: a, a reply's check against the visit; b, a
  // configuration against the visit; c, a configuration against a check; d,
  // all three in one cycle; e, from -3 to +3, a disable of an idle session
  // against the visit of an up one. The writes are broadcast and the replies
  // go to every pipe, so every slice meets every case in the same cycles.
  // Every session carries the same reflector discriminator, so the timed
  // writes need no staging write.
  task automatic meet_epoch();
    meet_case_t  cases [$];
    meet_case_t  planned [$];
    meet_case_t  mc;
    int          s;
    int          at;
    longint      v0 [SESSIONS];
    longint      a;
    longint      t;
    longint      c_op;
    longint      hand;
    longint      m;
    longint      first_write;
    logic [31:0] count;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [1:0]  resp;
    for (int o = -4; o <= 4 + dynamic_zero; o++) begin
      mc.offset = o;
      mc.at = 0;
      mc.group = 0; mc.session = 360 + 7 * (o + 4);   cases.push_back(mc);
      mc.group = 1; mc.session = 100 + 16 * (o + 4);  cases.push_back(mc);
      mc.group = 2; mc.session = 20 + 8 * (o + 4);    cases.push_back(mc);
      mc.group = 3; mc.session = 240 + 16 * (o + 4);  cases.push_back(mc);
    end
    for (int o = -3; o <= 3 + dynamic_zero; o++) begin
      mc.offset = o;
      mc.group = 4;
      mc.session = 2 + 12 * (o + 4);
      cases.push_back(mc);
    end

    bring_up();
    write_ok(slice_addr(-1, context_offset(0, 1'b0)), MEET_DISC);
    foreach (cases[i]) begin
      s = cases[i].session;
      write_ok(slice_addr(-1, context_offset(s, 1'b1)),
               config_word(cases[i].group == 0 ? 1 : 3, 1'b1, 16'(i)));
      for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
        peer_answers[k2][s] = (cases[i].group == 1) ? 2 : 1;
    end

    // Start the sweep just ahead of a pass, after the last visit of the pass
    // before, so every first visit is in the one pass.
    wait_until(next_visit(0, cyc + 300) - 62);
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP, 1'b0);
    foreach (cases[i])
      v0[cases[i].session] = next_visit(cases[i].session, cyc);

    // c: after the first replies, before the second visits
    wait_until(v0[cases[34].session] + 120 + seed % 16);
    for (int i = 0; i < cases.size() + dynamic_zero; i++) begin
      if (cases[i].group != 2)
        continue;
      s = cases[i].session;
      t = cyc + 20;
      while (!slot_cycle(t))
        t++;
      if (t + 60 > v0[s] + PASS_CYCLES)
        fail($sformatf("group 2 offset %0d fell after the session's next visit", cases[i].offset));
      c_op = t + CONFIG_LATENCY;
      m = c_op - cases[i].offset - 5;
      for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
        queue_header(k2, m, reply_header(k2, s, last_probe[k2][s].disc, last_probe[k2][s].seq));
      write_at(t, slice_addr(-1, context_offset(s, 1'b1)), config_word(3, 1'b1, 16'h00CC), hand);
    end

    // b and d at the second visits, e at the third, in time order. The
    // sessions of c are due again through the second pass, which holds back
    // the round that would probe the up sessions of e at their second
    // visits. The reports are read only while that leaves the first timed
    // write in time.
    wait_cycles(40);
    first_write = NEVER;
    foreach (cases[i])
      if (cases[i].group == 1 || cases[i].group == 3)
        first_write = (v0[cases[i].session] + PASS_CYCLES - 8 - CONFIG_LATENCY < first_write) ?
                      v0[cases[i].session] + PASS_CYCLES - 8 - CONFIG_LATENCY : first_write;
    reg_read(BAND_REPORT_COUNT, count, resp, 0);
    while (count > 0 && first_write - cyc > 200) begin
      reg_read(BAND_REPORT_LO, lo, resp, 0);
      reg_read(BAND_REPORT_HI, hi, resp, 0);
      match_report(lo, hi);
      count--;
    end
    foreach (cases[i]) begin
      if (cases[i].group != 1 && cases[i].group != 3 && cases[i].group != 4)
        continue;
      mc = cases[i];
      a = v0[mc.session] + ((mc.group == 4) ? 2 * PASS_CYCLES : PASS_CYCLES);
      mc.at = a + ((mc.group == 4) ? 0 : 1) + mc.offset - CONFIG_LATENCY;
      if (!slot_cycle(mc.at)) begin
        note($sformatf("group %0d offset %0d left to the other reset phase", mc.group, mc.offset));
        continue;
      end
      at = planned.size();
      while (at > 0 && planned[at - 1].at > mc.at)
        at--;
      planned.insert(at, mc);
    end
    foreach (planned[i]) begin
      s = planned[i].session;
      a = v0[s] + PASS_CYCLES;
      if (planned[i].group == 3) begin
        wait_until(a - 60);
        for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
          queue_header(k2, a - 4 + planned[i].offset,
                       reply_header(k2, s, last_probe[k2][s].disc, last_probe[k2][s].seq));
      end
      if (planned[i].group == 4)
        write_at(planned[i].at, slice_addr(-1, context_offset(MEET_IDLE, 1'b1)),
                 config_word(3, 1'b0, 16'h00E4), hand);
      else
        write_at(planned[i].at, slice_addr(-1, context_offset(s, 1'b1)),
                 config_word(3, 1'b1, 16'h00BD), hand);
    end

    // a: at the third visits, a reply to the second probe. A read of the
    // reports can take a thousand cycles, so it is made only well ahead.
    foreach (cases[i]) begin
      if (cases[i].group != 0)
        continue;
      s = cases[i].session;
      a = v0[s] + 2 * PASS_CYCLES;
      if (cyc < a - 1500)
        drain_reports();
      wait_until(a - 30);
      if (cyc > a - 20)
        fail($sformatf("group 0 offset %0d fell behind its plan", cases[i].offset));
      for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
        queue_header(k2, a - 4 + cases[i].offset,
                     reply_header(k2, s, last_probe[k2][s].disc, last_probe[k2][s].seq));
    end

    wait_until(v0[cases[32].session] + 2 * PASS_CYCLES + 300);
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH);
    wait_cycles(300);
    for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
      foreach (cases[i])
        check_status(k2, cases[i].session);
    settle_and_check();
  endtask

  task automatic test_meet();
    power_up();
    learn_axi_phase();
    bring_up(0);
    check_config_latency();
    core_reset(16, 1);
    meet_epoch();
    core_reset(17, -1);
    meet_epoch();
  endtask

  // ==========================================================================
  // Run: records written twice, replies before and across configuration
  // ==========================================================================
  task automatic test_records();
    int          k;
    logic [31:0] value;
    logic [1:0]  resp;
    header_t     h;
    logic [15:0] old_seq [8][3];
    k = 3;
    power_up();
    bring_up();

    // one record written twice and read back
    configure(k, 7, 32'hFFFF_FFFF, 32'hFFFF_0501, 1'b0);
    read_check(slice_addr(k, context_offset(7, 1'b0)));
    read_check(slice_addr(k, context_offset(7, 1'b1)));
    configure(k, 7, 32'h1234_5678, 32'h0001_0301, 1'b0);
    read_check(slice_addr(k, context_offset(7, 1'b0)));
    read_check(slice_addr(k, context_offset(7, 1'b1)));
    reg_read(slice_addr(k, context_offset(7, 1'b1)), value, resp, 0);
    if (value !== 32'h0001_0301)
      fail($sformatf("context written twice reads %h", value));
    peer_answers[k][7] = -1;

    // contexts of sessions never configured, and of a disabled one, read 0
    read_check(slice_addr(k, context_offset(9, 1'b0)));
    read_check(slice_addr(k, context_offset(9, 1'b1)));
    configure(k, 11, 32'hABCD_0011, config_word(2, 1'b1, 16'h11), 1'b0);
    configure(k, 11, 32'hABCD_0011, config_word(2, 1'b0, 16'h11), 1'b0);
    read_check(slice_addr(k, context_offset(11, 1'b0)));
    read_check(slice_addr(k, context_offset(11, 1'b1)));
    check_status(k, 11);

    // replies before the first probe after power-up
    configure(k, 20, session_disc(k, 20), config_word(3, 1'b1, 16'd20), 1'b0);
    for (int i = 0; i < 6 + dynamic_zero; i++) begin
      h = reply_header(k, 20, session_disc(k, 20), (i == 0) ? 16'd0 : 16'(i));
      queue_header(k, cyc + 10 + 3 * i, h);
    end
    h = reply_header(k, 20, session_disc(k, 20), 16'($urandom()));
    queue_header(k, cyc + 40, h);
    wait_cycles(80);
    check_status(k, 20);

    // a reply to the probe of a session's previous owner, in every slice
    for (int j = 0; j < 6 + dynamic_zero; j++) begin
      configure(-1, 300 + 4 * j + (j % 4), session_disc(k, 300), config_word(3, 1'b1, 16'(j)), 1'b0);
      for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
        peer_answers[k2][300 + 4 * j + (j % 4)] = (j < 3) ? 0 : 1;
    end
    peer_delay_min = 16;
    peer_delay_max = 40;
    start_sweep();
    wait_until(next_visit(322, cyc) + 200);
    for (int j = 0; j < 6 + dynamic_zero; j++) begin
      int s;
      s = 300 + 4 * j + (j % 4);
      if (j < 3) begin
        // in flight across disable and enable, same reflector discriminator
        for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
          old_seq[k2][j] = last_probe[k2][s].seq;
        configure(-1, s, session_disc(k, 300), config_word(3, 1'b0, 16'(j)));
        configure(-1, s, session_disc(k, 300), config_word(3, 1'b1, 16'(j)));
        for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
          queue_header(k2, cyc + 5, reply_header(k2, s, session_disc(k, 300), old_seq[k2][j]));
        wait_cycles(30);
        check_status(k, s);
      end
    end
    // and once more after the next probe of the new owner
    wait_until(next_visit(322, cyc) + 200);
    for (int j = 0; j < 3 + dynamic_zero; j++) begin
      int s;
      s = 300 + 4 * j + (j % 4);
      for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
        queue_header(k2, cyc + 5 + j, reply_header(k2, s, session_disc(k, 300), old_seq[k2][j]));
    end
    run_for(2 * PASS_CYCLES + 400);
    check_status(k, 7);
    settle_and_check();

    // replies after a core reset to the records of the last probes before it
    core_reset();
    bring_up();
    for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
      for (int j = 3; j < 6 + dynamic_zero; j++) begin
        int s;
        s = 300 + 4 * j + (j % 4);
        queue_header(k2, cyc + 5 + j, reply_header(k2, s, last_probe[k2][s].disc, last_probe[k2][s].seq));
      end
    wait_cycles(60);
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: back-to-back reports, slice loss and band drops
  // ==========================================================================
  task automatic duplicate_reply(int k, int s, longint at);
    header_t h;
    h = reply_header(k, s, last_probe[k][s].disc, last_probe[k][s].seq);
    queue_header(k, at, h);
  endtask

  // The sessions of the run are configured in every slice, but only slice
  // 5's peers answer, so the reads keep up with the reports. Bursts of two
  // slices never overlap: the band's merge then keeps up with the links, and
  // only the slice's report FIFO overflows.
  task automatic burst(int k, longint base);
    for (int i = 0; i < 28 + dynamic_zero; i++)
      duplicate_reply(k, 200 + 9 * (i % 16), base + i);
  endtask

  task automatic test_reports();
    int          k;
    int          group [16];
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] drops_before;
    int          written;
    logic [1:0]  resp;
    longint      base;
    longint      last_visit;
    longint      down_visit;
    int          previous;
    k = 5;
    power_up();
    bring_up();
    for (int j = 0; j < 16 + dynamic_zero; j++) begin
      group[j] = 200 + 9 * j;
      configure(-1, group[j], session_disc(k, group[j]), config_word(5, 1'b1, 16'(j)), 1'b0);
      peer_answers[k][group[j]] = -1;
    end
    configure(4, 440, session_disc(4, 440), config_word(5, 1'b1, 16'd0), 1'b0);
    peer_answers[4][440] = -1;
    start_sweep();
    last_visit = next_visit(group[15], cyc);
    wait_until(last_visit + 300);
    drain_reports();

    // two matching replies one cycle apart
    base = cyc + 20;
    duplicate_reply(k, group[0], base);
    duplicate_reply(k, group[1], base + 1);
    wait_cycles(80);
    drain_reports();

    // a burst at one reply a cycle, over all banks
    burst(k, cyc + 20);
    wait_cycles(200);
    drain_reports();

    // reports without reading: the band keeps 32
    for (int j = 0; j < 16 + dynamic_zero; j++)
      peer_answers[k][group[j]] = 0;
    peer_answers[4][440] = 0;
    wait_cycles(200);
    drain_reports();
    reg_read(BAND_REPORT_DROPS, drops_before, resp, 0);
    written = models[k].reports_out.size();
    base = cyc + 20;
    for (int i = 0; i < 64 + dynamic_zero; i++)
      duplicate_reply(k, group[i % 16], base + 3 * i);
    wait_cycles(400);
    written = models[k].reports_out.size() - written;
    note($sformatf("%0d reports written with the band's FIFO unread", written));
    reg_read(BAND_REPORT_COUNT, value, resp, 0);
    reg_read(BAND_REPORT_DROPS, drops, resp, 0);
    if (written <= BAND_REPORTS)
      fail($sformatf("only %0d reports written, too few to fill the band's FIFO", written));
    if (value !== ((written > 32) ? 32 : written) || drops - drops_before !== ((written > 32) ? written - 32 : 0))
      fail($sformatf("after %0d unread reports: REPORT_COUNT %0d and %0d more REPORT_DROPS",
                     written, value, drops - drops_before));
    drain_reports();

    // an empty FIFO reads 0 and loses nothing
    reg_read(BAND_REPORT_LO, value, resp, 0);
    if (value !== 32'd0 || resp !== 2'b00)
      fail($sformatf("REPORT_LO of an empty FIFO: %h response %0d", value, resp));
    reg_read(BAND_REPORT_HI, value, resp, 0);
    if (value !== 32'd0 || resp !== 2'b00)
      fail($sformatf("REPORT_HI of an empty FIFO: %h response %0d", value, resp));
    duplicate_reply(k, group[3], cyc + 10);
    wait_cycles(60);
    reg_read(BAND_REPORT_LO, value, resp, 0);
    reg_read(BAND_REPORT_HI, drops, resp, 0);
    match_report(value, drops);
    reg_read(BAND_REPORT_COUNT, value, resp, 0);
    if (value !== 32'd0)
      fail($sformatf("REPORT_COUNT %0d after the only report was read", value));
    drain_reports();

    // four reports from every slice in the same cycles, merged round-robin
    // With the sweeps stopped no probe, aging or down event moves the
    // records, and every receiver holds a report while the merge works.
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH);
    while (!pipes_idle())
      wait_cycles(16);
    wait_cycles(100);
    drain_reports();
    base = cyc + 20;
    for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
      for (int i = 0; i < 4 + dynamic_zero; i++)
        duplicate_reply(k2, group[i], base + i);
    wait_cycles(200);
    reg_read(BAND_REPORT_COUNT, value, resp, 0);
    if (value !== 32'd32)
      fail($sformatf("REPORT_COUNT %0d after four reports from every slice", value));
    previous = -1;
    for (int i = 0; i < 32 + dynamic_zero; i++) begin
      reg_read(BAND_REPORT_LO, value, resp, 0);
      reg_read(BAND_REPORT_HI, drops, resp, 0);
      match_report(value, drops);
      if (previous >= 0 && value[29:27] != 3'(previous + 1))
        fail($sformatf("report %0d of the merge from slice %0d follows one from slice %0d",
                       i, value[29:27], previous));
      previous = value[29:27];
    end
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP);

    // A down event that finds the report FIFO full, in every slice: a
    // session answered once goes down at its third visit, in the middle of
    // a burst.
    for (int k2 = 0; k2 < 8 + dynamic_zero; k2++) begin
      configure(k2, 10 + 24 * k2, session_disc(k2, 10 + 24 * k2), config_word(1, 1'b1, 16'd0), 1'b0);
      peer_answers[k2][10 + 24 * k2] = 1;
    end
    for (int k2 = 0; k2 < 8 + dynamic_zero; k2++) begin
      while (probe_count[k2][10 + 24 * k2] < 2)
        wait_cycles(8);
      down_visit = next_visit(10 + 24 * k2, last_probe_cycle[k2][10 + 24 * k2] + 1);
      if (down_visit - 60 < cyc)
        fail($sformatf("slice %0d: no time left to burst before the down event", k2));
      wait_until(down_visit - 60);
      burst(k2, down_visit - 24);
    end
    wait_cycles(200);
    drain_reports();
    wait_until(next_visit(440, cyc) + PASS_CYCLES + 200);
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: detect multipliers
  // ==========================================================================
  task automatic test_multiplier();
    int          k;
    logic [1:0]  resp;
    logic [7:0]  bad [3];
    int          probes_after_up;
    k = 6;
    bad[0] = 8'd0;
    bad[1] = 8'd6;
    bad[2] = 8'd255;
    power_up();
    bring_up();

    configure(k, 50, session_disc(k, 50), config_word(2, 1'b1, 16'd50), 1'b0);
    for (int i = 0; i < 3 + dynamic_zero; i++) begin
      reg_write(slice_addr(k, context_offset(50, 1'b1)), {16'd50, bad[i], 8'h01}, resp);
      reg_write(slice_addr(k, context_offset(60, 1'b1)), {16'd60, bad[i], 8'h01}, resp);
      reg_write(slice_addr(-1, context_offset(70, 1'b1)), {16'd70, bad[i], 8'h01}, resp);
      if (resp !== 2'b10)
        fail($sformatf("broadcast configuration with multiplier %0d not rejected", bad[i]));
    end
    reg_write(slice_addr(k, context_offset(60, 1'b1)), {16'd60, 8'd0, 8'h00}, resp);
    read_check(slice_addr(k, context_offset(50, 1'b1)));
    check_status(k, 50);
    check_status(k, 60);
    check_status(k, 70);

    for (int d = 1; d <= MAX_MULTIPLIER + dynamic_zero; d++) begin
      configure(k, 80 * d + 7, session_disc(k, 80 * d + 7), config_word(d, 1'b1, 16'(d)), 1'b0);
      peer_answers[k][80 * d + 7] = 1;
    end
    configure(0, 447, session_disc(0, 447), config_word(3, 1'b1, 16'd1), 1'b0);
    peer_answers[0][447] = -1;
    peer_answers[k][50] = -1;

    start_sweep();
    for (int pass = 0; pass < 8 + dynamic_zero; pass++) begin
      wait_until(next_visit(0, cyc + 1) + 40);
      drain_reports();
      check_status(k, 407);
      check_status(k, 87);
    end
    probes_after_up = probe_count[k][407] - 1;
    if (models[k].status[407] != STATUS_DOWN)
      fail("multiplier 5 session not down in the model after its probes went unanswered");
    note($sformatf("multiplier 5 session: %0d probes after the first", probes_after_up));

    // one session of each column of the status array
    // A slice keeps the session and enable of its last configuration access
    // until the next one, and a round start writes every row group. Each
    // configuration is held through a round start with no other slice access.
    for (int c = 0; c < 8 + dynamic_zero; c++) begin
      configure(-1, 8 * (6 * c + 5) + c, session_disc(k, 8 * (6 * c + 5) + c),
                config_word(3, 1'b1, 16'(c)), 1'b1);
      for (int k2 = 0; k2 < 8 + dynamic_zero; k2++)
        peer_answers[k2][8 * (6 * c + 5) + c] = -1;
      run_for(PASS_CYCLES + 100);
    end
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic read_after_core_reset(logic [17:0] addr, logic [31:0] reset_value);
    logic [31:0] data;
    logic [1:0]  resp;
    reg_read(addr, data, resp, 0);
    if (!((resp === 2'b10 && data === 32'd0) || (resp === 2'b00 && data === reset_value)))
      fail($sformatf("read of %h just after a core reset: %h response %0d", addr, data, resp));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      hand;
    longint      fall;
    int          kind;
    power_up();
    learn_axi_phase();
    bring_up();
    configure(0, 447, session_disc(0, 447), config_word(3, 1'b1, 16'd1), 1'b0);
    configure(4, 3, session_disc(4, 3), config_word(3, 1'b1, 16'd1), 1'b0);
    peer_answers[0][447] = -1;
    peer_answers[4][3] = -1;
    fill_mode = 2;
    write_ok(BAND_SCRATCH, 32'h5A5A_0001);
    start_sweep();
    run_for(PASS_CYCLES / 2);

    // register reset alone, with a core access passed on
    fork
      reg_write(slice_addr(2, context_offset(33, 1'b1)), config_word(2, 1'b1, 16'd33), resp);
      begin
        fall = last_write_cycle;
        while (last_write_cycle == fall)
          @(negedge core_clk);
        wait_cycles(2);
        axi_reset(8);
      end
    join
    reg_read(BAND_SCRATCH, data, resp);
    write_ok(BAND_SCRATCH, 32'h5A5A_0002);
    read_check(BAND_SCRATCH);
    wait_cycles(40);
    check_status(2, 33);
    read_check(slice_addr(2, context_offset(33, 1'b1)));

    // time-of-day reset alone
    tod_reset(16);
    check_time_registers(1'b0);
    run_for(2 * PASS_CYCLES);

    // core reset alone, mid-traffic, with accesses right after
    core_reset_assert();
    wait_cycles(12);
    reg_read(slice_addr(0, REG_CTRL), data, resp);
    read_check(BAND_ID);
    write_ok(BAND_SCRATCH, 32'h5A5A_0003);
    wait_until(core_fall + 16);
    core_reset_release();
    fork
      read_after_core_reset(slice_addr(1, REG_CTRL), 32'd0);
      forget_old_epoch();
    join
    fill_mode = 0;
    wait_cycles(60);
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      read_check(slice_addr(k, REG_CTRL));
      read_check(slice_addr(k, REG_INTERVAL));
      read_check(slice_addr(k, REG_STATUS + 14'(4 * 3)));
    end
    read_check(slice_addr(0, REG_STATUS + 14'(4 * 447)));
    read_check(slice_addr(4, REG_REFLECTOR + 14'(4)));
    read_check(slice_addr(0, REG_COUNTERS));

    // minimum-length resets in each cycle of a time-of-day transfer
    bring_up();
    fill_mode = 2;
    for (int trial = 0; trial < 32 + dynamic_zero; trial++) begin
      kind = trial % 4;
      @(negedge tod_clk);
      repeat (trial / 4)
        @(negedge tod_clk);
      repeat (trial % 3)
        @(negedge core_clk);
      fork
        if (kind == 0 || kind == 3) begin
          core_reset_assert();
          wait_cycles(16);
          core_reset_release();
        end
        if (kind == 1 || kind == 3)
          axi_reset(8);
        if (kind == 2 || kind == 3)
          tod_reset(16);
      join
      if (kind == 0 || kind == 3)
        forget_old_epoch();
      wait_cycles(200);
      check_time_registers(1'b1);
      read_check(BAND_ID);
      write_ok(BAND_SCRATCH, 32'h5A5A_1000 + trial);
      read_check(BAND_SCRATCH);
      if (kind == 0 || kind == 3)
        bring_up();
    end

    access_at_reset_end_cases();
    bring_up();
    settle_and_check();

    // The reflected stamps are held to the fresh age from here to the end,
    // so this phase comes after every time-of-day reset of the run.
    time_after_core_resets();
  endtask

  // ==========================================================================
  // Register access waiting at the end of a core reset
  // ==========================================================================
  // A register access raised as a minimum-length core reset ends, timed so
  // that the slave starts it at the AXI edge on e5 or e6 (specification,
  // section 12). The band leaves reset at e4 but the slices' own reset registers
  // only at e7, so the bridge must hold the request until then. slice is
  // the target of a read of SLICE_INFO, or -1 for a broadcast write of
  // DISC_PREFIX.
  localparam int RESET_ACCESS_WAIT = 300;

  longint reset_access_failures = 0;

  task automatic access_at_reset_end(int slice, int start_edge);
    logic [17:0] addr;
    logic [31:0] data;
    logic [31:0] wanted;
    logic [1:0]  resp;
    longint      hand;
    longint      answer;
    string       what;
    bit          fire;

    addr = (slice < 0) ? slice_addr(-1, REG_DISC_PREFIX) : slice_addr(slice, REG_SLICE_INFO);
    wanted = (slice < 0) ? {13'd0, disc_prefix ^ 19'(start_edge)} :
                           {16'(SESSIONS), 13'd0, 3'(slice)};
    what = (slice < 0) ? $sformatf("broadcast write at e%0d", start_edge) :
                         $sformatf("read of slice %0d at e%0d", slice, start_edge);

    // reset of minimum length, released so the wanted AXI edge falls on e5 or e6
    wait_cycles(1);
    core_reset_assert();
    wait_cycles(16);
    while ((axi_clk === 1'b1) != (start_edge == 6))
      wait_cycles(1);
    core_reset_release();

    // IDLE takes the request at e1 or e2, the address handshake is at e3 or
    // e4, and the slave starts the access two edges later.
    fork
      forget_old_epoch();
      begin
        while (axi_clk !== 1'b0)
          @(negedge core_clk);
        if (slice < 0) begin
          s_axi_awaddr  = addr;
          s_axi_wdata   = wanted;
          s_axi_wstrb   = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid  = 1'b1;
        end else begin
          s_axi_araddr  = addr;
          s_axi_arvalid = 1'b1;
        end
        hand = -1;
        while (hand < 0 && cyc - core_rise < 20) begin
          fire = (slice < 0) ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 :
                               s_axi_arready === 1'b1;
          wait_cycles(1);
          if (fire)
            hand = cyc;
          else
            wait_cycles(1);
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        if (hand != core_rise + start_edge - 2)
          fail($sformatf("%s: address handshake in cycle %0d, planned for e%0d", what,
                         hand - core_rise, start_edge - 2));

        answer = -1;
        while (answer < 0 && cyc - core_rise < RESET_ACCESS_WAIT) begin
          if ((slice < 0) ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1) begin
            answer = cyc;
            resp = (slice < 0) ? s_axi_bresp : s_axi_rresp;
            data = s_axi_rdata;
          end
          wait_cycles(1);
        end
      end
    join

    // A hung access is answered with an error by the next core reset.
    if (answer < 0) begin
      reset_access_failures++;
      fail($sformatf("%s: no response %0d cycles after the core reset ended (%0.1f ns), the register port hangs",
                     what, RESET_ACCESS_WAIT, $realtime));
      return;
    end
    note($sformatf("%s: response %0d in cycle e%0d", what, resp, answer - core_rise));
    if (resp !== 2'b00)
      fail($sformatf("%s: response %0d, expected OKAY", what, resp));
    else if (slice >= 0 && data !== wanted)
      fail($sformatf("%s: SLICE_INFO %h, expected %h", what, data, wanted));

    // the broadcast write reached every slice
    if (slice < 0 && resp === 2'b00) begin
      for (int k = 0; k < 8 + dynamic_zero; k++) begin
        models[k].schedule_write(cyc - cycle0, REG_DISC_PREFIX[13:2], wanted);
        reg_read(slice_addr(k, REG_DISC_PREFIX), data, resp, 0);
        if (resp !== 2'b00 || data !== wanted)
          fail($sformatf("%s: slice %0d DISC_PREFIX %h response %0d, expected %h", what, k,
                         data, resp, wanted));
      end
    end
  endtask

  // Each slice in turn and a broadcast write, at both phases of axi_clk.
  task automatic access_at_reset_end_cases();
    fill_mode = 0;
    for (int start_edge = 5; start_edge <= 6 + dynamic_zero; start_edge++)
      for (int slice = -1; slice < 8 + dynamic_zero; slice++)
        access_at_reset_end(slice, start_edge);
    core_reset();
    note($sformatf("register access at the end of a core reset: %0d of 18 cases hung",
                   reset_access_failures));
  endtask

  // ==========================================================================
  // Resets run, last phase: time of day after a core reset
  // ==========================================================================
  // Each case holds the core reset for a number of cycles with every clock
  // running, and reads the core copy of the time from the cycle after the
  // release: TIME_LO, TIME_HI, seven more TIME_LO and TIME_HI again, or in a
  // dense case nine TIME_LO and then TIME_HI. The first read waits in the
  // register slave until the core domain is out of reset (interface,
  // section 2.1). Until the copy holds a sample taken after the release it
  // reads 0, and from then on a sample no older than TIME_AGE_NS that never
  // runs back.
  localparam int TIME_READS = 10;

  longint first_time_tod_cycles = -NEVER;

  // Reads on the port directly, so that a read can be presented in any
  // cycle. hand is the bench cycle that follows the address handshake's
  // edge, and seen the time at which the response is first seen.
  task automatic direct_read(input logic [17:0] addr, output logic [31:0] data,
                             output logic [1:0] resp, output longint hand, output real seen);
    longint start;
    start = cyc;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    hand = -1;
    while (hand < 0 && cyc - start < 400) begin
      if (axi_clk === 1'b0 && s_axi_arready === 1'b1)
        hand = cyc + 1;
      wait_cycles(1);
    end
    s_axi_arvalid = 1'b0;
    data = '0;
    resp = 2'b11;
    seen = -1.0;
    while (hand >= 0 && seen < 0.0 && cyc - start < 400) begin
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        seen = $realtime;
      end
      wait_cycles(1);
    end
    while (s_axi_rvalid === 1'b1 && cyc - start < 400)
      wait_cycles(1);
    if (seen < 0.0)
      fail($sformatf("read of %h presented in cycle %0d was not answered", addr, start));
  endtask

  task automatic tod_reset_case(int length, bit dense, int offset = -1);
    logic [17:0] addr [TIME_READS];
    logic [31:0] data [TIME_READS];
    logic [1:0]  resp [TIME_READS];
    longint      hand [TIME_READS];
    real         seen [TIME_READS];
    real         release_time;
    longint      release_sample;
    longint      number;
    longint      first_number;
    int          first_read;
    logic [63:0] value;
    logic [63:0] previous;
    logic [31:0] high;
    real         age;
    string       what;
    string       ages;
    bit          exact;

    // reset with the traffic running
    fill_mode = 2;
    wait_cycles(1);
    core_reset_assert();
    wait_cycles(length);
    if (offset >= 0) begin
      @(posedge tod_clk);
      wait_cycles(offset + 1);
    end
    core_reset_release();
    release_time = $realtime;
    release_sample = tod_samples;
    fork
      forget_old_epoch();
      begin
        wait_cycles(1);
        for (int i = 0; i < TIME_READS + dynamic_zero; i++) begin
          addr[i] = ((i == 1 && !dense) || i == TIME_READS - 1) ? BAND_TIME_HI : BAND_TIME_LO;
          direct_read(addr[i], data[i], resp[i], hand[i], seen[i]);
        end
      end
    join

    // 0 until a sample arrives, then fresh samples in order; TIME_HI from
    // the TIME_LO read before it
    previous = '0;
    high = '0;
    first_read = -1;
    first_number = -1;
    ages = "";
    for (int i = 0; i < TIME_READS + dynamic_zero; i++) begin
      what = $sformatf("%s after a core reset of %0d cycles, handshake at e%0d",
                       (addr[i] == BAND_TIME_LO) ? "TIME_LO" : "TIME_HI", length, hand[i] - core_rise);
      if (resp[i] !== 2'b00) begin
        fail($sformatf("%s: response %0d", what, resp[i]));
        continue;
      end
      if (addr[i] == BAND_TIME_HI) begin
        if (data[i] !== high)
          fail($sformatf("%s: %h, where the TIME_LO read before it gives %h", what, data[i], high));
        continue;
      end
      if (data[i] === 32'd0) begin
        if (first_read >= 0)
          fail($sformatf("%s: 0 after the time %h_%h", what, previous[63:32], previous[31:0]));
        high = '0;
        ages = {ages, " 0"};
        continue;
      end
      age = check_time_age(what, {32'd0, data[i]}, 32, seen[i]);
      ages = $sformatf("%s %0.1f", ages, age);
      number = time_sample_match({32'd0, data[i]}, 32, seen[i]);
      if (number < 0)
        continue;
      value = tod_sample_value[number % TOD_RING];
      high = value[63:32];
      if (first_read >= 0 && value < previous)
        fail($sformatf("%s: %h_%h runs back from %h_%h", what, value[63:32], value[31:0],
                       previous[63:32], previous[31:0]));
      previous = value;
      if (first_read < 0) begin
        first_read = i;
        first_number = number;
      end
    end

    // The copy takes a capture within three core edges, before the next
    // tod_clk edge, so the capture of the first time read gives the tod_clk
    // cycle in which the copy first holds a time after the release. That
    // holds when the copy cannot have taken an earlier capture unseen: the
    // time is in the first read, or in a TIME_LO read right after one that
    // gave 0, since two such reads are closer than the shortest refresh.
    if (first_read < 0)
      fail($sformatf("no time read after a core reset of %0d cycles", length));
    else begin
      exact = first_read == 0 || addr[first_read - 1] == BAND_TIME_LO;
      if (exact && first_number - release_sample + 1 > first_time_tod_cycles)
        first_time_tod_cycles = first_number - release_sample + 1;
      what = exact ? "" : " or later";
      note($sformatf("core reset of %0d cycles: first time in read %0d at e%0d, captured at tod_clk edge %0d from the release%s; ages in ns:%s",
                     length, first_read, hand[first_read] - core_rise,
                     first_number - release_sample + 1, what, ages));
    end
  endtask

  task automatic time_after_core_resets();
    bring_up();
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      configure(k, 20 + k, session_disc(k, 20 + k), config_word(3, 1'b1, 16'(k)), 1'b0);
      peer_answers[k][20 + k] = -1;
    end
    fill_mode = 2;
    start_sweep();
    run_for(2 * PASS_CYCLES + 200);

    // Once the slices reflect again, every stamp is held to the same age.
    for (int i = 0; i < 2 + dynamic_zero; i++) begin
      tod_reset_case((i == 0) ? 4000 : 3000, 1'b0);
      fresh_time_from = cyc;
      bring_up();
      run_for(PASS_CYCLES / 2);
    end

    // Minimum resets released at each core cycle of about four tod_clk
    // cycles from one of its edges, so that the release falls at every
    // point of the refresh, and each at three phases of the two clocks.
    for (int i = 0; i < 48 + dynamic_zero; i++) begin
      tod_reset_case(16, 1'b1, i % 16);
      wait_cycles(40 + i / 16);
    end
    bring_up();
    run_for(PASS_CYCLES / 2);
    $display("FIGURE time_after_core_reset_tod_cycles %0d", first_time_tod_cycles);
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================
  // Raises a write and a read of SCRATCH in one slot; the write must be
  // answered first and the read must return the written value.
  task automatic read_and_write_together(logic [31:0] value);
    bit     aw_fire;
    bit     w_fire;
    bit     ar_fire;
    longint b_cycle;
    longint r_cycle;
    longint start;
    wait_slot();
    s_axi_awaddr  = BAND_SCRATCH;
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_araddr  = BAND_SCRATCH;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    b_cycle = -1;
    r_cycle = -1;
    start = cyc;
    while ((b_cycle < 0 || r_cycle < 0) && cyc - start < 400) begin
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire  = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      if (b_cycle < 0 && s_axi_bvalid === 1'b1) begin
        b_cycle = cyc;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write waiting beside a read answered %0d", s_axi_bresp));
      end
      if (r_cycle < 0 && s_axi_rvalid === 1'b1) begin
        r_cycle = cyc;
        if (s_axi_rdata !== value || s_axi_rresp !== 2'b00)
          fail($sformatf("read waiting beside a write returned %h response %0d, expected %h",
                         s_axi_rdata, s_axi_rresp, value));
      end
      @(negedge core_clk);
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (ar_fire)
        s_axi_arvalid = 1'b0;
      @(negedge core_clk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (b_cycle < 0 || r_cycle < 0)
      fail("read and write waiting together were not both answered");
    else if (r_cycle <= b_cycle)
      fail("read waiting beside a write was answered before the write");
    scratch_value = value;
    wait_cycles(4);
  endtask

  // Fills the whole reflector table with one pattern and then with its
  // complement, reads each back and sends requests to every entry.
  task automatic full_table();
    logic [31:0] pattern [TABLE_ENTRIES];
    for (int i = 0; i < TABLE_ENTRIES + dynamic_zero; i++)
      pattern[i] = $urandom();
    for (int pass = 0; pass < 2 + dynamic_zero; pass++) begin
      hold_traffic = 1'b1;
      wait_cycles(12);
      for (int i = 0; i < TABLE_ENTRIES + dynamic_zero; i++) begin
        table_disc[i] = (pass == 0) ? pattern[i] : ~pattern[i];
        write_ok(slice_addr(-1, REG_REFLECTOR + 14'(8 * i)), table_disc[i]);
        if (pass == 0)
          write_ok(slice_addr(-1, REG_REFLECTOR + 14'(8 * i + 4)), 32'd1);
      end
      for (int i = 0; i < TABLE_ENTRIES + dynamic_zero; i++) begin
        read_check(slice_addr(0, REG_REFLECTOR + 14'(8 * i)));
        read_check(slice_addr(0, REG_REFLECTOR + 14'(8 * i + 4)));
      end
      wait_cycles(40);
      table_entries = TABLE_ENTRIES;
      hold_traffic = 1'b0;
      wait_cycles(400);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [17:0] holes [$];
    power_up();
    learn_axi_phase();

    // band registers
    read_check(BAND_ID);
    read_check(BAND_SCRATCH);
    write_ok(BAND_SCRATCH, 32'hDEAD_BEEF);
    read_check(BAND_SCRATCH);
    reg_write(BAND_SCRATCH, 32'h0123_4567, resp, 4'b0111);
    reg_write(BAND_SCRATCH, 32'h0123_4567, resp, 4'b1000);
    read_check(BAND_SCRATCH);
    reg_read(BAND_REPORT_COUNT, data, resp, 0);
    if (data !== 32'd0 || resp !== 2'b00)
      fail($sformatf("REPORT_COUNT after reset %h response %0d", data, resp));
    reg_read(BAND_REPORT_DROPS, data, resp, 0);
    if (data !== 32'd0 || resp !== 2'b00)
      fail($sformatf("REPORT_DROPS after reset %h response %0d", data, resp));
    check_time_registers(1'b1);

    // holes
    holes = '{18'h00020, 18'h00100, 18'h08000, 18'h0BFFC, 18'h30000, 18'h3FFFC,
              18'h10010, 18'h1003C, 18'h14064, 18'h180FC, 18'h1C180, 18'h20FFC, 18'h0C010,
              18'h25700, 18'h2AE00, 18'h2FFFC};
    foreach (holes[i]) begin
      read_check(holes[i]);
      reg_write(holes[i], 32'h1111_2222, resp);
    end

    // slices: info, own values, broadcast
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      read_check(slice_addr(k, REG_SLICE_INFO));
      read_check(slice_addr(k, REG_CTRL));
      write_ok(slice_addr(k, REG_DISC_PREFIX), 32'h0004_0000 | k);
      write_ok(slice_addr(k, REG_INTERVAL), 32'd3000 + k);
      write_ok(slice_addr(k, REG_REFLECTOR + 14'(8 * k)), 32'hEE00_0000 | k);
      write_ok(slice_addr(k, REG_REFLECTOR + 14'(8 * k + 4)), 32'd1);
    end
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      read_check(slice_addr(k, REG_DISC_PREFIX));
      read_check(slice_addr(k, REG_INTERVAL));
      read_check(slice_addr(k, REG_REFLECTOR + 14'(8 * k)));
      read_check(slice_addr(k, REG_REFLECTOR + 14'(8 * k + 4)));
      read_check(slice_addr(k, REG_REFLECTOR + 14'(8 * ((k + 1) % 8) + 4)));
    end
    read_check(slice_addr(-1, REG_INTERVAL));
    read_check(slice_addr(-1, REG_SLICE_INFO));

    // read-only registers take a full write and keep their value
    write_ok(BAND_ID, 32'h1234_5678);
    read_check(BAND_ID);
    write_ok(BAND_REPORT_COUNT, 32'h5);
    write_ok(slice_addr(1, REG_SLICE_INFO), 32'hFFFF_FFFF);
    read_check(slice_addr(1, REG_SLICE_INFO));
    write_ok(slice_addr(2, REG_COUNTERS + 14'(4 * CNT_PROBES)), 32'h77);
    read_check(slice_addr(2, REG_COUNTERS + 14'(4 * CNT_PROBES)));
    write_ok(slice_addr(3, REG_STATUS + 14'(4 * 5)), 32'h3);
    read_check(slice_addr(3, REG_STATUS + 14'(4 * 5)));
    write_ok(BAND_SCRATCH | 18'h3, 32'h0000_ABCD);
    read_check(BAND_SCRATCH | 18'h2);
    reg_write(slice_addr(3, REG_INTERVAL), 32'hFFFF_FFFF, resp, 4'b1110);
    read_check(slice_addr(3, REG_INTERVAL));

    bring_up();
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      read_check(slice_addr(k, REG_DISC_PREFIX));
      read_check(slice_addr(k, REG_CTRL));
    end
    configure(-1, 12, 32'hB0B0_0012, config_word(4, 1'b1, 16'h1212), 1'b0);
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      read_check(slice_addr(k, context_offset(12, 1'b0)));
      read_check(slice_addr(k, context_offset(12, 1'b1)));
      check_status(k, 12);
      peer_answers[k][12] = -1;
    end
    read_check(slice_addr(-1, context_offset(12, 1'b1)));

    // read and write waiting together
    read_and_write_together(32'hCAFE_0001);
    read_check(BAND_SCRATCH);

    // the core domain in reset
    fill_mode = 2;
    start_sweep();
    core_reset_assert();
    wait_cycles(12);
    read_check(slice_addr(2, REG_CTRL));
    reg_write(slice_addr(2, REG_CTRL), 32'd7, resp);
    read_check(BAND_ID);
    write_ok(BAND_SCRATCH, 32'h0BAD_F00D);
    read_check(BAND_SCRATCH);
    wait_until(core_fall + 20);
    core_reset_release();
    forget_old_epoch();
    wait_cycles(60);
    read_check(slice_addr(2, REG_CTRL));

    // a core reset landing just before an edge while a read returns
    bring_up();
    for (int trial = 0; trial < 24 + dynamic_zero; trial++) begin
      logic [31:0] value;
      logic [1:0]  answer;
      fork
        reg_read(slice_addr(3, REG_DISC_PREFIX), value, answer, 0);
        begin
          wait_cycles(trial);
          #(core_period_ns / 2.0 - 0.02);
          core_reset_assert();
        end
      join
      if (!((answer === 2'b00 && value === {13'd0, disc_prefix}) ||
            (answer === 2'b10 && value === 32'd0)))
        fail($sformatf("read cut by a core reset %0d cycles in: %h response %0d", trial, value, answer));
      wait_until(core_fall + 16);
      core_reset_release();
      read_check(BAND_ID);
      write_ok(BAND_SCRATCH, 32'h9000_0000 + trial);
      read_check(BAND_SCRATCH);
      forget_old_epoch();
      wait_cycles(50);
      write_ok(slice_addr(-1, REG_DISC_PREFIX), {13'd0, disc_prefix});
    end

    // counters under known traffic, and a sweep pass to measure
    bring_up();
    configure(-1, 400, 32'hB0B0_0400, config_word(3, 1'b1, 16'h0400), 1'b0);
    for (int k = 0; k < 8 + dynamic_zero; k++)
      peer_answers[k][400] = -1;
    fill_mode = 2;
    full_table();
    start_sweep();
    run_for(2 * PASS_CYCLES + 300);
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: every session up, port oversubscribed
  // ==========================================================================
  task automatic test_oversubscribed();
    longint stream_start;
    int     never;
    longint taken;
    bit     silent;
    int     offered;
    int     mixed;
    power_up();
    bring_up(PASS_CYCLES);
    for (int k = 0; k < 8 + dynamic_zero; k++)
      models[k].exact_sweep = 1'b0;
    desc_mode = 1;
    write_ok(slice_addr(-1, context_offset(0, 1'b0)), 32'hF00D_0000);
    for (int s = 0; s < SESSIONS + dynamic_zero; s++)
      write_ok(slice_addr(-1, context_offset(s, 1'b1)), config_word(5, 1'b1, 16'(s)));
    for (int k = 0; k < 8 + dynamic_zero; k++)
      for (int s = 0; s < SESSIONS + dynamic_zero; s++)
        peer_answers[k][s] = -1;
    peer_delay_min = 24;
    peer_delay_max = 200;
    stamp_every_reply = 1'b0;
    merge_saturated = 1'b1;
    fill_mode = 2;
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP, 1'b0);

    // replies in session order over every bank while the sweep probes
    stream_start = cyc + 40;
    for (int s = 0; s < SESSIONS + dynamic_zero; s++)
      queue_header(0, stream_start + s, reply_header(0, s, 32'hF00D_0000, 16'hFFFF));
    run_for(6 * PASS_CYCLES);

    // Each round needs about four passes of the port, so no session may wait
    // more than two rounds and a pass.
    never = 0;
    for (int k = 0; k < 8 + dynamic_zero; k++)
      for (int s = 0; s < SESSIONS + dynamic_zero; s++)
        if (probe_count[k][s] == 0)
          never++;
    if (never > 0)
      fail($sformatf("%0d sessions never probed under an oversubscribed port", never));
    if (longest_gap > 9 * PASS_CYCLES)
      fail($sformatf("a session waited %0d cycles between probes", longest_gap));
    note($sformatf("oversubscribed: %0d descriptors, longest gap between probes %0d cycles",
                   descriptors_taken, longest_gap));
    if (models[0].counters[CNT_UNCHECKED] != 0)
      fail("model lost replies spread over the banks");

    // rounds stopped
    // The round in progress and one pending round may still probe, so the
    // port must fall silent within about ten passes and stay so for a pass.
    write_ok(slice_addr(-1, REG_INTERVAL), 32'd0);
    silent = 1'b0;
    for (int i = 0; i < 12 + dynamic_zero && !silent; i++) begin
      taken = descriptors_taken;
      run_for(PASS_CYCLES + 64);
      silent = descriptors_taken == taken;
    end
    if (!silent)
      fail("probes still issued twelve passes after INTERVAL was set to 0");
    settle_and_check(1'b0);

    // test mode with the port open
    // Test mode enables every clock gate, so every entry of a link receiver
    // loads the link's last beat in every cycle and each descriptor leaves
    // with that beat in both halves (interface, section 1.6). Nothing is
    // compared with the model from here on.
    write_ok(slice_addr(-1, REG_INTERVAL), 32'd64);
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP, 1'b0);
    wait_cycles(200);
    test_mode = 1'b1;
    wait_cycles(4);
    offered = 0;
    mixed = 0;
    for (int i = 0; i < 200 + dynamic_zero; i++) begin
      if (desc_valid === 1'b1) begin
        offered++;
        if (desc_data[127:64] !== desc_data[63:0]) begin
          mixed++;
          fail($sformatf("descriptor %h in test mode does not carry one beat in both halves", desc_data));
        end
      end
      wait_cycles(1);
    end
    if (offered < 100)
      fail($sformatf("only %0d descriptors offered in test mode", offered));
    note($sformatf("test mode: %0d descriptors offered, %0d of them not one beat in both halves",
                   offered, mixed));
  endtask

  // ==========================================================================
  // Run: every session of one slice through its statuses, rounds of odd period
  // ==========================================================================
  // A round that starts in cycle X sets the due bits at the end of X, so the
  // first session it probes is visited in X + 2 when X is even and in X + 3
  // when X is odd. With an odd period the rounds start on alternate parities,
  // and the first probes of successive rounds lie ROUND_PERIOD + 1 and
  // ROUND_PERIOD - 1 cycles apart in turn.
  localparam logic [31:0] ROUND_DISC = 32'hB0D1_E500;

  task automatic wait_sweep_idle(int k);
    wait_cycles(ROUND_IDLE + 8);
    while (cyc - round_last_probe <= ROUND_IDLE)
      wait_cycles(ROUND_IDLE);
  endtask

  task automatic test_rounds();
    int         k;
    int         rounds;
    longint     gap;
    longint     previous_gap;
    logic [2:0] wanted;
    k = 0;
    power_up();
    bring_up();
    for (int j = 0; j < 8 + dynamic_zero; j++)
      models[j].exact_sweep = 1'b0;
    desc_mode = 1;
    round_slice = k;
    peer_delay_min = 40;
    peer_delay_max = 40;

    // every session down and silent until the sequence passes 1024
    write_ok(slice_addr(k, context_offset(0, 1'b0)), ROUND_DISC);
    for (int s = 0; s < SESSIONS + dynamic_zero; s++)
      write_ok(slice_addr(k, context_offset(s, 1'b1)), config_word(2 + s % 4, 1'b1, 16'(s ^ 16'h5A00)));
    set_ctrl(k, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP, 1'b0);
    while (models[k].seq_next < 16'd1100)
      run_for(400);
    write_ok(slice_addr(k, REG_INTERVAL), 32'd0);
    wait_sweep_idle(k);

    // each session answered once and then left to go down, every eighth
    // answered throughout
    for (int s = 0; s < SESSIONS + dynamic_zero; s++)
      peer_answers[k][s] = (s % 8 == 0) ? -1 : 1;
    round_firsts.delete();
    round_probes.delete();
    write_ok(slice_addr(k, REG_INTERVAL), ROUND_PERIOD);
    rounds = MAX_MULTIPLIER + 3;
    while (round_firsts.size() < rounds)
      run_for(400);
    write_ok(slice_addr(k, REG_INTERVAL), 32'd0);
    wait_sweep_idle(k);
    run_for(200);

    for (int i = 0; i < round_firsts.size() + dynamic_zero; i++)
      if (round_probes[i] != SESSIONS)
        fail($sformatf("round %0d probed %0d sessions", i, round_probes[i]));
    previous_gap = 0;
    for (int i = 1; i < round_firsts.size() + dynamic_zero; i++) begin
      gap = round_firsts[i] - round_firsts[i - 1];
      if (gap != ROUND_PERIOD - 1 && gap != ROUND_PERIOD + 1)
        fail($sformatf("first probes of rounds %0d and %0d are %0d cycles apart, period %0d",
                       i - 1, i, gap, ROUND_PERIOD));
      else if (previous_gap != 0 && gap + previous_gap != 2 * ROUND_PERIOD)
        fail($sformatf("rounds %0d to %0d: gaps %0d and %0d do not alternate", i - 2, i,
                       previous_gap, gap));
      previous_gap = gap;
    end
    for (int s = 0; s < SESSIONS + dynamic_zero; s++) begin
      wanted = (s % 8 == 0) ? STATUS_UP0 : STATUS_DOWN;
      if (models[k].status[s] != wanted)
        fail($sformatf("session %0d of slice %0d at status %0d after its rounds, expected %0d",
                       s, k, models[k].status[s], wanted));
    end
    for (int s = 0; s < 16 + dynamic_zero; s++)
      check_status(k, 29 * s + 3);
    note($sformatf("rounds: %0d rounds, sequence at %0d", round_firsts.size(), models[k].seq_next));
    settle_and_check();

    rounds_under_enables();
  endtask

  // ==========================================================================
  // Rounds run, last phase: rounds while sessions are being enabled
  // ==========================================================================
  // One slice probes sessions 0 to 63 at INTERVAL 1, and from its third pass
  // on a further session is enabled every 621 cycles, about 780 cycles ahead
  // of its visit, so some due bit is always set and the rounds after the
  // first few are started by the sweep's count (specification, section 8.1).
  // At INTERVAL 1 a round is pending in every cycle. No probe is deferred,
  // since the slice issues at most one probe every two cycles and the port
  // takes one a cycle, so no visit returns the count to 0 and the count
  // reaches SESSIONS one pass after each start. The first rounds start when
  // the due bits clear after session 63's probe, so the last decision before
  // every start is that of session 64. Session 64 is never enabled, so no
  // probe is in flight when the count reaches SESSIONS and each start comes
  // exactly one pass after the one before. Every session is probed at its
  // first visit after each start, so two probes of a configured session are
  // one pass apart, and the 16 cycles cover the path from a visit to the
  // port. A session probed only in every second pass fails.
  //
  // A start that waits for a probe in flight moves past the next visit, and
  // the rule then leaves that session, probed just after the last start,
  // for a further pass. An enable of session 64 would cause this, so the
  // run fails if its schedule ever reaches that session.
  localparam int          ENABLE_SLICE  = 0;
  localparam int          ENABLE_PERIOD = 621;
  localparam int          ENABLE_AHEAD  = 780;
  localparam logic [31:0] ENABLE_DISC   = 32'hE4AB_1E00;
  localparam longint      PROBE_BOUND   = PASS_CYCLES + 16;

  bit     probe_watched [SESSIONS];
  longint probe_watch_from [SESSIONS];
  int     probes_before_watch [SESSIONS];
  bit     probe_overdue [SESSIONS];

  // Start of the current window of session s: its last probe, or the cycle
  // from which it must be probed.
  function automatic longint probe_window_start(int k, int s);
    if (probe_count[k][s] > 0 && last_probe_cycle[k][s] > probe_watch_from[s])
      return last_probe_cycle[k][s];
    return probe_watch_from[s];
  endfunction

  function automatic void check_probe_windows(int k);
    longint start;
    for (int s = 0; s < SESSIONS; s++)
      if (probe_watched[s] && !probe_overdue[s]) begin
        start = probe_window_start(k, s);
        if (cyc - start > PROBE_BOUND) begin
          probe_overdue[s] = 1'b1;
          fail($sformatf("slice %0d session %0d not probed for %0d cycles since cycle %0d (%0d probes so far), at most %0d allowed",
                         k, s, cyc - start, start, probe_count[k][s] - probes_before_watch[s],
                         PROBE_BOUND));
        end
      end
  endfunction

  function automatic void watch_session(int s, longint from);
    if (!probe_watched[s]) begin
      probe_watched[s] = 1'b1;
      probe_watch_from[s] = from;
      probes_before_watch[s] = probe_count[ENABLE_SLICE][s];
    end
  endfunction

  // Longest interval between two probes of a watched session, counted from
  // the cycle in which its watch began.
  function automatic longint longest_watched_gap(int k);
    int     key;
    longint when;
    longint previous;
    longint widest;
    widest = 0;
    for (int s = 0; s < SESSIONS; s++) begin
      key = k * 1024 + s;
      if (!probe_watched[s] || !probe_cycles.exists(key))
        continue;
      previous = probe_watch_from[s];
      for (int i = 0; i < probe_cycles[key].size(); i++) begin
        when = probe_cycles[key][i];
        if (when > probe_watch_from[s]) begin
          if (when - previous > widest)
            widest = when - previous;
          previous = when;
        end
      end
    end
    return widest;
  endfunction

  task automatic rounds_under_enables();
    int     k;
    int     s;
    int     watched;
    int     overdue;
    bit     watching;
    longint sweep_on;
    longint next_enable;
    longint stop;
    longint target;
    string  enabled;
    k = ENABLE_SLICE;

    // exact model again, from a core reset that clears every register
    desc_mode = 0;
    round_slice = -1;
    for (int j = 0; j < 8 + dynamic_zero; j++)
      models[j].exact_sweep = 1'b1;
    core_reset();
    wait_cycles(60);
    fill_mode = 2;
    for (int i = 0; i < SESSIONS + dynamic_zero; i++) begin
      probe_watched[i] = 1'b0;
      probe_overdue[i] = 1'b0;
    end

    // sessions 0 to 63 at multiplier 1, every other register at its reset value
    write_ok(slice_addr(k, context_offset(0, 1'b0)), ENABLE_DISC);
    for (int i = 0; i < 64 + dynamic_zero; i++)
      write_ok(slice_addr(k, context_offset(i, 1'b1)), config_word(1, 1'b1, 16'(i)));
    write_ok(slice_addr(k, REG_INTERVAL), 32'd1);
    write_ok(slice_addr(k, REG_CTRL), {29'd0, CTRL_MATCH | CTRL_SWEEP});
    sweep_on = last_write_cycle + CONFIG_LATENCY;
    for (int i = 0; i < 64 + dynamic_zero; i++)
      watch_session(i, sweep_on);

    watching = 1'b1;
    fork
      while (watching) begin
        wait_cycles(1);
        if (watching)
          check_probe_windows(k);
      end
    join_none

    // One enable every ENABLE_PERIOD cycles of the session visited about
    // ENABLE_AHEAD cycles after the write acts. Each due bit set so stays
    // set until that visit, after the next enable.
    next_enable = sweep_on + 2 * PASS_CYCLES;
    stop = next_enable + 12000;
    enabled = "";
    while (next_enable < stop) begin
      wait_until(next_enable);
      target = cyc + 2 + CONFIG_LATENCY + ENABLE_AHEAD - cycle0;
      s = (target % PASS_CYCLES) / 2;
      if (s == 64)
        fail("session 64 due for an enable, which would let a round start wait");
      write_ok(slice_addr(k, context_offset(s, 1'b1)), config_word(1, 1'b1, 16'(s)));
      watch_session(s, last_write_cycle + CONFIG_LATENCY);
      enabled = $sformatf("%s %0d", enabled, s);
      next_enable += ENABLE_PERIOD;
    end
    wait_until(stop);
    check_probe_windows(k);
    watching = 1'b0;

    watched = 0;
    overdue = 0;
    for (int i = 0; i < SESSIONS + dynamic_zero; i++) begin
      watched += probe_watched[i];
      overdue += probe_overdue[i];
    end
    note($sformatf("enabled in turn:%s", enabled));
    note($sformatf("%0d of %0d configured sessions went more than %0d cycles without a probe; longest gap between two probes of a session %0d cycles",
                   overdue, watched, PROBE_BOUND, longest_watched_gap(k)));
    settle_and_check();
  endtask

  // ==========================================================================
  // Run: the link stage between the band and slices 4 to 7
  // ==========================================================================
  localparam logic [31:0] STAGE_DISC     = 32'h57A6_0000;
  localparam int          STAGE_SESSIONS = 64;

  // Descriptor transfers at the port, counted at the rising edge: the
  // longest run in which each transfer comes from a slice other than the
  // one before it.
  bit     stage_watch = 1'b0;
  int     port_last_slice = -1;
  longint port_last_edge = -1;
  longint port_run = 0;
  longint port_longest_run = 0;

  always @(posedge core_clk) begin
    if (stage_watch && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      if (cyc == port_last_edge + 1 && int'(desc_data[127:125]) != port_last_slice)
        port_run++;
      else
        port_run = 1;
      if (port_run > port_longest_run)
        port_longest_run = port_run;
      port_last_slice = desc_data[127:125];
      port_last_edge = cyc;
    end
  end

  // Sessions 0 to STAGE_SESSIONS - 1 of every slice, probed every pass, so
  // a sweeping slice sends one descriptor every two cycles for a stretch.
  task automatic stage_bring_up();
    bring_up();
    write_ok(slice_addr(-1, context_offset(0, 1'b0)), STAGE_DISC);
    for (int s = 0; s < STAGE_SESSIONS + dynamic_zero; s++)
      write_ok(slice_addr(-1, context_offset(s, 1'b1)), config_word(5, 1'b1, 16'(s)));
  endtask

  task automatic stage_sweep(int first, int last, bit on);
    for (int k = first; k <= last + dynamic_zero; k++) begin
      for (int s = 0; s < STAGE_SESSIONS + dynamic_zero; s++)
        peer_answers[k][s] = on ? -1 : 0;
      write_ok(slice_addr(k, REG_CTRL), {29'd0, CTRL_REFLECT | CTRL_MATCH | (on ? CTRL_SWEEP : 3'b000)});
    end
  endtask

  // Two stalls in each stretch of probes, their start and length moved by
  // one cycle from pass to pass, so ready falls and rises on either beat.
  task automatic stage_stalls(int first, int last, int passes);
    longint      start;
    logic [31:0] deferred;
    logic [1:0]  resp;
    port_longest_run = 0;
    stage_sweep(first, last, 1'b1);
    for (int pass = 0; pass < passes + dynamic_zero; pass++) begin
      start = next_visit(0, cyc + 40);
      wait_until(start + 8 + pass);
      ready_percent = 0;
      wait_cycles(28 + pass);
      ready_percent = 100;
      wait_until(start + 70 + 2 * pass);
      ready_percent = 0;
      wait_cycles(33 + pass);
      ready_percent = 100;
      run_for(2 * STAGE_SESSIONS + 200);
    end
    stage_sweep(first, last, 1'b0);
    if (port_longest_run < 24)
      fail($sformatf("slices %0d and %0d: longest run of alternating descriptors %0d, the links never ran at full rate",
                     first, last, port_longest_run));
    for (int k = first; k <= last + dynamic_zero; k++) begin
      reg_read(slice_addr(k, REG_COUNTERS + 14'(4 * CNT_DEFERRED)), deferred, resp, 0);
      if (deferred == 0)
        fail($sformatf("slice %0d deferred no probe, so the stalls never reached it", k));
    end
    note($sformatf("slices %0d and %0d: %0d alternating descriptors in a row at the port", first,
                   last, port_longest_run));
    wait_cycles(200);
    drain_reports();
  endtask

  // Reads and writes of slices 3 and 4 one after the other, whose responses
  // reach the band one cycle apart, and broadcast writes that collect both.
  task automatic stage_registers();
    logic [17:0] entry [2];
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    longint      took [2];
    for (int i = 0; i < 2 + dynamic_zero; i++)
      entry[i] = REG_REFLECTOR + 14'(8 * (14 + i));
    for (int round = 0; round < 4 + dynamic_zero; round++)
      for (int i = 0; i < 2 + dynamic_zero; i++) begin
        write_ok(slice_addr(3, entry[i]), 32'h3300_0000 | (round << 8) | i);
        write_ok(slice_addr(4, entry[i]), 32'h4400_0000 | (round << 8) | i);
        read_check(slice_addr(3, entry[i]));
        read_check(slice_addr(4, entry[i]));
        read_check(slice_addr(4, entry[i]));
        read_check(slice_addr(3, entry[i]));
      end

    // the slower response, seen from the port
    for (int k = 3; k <= 4 + dynamic_zero; k++) begin
      wait_slot();
      start = cyc;
      reg_read(slice_addr(k, REG_SLICE_INFO), data, resp);
      took[k - 3] = cyc - start;
    end

    // A response of slice 4 reaches the band one cycle after one of slice 3,
    // which the port shows as no delay or one AXI cycle.
    if (took[1] != took[0] && took[1] != took[0] + 2)
      fail($sformatf("reads of slices 3 and 4 took %0d and %0d cycles", took[0], took[1]));
    note($sformatf("reads of slices 3 and 4 took %0d and %0d cycles", took[0], took[1]));

    stage_write_edge();

    write_ok(slice_addr(-1, entry[0]), 32'hBBBB_0001);
    for (int k = 0; k < 8 + dynamic_zero; k++)
      read_check(slice_addr(k, entry[0]));
    reg_write(slice_addr(-1, context_offset(STAGE_SESSIONS, 1'b1)), config_word(6, 1'b1, 16'd0), resp);
    if (resp !== 2'b10)
      fail($sformatf("broadcast configuration with multiplier 6 answered %0d", resp));
  endtask

  // A reflector entry enabled by a broadcast write while every pipe carries
  // a request to it in every cycle. The model takes the write in the cycle
  // that the interface gives, so a slice that sees it a cycle early or late
  // reflects a header that the model passes, or the other way round.
  localparam logic [31:0] STAGE_EDGE_DISC = 32'h57A6_E012;

  task automatic stage_write_edge();
    logic [13:0] entry;
    longint      t;
    longint      hand;
    header_t     h;
    entry = REG_REFLECTOR + 14'(8 * 12);
    write_ok(slice_addr(-1, entry), STAGE_EDGE_DISC);
    t = cyc + 60;
    while (!slot_cycle(t))
      t++;
    for (longint m = t - 4; m <= t + 24 + dynamic_zero; m++)
      for (int p = 0; p < 8 + dynamic_zero; p++) begin
        h = request_header(p);
        h.your_disc = STAGE_EDGE_DISC;
        queue_header(p, m, h);
      end
    write_at(t, slice_addr(-1, entry + 14'd4), 32'd1, hand);
    if (hand + REGISTER_WRITE_CYCLES < t - 2 || hand + REGISTER_WRITE_CYCLES > t + 22)
      fail($sformatf("reflector write taken in cycle %0d, outside the requests around %0d", hand,
                     t + REGISTER_WRITE_CYCLES));
    wait_cycles(60);
  endtask

  // A register read of slice 5 whose request or response is in the stage
  // when the register reset starts; the next read must get its own answer.
  task automatic stage_axi_reset(int delay);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    fork
      reg_read(slice_addr(5, REG_SLICE_INFO), data, resp, 0);
      begin
        start = cyc;
        while (s_axi_arready !== 1'b1 && cyc - start < 40)
          wait_cycles(1);
        wait_cycles(delay);
        axi_reset(8);
      end
    join
    read_check(slice_addr(6, REG_SLICE_INFO));
    read_check(slice_addr(4, REG_CTRL));
  endtask

  task automatic test_stage();
    power_up();
    learn_axi_phase();
    for (int k = 0; k < 8 + dynamic_zero; k++)
      models[k].exact_sweep = 1'b0;
    desc_mode = 1;
    peer_delay_min = 30;
    peer_delay_max = 30;
    fill_mode = 2;
    stage_watch = 1'b1;
    stage_bring_up();

    // links at full rate, port stalled and released
    stage_stalls(4, 5, 4);
    stage_stalls(6, 7, 4);

    // register accesses across the stage
    stage_registers();

    // each reset alone, then all three, with the links of 4 and 5 streaming
    stage_sweep(4, 5, 1'b1);
    for (int delay = 0; delay < 12 + dynamic_zero; delay += 2)
      stage_axi_reset(delay);
    wait_until(next_visit(0, cyc + 40) + 20);
    tod_reset(16);
    run_for(400);
    check_time_registers(1'b0);
    for (int offset = 0; offset < 2 + dynamic_zero; offset++) begin
      wait_until(next_visit(0, cyc + 40) + 20 + offset);
      core_reset(16);
      stage_bring_up();
      stage_sweep(4, 5, 1'b1);
    end
    wait_until(next_visit(0, cyc + 40) + 21);
    fork
      begin
        core_reset_assert();
        wait_cycles(16);
        core_reset_release();
        forget_old_epoch();
      end
      axi_reset(8);
      tod_reset(16);
    join
    stage_bring_up();
    stage_sweep(4, 5, 1'b1);
    run_for(PASS_CYCLES);

    if (stamps_across_halves == 0)
      fail("no stamp was compared between slices 0 to 3 and 4 to 7");
    settle_and_check(1'b0);
  endtask

  // ==========================================================================
  // Run: INTERVAL written around the round timer's expiry
  // ==========================================================================
  // Each case writes INTERVAL twice. The first write restarts the timer, so
  // the timer reaches INTERVAL a whole number of periods after it, and the
  // second write stops the rounds an offset from there. Handshakes fall in
  // every second cycle, so an odd offset is taken one period after the first
  // write and an even offset two periods after it.
  localparam int TIMER_PERIOD = 1001;

  task automatic test_interval();
    int     sessions [8];
    int     probes_before [8][8];
    int     periods;
    int     rounds;
    longint planned;
    longint t;
    longint first;
    longint second;
    power_up();
    learn_axi_phase();
    bring_up(0);

    // unanswered sessions stay down, so no report needs draining
    for (int j = 0; j < 8 + dynamic_zero; j++) begin
      sessions[j] = (j == 0) ? 36 : 53 * j - 16;
      configure(-1, sessions[j], session_disc(0, sessions[j]), config_word(5, 1'b1, 16'(j)), 1'b0);
    end
    fill_mode = 2;
    set_ctrl(-1, CTRL_REFLECT | CTRL_MATCH | CTRL_SWEEP);
    run_for(PASS_CYCLES + 100);

    for (int offset = -2; offset <= 2 + dynamic_zero; offset++) begin
      periods = (offset % 2 == 0) ? 2 : 1;
      planned = periods * TIMER_PERIOD + offset;
      rounds = 0;
      for (int j = 1; j <= periods + dynamic_zero; j++)
        if (j * TIMER_PERIOD < planned)
          rounds++;
      for (int k = 0; k < 8 + dynamic_zero; k++)
        for (int j = 0; j < 8 + dynamic_zero; j++)
          probes_before[k][j] = probe_count[k][sessions[j]];

      // The first round starts in cycle X, one after the expiry, and probes
      // from the visit in X + 2 or X + 3 on. Sessions 36 and 37 are visited
      // on either side of that edge, so the probes show the exact cycle in
      // which the write acts.
      t = cyc + 40;
      while (!slot_cycle(t) ||
             next_visit(37, t + CONFIG_LATENCY - REGISTER_ADVANCE + TIMER_PERIOD + 3) >
             t + CONFIG_LATENCY - REGISTER_ADVANCE + TIMER_PERIOD + 4)
        t++;
      write_at(t, slice_addr(-1, REG_INTERVAL), TIMER_PERIOD, first);
      write_at(first + planned, slice_addr(-1, REG_INTERVAL), 32'd0, second);
      if (second - first != planned)
        fail($sformatf("INTERVAL writes %0d cycles apart where %0d was planned",
                       second - first, planned));
      run_for(PASS_CYCLES + 100);

      for (int k = 0; k < 8 + dynamic_zero; k++)
        for (int j = 0; j < 8 + dynamic_zero; j++)
          if (probe_count[k][sessions[j]] - probes_before[k][j] != rounds)
            fail($sformatf("offset %0d: slice %0d session %0d probed %0d times, expected %0d rounds",
                           offset, k, sessions[j], probe_count[k][sessions[j]] - probes_before[k][j], rounds));
      note($sformatf("INTERVAL 0 written at offset %0d from the timer's expiry: %0d rounds", offset, rounds));
    end
    settle_and_check();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    for (int k = 0; k < 8 + dynamic_zero; k++) begin
      models[k] = new(k);
      for (int d = 0; d < 4 + dynamic_zero; d++)
        report_paths[k][d] = new(d + 1);
      reports_seen_by_path[k] = 0;
      report_pos[k] = 0;
      report_skipped[k] = 0;
      last_tx48[k] = '0;
      last_tx48_valid[k] = 1'b0;
      for (int s = 0; s < SESSIONS + dynamic_zero; s++) begin
        peer_answers[k][s] = 0;
        probe_count[k][s] = 0;
        last_probe_cycle[k][s] = 0;
        last_probe[k][s] = '{default: '0};
      end
      for (int i = 0; i < 16 + dynamic_zero; i++)
        in_ring[k][i] = '0;
    end
    for (int i = 0; i < CYCLE_RING + dynamic_zero; i++)
      cycle_time[i] = 0.0;
    for (int i = 0; i < TOD_RING + dynamic_zero; i++) begin
      tod_sample_time[i] = -1.0e9;
      tod_sample_value[i] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    disc_prefix = 19'h5BFD3 ^ 19'(seed * 19'h00111);
    for (int i = 0; i < TABLE_ENTRIES + dynamic_zero; i++)
      table_disc[i] = 32'hA5A5_0000 ^ (i << 8) ^ (seed << 20);

    case (test_name)
      "workload":       begin max_cycles = 30000;  test_workload();       end
      "bank_stream":    begin max_cycles = 30000;  test_bank_stream();    end
      "meet":           begin max_cycles = 60000;  test_meet();           end
      "records":        begin max_cycles = 30000;  test_records();        end
      "reports":        begin max_cycles = 60000;  test_reports();        end
      "multiplier":     begin max_cycles = 40000;  test_multiplier();     end
      "resets":         begin max_cycles = 60000;  test_resets();         end
      "registers":      begin max_cycles = 40000;  test_registers();      end
      "oversubscribed": begin max_cycles = 120000; test_oversubscribed(); end
      "rounds":         begin max_cycles = 60000;  test_rounds();         end
      "stage":          begin max_cycles = 60000;  test_stage();          end
      "interval":       begin max_cycles = 30000;  test_interval();       end
      default:          fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
