// ============================================================================
// rsq_probe_wait_queue.sv : stores waiting on fill-pending ways
// ============================================================================
module rsq_probe_wait_queue
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              p3_valid,
  input  logic              p3_queued,
  input  logic [1:0]        p3_entry,
  input  logic [LINE_W-1:0] p3_line,
  input  logic [MASK_W-1:0] p3_mask,
  input  logic [DATA_W-1:0] p3_data,
  input  logic              p3_wait_way,
  input  logic              p3_wait_behind,
  input  logic [WAY_W-1:0]  p3_way,
  input  logic              p3_way_is_update,
  input  logic [3:0]        p3_line_match,
  input  logic              p3_leave,
  output logic              line_behind,
  input  logic [LINE_W-1:0] p2_line,
  output logic [3:0]        p2_line_match,
  input  logic              update_read,
  input  logic [1:0]        update_op,
  input  logic [SET_W-1:0]  update_set,
  input  logic [WAY_W-1:0]  update_way,
  output logic              issue_valid,
  output logic [1:0]        issue_entry,
  output logic [LINE_W-1:0] issue_line,
  output logic [MASK_W-1:0] issue_mask,
  output logic [DATA_W-1:0] issue_data,
  input  logic              issue_take,
  output logic [2:0]        free_entries,
  output logic [2:0]        waiting_entries,
  output logic              entered
);

  localparam int ENTRIES = 4;

  // ---- entry states --------------------------------------------------------
  // ON_WAY waits for the FILL of its set and way, BEHIND waits for an older
  // store of its line, RELEASED asks for a tag read, IN_PIPE is in P2 or P3
  // after its read and keeps the entry until its new decision.
  typedef enum logic [2:0] {
    FREE,
    ON_WAY,
    BEHIND,
    RELEASED,
    IN_PIPE
  } entry_state_t;

  entry_state_t      state      [ENTRIES];
  logic [WAY_W-1:0]  entry_way  [ENTRIES];
  logic [LINE_W-1:0] entry_line [ENTRIES];
  logic [MASK_W-1:0] entry_mask [ENTRIES];
  logic [DATA_W-1:0] entry_data [ENTRIES];

  // older[e][j]: entry j holds an older store than entry e
  // same_line[e][j]: entries e and j hold stores of one line
  logic [ENTRIES-1:0] older     [ENTRIES];
  logic [ENTRIES-1:0] same_line [ENTRIES];

  // ---- P3 store against the queue ------------------------------------------
  // The line compares of a store are made in P2 and registered with it. Only
  // the P3 store writes a line into the queue, so the compares stay valid
  // while the store is held in P3.
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] ahead_of_p3;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      occupied[e]    = (state[e] != FREE);
      line_match[e]  = occupied[e] && p3_line_match[e];
      ahead_of_p3[e] = p3_queued ? older[p3_entry][e] : 1'b1;
    end
  end

  assign line_behind = p3_valid && |(line_match & ahead_of_p3);

  // ---- target entry of a waiting store -------------------------------------
  logic       enqueue;
  logic       fresh;
  logic [1:0] free_index;
  logic [1:0] target;

  always_comb begin
    free_index = 2'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!occupied[e]) begin
        free_index = 2'(e);
      end
    end
  end

  assign enqueue = p3_valid && (p3_wait_way || p3_wait_behind);
  assign fresh   = enqueue && !p3_queued;
  assign target  = p3_queued ? p3_entry : free_index;
  // Every decision that queues a store is an entry into the wait queue, a
  // released store that waits again included
  assign entered = enqueue;

  // The entry written at the end of this cycle holds the P3 line
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fresh && free_index == 2'(e)) begin
        p2_line_match[e] = (p3_line == p2_line);
      end else begin
        p2_line_match[e] = (entry_line[e] == p2_line);
      end
    end
  end

  always_comb begin
    free_entries    = 3'd0;
    waiting_entries = 3'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries    = free_entries + {2'b00, !occupied[e]};
      waiting_entries = waiting_entries + {2'b00, occupied[e] && (state[e] != IN_PIPE)};
    end
  end

  // ---- next states ---------------------------------------------------------
  // In order: the P3 decision, the FILL's release of stores on its way (the
  // store that enters in the FILL's read cycle included), then the stores
  // behind any released or re-read store of their line. The tag read of a
  // released store and the departure of the P3 store depend on the ready
  // inputs and come last. Neither changes which stores release the ones
  // behind them: a store behind a departing one was released while it was in
  // P2 or P3.
  entry_state_t       after_decision [ENTRIES];
  entry_state_t       after_fill     [ENTRIES];
  entry_state_t       after_release  [ENTRIES];
  entry_state_t       next_state     [ENTRIES];
  logic [ENTRIES-1:0] now_older      [ENTRIES];
  logic [ENTRIES-1:0] now_same_line  [ENTRIES];
  logic [ENTRIES-1:0] taking;
  logic [ENTRIES-1:0] entry_on_fill;
  logic [ENTRIES-1:0] moving;
  logic               fill;
  logic               p3_on_fill;

  // The FILL's set and way are compared with the stored entries and with the
  // P3 store apart, so that the decision only selects between the results.
  assign fill       = update_read && (update_op == TU_FILL);
  assign p3_on_fill = fill && (p3_line[SET_W-1:0] == update_set) && p3_way_is_update;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      taking[e]        = enqueue && (target == 2'(e));
      entry_on_fill[e] = fill && (entry_line[e][SET_W-1:0] == update_set) && (entry_way[e] == update_way);

      after_decision[e] = state[e];
      now_older[e]      = older[e];
      now_same_line[e]  = same_line[e];
      if (taking[e]) begin
        after_decision[e] = p3_wait_way ? ON_WAY : BEHIND;
        if (fresh) begin
          now_older[e]     = occupied;
          now_same_line[e] = line_match;
        end
      end

      after_fill[e] = after_decision[e];
      if (after_decision[e] == ON_WAY && (taking[e] ? p3_on_fill : entry_on_fill[e])) begin
        after_fill[e] = RELEASED;
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      moving[e] = (after_fill[e] == RELEASED) || (after_fill[e] == IN_PIPE);
    end

    for (int e = 0; e < ENTRIES; e++) begin
      after_release[e] = after_fill[e];
      if (after_fill[e] == BEHIND && |(now_older[e] & now_same_line[e] & moving)) begin
        after_release[e] = RELEASED;
      end
      next_state[e] = after_release[e];
      if (issue_take && issue_entry == 2'(e)) begin
        next_state[e] = IN_PIPE;
      end
      if (p3_valid && p3_queued && p3_leave && p3_entry == 2'(e)) begin
        next_state[e] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        state[e] <= FREE;
      end else begin
        state[e] <= next_state[e];
      end
    end
  end

  // ---- order and line relations --------------------------------------------
  // A new entry is the youngest, and its line relations are taken from the
  // same compares that decided it.
  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_way[target] <= p3_way;
    end
    if (fresh) begin
      older[target]     <= occupied;
      same_line[target] <= line_match;
      for (int e = 0; e < ENTRIES; e++) begin
        if (e != int'(target)) begin
          older[e][target]     <= 1'b0;
          same_line[e][target] <= line_match[e];
        end
      end
    end
  end

  // ---- stored stores -------------------------------------------------------
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [LINE_W-1:0] line_q;
    logic [MASK_W-1:0] mask_q;
    logic [DATA_W-1:0] data_q;

    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fresh && (free_index == 2'(e))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= p3_line;
      mask_q <= p3_mask;
      data_q <= p3_data;
    end

    assign entry_line[e] = line_q;
    assign entry_mask[e] = mask_q;
    assign entry_data[e] = data_q;
  end

  // ---- oldest released store -----------------------------------------------
  logic [ENTRIES-1:0] released;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      released[e] = (state[e] == RELEASED);
    end
    issue_entry = 2'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (released[e] && !(|(released & older[e]))) begin
        issue_entry = 2'(e);
      end
    end
  end

  assign issue_valid = |released;
  assign issue_line  = entry_line[issue_entry];
  assign issue_mask  = entry_mask[issue_entry];
  assign issue_data  = entry_data[issue_entry];

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  // ---- checks --------------------------------------------------------------
  room_for_new_store: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    fresh |-> free_entries != 3'd0);

  queued_store_in_pipe: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    p3_valid && p3_queued |-> state[p3_entry] == IN_PIPE);

  take_only_released: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    issue_take |-> issue_valid);

endmodule
