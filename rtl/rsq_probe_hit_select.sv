// ============================================================================
// rsq_probe_hit_select.sv : P3 decision for one store
// ============================================================================
module rsq_probe_hit_select
  import rsq_pkg::*;
(
  input  logic [WAYS-1:0]  tag_equal,
  input  logic [WAYS-1:0]  way_valid,
  input  logic [WAYS-1:0]  way_pending,
  input  logic [WAYS-1:0]  alloc_ack_outstanding,
  input  logic             line_behind,
  output logic             go_write,
  output logic             go_merge,
  output logic             go_wait_way,
  output logic             go_wait_behind,
  output logic             go_miss,
  output logic [WAY_W-1:0] way
);

  // This revision never merges. The outstanding ALLOC acknowledgements are
  // kept at this boundary for the revision that merges on a fill-pending hit.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [WAYS-1:0] merge_blocked;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [WAYS-1:0] write_ways;
  logic [WAYS-1:0] pending_ways;
  logic            write_hit;
  logic            pending_hit;

  assign merge_blocked = alloc_ack_outstanding;
  assign write_ways    = tag_equal & way_valid & ~way_pending;
  assign pending_ways  = tag_equal & way_pending;
  assign write_hit     = |write_ways;
  assign pending_hit   = |pending_ways;

  // An older store of the line in the wait queue goes first, whatever the tags
  assign go_wait_behind = line_behind;
  assign go_write       = !line_behind && write_hit;
  assign go_merge       = 1'b0;
  assign go_wait_way    = !line_behind && !write_hit && pending_hit;
  assign go_miss        = !line_behind && !write_hit && !pending_hit;

  always_comb begin
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (write_hit ? write_ways[w] : pending_ways[w]) begin
        way = WAY_W'(w);
      end
    end
  end

endmodule
