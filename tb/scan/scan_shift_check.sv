// ============================================================================
// scan_shift_check.sv : shifts and measures every scan chain
// ============================================================================
module scan_shift_check #(
  parameter int  CHAINS     = 2,
  parameter int  MAX_LENGTH = 1700,
  parameter int  SEARCH     = 2048,
  parameter int  WINDOW     = 512,
  parameter real PERIOD_NS  = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CYCLES = SEARCH + WINDOW;

  // ---- expected lengths -------------------------------------------------------
  // +length<N>=L gives the stitched length of the chain on scan_in[N],
  // +skip<N>=1 leaves that chain out and +max_length=L replaces the limit.
  int  expected [CHAINS];
  bit  skipped  [CHAINS];
  int  limit = MAX_LENGTH;

  initial begin
    void'($value$plusargs("max_length=%d", limit));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int skip = 0;
      void'($value$plusargs($sformatf("skip%0d=%%d", chain), skip));
      skipped[chain] = skip != 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        expected[chain] = -1;
      end
    end
  end

  // ---- stimulus -----------------------------------------------------------------
  // Each chain gets its own 32-bit LFSR, so a chain that reads a neighbour's
  // input finds no match either.
  logic [CYCLES-1:0] sent     [CHAINS];
  logic [CYCLES-1:0] received [CHAINS];
  logic [31:0]       lfsr     [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    clk     = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Sample in the low phase, then present the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        lfsr[chain]            = lfsr_next(lfsr[chain]);
        sent[chain][cycle]     = lfsr[chain][31];
        scan_in[chain]         = lfsr[chain][31];
      end
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
    measure();
  end

  // ---- measurement ----------------------------------------------------------------
  // A chain of length L shows at cycle c the bit sent at cycle c - L, possibly
  // inverted. Every shift of 1 to SEARCH cycles is tried over the last WINDOW
  // cycles, and exactly one shift and polarity must match.
  task automatic measure();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [WINDOW-1:0] seen;
      logic [WINDOW-1:0] shifted;
      int    length = 0;
      int    hits   = 0;
      bit    inverted;
      bit    known;
      string verdict;

      if (skipped[chain]) begin
        $display("SCAN chain %2d  skipped", chain);
        continue;
      end

      seen  = received[chain][SEARCH +: WINDOW];
      known = !$isunknown(seen);
      for (int shift = 1; shift <= SEARCH; shift++) begin
        shifted = sent[chain][SEARCH - shift +: WINDOW];
        if (seen === shifted) begin
          hits++; length = shift; inverted = 1'b0;
        end
        if (seen === ~shifted) begin
          hits++; length = shift; inverted = 1'b1;
        end
      end

      if (!known) begin
        verdict = "unknown output";
      end else if (hits == 0) begin
        verdict = $sformatf("no match, broken or over %0d", SEARCH);
      end else if (hits > 1) begin
        verdict = "several shifts match";
      end else if (expected[chain] < 0) begin
        verdict = "no stitched length given";
      end else if (length != expected[chain]) begin
        verdict = $sformatf("stitched length is %0d", expected[chain]);
      end else if (length > limit) begin
        verdict = $sformatf("over %0d", limit);
      end else begin
        verdict = "pass";
      end

      if (verdict == "pass") begin
        $display("SCAN chain %2d  length %4d  %s  pass", chain, length,
                 inverted ? "inverting    " : "non-inverting");
      end else begin
        failures++;
        $display("SCAN chain %2d  length %4d  FAIL: %s", chain, hits == 1 ? length : 0, verdict);
      end
    end

    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  endtask

endmodule
