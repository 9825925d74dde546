// ============================================================================
// sbfd_fifo.sv : flip-flop FIFO with one or two writers
// ============================================================================
module sbfd_fifo #(
  parameter int WIDTH   = 64,
  parameter int DEPTH   = 8,
  parameter int WRITERS = 1
) (
  input  logic                         clk,
  input  logic                         rst,

  // writers, lower index first
  input  logic [WRITERS-1:0]           push,
  input  logic [WIDTH-1:0]             push_data [WRITERS],
  output logic [WRITERS-1:0]           push_lost,

  // reader
  input  logic                         pop,
  output logic                         not_empty,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // ---------------------------------------------------------------- admission
  // Room is judged on the count at the start of the cycle, so a pop in the
  // same cycle frees no place for a writer.
  logic [WRITERS-1:0]      taken;
  logic [COUNT_BITS-1:0]   filled [WRITERS+1];
  logic [POINTER_BITS-1:0] slot   [WRITERS];

  assign filled[0] = count;

  for (genvar w = 0; w < WRITERS; w++) begin : g_writer
    assign taken[w]     = push[w] & (filled[w] < COUNT_BITS'(DEPTH));
    assign push_lost[w] = push[w] & ~taken[w];
    assign filled[w+1]  = filled[w] + COUNT_BITS'(taken[w]);
    assign slot[w]      = write_pointer + POINTER_BITS'(filled[w] - count);
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WRITERS; w++) begin
      if (taken[w]) begin
        entry[slot[w]] <= push_data[w];
      end
    end
  end

  // ---------------------------------------------------------------- pointers and count
  logic read;

  assign not_empty = (count != '0);
  assign head      = entry[read_pointer];
  assign read      = pop & not_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(filled[WRITERS] - count);
      read_pointer  <= read_pointer + POINTER_BITS'(read);
      count         <= filled[WRITERS] - COUNT_BITS'(read);
    end
  end

  // ---------------------------------------------------------------- checks
  a_depth_power_of_two : assert property (@(posedge clk) (DEPTH & (DEPTH - 1)) == 0);

endmodule
