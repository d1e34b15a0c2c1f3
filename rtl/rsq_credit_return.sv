// ============================================================================
// rsq_credit_return.sv : link credit lanes, one per bank
// ============================================================================
module rsq_credit_return (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  bank_credit_valid,
  input  logic [15:0] bank_credit_source,
  output logic [3:0]  lnk_credit_valid,
  output logic [23:0] lnk_credit_source
);

  // Lane N carries bank N, so the bank number forms the top of the source id
  for (genvar bank = 0; bank < 4; bank++) begin : g_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        lnk_credit_valid[bank]         <= 1'b0;
        lnk_credit_source[6*bank +: 6] <= 6'd0;
      end else begin
        lnk_credit_valid[bank]         <= bank_credit_valid[bank];
        lnk_credit_source[6*bank +: 6] <= {2'(bank), bank_credit_source[4*bank +: 4]};
      end
    end
  end

endmodule
