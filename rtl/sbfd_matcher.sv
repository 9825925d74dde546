// ============================================================================
// sbfd_matcher.sv : reply matcher, session record banks and write buffers
// ============================================================================
module sbfd_matcher
  import sbfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic [2:0]              phase,

  // reply enqueue, cycle m + 1
  input  logic                    enq_valid,
  input  logic [SESSION_BITS-1:0] enq_session,
  input  logic [DISC_BITS-1:0]    enq_disc,
  input  logic [SEQ_BITS-1:0]     enq_seq,
  input  logic [TIME_BITS-1:0]    enq_time,
  output logic                    enq_lost,

  // check launched in cycle I
  output logic                    issue_valid,
  output logic [SESSION_BITS-1:0] issue_session,

  // check result, cycle I + 3
  output logic                    check_valid,
  output logic [SESSION_BITS-1:0] check_session,
  output logic                    check_pass,
  output logic [SEQ_BITS-1:0]     check_seq,
  output logic [RTT_BITS-1:0]     check_rtt,

  // sweep
  input  logic                    sweep_read,
  input  logic [SESSION_BITS-1:0] sweep_session,
  output logic [63:0]             sweep_context,
  input  logic                    record_push,
  input  logic [SESSION_BITS-1:0] record_session,
  input  logic [63:0]             record_data,

  // configuration
  input  logic                    cfg_access,
  input  logic [SESSION_BITS-1:0] cfg_session,
  input  logic                    cfg_write,
  input  logic [63:0]             cfg_context,
  input  logic [63:0]             cfg_record,
  output logic [63:0]             cfg_read_data,
  input  logic                    cfg_op_valid,
  input  logic [SESSION_BITS-1:0] cfg_op_session
);

  localparam int RECORD_BITS = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int AGE_BITS    = 7;
  localparam int ENTRY_BITS  = AGE_BITS + ROW_BITS + DISC_BITS + SEQ_BITS + TIME_BITS;

  // ======================================================================
  // Check queues
  // ======================================================================
  logic [BANKS-1:0]       queue_push;
  logic [BANKS-1:0]       queue_full;
  logic [BANKS-1:0]       head_valid;
  logic [QUEUE_DEPTH-1:0] head_slot      [BANKS];
  logic [ENTRY_BITS-1:0]  head_entry     [BANKS];
  logic [AGE_BITS-1:0]    head_age       [BANKS];
  logic [ROW_BITS-1:0]    head_row       [BANKS];
  logic [QUEUE_DEPTH-1:0] access_slot    [BANKS];
  logic [ENTRY_BITS-1:0]  selected_entry [BANKS];
  logic [AGE_BITS-1:0]    arrival;
  logic [ENTRY_BITS-1:0]  enq_entry;
  logic [BANKS-1:0]       grant;

  // ---------------------------------------------------------------- enqueue
  // A reply is dropped when its queue holds four entries at the start of the
  // cycle, whether or not the head leaves in the same cycle.
  assign enq_entry = {enq_disc, enq_seq, enq_time, arrival, enq_session[SESSION_BITS-1:2]};
  assign enq_lost  = enq_valid & queue_full[enq_session[1:0]];

  // The age of an entry is the cycle count at its arrival. It runs freely,
  // so the late enqueue strobe does not reach it.
  always_ff @(posedge clk) begin
    if (rst)
      arrival <= '0;
    else
      arrival <= arrival + 1'b1;
  end

  // ---------------------------------------------------------------- queues
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    assign queue_push[b] = enq_valid && enq_session[1:0] == b && !queue_full[b];

    sbfd_check_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .push           (queue_push[b]),
      .push_entry     (enq_entry),
      .pop            (grant[b]),
      .full           (queue_full[b]),
      .head_valid     (head_valid[b]),
      .head_slot      (head_slot[b]),
      .head_entry     (head_entry[b]),
      .select         (access_slot[b]),
      .selected_entry (selected_entry[b])
    );

    assign head_age[b] = head_entry[b][AGE_BITS+ROW_BITS-1:ROW_BITS];
    assign head_row[b] = head_entry[b][ROW_BITS-1:0];
  end

  // ======================================================================
  // Bank schedule and choice, cycle I
  // ======================================================================
  logic [BANKS-1:0] reserved_next;
  logic [BANKS-1:0] sweep_hit;
  logic [BANKS-1:0] cfg_hit;
  logic [BANKS-1:0] eligible;

  // Bank b is reserved in the access cycle when n mod 8 is 2b, so the
  // decision is taken one cycle earlier, at phase 2b - 1.
  for (genvar b = 0; b < BANKS; b++) begin : g_schedule
    assign reserved_next[b] = phase == 3'((2 * b + 7) % 8);
    assign sweep_hit[b]     = sweep_read && sweep_session[1:0] == b;
    assign cfg_hit[b]       = cfg_access && cfg_session[1:0] == b;
    assign eligible[b]      = head_valid[b] & !reserved_next[b] & !cfg_hit[b];
  end

  sbfd_matcher_arbiter #(
    .AGE_BITS (AGE_BITS)
  ) u_arbiter (
    .request (eligible),
    .age     (head_age),
    .grant   (grant)
  );

  // ======================================================================
  // Write buffers
  // ======================================================================
  logic [BANKS-1:0]       buffer_push;
  logic [BANKS-1:0]       buffer_discard;
  logic [BANKS-1:0]       buffer_head_valid;
  logic [ROW_BITS-1:0]    buffer_head_row     [BANKS];
  logic [RECORD_BITS-1:0] buffer_head_record  [BANKS];
  logic [BANKS-1:0]       buffer_hit;
  logic [BANKS-1:0]       drain_access;

  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    assign buffer_push[b]    = record_push && record_session[1:0] == b;
    assign buffer_discard[b] = cfg_op_valid && cfg_op_session[1:0] == b;

    sbfd_write_buffer #(
      .ROW_WIDTH    (ROW_BITS),
      .RECORD_WIDTH (RECORD_BITS)
    ) u_buffer (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .push          (buffer_push[b]),
      .push_row      (record_session[SESSION_BITS-1:2]),
      .push_record   (record_data),
      .discard       (buffer_discard[b]),
      .discard_row   (cfg_op_session[SESSION_BITS-1:2]),
      .pop           (drain_access[b]),
      .head_valid    (buffer_head_valid[b]),
      .head_row      (buffer_head_row[b]),
      .head_record   (buffer_head_record[b]),
      .lookup_row    (issue_session[SESSION_BITS-1:2]),
      .lookup_hit    (buffer_hit[b])
    );
  end

  // ======================================================================
  // Check pipeline
  // ======================================================================
  logic                    launch_cancel;
  logic [SESSION_BITS-1:0] launch_session;

  logic [BANKS-1:0]        access_bank;
  logic                    access_cancel;
  logic [ENTRY_BITS-1:0]   access_entry;
  logic [DISC_BITS-1:0]    access_disc;
  logic [SEQ_BITS-1:0]     access_seq;
  logic [TIME_BITS-1:0]    access_time;

  logic                    read_valid;
  logic [BANKS-1:0]        read_bank;
  logic [SESSION_BITS-1:0] read_session;
  logic                    read_cancel;
  logic [DISC_BITS-1:0]    read_disc;
  logic [SEQ_BITS-1:0]     read_seq;
  logic [TIME_BITS-1:0]    read_time;
  logic [BANKS-1:0]        forward_select;
  logic [BANKS-1:0]        record_select;

  logic                    check_cancel;
  logic                    check_disc_equal;
  logic [TIME_BITS-1:0]    check_time;
  logic [RECORD_BITS-1:0]  check_record;

  logic [RECORD_BITS-1:0]  context_read_data [BANKS];
  logic [RECORD_BITS-1:0]  transmit_read_data [BANKS];
  logic                    forward_next;
  logic [DISC_BITS-1:0]    bank_disc;
  logic [RECORD_BITS-1:0]  bank_record;
  logic [RECORD_BITS-1:0]  forward_record;
  logic [TIME_BITS-1:0]    round_trip;

  // ---------------------------------------------------------------- launch, cycle I
  // Only the session and the slot are taken here. The rest of the entry is
  // read from its slot in the access cycle, which keeps the grant's fanout
  // small. The configured-operation compare runs on every head in parallel
  // with the choice.
  always_comb begin
    launch_cancel  = 1'b0;
    launch_session = '0;
    for (int b = 0; b < BANKS; b++) begin
      launch_cancel  = launch_cancel  | (grant[b] & cfg_op_valid & (cfg_op_session == {head_row[b], 2'(b)}));
      launch_session = launch_session | ({SESSION_BITS{grant[b]}} & {head_row[b], 2'(b)});
    end
  end

  // ---------------------------------------------------------------- access stage, cycle I + 1
  for (genvar b = 0; b < BANKS; b++) begin : g_access_slot
    always_ff @(posedge clk) begin
      if (rst)
        access_slot[b] <= '0;
      else
        access_slot[b] <= grant[b] ? head_slot[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      access_bank <= '0;
    end else begin
      issue_valid <= |grant;
      access_bank <= grant;
    end
  end

  always_ff @(posedge clk) begin
    issue_session <= launch_session;
    access_cancel <= launch_cancel;
  end

  always_comb begin
    access_entry = '0;
    for (int b = 0; b < BANKS; b++)
      access_entry = access_entry | selected_entry[b];
  end

  assign {access_disc, access_seq, access_time} = access_entry[ENTRY_BITS-1:AGE_BITS+ROW_BITS];

  // ---------------------------------------------------------------- forwarding, cycle I + 1
  // Only the source is chosen here. The record is taken from the buffer in
  // the read cycle, beside the macro word, so no 64-bit select sits behind
  // the row compare.
  assign forward_next = |(access_bank & buffer_hit);

  // ---------------------------------------------------------------- read stage, cycle I + 2
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      read_bank     <= '0;
      record_select  <= '0;
      forward_select <= '0;
    end else begin
      read_valid    <= issue_valid;
      read_bank     <= access_bank;
      record_select  <= forward_next ? '0 : access_bank;
      forward_select <= access_bank & buffer_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_session <= issue_session;
    read_cancel  <= access_cancel;
    read_disc    <= access_disc;
    read_seq     <= access_seq;
    read_time    <= access_time;
  end

  // ---------------------------------------------------------------- bank select, cycle I + 2
  // Read data of a bank that was not read is unknown in simulation, so each
  // bank's word passes only under its registered select. The selects of the
  // macros and of the buffer slots are exclusive, so the two halves are ORed.
  always_comb begin
    bank_disc      = '0;
    bank_record    = '0;
    forward_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_disc      = bank_disc      | ({DISC_BITS{read_bank[b]}} & context_read_data[b][63:32]);
      bank_record    = bank_record    | ({RECORD_BITS{record_select[b]}} & transmit_read_data[b]);
      forward_record = forward_record | ({RECORD_BITS{forward_select[b]}} & buffer_head_record[b]);
    end
  end

  // ---------------------------------------------------------------- check stage, cycle I + 3
  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    check_session    <= read_session;
    check_cancel     <= read_cancel | (cfg_op_valid && cfg_op_session == read_session);
    check_disc_equal <= bank_disc == read_disc;
    check_seq        <= read_seq;
    check_time       <= read_time;
    check_record     <= bank_record | forward_record;
  end

  // ---------------------------------------------------------------- result
  assign check_pass = check_valid
                    & check_disc_equal
                    & (check_record[63:48] == check_seq)
                    & (|check_seq)
                    & !check_cancel
                    & !(cfg_op_valid && cfg_op_session == check_session);

  assign round_trip = check_time - check_record[TIME_BITS-1:0];
  assign check_rtt  = (|round_trip[TIME_BITS-1:RTT_BITS]) ? '1 : round_trip[RTT_BITS-1:0];

  // ======================================================================
  // Bank requests
  // ======================================================================
  logic [BANKS-1:0]       drain_next;
  logic [BANKS-1:0]       context_enable;
  logic [BANKS-1:0]       context_write;
  logic [ROW_BITS-1:0]    context_address [BANKS];
  logic [RECORD_BITS-1:0] context_write_data;
  logic [BANKS-1:0]       transmit_enable;
  logic [BANKS-1:0]       transmit_write;
  logic [ROW_BITS-1:0]    transmit_address    [BANKS];
  logic [RECORD_BITS-1:0] transmit_write_data [BANKS];
  logic [BANKS-1:0]       sweep_access;
  logic [BANKS-1:0]       sweep_select;
  logic [BANKS-1:0]       cfg_read_access;
  logic [BANKS-1:0]       cfg_read_select;

  // ---------------------------------------------------------------- request registers
  // Every macro input comes straight from one of these registers. The drain
  // leaves its entry in the buffer until the end of the write cycle, so that
  // a read of the bank in the cycle before still finds it there.
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign drain_next[b] = reserved_next[b] & buffer_head_valid[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        context_enable[b]  <= 1'b0;
        context_write[b]   <= 1'b0;
        transmit_enable[b] <= 1'b0;
        transmit_write[b]  <= 1'b0;
        drain_access[b]    <= 1'b0;
        sweep_access[b]    <= 1'b0;
        cfg_read_access[b] <= 1'b0;
      end else begin
        context_enable[b]  <= sweep_hit[b] | cfg_hit[b] | grant[b];
        context_write[b]   <= cfg_hit[b] & cfg_write;
        transmit_enable[b] <= drain_next[b] | (cfg_hit[b] & cfg_write) | grant[b];
        transmit_write[b]  <= drain_next[b] | (cfg_hit[b] & cfg_write);
        drain_access[b]    <= drain_next[b];
        sweep_access[b]    <= sweep_hit[b];
        cfg_read_access[b] <= cfg_hit[b] & !cfg_write;
      end
    end

    always_ff @(posedge clk) begin
      if (sweep_hit[b])
        context_address[b] <= sweep_session[SESSION_BITS-1:2];
      else if (cfg_hit[b])
        context_address[b] <= cfg_session[SESSION_BITS-1:2];
      else
        context_address[b] <= head_row[b];
    end

    // In a reserved cycle column 1 serves only the drain, so the phase alone
    // steers its address and data, and the discard compare reaches only the
    // enable.
    always_ff @(posedge clk) begin
      if (reserved_next[b]) begin
        transmit_address[b]    <= buffer_head_row[b];
        transmit_write_data[b] <= buffer_head_record[b];
      end else begin
        transmit_address[b]    <= cfg_hit[b] ? cfg_session[SESSION_BITS-1:2] : head_row[b];
        transmit_write_data[b] <= cfg_record;
      end
    end
  end

  // Only configuration writes the context column, one bank at a time, so one
  // register serves all four context macros.
  always_ff @(posedge clk) begin
    context_write_data <= cfg_context;
  end

  // ---------------------------------------------------------------- read selects
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_select    <= '0;
      cfg_read_select <= '0;
    end else begin
      sweep_select    <= sweep_access;
      cfg_read_select <= cfg_read_access;
    end
  end

  always_comb begin
    sweep_context = '0;
    cfg_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      sweep_context = sweep_context | ({RECORD_BITS{sweep_select[b]}} & context_read_data[b]);
      cfg_read_data = cfg_read_data | ({RECORD_BITS{cfg_read_select[b]}} & context_read_data[b]);
    end
  end

  // ======================================================================
  // Session record macros
  // ======================================================================
  sbfd_sram_256x64 u_bank0_col0 (
    .clk        (clk),
    .enable     (context_enable[0]),
    .write      (context_write[0]),
    .address    (context_address[0]),
    .write_data (context_write_data),
    .read_data  (context_read_data[0])
  );

  sbfd_sram_256x64 u_bank0_col1 (
    .clk        (clk),
    .enable     (transmit_enable[0]),
    .write      (transmit_write[0]),
    .address    (transmit_address[0]),
    .write_data (transmit_write_data[0]),
    .read_data  (transmit_read_data[0])
  );

  sbfd_sram_256x64 u_bank1_col0 (
    .clk        (clk),
    .enable     (context_enable[1]),
    .write      (context_write[1]),
    .address    (context_address[1]),
    .write_data (context_write_data),
    .read_data  (context_read_data[1])
  );

  sbfd_sram_256x64 u_bank1_col1 (
    .clk        (clk),
    .enable     (transmit_enable[1]),
    .write      (transmit_write[1]),
    .address    (transmit_address[1]),
    .write_data (transmit_write_data[1]),
    .read_data  (transmit_read_data[1])
  );

  sbfd_sram_256x64 u_bank2_col0 (
    .clk        (clk),
    .enable     (context_enable[2]),
    .write      (context_write[2]),
    .address    (context_address[2]),
    .write_data (context_write_data),
    .read_data  (context_read_data[2])
  );

  sbfd_sram_256x64 u_bank2_col1 (
    .clk        (clk),
    .enable     (transmit_enable[2]),
    .write      (transmit_write[2]),
    .address    (transmit_address[2]),
    .write_data (transmit_write_data[2]),
    .read_data  (transmit_read_data[2])
  );

  sbfd_sram_256x64 u_bank3_col0 (
    .clk        (clk),
    .enable     (context_enable[3]),
    .write      (context_write[3]),
    .address    (context_address[3]),
    .write_data (context_write_data),
    .read_data  (context_read_data[3])
  );

  sbfd_sram_256x64 u_bank3_col1 (
    .clk        (clk),
    .enable     (transmit_enable[3]),
    .write      (transmit_write[3]),
    .address    (transmit_address[3]),
    .write_data (transmit_write_data[3]),
    .read_data  (transmit_read_data[3])
  );

  // ======================================================================
  // Checks
  // ======================================================================
  // Checks start once a reset has lasted eight cycles, so that neither a
  // random state before the reset arrives nor the random levels that a
  // reset pipeline passes on in its first cycles after power-up are
  // judged. Every reset of this domain lasts longer (specification,
  // resets).
  logic [3:0] reset_run    = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst)
      reset_run <= 4'd0;
    else if (reset_run != 4'd8)
      reset_run <= reset_run + 4'd1;
    if (rst && reset_run == 4'd7)
      checks_armed <= 1'b1;
  end

  sweep_in_reserved_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    sweep_read |-> reserved_next[sweep_session[1:0]])
    else $error("sweep read outside its bank's reserved cycle");

  cfg_outside_reserved_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    cfg_access |-> !reserved_next[cfg_session[1:0]])
    else $error("configuration access in a reserved cycle");

  // A configured operation in the access cycle would need a configuration
  // access to the same bank in the cycle the check was launched.
  no_operation_in_access : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    issue_valid && cfg_op_valid |-> cfg_op_session != issue_session)
    else $error("configured operation in a check's access cycle");

  single_grant : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) $onehot0(grant))
    else $error("more than one bank granted");

  session_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    enq_valid |-> int'(enq_session) < SESSIONS)
    else $error("reply session beyond SESSIONS");

  // The head ages compare correctly only while every queued reply has waited
  // fewer cycles than half the age range.
  for (genvar b = 0; b < BANKS; b++) begin : g_age_check
    logic [AGE_BITS-1:0] waited;
    assign waited = arrival - head_age[b];

    age_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
      head_valid[b] |-> waited <= AGE_BITS'(2 ** (AGE_BITS - 1)))
      else $error("queued reply older than the age range");
  end

endmodule
