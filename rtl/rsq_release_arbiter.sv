// ============================================================================
// rsq_release_arbiter.sv : bank release grant with same-line hold
// ============================================================================
module rsq_release_arbiter (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold_enable,
  input  logic [3:0]       present_valid,
  input  logic [3:0][31:0] present_line,
  input  logic [3:0][31:0] present_next_line,
  input  logic [3:0]       present_repeat,
  input  logic             release_credit,
  output logic [3:0]       grant,
  output logic             last_grant_valid
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [2:0]  credit_count;
  logic [3:0]  last_grant;
  logic [1:0]  round_robin_next;
  logic        retain_valid;
  logic [1:0]  retain_bank;

  logic        credit_available;

  assign credit_available = credit_count != 3'd0;

  // --------------------------------------------------------------------------
  // Priority order, from flops only
  // --------------------------------------------------------------------------
  // ahead[j][i] is set when bank j comes before bank i in this cycle's order,
  // which starts at the retained bank if there is one, else at the round-robin
  // position.
  logic [1:0]      order_start;
  logic [3:0][3:0] ahead;

  assign order_start = retain_valid ? retain_bank : round_robin_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        ahead[j][i] = (2'(j) - order_start) < (2'(i) - order_start);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Same-line hold
  // --------------------------------------------------------------------------
  // The line granted last cycle was the granted bank's presented line then.
  // A bank that was not granted presents now the next line it showed then,
  // so that pair is compared a cycle ahead, from registers, and only the
  // one-hot last grant selects a result in the loop. A bank that was granted
  // flags its own repeat.
  logic [3:0][3:0] line_match;
  logic [3:0]      held;
  logic [3:0]      eligible;

  for (genvar bank = 0; bank < 4; bank++) begin : g_match
    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other == bank) begin : g_own
        assign line_match[bank][other] = present_repeat[bank];
      end else begin : g_pair
        logic same_line_q;

        always_ff @(posedge clk) begin
          same_line_q <= present_next_line[bank] == present_line[other];
        end

        assign line_match[bank][other] = same_line_q;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_hold
    assign held[bank]     = hold_enable && |(last_grant & line_match[bank]);
    assign eligible[bank] = present_valid[bank] && !held[bank];
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  logic [3:0] first_present;

  for (genvar bank = 0; bank < 4; bank++) begin : g_grant
    assign grant[bank]         = credit_available && eligible[bank] && !(|(eligible & ahead_column(ahead, 2'(bank))));
    assign first_present[bank] = present_valid[bank] && !(|(present_valid & ahead_column(ahead, 2'(bank))));
  end

  function automatic logic [3:0] ahead_column(input logic [3:0][3:0] table_in, input logic [1:0] column);
    logic [3:0] result;
    for (int row = 0; row < 4; row++) begin
      result[row] = table_in[row][column];
    end
    return result;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] result;
    result = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      result = result | (2'(bank) & {2{one_hot[bank]}});
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  // A bank that was first in order but held keeps first place for one cycle,
  // which bounds its wait when other banks keep sending its line.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count     <= 3'd0;
      last_grant       <= 4'd0;
      round_robin_next <= 2'd0;
      retain_valid     <= 1'b0;
      retain_bank      <= 2'd0;
    end else begin
      credit_count     <= credit_count + 3'(release_credit) - 3'(|grant);
      last_grant       <= grant;
      if (|grant) begin
        round_robin_next <= encode(grant) + 2'd1;
      end
      if (credit_available) begin
        retain_valid <= |(first_present & held);
        retain_bank  <= encode(first_present);
      end
    end
  end

  assign last_grant_valid = |last_grant;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A bank that presents while the probe has credits is granted within
  // eight such cycles
  logic [3:0] waiting;

  assign waiting = present_valid & ~grant & {4{credit_available}};

  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  a_one_grant : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    $onehot0(grant));

  a_grant_needs_credit : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    |grant |-> credit_available);

  // The hold equals a compare with the line granted in the cycle before
  logic [31:0] granted_line;

  always_comb begin
    granted_line = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      granted_line = granted_line | (present_line[bank] & {32{grant[bank]}});
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_hold_check
    a_hold_exact : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
      present_valid[bank] && $past(assertions_enabled === 1'b1)
        |-> held[bank] == (hold_enable && last_grant_valid && (present_line[bank] == $past(granted_line))));
  end

  a_credit_range : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    credit_count <= 3'd4);

  for (genvar bank = 0; bank < 4; bank++) begin : g_wait_bound
    a_wait_bound : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
      !(waiting[bank]
        && $past(waiting[bank], 1)
        && $past(waiting[bank], 2)
        && $past(waiting[bank], 3)
        && $past(waiting[bank], 4)
        && $past(waiting[bank], 5)
        && $past(waiting[bank], 6)
        && $past(waiting[bank], 7)));
  end

endmodule
