// ============================================================================
// rsq_assertion_enable.sv : arms a module's assertions once reset has acted
// ============================================================================
module rsq_assertion_enable (
  input  logic clk,
  input  logic reset,
  output logic enabled
);

  // Gate-level benches start from random register values, before any reset
  // has reached this module, so the assertions wait for a reset to load a
  // 16-bit signature that a random or all-ones start matches only by chance.
  // Nothing but assertions reads it, so synthesis removes it.
  localparam logic [15:0] SIGNATURE = 16'hA5C3;

  logic [15:0] signature_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      signature_q <= SIGNATURE;
    end
  end

  assign enabled = (signature_q == SIGNATURE) && !reset;

endmodule
