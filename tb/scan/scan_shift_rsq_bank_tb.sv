// ============================================================================
// scan_shift_rsq_bank_tb.sv : scan shift through one bank netlist
// ============================================================================
module scan_shift_rsq_bank_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic       clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Functional inputs stay open: in shift mode no flip-flop reads them
  rsq_bank u_dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift_check #(.CHAINS(2)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
