// ============================================================================
// rsq_probe_forward.sv : apply a tag update to a store's way states
// ============================================================================
module rsq_probe_forward
  import rsq_pkg::*;
(
  input  logic              update_active,
  input  logic [1:0]        update_op,
  input  logic [SET_W-1:0]  update_set,
  input  logic [WAY_W-1:0]  update_way,
  input  logic [TAG_W-1:0]  update_tag,
  input  logic [LINE_W-1:0] line,
  input  logic [WAYS-1:0]   tag_equal_in,
  input  logic [WAYS-1:0]   valid_in,
  input  logic [WAYS-1:0]   pending_in,
  output logic [WAYS-1:0]   tag_equal_out,
  output logic [WAYS-1:0]   valid_out,
  output logic [WAYS-1:0]   pending_out
);

  // The new state comes from the update's own fields, and its tag is compared
  // again with the store's tag. A FILL keeps the valid bit that the store saw,
  // which is the bit that the update's own write keeps.
  logic            applies;
  logic            new_tag_equal;
  logic            new_valid;
  logic            new_pending;
  logic [WAYS-1:0] way_select;

  assign applies       = update_active && (update_set == line[SET_W-1:0]) && (update_op != TU_RESERVED);
  assign new_tag_equal = (update_tag == line[LINE_W-1:SET_W]);
  assign new_pending   = (update_op != TU_FILL);
  assign way_select    = WAYS'(applies) << update_way;

  always_comb begin
    case (update_op)
      TU_ALLOC: new_valid = 1'b1;
      TU_FILL:  new_valid = |(valid_in & way_select);
      default:  new_valid = 1'b0;
    endcase
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_equal_out[w] = way_select[w] ? new_tag_equal : tag_equal_in[w];
      valid_out[w]     = way_select[w] ? new_valid : valid_in[w];
      pending_out[w]   = way_select[w] ? new_pending : pending_in[w];
    end
  end

endmodule
