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
  input  logic [47:0]  time_now,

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

  // ================================================================ pins and reset
  logic                 rst_n_q;
  logic                 rst;
  logic [2:0]           slice_id_q;
  logic [TIME_BITS-1:0] time_q;

  always_ff @(posedge core_clk) begin
    rst_n_q    <= rst_n;
    slice_id_q <= slice_id;
    time_q     <= time_now;
  end

  assign rst = ~rst_n_q;

  // The chains are stitched in layout.
  assign scan_out = '0;

  // ================================================================ settings
  logic                 reflect_enable;
  logic                 match_enable;
  logic                 sweep_enable;
  logic [18:0]          disc_prefix;
  logic [31:0]          interval;
  logic                 interval_write;
  logic [DISC_BITS-1:0] reflector_disc  [REFLECTORS];
  logic                 reflector_valid [REFLECTORS];

  // ================================================================ header pipeline
  logic                    stage1_valid;
  logic                    stage1_parsed;
  logic [PORT_BITS-1:0]    stage1_src_port;
  logic [PORT_BITS-1:0]    stage1_dst_port;
  logic [DISC_BITS-1:0]    stage1_my_disc;
  logic [DISC_BITS-1:0]    stage1_your_disc;
  logic [SEQ_BITS-1:0]     stage1_seq;
  logic                    reflect;
  logic                    reply;
  logic [SESSION_BITS-1:0] reply_session;
  logic                    reply_lost;

  sbfd_header_pipe u_header (
    .clk                  (core_clk),
    .rst                  (rst),
    .in_valid             (hdr_in_valid),
    .in_meta              (hdr_in_meta),
    .in_src_addr          (hdr_in_src_addr),
    .in_dst_addr          (hdr_in_dst_addr),
    .in_src_port          (hdr_in_src_port),
    .in_dst_port          (hdr_in_dst_port),
    .in_state             (hdr_in_state),
    .in_my_disc           (hdr_in_my_disc),
    .in_your_disc         (hdr_in_your_disc),
    .in_seq               (hdr_in_seq),
    .in_stamp             (hdr_in_stamp),
    .stage1_valid         (stage1_valid),
    .stage1_parsed        (stage1_parsed),
    .stage1_src_port      (stage1_src_port),
    .stage1_dst_port      (stage1_dst_port),
    .stage1_my_disc       (stage1_my_disc),
    .stage1_your_disc     (stage1_your_disc),
    .stage1_seq           (stage1_seq),
    .stage1_reflect       (reflect),
    .stage1_receive_stamp (time_q[STAMP_BITS-1:0]),
    .out_valid            (hdr_out_valid),
    .out_meta             (hdr_out_meta),
    .out_src_addr         (hdr_out_src_addr),
    .out_dst_addr         (hdr_out_dst_addr),
    .out_src_port         (hdr_out_src_port),
    .out_dst_port         (hdr_out_dst_port),
    .out_state            (hdr_out_state),
    .out_my_disc          (hdr_out_my_disc),
    .out_your_disc        (hdr_out_your_disc),
    .out_seq              (hdr_out_seq),
    .out_stamp            (hdr_out_stamp)
  );

  // ================================================================ classifier
  logic count_header;
  logic count_reflected;
  logic count_reply;
  logic count_unchecked;

  sbfd_classifier u_classifier (
    .clk             (core_clk),
    .rst             (rst),
    .slice_id        (slice_id_q),
    .reflect_enable  (reflect_enable),
    .match_enable    (match_enable),
    .disc_prefix     (disc_prefix),
    .reflector_disc  (reflector_disc),
    .reflector_valid (reflector_valid),
    .valid           (stage1_valid),
    .parsed          (stage1_parsed),
    .src_port        (stage1_src_port),
    .dst_port        (stage1_dst_port),
    .your_disc       (stage1_your_disc),
    .reflect         (reflect),
    .reply           (reply),
    .reply_session   (reply_session),
    .reply_lost      (reply_lost),
    .count_header    (count_header),
    .count_reflected (count_reflected),
    .count_reply     (count_reply),
    .count_unchecked (count_unchecked)
  );

  // ================================================================ matcher and session records
  logic [2:0]              phase;
  logic                    issue_valid;
  logic [SESSION_BITS-1:0] issue_session;
  logic                    check_valid;
  logic [SESSION_BITS-1:0] check_session;
  logic                    check_pass;
  logic [SEQ_BITS-1:0]     check_seq;
  logic [RTT_BITS-1:0]     check_rtt;
  logic                    sweep_read;
  logic [SESSION_BITS-1:0] sweep_session;
  logic [63:0]             sweep_context;
  logic                    record_push;
  logic [SESSION_BITS-1:0] record_session;
  logic [63:0]             record_data;
  logic                    cfg_access;
  logic [SESSION_BITS-1:0] cfg_session;
  logic                    cfg_write;
  logic [63:0]             cfg_context;
  logic [63:0]             cfg_record;
  logic [63:0]             cfg_read_data;
  logic                    config_op_valid;
  logic [SESSION_BITS-1:0] config_op_session;
  logic                    config_op_enable;

  sbfd_matcher u_matcher (
    .clk            (core_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .phase          (phase),
    .enq_valid      (reply),
    .enq_session    (reply_session),
    .enq_disc       (stage1_my_disc),
    .enq_seq        (stage1_seq),
    .enq_time       (time_q),
    .enq_lost       (reply_lost),
    .issue_valid    (issue_valid),
    .issue_session  (issue_session),
    .check_valid    (check_valid),
    .check_session  (check_session),
    .check_pass     (check_pass),
    .check_seq      (check_seq),
    .check_rtt      (check_rtt),
    .sweep_read     (sweep_read),
    .sweep_session  (sweep_session),
    .sweep_context  (sweep_context),
    .record_push    (record_push),
    .record_session (record_session),
    .record_data    (record_data),
    .cfg_access     (cfg_access),
    .cfg_session    (cfg_session),
    .cfg_write      (cfg_write),
    .cfg_context    (cfg_context),
    .cfg_record     (cfg_record),
    .cfg_read_data  (cfg_read_data),
    .cfg_op_valid   (config_op_valid),
    .cfg_op_session (config_op_session)
  );

  // ================================================================ session status
  logic                    accept;
  logic                    accept_was_down;
  logic                    reject;
  logic                    sweep_read_next;
  logic [SESSION_BITS-1:0] sweep_read_session;
  logic [SESSION_BITS-1:0] config_read_session;
  logic [2:0]              decision_status;
  logic                    decision_due;
  logic [2:0]              config_status;
  logic                    age_valid;
  logic [SESSION_BITS-1:0] age_session;
  logic [7:0]              age_multiplier;
  logic                    age_down_event;
  logic                    age_was_down;
  logic                    round_pending;
  logic                    round_swept;
  logic                    round_start;

  sbfd_status u_status (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .issue_valid         (issue_valid),
    .issue_session       (issue_session),
    .check_valid         (check_valid),
    .check_pass          (check_pass),
    .check_session       (check_session),
    .accept              (accept),
    .accept_was_down     (accept_was_down),
    .reject              (reject),
    .sweep_read_next     (sweep_read_next),
    .sweep_read_session  (sweep_read_session),
    .config_read_session (config_read_session),
    .decision_status     (decision_status),
    .decision_due        (decision_due),
    .config_status       (config_status),
    .age_valid           (age_valid),
    .age_session         (age_session),
    .age_multiplier      (age_multiplier),
    .age_down_event      (age_down_event),
    .age_was_down        (age_was_down),
    .config_op_valid     (config_op_valid),
    .config_op_session   (config_op_session),
    .config_op_enable    (config_op_enable),
    .round_pending       (round_pending),
    .round_swept         (round_swept),
    .round_start         (round_start)
  );

  // ================================================================ sweep
  logic [$clog2(DESC_FIFO_DEPTH+1)-1:0] desc_count;
  logic                                 desc_push;
  logic [127:0]                         desc_item;
  logic                                 count_probe;
  logic                                 count_defer;

  sbfd_sweep u_sweep (
    .clk                (core_clk),
    .rst                (rst),
    .slice_id           (slice_id_q),
    .time_stamp         (time_q),
    .sweep_enable       (sweep_enable),
    .interval           (interval),
    .interval_write     (interval_write),
    .phase              (phase),
    .sweep_read_next    (sweep_read_next),
    .sweep_read_session (sweep_read_session),
    .decision_status    (decision_status),
    .decision_due       (decision_due),
    .round_pending      (round_pending),
    .round_swept        (round_swept),
    .round_start        (round_start),
    .age_valid          (age_valid),
    .age_session        (age_session),
    .age_multiplier     (age_multiplier),
    .age_was_down       (age_was_down),
    .config_op_valid    (config_op_valid),
    .config_op_session  (config_op_session),
    .sweep_read         (sweep_read),
    .sweep_session      (sweep_session),
    .sweep_context      (sweep_context),
    .record_push        (record_push),
    .record_session     (record_session),
    .record_data        (record_data),
    .desc_count         (desc_count),
    .desc_push          (desc_push),
    .desc_data          (desc_item),
    .count_probe        (count_probe),
    .count_defer        (count_defer)
  );

  // ================================================================ descriptor FIFO and link
  logic [127:0] desc_fifo_data [1];
  logic         desc_fifo_valid;
  logic [127:0] desc_head;
  logic         desc_pop;

  assign desc_fifo_data[0] = desc_item;

  sbfd_fifo #(
    .WIDTH   (128),
    .DEPTH   (DESC_FIFO_DEPTH),
    .WRITERS (1)
  ) u_desc_fifo (
    .clk       (core_clk),
    .rst       (rst),
    .push      (desc_push),
    .push_data (desc_fifo_data),
    .push_lost (),
    .pop       (desc_pop),
    .not_empty (desc_fifo_valid),
    .head      (desc_head),
    .count     (desc_count)
  );

  sbfd_link_sender #(
    .WIDTH (64)
  ) u_desc_link (
    .clk        (core_clk),
    .rst        (rst),
    .item_valid (desc_fifo_valid),
    .item_data  (desc_head),
    .item_pop   (desc_pop),
    .ready      (desc_ready),
    .beat_valid (desc_valid),
    .beat_data  (desc_data)
  );

  // ================================================================ reports
  // Reports pass a register before the FIFO, which takes the acceptance out
  // of the FIFO's write path. Both writers are delayed alike, so the
  // matcher's report is still written ahead of the sweep's.
  logic [1:0]              report_push;
  logic [RTT_BITS-1:0]     accept_rtt;
  logic [1:0]              accept_kind;
  logic [SESSION_BITS-1:0] accept_session;
  logic [SEQ_BITS-1:0]     accept_seq;
  logic [SESSION_BITS-1:0] down_session;
  logic [63:0]             report_data [2];
  logic [1:0]              report_lost;
  logic                    report_valid;
  logic [63:0]             report_head;
  logic                    report_pop;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      report_push <= 2'b00;
    end else begin
      report_push <= {age_down_event, accept};
    end
  end

  always_ff @(posedge core_clk) begin
    accept_rtt     <= check_rtt;
    accept_kind    <= accept_was_down ? REPORT_UP : REPORT_RTT;
    accept_session <= check_session;
    accept_seq     <= check_seq;
    down_session   <= age_session;
  end

  assign report_data[0] = {accept_rtt, accept_kind, slice_id_q, 1'b0, accept_session, accept_seq};
  assign report_data[1] = {32'd0, REPORT_DOWN, slice_id_q, 1'b0, down_session, 16'd0};

  sbfd_fifo #(
    .WIDTH   (64),
    .DEPTH   (REPORT_FIFO_DEPTH),
    .WRITERS (2)
  ) u_report_fifo (
    .clk       (core_clk),
    .rst       (rst),
    .push      (report_push),
    .push_data (report_data),
    .push_lost (report_lost),
    .pop       (report_pop),
    .not_empty (report_valid),
    .head      (report_head),
    .count     ()
  );

  sbfd_link_sender #(
    .WIDTH (32)
  ) u_report_link (
    .clk        (core_clk),
    .rst        (rst),
    .item_valid (report_valid),
    .item_data  (report_head),
    .item_pop   (report_pop),
    .ready      (rpt_ready),
    .beat_valid (rpt_valid),
    .beat_data  (rpt_data)
  );

  // ================================================================ slice registers
  logic [1:0] count_report_loss;

  assign count_report_loss = 2'(report_lost[0]) + 2'(report_lost[1]);

  sbfd_slice_regs u_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .slice_id            (slice_id_q),
    .phase               (phase),
    .req_valid           (cfg_req_valid),
    .req_write           (cfg_req_write),
    .req_all             (cfg_req_all),
    .req_slice           (cfg_req_slice),
    .req_addr            (cfg_req_addr),
    .req_wdata           (cfg_req_wdata),
    .rsp_valid           (cfg_rsp_valid),
    .rsp_error           (cfg_rsp_error),
    .rsp_data            (cfg_rsp_data),
    .reflect_enable      (reflect_enable),
    .match_enable        (match_enable),
    .sweep_enable        (sweep_enable),
    .disc_prefix         (disc_prefix),
    .interval            (interval),
    .interval_write      (interval_write),
    .reflector_disc      (reflector_disc),
    .reflector_valid     (reflector_valid),
    .count_header        (count_header),
    .count_reflected     (count_reflected),
    .count_reply         (count_reply),
    .count_accepted      (accept),
    .count_rejected      (reject),
    .count_unchecked     (count_unchecked),
    .count_probe         (count_probe),
    .count_defer         (count_defer),
    .count_report_loss   (count_report_loss),
    .config_read_session (config_read_session),
    .config_status       (config_status),
    .cfg_access          (cfg_access),
    .cfg_session         (cfg_session),
    .cfg_write           (cfg_write),
    .cfg_context         (cfg_context),
    .cfg_record          (cfg_record),
    .cfg_read_data       (cfg_read_data),
    .config_op_valid     (config_op_valid),
    .config_op_session   (config_op_session),
    .config_op_enable    (config_op_enable)
  );

endmodule
