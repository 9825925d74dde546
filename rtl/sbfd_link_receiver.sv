// ============================================================================
// sbfd_link_receiver.sv : band end of one two-beat slice link
// ============================================================================
module sbfd_link_receiver #(
  parameter int BEAT_BITS = 64,
  parameter int ENTRIES   = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // slice link
  input  logic                    link_valid,
  input  logic [BEAT_BITS-1:0]    link_data,
  output logic                    link_ready,

  // complete items, oldest first
  output logic                    item_valid,
  output logic [2*BEAT_BITS-1:0]  item_data,
  input  logic                    item_pop
);

  // Ready stays high while at most one item is held, so a link that is
  // drained as fast as it fills never sees it fall. The other entries take
  // the items that can still arrive after it falls: three over a direct
  // link, and four over a link through the link stage, whose two registers
  // lengthen the round trip by two cycles.
  localparam int ROOM       = ENTRIES - 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int LAST       = ENTRIES - 1;

  logic                             beat_valid;
  logic [BEAT_BITS-1:0]             beat_data;
  logic                             second_beat;
  logic                             first_write;
  logic                             second_write;
  logic                             pop;
  logic [INDEX_BITS-1:0]            write_index;
  logic [INDEX_BITS-1:0]            read_index;
  logic [2:0]                       taken;
  logic [2:0]                       complete;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] upper;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] lower;

  // ---------------------------------------------------------------- edge register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= link_valid;
  end

  always_ff @(posedge clk) begin
    beat_data <= link_data;
  end

  // ---------------------------------------------------------------- occupancy
  // An entry is taken from its first beat on, so taken counts the item being
  // filled as well as the complete ones.
  assign first_write  = beat_valid && !second_beat;
  assign second_write = beat_valid && second_beat;
  assign pop          = item_pop && item_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      taken       <= '0;
      complete    <= '0;
      item_valid  <= 1'b0;
      link_ready  <= 1'b0;
    end else begin
      if (beat_valid)
        second_beat <= !second_beat;
      if (second_write)
        write_index <= (write_index == INDEX_BITS'(LAST)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_BITS'(LAST)) ? '0 : read_index + 1'b1;
      taken      <= taken + first_write - pop;
      complete   <= complete + second_write - pop;
      item_valid <= second_write || complete > 3'd1 || (item_valid && !pop);
      link_ready <= taken <= 3'(ENTRIES - ROOM);
    end
  end

  // ---------------------------------------------------------------- storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 upper_clk;
    logic                 lower_clk;
    logic [BEAT_BITS-1:0] upper_word;
    logic [BEAT_BITS-1:0] lower_word;

    sbfd_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (first_write && write_index == entry),
      .test_enable (test_mode),
      .gated_clk   (upper_clk)
    );

    sbfd_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (second_write && write_index == entry),
      .test_enable (test_mode),
      .gated_clk   (lower_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_word <= beat_data;
    end

    always_ff @(posedge lower_clk) begin
      lower_word <= beat_data;
    end

    assign upper[entry] = upper_word;
    assign lower[entry] = lower_word;
  end

  // ---------------------------------------------------------------- head
  assign item_data = {upper[read_index], lower[read_index]};

  // ---------------------------------------------------------------- checks
  // Checks start once a reset has lasted eight cycles, so that neither a
  // random state before the reset arrives nor the random levels that a
  // reset pipeline passes on in its first cycles after power-up are
  // judged. Every reset of this domain lasts longer (specification,
  // resets).
  logic [3:0] reset_run    = 4'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_run <= 4'd0;
    else if (reset_run != 4'd8)
      reset_run <= reset_run + 4'd1;
    if (!rst_n && reset_run == 4'd7)
      checks_armed <= 1'b1;
  end

  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(first_write && taken == 3'(ENTRIES) && !pop));

endmodule
