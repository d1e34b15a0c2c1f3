// ============================================================================
// rsq_bank_gated_register.sv : clock-gated data register without reset
// ============================================================================
module rsq_bank_gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic clk_gated;

  rsq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    q <= d;
  end

endmodule
