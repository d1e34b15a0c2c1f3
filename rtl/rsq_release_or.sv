// ============================================================================
// rsq_release_or.sv : one channel stage of the AND-OR release bus
// ============================================================================
module rsq_release_or (
  input  logic         west_valid,
  input  logic [31:0]  west_line,
  input  logic [63:0]  west_mask,
  input  logic [511:0] west_data,
  input  logic         bank_valid,
  input  logic [31:0]  bank_line,
  input  logic [63:0]  bank_mask,
  input  logic [511:0] bank_data,
  output logic         east_valid,
  output logic [31:0]  east_line,
  output logic [63:0]  east_mask,
  output logic [511:0] east_data
);

  assign east_valid = west_valid | bank_valid;
  assign east_line  = west_line | bank_line;
  assign east_mask  = west_mask | bank_mask;
  assign east_data  = west_data | bank_data;

endmodule
