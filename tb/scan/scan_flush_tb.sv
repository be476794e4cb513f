// ============================================================================
// scan_flush_tb.sv  Shift flush of every stitched scan chain
// ============================================================================

module scan_flush_tb;
  import scan_flush_pkg::*;

  localparam realtime Period = 10ns;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [Chains-1:0] scan_in  = '0;
  logic [Chains-1:0] scan_out;

  bit                shifted_in  [Chains][Cycles];
  bit                shifted_out [Chains][Cycles];
  logic [31:0]       state       [Chains];

  scan_dut u_dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern source
  // --------------------------------------------------------------------------
  // Each chain gets its own xorshift sequence, so that a chain crossed with
  // another one never shows its own pattern.
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Observed delay and polarity
  // --------------------------------------------------------------------------
  // The first lag at which scan_out repeats scan_in over the rest of the run
  // is the chain's length. Earlier outputs hold the flops' initial state.
  function automatic int observed_length(int chain, output bit inverted);
    for (int lag = 0; lag + Window <= Cycles; lag++) begin
      bit polarity = shifted_out[chain][lag] ^ shifted_in[chain][0];
      bit match    = 1'b1;
      for (int cycle = lag; cycle < Cycles && match; cycle++) begin
        match = shifted_out[chain][cycle] == (shifted_in[chain][cycle - lag] ^ polarity);
      end
      if (match) begin
        inverted = polarity;
        return lag;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Both clocks run in phase at 10 ns. Inputs change and outputs are sampled
  // a quarter period after the falling edge.
  initial begin
    int passed;

    passed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain) * 32'h0101_0f1d);
    end

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      #(Period / 4);
      for (int chain = 0; chain < Chains; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        state[chain]              = next_state(state[chain]);
        shifted_in[chain][cycle]  = state[chain][0];
        scan_in[chain]            = state[chain][0];
      end
      #(Period / 4);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(Period / 2);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------
    $display("%5s  %8s  %8s  %9s  %s", "chain", "observed", "netlist", "inverting", "result");
    for (int chain = 0; chain < Chains; chain++) begin
      bit inverted;
      int length;
      bit good;
      length = observed_length(chain, inverted);
      good   = length == ChainLength[chain] && length > 0 && inverted == ChainInverts[chain];
      passed += int'(good);
      $display("%5d  %8d  %8d  %4d/%4d  %s", chain, length, ChainLength[chain],
               inverted, ChainInverts[chain], good ? "pass" : "FAIL");
    end

    $display("scan flush: %0d of %0d chains pass after %0d shift cycles", passed, Chains, Cycles);
    if (passed != Chains) begin
      $fatal(1, "scan flush: FAIL");
    end
    $display("scan flush: PASS");
    $finish;
  end

endmodule
