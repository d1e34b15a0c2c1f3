// ============================================================================
// rsq_tb_present_check.sv : bank presented-line repeat flag monitor
// ============================================================================
module rsq_tb_present_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] present_line,
  input  logic        present_repeat,
  output int          mismatches
);

  logic [31:0] previous_line;
  int          cycles_out_of_reset;

  initial begin
    mismatches          = 0;
    cycles_out_of_reset = 0;
  end

  // Sampled mid-cycle, when the bank's registered outputs are settled. The
  // bank's reset is retimed inside it, so the first cycles after rst_n are
  // left out.
  always @(negedge clk) begin
    if (cycles_out_of_reset >= 4 && present_repeat !== (present_line == previous_line)) begin
      mismatches <= mismatches + 1;
    end
    previous_line       <= present_line;
    cycles_out_of_reset <= (rst_n === 1'b1) ? cycles_out_of_reset + 1 : 0;
  end

endmodule
