// ============================================================================
// sbfd_header_pipe.sv : ten-stage header pipeline with in-line reflection
// ============================================================================
module sbfd_header_pipe
  import sbfd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // header in
  input  logic                  in_valid,
  input  logic [META_BITS-1:0]  in_meta,
  input  logic [ADDR_BITS-1:0]  in_src_addr,
  input  logic [ADDR_BITS-1:0]  in_dst_addr,
  input  logic [PORT_BITS-1:0]  in_src_port,
  input  logic [PORT_BITS-1:0]  in_dst_port,
  input  logic [STATE_BITS-1:0] in_state,
  input  logic [DISC_BITS-1:0]  in_my_disc,
  input  logic [DISC_BITS-1:0]  in_your_disc,
  input  logic [SEQ_BITS-1:0]   in_seq,
  input  logic [STAMP_BITS-1:0] in_stamp,

  // stage 1 fields for classification
  output logic                  stage1_valid,
  output logic                  stage1_parsed,
  output logic [PORT_BITS-1:0]  stage1_src_port,
  output logic [PORT_BITS-1:0]  stage1_dst_port,
  output logic [DISC_BITS-1:0]  stage1_my_disc,
  output logic [DISC_BITS-1:0]  stage1_your_disc,
  output logic [SEQ_BITS-1:0]   stage1_seq,

  // stage 1 classification result
  input  logic                  stage1_reflect,
  input  logic [STAMP_BITS-1:0] stage1_receive_stamp,

  // header out
  output logic                  out_valid,
  output logic [META_BITS-1:0]  out_meta,
  output logic [ADDR_BITS-1:0]  out_src_addr,
  output logic [ADDR_BITS-1:0]  out_dst_addr,
  output logic [PORT_BITS-1:0]  out_src_port,
  output logic [PORT_BITS-1:0]  out_dst_port,
  output logic [STATE_BITS-1:0] out_state,
  output logic [DISC_BITS-1:0]  out_my_disc,
  output logic [DISC_BITS-1:0]  out_your_disc,
  output logic [SEQ_BITS-1:0]   out_seq,
  output logic [STAMP_BITS-1:0] out_stamp
);

  // ---------------------------------------------------------------- field layout
  localparam int DATA_BITS     = HEADER_BITS - 1;
  localparam int STAMP_LSB     = 0;
  localparam int SEQ_LSB       = STAMP_LSB + STAMP_BITS;
  localparam int YOUR_DISC_LSB = SEQ_LSB + SEQ_BITS;
  localparam int MY_DISC_LSB   = YOUR_DISC_LSB + DISC_BITS;
  localparam int STATE_LSB     = MY_DISC_LSB + DISC_BITS;
  localparam int DST_PORT_LSB  = STATE_LSB + STATE_BITS;
  localparam int SRC_PORT_LSB  = DST_PORT_LSB + PORT_BITS;
  localparam int DST_ADDR_LSB  = SRC_PORT_LSB + PORT_BITS;
  localparam int SRC_ADDR_LSB  = DST_ADDR_LSB + ADDR_BITS;
  localparam int META_LSB      = SRC_ADDR_LSB + ADDR_BITS;

  logic                  stage_valid [1:HEADER_CYCLES];
  logic [DATA_BITS-1:0]  stage_data  [1:HEADER_CYCLES];
  logic                  stage2_reflect;
  logic [STAMP_BITS-1:0] stage2_receive_stamp;
  logic [DATA_BITS-1:0]  reflected;
  logic [DATA_BITS-1:0]  stage3_load;

  // ---------------------------------------------------------------- valid chain
  // The valid bits alone are reset, so a header in flight during a reset
  // leaves with valid 0 while its data still passes.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= in_valid;
    end
  end

  for (genvar k = 2; k <= HEADER_CYCLES; k++) begin : g_valid
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  // ---------------------------------------------------------------- stage 1
  always_ff @(posedge clk) begin
    stage_data[1] <= {in_meta, in_src_addr, in_dst_addr, in_src_port, in_dst_port,
                      in_state, in_my_disc, in_your_disc, in_seq, in_stamp};
  end

  assign stage1_valid     = stage_valid[1];
  assign stage1_parsed    = stage_data[1][META_LSB];
  assign stage1_src_port  = stage_data[1][SRC_PORT_LSB +: PORT_BITS];
  assign stage1_dst_port  = stage_data[1][DST_PORT_LSB +: PORT_BITS];
  assign stage1_my_disc   = stage_data[1][MY_DISC_LSB +: DISC_BITS];
  assign stage1_your_disc = stage_data[1][YOUR_DISC_LSB +: DISC_BITS];
  assign stage1_seq       = stage_data[1][SEQ_LSB +: SEQ_BITS];

  // ---------------------------------------------------------------- stage 2
  always_ff @(posedge clk) begin
    stage_data[2]        <= stage_data[1];
    stage2_reflect       <= stage1_reflect;
    stage2_receive_stamp <= stage1_receive_stamp;
  end

  // ---------------------------------------------------------------- reflection into stage 3
  assign reflected = {stage_data[2][META_LSB +: META_BITS],
                      stage_data[2][DST_ADDR_LSB +: ADDR_BITS],
                      stage_data[2][SRC_ADDR_LSB +: ADDR_BITS],
                      stage_data[2][DST_PORT_LSB +: PORT_BITS],
                      stage_data[2][SRC_PORT_LSB +: PORT_BITS],
                      BFD_STATE_UP,
                      stage_data[2][YOUR_DISC_LSB +: DISC_BITS],
                      stage_data[2][MY_DISC_LSB +: DISC_BITS],
                      stage_data[2][SEQ_LSB +: SEQ_BITS],
                      stage2_receive_stamp};

  assign stage3_load = stage2_reflect ? reflected : stage_data[2];

  always_ff @(posedge clk) begin
    stage_data[3] <= stage3_load;
  end

  // ---------------------------------------------------------------- stages 4 to 10
  for (genvar k = 4; k <= HEADER_CYCLES; k++) begin : g_carry
    always_ff @(posedge clk) begin
      stage_data[k] <= stage_data[k-1];
    end
  end

  // ---------------------------------------------------------------- header out
  assign out_valid     = stage_valid[HEADER_CYCLES];
  assign out_meta      = stage_data[HEADER_CYCLES][META_LSB +: META_BITS];
  assign out_src_addr  = stage_data[HEADER_CYCLES][SRC_ADDR_LSB +: ADDR_BITS];
  assign out_dst_addr  = stage_data[HEADER_CYCLES][DST_ADDR_LSB +: ADDR_BITS];
  assign out_src_port  = stage_data[HEADER_CYCLES][SRC_PORT_LSB +: PORT_BITS];
  assign out_dst_port  = stage_data[HEADER_CYCLES][DST_PORT_LSB +: PORT_BITS];
  assign out_state     = stage_data[HEADER_CYCLES][STATE_LSB +: STATE_BITS];
  assign out_my_disc   = stage_data[HEADER_CYCLES][MY_DISC_LSB +: DISC_BITS];
  assign out_your_disc = stage_data[HEADER_CYCLES][YOUR_DISC_LSB +: DISC_BITS];
  assign out_seq       = stage_data[HEADER_CYCLES][SEQ_LSB +: SEQ_BITS];
  assign out_stamp     = stage_data[HEADER_CYCLES][STAMP_LSB +: STAMP_BITS];

endmodule
