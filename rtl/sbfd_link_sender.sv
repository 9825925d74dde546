// ============================================================================
// sbfd_link_sender.sv : two-beat link sender with registered ready
// ============================================================================
module sbfd_link_sender #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               rst,

  // item source
  input  logic               item_valid,
  input  logic [2*WIDTH-1:0] item_data,
  output logic               item_pop,

  // link
  input  logic               ready,
  output logic               beat_valid,
  output logic [WIDTH-1:0]   beat_data
);

  logic             ready_q;
  logic             second_pending;
  logic [WIDTH-1:0] lower_half;

  always_ff @(posedge clk) begin
    ready_q <= ready;
  end

  // ---------------------------------------------------------------- beats
  // An item starts only from a cycle with the registered ready high, and its
  // lower half always follows in the next cycle.
  assign item_pop = ~rst & ~second_pending & ready_q & item_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid     <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      beat_valid     <= second_pending | item_pop;
      second_pending <= item_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      beat_data <= lower_half;
    end else if (item_pop) begin
      beat_data <= item_data[2*WIDTH-1:WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop) begin
      lower_half <= item_data[WIDTH-1:0];
    end
  end

endmodule
