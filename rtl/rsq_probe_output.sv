// ============================================================================
// rsq_probe_output.sv : L2 write-update and memory output registers
// ============================================================================
module rsq_probe_output
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              ack_pending,
  input  logic              ack_alloc,
  input  logic [SET_W-1:0]  ack_set,
  input  logic [WAY_W-1:0]  ack_way,
  input  logic              store_pending,
  input  logic              store_merge,
  input  logic              miss_pending,
  input  logic [WAY_W-1:0]  store_way,
  input  logic [LINE_W-1:0] store_line,
  input  logic [MASK_W-1:0] store_mask,
  input  logic [DATA_W-1:0] store_data,
  output logic              take_ack,
  output logic              take_store,
  output logic              take_miss,
  output logic              l2_busy,
  output logic              mem_busy,
  output logic              holds_alloc_ack,
  output logic              write_accepted,
  output logic              merge_accepted,
  output logic              miss_accepted,
  output logic              l2_wu_valid,
  input  logic              l2_wu_ready,
  output logic [1:0]        l2_wu_op,
  output logic [SET_W-1:0]  l2_wu_set,
  output logic [WAY_W-1:0]  l2_wu_way,
  output logic [MASK_W-1:0] l2_wu_mask,
  output logic [DATA_W-1:0] l2_wu_data,
  output logic              mem_valid,
  input  logic              mem_ready,
  output logic [LINE_W-1:0] mem_line,
  output logic [MASK_W-1:0] mem_mask,
  output logic [DATA_W-1:0] mem_data
);

  // ---- loads ---------------------------------------------------------------
  // An eligible acknowledgement goes before a store from the hit select. Each
  // valid is kept twice, so that the port's register drives its port alone,
  // and the copy (busy) serves the logic inside.
  logic l2_free;
  logic mem_free;

  assign l2_free    = !l2_busy || l2_wu_ready;
  assign mem_free   = !mem_busy || mem_ready;
  assign take_ack   = l2_free && ack_pending;
  assign take_store = l2_free && !ack_pending && store_pending;
  assign take_miss  = mem_free && miss_pending;

  // ---- write-update register -----------------------------------------------
  // op[1] only becomes 1 for a merge, which the hit select of this revision
  // never asks for. The register is kept so that the output keeps its flop
  // and timing arc for the revision that sends merges.
  (* keep *) logic [1:0] op_q;
  (* keep *) logic       l2_valid_port;
  logic                  alloc_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_busy       <= 1'b0;
      l2_valid_port <= 1'b0;
    end else if (take_ack || take_store) begin
      l2_busy       <= 1'b1;
      l2_valid_port <= 1'b1;
    end else if (l2_wu_ready) begin
      l2_busy       <= 1'b0;
      l2_valid_port <= 1'b0;
    end
  end

  assign l2_wu_valid = l2_valid_port;

  always_ff @(posedge clk) begin
    if (take_ack) begin
      op_q      <= WU_ACK;
      alloc_q   <= ack_alloc;
      l2_wu_set <= ack_set;
      l2_wu_way <= ack_way;
    end else if (take_store) begin
      op_q      <= store_merge ? WU_MERGE : WU_WRITE;
      alloc_q   <= 1'b0;
      l2_wu_set <= store_line[SET_W-1:0];
      l2_wu_way <= store_way;
    end
  end

  assign l2_wu_op        = op_q;
  assign holds_alloc_ack = l2_busy && alloc_q;

  // An acknowledgement carries zero mask and data
  logic l2_data_clk;

  rsq_clock_gate u_l2_data_gate (
    .clk         (clk),
    .enable      (take_ack || take_store),
    .test_enable (scan_en),
    .clk_gated   (l2_data_clk)
  );

  always_ff @(posedge l2_data_clk) begin
    l2_wu_mask <= store_mask & {MASK_W{!ack_pending}};
    l2_wu_data <= store_data & {DATA_W{!ack_pending}};
  end

  // ---- memory register -----------------------------------------------------
  (* keep *) logic mem_valid_port;
  logic            mem_data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_busy       <= 1'b0;
      mem_valid_port <= 1'b0;
    end else if (take_miss) begin
      mem_busy       <= 1'b1;
      mem_valid_port <= 1'b1;
    end else if (mem_ready) begin
      mem_busy       <= 1'b0;
      mem_valid_port <= 1'b0;
    end
  end

  assign mem_valid = mem_valid_port;

  rsq_clock_gate u_mem_data_gate (
    .clk         (clk),
    .enable      (take_miss),
    .test_enable (scan_en),
    .clk_gated   (mem_data_clk)
  );

  always_ff @(posedge mem_data_clk) begin
    mem_line <= store_line;
    mem_mask <= store_mask;
    mem_data <= store_data;
  end

  // ---- accepted transfers --------------------------------------------------
  assign write_accepted = l2_busy && l2_wu_ready && (op_q == WU_WRITE);
  assign merge_accepted = l2_busy && l2_wu_ready && (op_q == WU_MERGE);
  assign miss_accepted  = mem_busy && mem_ready;

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  // ---- checks --------------------------------------------------------------
  l2_stable_while_held: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    l2_wu_valid && !l2_wu_ready |=> l2_wu_valid && $stable({l2_wu_op, l2_wu_set, l2_wu_way, l2_wu_mask, l2_wu_data}));

  mem_stable_while_held: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    mem_valid && !mem_ready |=> mem_valid && $stable({mem_line, mem_mask, mem_data}));

  copies_agree: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    (l2_busy == l2_wu_valid) && (mem_busy == mem_valid));

  no_reserved_op: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    l2_wu_valid |-> l2_wu_op != WU_RESERVED);

endmodule
