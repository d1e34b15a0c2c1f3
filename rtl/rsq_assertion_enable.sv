// ============================================================================
// rsq_assertion_enable.sv : arms a module's assertions once reset has acted
// ============================================================================
module rsq_assertion_enable (
  input  logic clk,
  input  logic reset,
  output logic enabled
);

  // Gate-level benches start from random register values, and a reset
  // synchronizer that starts at random can give a reset of one cycle before
  // the real one. Each reset cycle shifts in the complement of the newest
  // bit, so only a reset of at least 16 cycles, the shortest that the
  // specification allows, leaves an alternating pattern whatever the start.
  // Nothing but assertions reads it, so synthesis removes it.
  logic [15:0] pattern_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pattern_q <= {pattern_q[14:0], !pattern_q[0]};
    end
  end

  assign enabled = !reset && (pattern_q == 16'h5555 || pattern_q == 16'hAAAA);

endmodule
