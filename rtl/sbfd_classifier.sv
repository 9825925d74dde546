// ============================================================================
// sbfd_classifier.sv : request and reply classification at stage 1
// ============================================================================
module sbfd_classifier
  import sbfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [2:0]              slice_id,

  // settings
  input  logic                    reflect_enable,
  input  logic                    match_enable,
  input  logic [18:0]             disc_prefix,
  input  logic [DISC_BITS-1:0]    reflector_disc  [REFLECTORS],
  input  logic                    reflector_valid [REFLECTORS],

  // stage 1 fields
  input  logic                    valid,
  input  logic                    parsed,
  input  logic [PORT_BITS-1:0]    src_port,
  input  logic [PORT_BITS-1:0]    dst_port,
  input  logic [DISC_BITS-1:0]    your_disc,

  // results, stage 1
  output logic                    reflect,
  output logic                    reply,
  output logic [SESSION_BITS-1:0] reply_session,
  input  logic                    reply_lost,

  // counter events, one cycle later
  output logic                    count_header,
  output logic                    count_reflected,
  output logic                    count_reply,
  output logic                    count_unchecked
);

  logic [REFLECTORS-1:0] table_hit;
  logic                  sbfd_header;
  logic                  own_session;

  // ---------------------------------------------------------------- reflector table
  for (genvar i = 0; i < REFLECTORS; i++) begin : g_table
    assign table_hit[i] = reflector_valid[i] & (reflector_disc[i] == your_disc);
  end

  // ---------------------------------------------------------------- requests
  assign sbfd_header = valid & parsed;
  assign reflect     = sbfd_header & (dst_port == SBFD_UDP_PORT) & reflect_enable & (|table_hit);

  // ---------------------------------------------------------------- replies
  assign own_session = (your_disc[31:13] == disc_prefix)
                     & (your_disc[12:10] == slice_id)
                     & ({1'b0, your_disc[9:0]} < 11'(SESSIONS));

  assign reply         = sbfd_header & ~reflect & (src_port == SBFD_UDP_PORT) & match_enable & own_session;
  assign reply_session = your_disc[SESSION_BITS-1:0];

  // ---------------------------------------------------------------- counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      count_header    <= 1'b0;
      count_reflected <= 1'b0;
      count_reply     <= 1'b0;
      count_unchecked <= 1'b0;
    end else begin
      count_header    <= valid;
      count_reflected <= reflect;
      count_reply     <= reply;
      count_unchecked <= reply & reply_lost;
    end
  end

endmodule
