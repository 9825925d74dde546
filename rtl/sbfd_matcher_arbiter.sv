// ============================================================================
// sbfd_matcher_arbiter.sv : oldest-first choice among the bank queue heads
// ============================================================================
module sbfd_matcher_arbiter
  import sbfd_pkg::*;
#(
  parameter int AGE_BITS = 7
) (
  input  logic [BANKS-1:0]    request,
  input  logic [AGE_BITS-1:0] age   [BANKS],
  output logic [BANKS-1:0]    grant
);

  logic earlier [BANKS][BANKS];

  // ---------------------------------------------------------------- pairwise order
  // Ages are cycle counts taken at arrival and wrap, so head i came before
  // head j when j - i, taken modulo the counter, lies in the lower half.
  // Equal ages go to the lower bank.
  for (genvar i = 0; i < BANKS; i++) begin : g_first
    for (genvar j = 0; j < BANKS; j++) begin : g_second
      if (i < j) begin : g_lower
        logic [AGE_BITS-1:0] distance;
        assign distance      = age[j] - age[i];
        assign earlier[i][j] = !distance[AGE_BITS-1];
      end else if (i > j) begin : g_upper
        logic [AGE_BITS-1:0] distance;
        assign distance      = age[i] - age[j];
        assign earlier[i][j] = distance[AGE_BITS-1];
      end else begin : g_self
        assign earlier[i][j] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- grant
  for (genvar i = 0; i < BANKS; i++) begin : g_grant
    logic [BANKS-1:0] beaten;
    for (genvar j = 0; j < BANKS; j++) begin : g_other
      assign beaten[j] = request[j] & !earlier[i][j];
    end
    assign grant[i] = request[i] & !(|beaten);
  end

endmodule
