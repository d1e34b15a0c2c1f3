// ============================================================================
// scan_shift_rsq_top_tb.sv : scan shift through the top netlist
// ============================================================================
module scan_shift_rsq_top_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic        scan_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Shift mode: scan_clk drives both clock roots. Functional inputs stay
  // open, since in shift mode no flip-flop reads them.
  rsq_top u_dut (
    .clk        (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b0),
    .rst_axi_n  (1'b0),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.CHAINS(16)) u_check (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
