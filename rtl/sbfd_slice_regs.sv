// ============================================================================
// sbfd_slice_regs.sv : slice registers, counters and session configuration
// ============================================================================
module sbfd_slice_regs
  import sbfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [2:0]              slice_id,
  input  logic [2:0]              phase,

  // configuration request, from the pins
  input  logic                    req_valid,
  input  logic                    req_write,
  input  logic                    req_all,
  input  logic [2:0]              req_slice,
  input  logic [11:0]             req_addr,
  input  logic [31:0]             req_wdata,

  // configuration response
  output logic                    rsp_valid,
  output logic                    rsp_error,
  output logic [31:0]             rsp_data,

  // settings
  output logic                    reflect_enable,
  output logic                    match_enable,
  output logic                    sweep_enable,
  output logic [18:0]             disc_prefix,
  output logic [31:0]             interval,
  output logic                    interval_write,
  output logic [DISC_BITS-1:0]    reflector_disc  [REFLECTORS],
  output logic                    reflector_valid [REFLECTORS],

  // counter events
  input  logic                    count_header,
  input  logic                    count_reflected,
  input  logic                    count_reply,
  input  logic                    count_accepted,
  input  logic                    count_rejected,
  input  logic                    count_unchecked,
  input  logic                    count_probe,
  input  logic                    count_defer,
  input  logic [1:0]              count_report_loss,

  // status reads
  output logic [SESSION_BITS-1:0] config_read_session,
  input  logic [2:0]              config_status,

  // session memory accesses
  output logic                    cfg_access,
  output logic [SESSION_BITS-1:0] cfg_session,
  output logic                    cfg_write,
  output logic [63:0]             cfg_context,
  output logic [63:0]             cfg_record,
  input  logic [63:0]             cfg_read_data,

  // configured operation
  output logic                    config_op_valid,
  output logic [SESSION_BITS-1:0] config_op_session,
  output logic                    config_op_enable
);

  // ================================================================ request
  logic        pin_valid;
  logic        pin_write;
  logic        pin_all;
  logic [2:0]  pin_slice;
  logic [11:0] pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_write <= req_write;
    pin_all   <= req_all;
    pin_slice <= req_slice;
    pin_addr  <= req_addr;
    pin_wdata <= req_wdata;
  end

  // ---------------------------------------------------------------- decode
  typedef enum logic [2:0] {
    KIND_REGISTER,
    KIND_STATUS,
    KIND_CONTEXT_READ,
    KIND_CONTEXT_CONFIG,
    KIND_ERROR
  } kind_t;

  logic  taken;
  logic  in_basic;
  logic  in_counter;
  logic  in_reflector;
  logic  in_status;
  logic  in_context;
  logic  bad_multiplier;
  kind_t kind;

  assign taken = pin_valid & ((pin_all & pin_write) | (pin_slice == slice_id));

  assign in_basic     = (pin_addr[11:2] == 10'd0);
  assign in_counter   = (pin_addr[11:4] == REG_COUNTER_FIRST[11:4]) & (pin_addr[3:0] < 4'(COUNTERS));
  assign in_reflector = (pin_addr[11:5] == REG_REFLECTOR_FIRST[11:5]);
  assign in_status    = (pin_addr[11:10] == REG_STATUS_FIRST[11:10]) & ({1'b0, pin_addr[9:0]} < 11'(SESSIONS));
  assign in_context   = (pin_addr[11] == REG_CONTEXT_FIRST[11]) & ({1'b0, pin_addr[10:1]} < 11'(SESSIONS));

  assign bad_multiplier = pin_wdata[0] & ((pin_wdata[15:8] == 8'd0) | (pin_wdata[15:8] > 8'(MULTIPLIER_MAX)));

  always_comb begin
    if (in_context && !pin_write) begin
      kind = KIND_CONTEXT_READ;
    end else if (in_context && pin_addr[0]) begin
      kind = bad_multiplier ? KIND_ERROR : KIND_CONTEXT_CONFIG;
    end else if (in_status && !pin_write) begin
      kind = KIND_STATUS;
    end else if (in_basic || in_counter || in_reflector || in_status || in_context) begin
      kind = KIND_REGISTER;
    end else begin
      kind = KIND_ERROR;
    end
  end

  // ---------------------------------------------------------------- held request
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  kind_t       hold_kind;

  always_ff @(posedge clk) begin
    if (taken) begin
      hold_write          <= pin_write;
      hold_addr           <= pin_addr;
      hold_wdata          <= pin_wdata;
      hold_kind           <= kind;
      config_read_session <= in_context ? pin_addr[10:1] : pin_addr[9:0];
    end
  end

  // ================================================================ sequencing
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_DECIDE,
    STEP_ACCESS,
    STEP_WAIT
  } step_t;

  step_t      step;
  logic [1:0] wait_count;
  logic       deciding;
  logic       needs_access;
  logic       access_allowed;
  logic       access_now;
  logic       respond;

  // Access cycle X+1 must not be the bank's reserved cycle, n mod 8 = 2b.
  assign deciding       = (step == STEP_DECIDE);
  assign needs_access   = (hold_kind == KIND_CONTEXT_READ) | (hold_kind == KIND_CONTEXT_CONFIG);
  assign access_allowed = (phase + 3'd2) != {config_read_session[1:0], 1'b0};
  assign access_now     = access_allowed & ((deciding & needs_access) | (step == STEP_ACCESS));
  assign respond        = (deciding & ~needs_access & (hold_kind != KIND_STATUS))
                        | ((step == STEP_WAIT) & (wait_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (taken) begin
            step <= STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          if (hold_kind == KIND_STATUS) begin
            step <= STEP_WAIT;
          end else if (needs_access) begin
            step <= access_now ? STEP_WAIT : STEP_ACCESS;
          end else begin
            step <= STEP_IDLE;
          end
        end
        STEP_ACCESS: begin
          if (access_now) begin
            step <= STEP_WAIT;
          end
        end
        default: begin
          if (wait_count == 2'd0) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // A status read is answered three cycles after the decision, by when the
  // shared port has read the session in an odd cycle. A context read is
  // answered in X+2, when the read word arrives, and a write in X+1.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 2'd0;
    end else if (deciding && hold_kind == KIND_STATUS) begin
      wait_count <= 2'd2;
    end else if (access_now) begin
      wait_count <= hold_write ? 2'd1 : 2'd2;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // ================================================================ session memory accesses
  logic [DISC_BITS-1:0] staging_disc;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_access      <= 1'b0;
      config_op_valid <= 1'b0;
    end else begin
      cfg_access      <= access_now;
      config_op_valid <= cfg_access & cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write         <= hold_write;
    cfg_session       <= config_read_session;
    cfg_context       <= {staging_disc, hold_wdata};
    config_op_session <= cfg_session;
    config_op_enable  <= cfg_context[0];
  end

  assign cfg_record = 64'd0;

  // ================================================================ registers
  logic [2:0] ctrl;

  assign reflect_enable = ctrl[0];
  assign match_enable   = ctrl[1];
  assign sweep_enable   = ctrl[2];

  logic register_write;

  assign register_write = deciding & hold_write & (hold_kind == KIND_REGISTER);
  assign interval_write = register_write & (hold_addr == REG_INTERVAL);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl         <= 3'd0;
      disc_prefix  <= 19'd0;
      interval     <= 32'd0;
      staging_disc <= '0;
    end else if (register_write) begin
      if (hold_addr == REG_CTRL) begin
        ctrl <= hold_wdata[2:0];
      end
      if (hold_addr == REG_DISC_PREFIX) begin
        disc_prefix <= hold_wdata[18:0];
      end
      if (hold_addr == REG_INTERVAL) begin
        interval <= hold_wdata;
      end
      if ((hold_addr[11] == REG_CONTEXT_FIRST[11]) && !hold_addr[0]) begin
        staging_disc <= hold_wdata;
      end
    end
  end

  // ---------------------------------------------------------------- reflector table
  for (genvar i = 0; i < REFLECTORS; i++) begin : g_reflector
    logic entry_write;

    assign entry_write = register_write & (hold_addr[11:5] == REG_REFLECTOR_FIRST[11:5]) & (hold_addr[4:1] == 4'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        reflector_disc[i]  <= '0;
        reflector_valid[i] <= 1'b0;
      end else if (entry_write) begin
        if (hold_addr[0]) begin
          reflector_valid[i] <= hold_wdata[0];
        end else begin
          reflector_disc[i] <= hold_wdata;
        end
      end
    end
  end

  // ---------------------------------------------------------------- counters
  logic [1:0]  event_q [COUNTERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        event_q[i] <= 2'd0;
      end
    end else begin
      event_q[COUNT_HEADERS]     <= {1'b0, count_header};
      event_q[COUNT_REFLECTED]   <= {1'b0, count_reflected};
      event_q[COUNT_REPLIES]     <= {1'b0, count_reply};
      event_q[COUNT_ACCEPTED]    <= {1'b0, count_accepted};
      event_q[COUNT_REJECTED]    <= {1'b0, count_rejected};
      event_q[COUNT_UNCHECKED]   <= {1'b0, count_unchecked};
      event_q[COUNT_PROBES]      <= {1'b0, count_probe};
      event_q[COUNT_DEFERRED]    <= {1'b0, count_defer};
      event_q[COUNT_REPORT_LOSS] <= count_report_loss;
    end
  end

  // The carry out of the lower half is applied a cycle later, so a read adds
  // the carry still pending to the upper half.
  logic [31:0] counter_value [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] lower;
    logic [15:0] upper;
    logic        carry;
    logic [16:0] lower_sum;

    assign lower_sum = {1'b0, lower} + 17'(event_q[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        lower <= 16'd0;
        upper <= 16'd0;
        carry <= 1'b0;
      end else begin
        lower <= lower_sum[15:0];
        upper <= upper + 16'(carry);
        carry <= lower_sum[16];
      end
    end

    assign counter_value[i] = {upper + 16'(carry), lower};
  end

  // ================================================================ response
  logic [31:0] register_data;
  logic        configured;
  logic [31:0] context_word;

  always_comb begin
    register_data = 32'd0;
    if (hold_addr == REG_CTRL) begin
      register_data = {29'd0, ctrl};
    end else if (hold_addr == REG_DISC_PREFIX) begin
      register_data = {13'd0, disc_prefix};
    end else if (hold_addr == REG_INTERVAL) begin
      register_data = interval;
    end else if (hold_addr == REG_SLICE_INFO) begin
      register_data = {16'(SESSIONS), 13'd0, slice_id};
    end else if ((hold_addr[11:4] == REG_COUNTER_FIRST[11:4]) && (hold_addr[3:0] < 4'(COUNTERS))) begin
      register_data = counter_value[hold_addr[3:0]];
    end else if (hold_addr[11:5] == REG_REFLECTOR_FIRST[11:5]) begin
      if (hold_addr[0]) begin
        register_data = {31'd0, reflector_valid[hold_addr[4:1]]};
      end else begin
        register_data = reflector_disc[hold_addr[4:1]];
      end
    end
  end

  // The context word of a session never configured is unknown in the SRAM,
  // so it is masked by the status read.
  assign configured   = (config_status != STATUS_OFF);
  assign context_word = hold_addr[0] ? cfg_read_data[31:0] : cfg_read_data[63:32];

  logic [31:0] response_data;

  always_comb begin
    case (hold_kind)
      KIND_REGISTER: begin
        response_data = hold_write ? 32'd0 : register_data;
      end
      KIND_STATUS: begin
        response_data = {29'd0, config_status};
      end
      KIND_CONTEXT_READ: begin
        response_data = configured ? context_word : 32'd0;
      end
      default: begin
        response_data = 32'd0;
      end
    endcase
  end

  // The response bus idles at 0, so the band may merge the slices' answers.
  always_ff @(posedge clk) begin
    if (rst || !respond) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_data  <= 32'd0;
    end else begin
      rsp_valid <= 1'b1;
      rsp_error <= (hold_kind == KIND_ERROR);
      rsp_data  <= response_data;
    end
  end

  // ---------------------------------------------------------------- checks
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

  a_one_request : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    taken |-> (step == STEP_IDLE));
  a_access_not_reserved : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    cfg_access |-> (phase + 3'd1) != {cfg_session[1:0], 1'b0});

endmodule
