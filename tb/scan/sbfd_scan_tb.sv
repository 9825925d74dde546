// ============================================================================
// sbfd_scan_tb.sv : scan shift of a level's gate netlist
// ============================================================================
`timescale 1ns / 1ps

module sbfd_scan_tb;

  // The chain view (CHAINS, LENGTH, INVERTS) and the instance of the level
  // are written from the netlist by scripts/scan_shift.sh.
  `include "scan_chains.svh"

  logic              shift_clk = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  localparam real HALF_NS = 2.5;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int SHIFTS = 2 * longest();

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  always #(HALF_NS) shift_clk = ~shift_clk;

  // ==========================================================================
  // Scan enable held
  // ==========================================================================
  // The functional constraints give the paths from scan_en four core
  // cycles (a multicycle path), since the tester holds scan_en for at
  // least four clock cycles after each change. The bench drives it so
  // around its capture cycle, and checks that it does.
`ifndef SCAN_EN_HOLD_CYCLES
  `define SCAN_EN_HOLD_CYCLES 4
`endif
  localparam int HOLD_CYCLES = `SCAN_EN_HOLD_CYCLES;
  int held_errors = 0;

  assert property (@(posedge shift_clk) $changed(scan_en) |=> $stable(scan_en) [*3])
    else held_errors++;

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // One 32-bit Galois LFSR per chain, each from its own seed.
  logic [CHAINS-1:0] pattern [SHIFTS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[shift][chain] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'hA300_0000 : 32'h0);
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Inputs change and outputs are sampled on the falling edge. After n
  // rising edges a chain of length L shows bit n - L of its pattern, and
  // before that only unknown values, since every flop starts at X.
  int errors = 0;
  int checked [CHAINS];

  initial begin
    scan_in = '0;
    foreach (checked[chain])
      checked[chain] = 0;

    for (int edges = 0; edges <= SHIFTS; edges++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors < 20)
              $display("SCAN chain %0d: known value %b after %0d shifts, before its length %0d",
                       chain, scan_out[chain], edges, LENGTH[chain]);
            errors++;
          end
        end else if (edges - LENGTH[chain] < SHIFTS) begin
          if (scan_out[chain] !== (pattern[edges - LENGTH[chain]][chain] ^ INVERTS[chain])) begin
            if (errors < 20)
              $display("SCAN chain %0d: %b after %0d shifts, expected %b",
                       chain, scan_out[chain], edges,
                       pattern[edges - LENGTH[chain]][chain] ^ INVERTS[chain]);
            errors++;
          end
          checked[chain]++;
        end
      end
      if (edges < SHIFTS)
        scan_in = pattern[edges];
    end

    // One capture cycle, with scan_en held for HOLD_CYCLES clock cycles
    // on each side of it.
    @(negedge shift_clk);
    scan_en = 1'b0;
    repeat (HOLD_CYCLES) @(negedge shift_clk);
    scan_en = 1'b1;
    repeat (HOLD_CYCLES) @(negedge shift_clk);
    errors += held_errors;

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: length %0d, %0d bits compared", chain, LENGTH[chain], checked[chain]);
    if (held_errors != 0)
      $display("SCAN scan_en changed %0d times within four cycles of its last change", held_errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(2.0 * HALF_NS * (SHIFTS + 10 + 2 * HOLD_CYCLES));
    $display("SCAN FAIL watchdog");
    $fatal(1, "scan shift did not finish");
  end

endmodule
