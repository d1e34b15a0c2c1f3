// ============================================================================
// rsq_ingress.sv : link ingress register and bank steering
// ============================================================================
module rsq_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         lnk_valid,
  input  logic [5:0]   lnk_source,
  input  logic [7:0]   lnk_seq,
  input  logic [31:0]  lnk_line,
  input  logic [63:0]  lnk_mask,
  input  logic [511:0] lnk_data,
  output logic         lnk_ready,
  output logic [3:0]   in_valid,
  output logic [3:0]   in_source,
  output logic [7:0]   in_seq,
  output logic [31:0]  in_line,
  output logic [63:0]  in_mask,
  output logic [511:0] in_data
);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      lnk_ready <= 1'b0;
    end else begin
      lnk_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Steered valid, one per bank
  // --------------------------------------------------------------------------
  logic       accept;
  logic [3:0] bank_select;

  assign accept = lnk_valid && lnk_ready;

  always_comb begin
    bank_select = 4'b0000;
    bank_select[lnk_source[5:4]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= bank_select & {4{accept}};
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------
  // Loaded every cycle, qualified by in_valid at the banks
  always_ff @(posedge clk) begin
    in_source <= lnk_source[3:0];
    in_seq    <= lnk_seq;
    in_line   <= lnk_line;
    in_mask   <= lnk_mask;
    in_data   <= lnk_data;
  end

endmodule
