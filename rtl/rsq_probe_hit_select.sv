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
  input  logic [WAY_W-1:0] update_way,
  output logic             go_write,
  output logic             go_merge,
  output logic             go_wait_way,
  output logic             go_wait_behind,
  output logic             go_miss,
  output logic [WAY_W-1:0] way,
  output logic             way_is_update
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

  // Lowest matching way, found by a tree of pairs rather than a chain, and
  // for both kinds of match at once so that the hit test selects only the
  // result
  function automatic logic [WAY_W-1:0] lowest_way(logic [WAYS-1:0] ways);
    logic [WAYS-1:0]  found;
    logic [WAY_W-1:0] index [WAYS];
    for (int w = 0; w < WAYS; w++) begin
      found[w] = ways[w];
      index[w] = '0;
    end
    for (int level = 0; level < WAY_W; level++) begin
      for (int g = 0; g < (WAYS >> (level + 1)); g++) begin
        index[g] = found[2*g] ? index[2*g] : (index[2*g+1] | (WAY_W'(found[2*g+1]) << level));
        found[g] = found[2*g] || found[2*g+1];
      end
    end
    return index[0];
  endfunction

  assign way = write_hit ? lowest_way(write_ways) : lowest_way(pending_ways);

  // Whether that way is the update's, for a store that matches some way,
  // without waiting for the way number: the update's way matches and no
  // lower way does
  logic [WAYS-1:0] update_select;
  logic [WAYS-1:0] below_update;

  assign update_select = WAYS'(1) << update_way;
  assign below_update  = update_select - WAYS'(1);
  assign way_is_update = write_hit ? (|(write_ways & update_select) && !(|(write_ways & below_update)))
                                   : (|(pending_ways & update_select) && !(|(pending_ways & below_update)));

endmodule
