// ============================================================================
// rsq_bank_window.sv : reorder window state, release reads and credits
// ============================================================================
module rsq_bank_window
  import rsq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             store_valid,
  input  logic [$clog2(LOCAL_SOURCES)-1:0] store_source,
  input  logic [SEQ_W-1:0]                 store_seq,
  output logic                             store_write,

  output logic                             read_enable,
  output logic [6:0]                       read_address,
  output logic                             read_valid,
  input  logic [SEQ_W-1:0]                 read_seq,
  input  logic                             accept,

  output logic                             credit_valid,
  output logic [$clog2(LOCAL_SOURCES)-1:0] credit_source,
  output logic                             event_seq_error
);

  localparam int SOURCE_W = $clog2(LOCAL_SOURCES);
  localparam int SLOT_W   = $clog2(WINDOW);
  localparam int COUNT_W  = $clog2(WINDOW + 1);

  // ---- state --------------------------------------------------------------
  // Bit k of window_full marks the store with sequence number head + k, so a
  // commit shifts the vector down by one.
  logic [SEQ_W-1:0]         head        [LOCAL_SOURCES];
  logic [WINDOW-1:0]        window_full [LOCAL_SOURCES];
  logic [COUNT_W-1:0]       error_count [LOCAL_SOURCES];

  // The same marks by slot (seq[2:0]), for the memory write enable
  logic [WINDOW-1:0]        slot_full   [LOCAL_SOURCES];

  // flight_q marks the source whose read data arrives this cycle and
  // commit_q the source whose store was accepted last cycle; both are kept
  // per source so the read select starts from plain registers.
  logic                     read_valid_q;
  logic [SOURCE_W-1:0]      read_source_q;
  logic [LOCAL_SOURCES-1:0] flight_q;
  logic [LOCAL_SOURCES-1:0] commit_q;
  logic [LOCAL_SOURCES-1:0] priority_mask_q;

  // ---- store check --------------------------------------------------------
  // Every source compares the store's sequence number with its own head. The
  // distance is below eight when the upper five bits match, allowing for the
  // borrow out of the lower three, which avoids a full subtraction.
  logic [LOCAL_SOURCES-1:0] store_hot;
  logic [LOCAL_SOURCES-1:0] store_fits;
  logic [WINDOW-1:0]        store_set   [LOCAL_SOURCES];
  logic                     store_error;

  always_comb begin
    for (int s = 0; s < LOCAL_SOURCES; s++) begin
      logic [SLOT_W-1:0]       distance;
      logic [SEQ_W-SLOT_W-1:0] head_upper;
      logic                    borrow;
      logic                    in_window;

      distance      = store_seq[SLOT_W-1:0] - head[s][SLOT_W-1:0];
      borrow        = store_seq[SLOT_W-1:0] < head[s][SLOT_W-1:0];
      head_upper    = head[s][SEQ_W-1:SLOT_W];
      in_window     = borrow ? (store_seq[SEQ_W-1:SLOT_W] == head_upper + 1'b1)
                             : (store_seq[SEQ_W-1:SLOT_W] == head_upper);
      store_hot[s]  = store_valid & (store_source == SOURCE_W'(s));
      store_fits[s] = in_window & ~slot_full[s][store_seq[SLOT_W-1:0]];
      store_set[s]  = '0;
      store_set[s][distance] = store_hot[s] & store_fits[s];
    end
  end

  // A store may be written to a free slot even when it is out of the window,
  // since its slot is never marked; the enable only guards full slots.
  logic [WINDOW-1:0] store_slots;

  assign store_slots = slot_full[store_source];
  assign store_write = store_valid & ~store_slots[store_seq[SLOT_W-1:0]];
  assign store_error = |(store_hot & ~store_fits);

  // ---- read request per source --------------------------------------------
  // The slot being committed and the slot in flight are both still marked
  // full, so a source asks for the store at head + offset.
  logic [1:0]               offset      [LOCAL_SOURCES];
  logic [LOCAL_SOURCES-1:0] request;
  logic [SLOT_W-1:0]        slot        [LOCAL_SOURCES];

  always_comb begin
    for (int s = 0; s < LOCAL_SOURCES; s++) begin
      offset[s]  = {commit_q[s] & flight_q[s], commit_q[s] ^ flight_q[s]};
      request[s] = window_full[s][SLOT_W'(offset[s])];
      slot[s]    = head[s][SLOT_W-1:0] + SLOT_W'(offset[s]);
    end
  end

  // ---- round robin select -------------------------------------------------
  // A tree of two-way picks, lowest source first, carries each source's slot
  // along, so the read address leaves the last pick without a separate select.
  localparam int PICK_W = 1 + SOURCE_W + SLOT_W;

  function automatic logic [PICK_W-1:0] first_request(logic [LOCAL_SOURCES-1:0] bits,
                                                      logic [SLOT_W-1:0]        slots [LOCAL_SOURCES]);
    logic [PICK_W-1:0] node [1:2*LOCAL_SOURCES-1];
    for (int i = 0; i < LOCAL_SOURCES; i++) begin
      node[LOCAL_SOURCES + i] = {bits[i], SOURCE_W'(i), slots[i]};
    end
    for (int i = LOCAL_SOURCES - 1; i >= 1; i--) begin
      node[i] = node[2*i][PICK_W-1] ? node[2*i] : node[2*i + 1];
    end
    return node[1];
  endfunction

  // below(x)[i] is set when any bit of x under i is set
  function automatic logic [LOCAL_SOURCES-1:0] below(logic [LOCAL_SOURCES-1:0] bits);
    logic [LOCAL_SOURCES-1:0] result;
    result = bits << 1;
    for (int step = 1; step < LOCAL_SOURCES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  logic [PICK_W-1:0]        pick_high;
  logic [PICK_W-1:0]        pick_any;
  logic                     issue;
  logic [SOURCE_W-1:0]      select_source;
  logic [SLOT_W-1:0]        select_slot;
  logic [LOCAL_SOURCES-1:0] select_hot;

  assign pick_high = first_request(request & priority_mask_q, slot);
  assign pick_any  = first_request(request, slot);
  assign issue     = pick_any[PICK_W-1];

  assign {select_source, select_slot} = pick_high[PICK_W-1] ? pick_high[PICK_W-2:0] : pick_any[PICK_W-2:0];

  always_comb begin
    for (int s = 0; s < LOCAL_SOURCES; s++) begin
      select_hot[s] = select_source == SOURCE_W'(s);
    end
  end

  assign read_enable  = issue;
  assign read_address = {select_source, select_slot};
  assign read_valid   = read_valid_q;

  // ---- error credits ------------------------------------------------------
  // An error is counted one cycle after its check. Its credit goes out only
  // in a cycle with no read data to judge, so the choice never waits for the
  // grant.
  logic [LOCAL_SOURCES-1:0] error_waiting;
  logic [LOCAL_SOURCES-1:0] error_hot;
  logic [SOURCE_W-1:0]      error_source;
  logic                     error_send;
  logic [LOCAL_SOURCES-1:0] error_add;
  logic [LOCAL_SOURCES-1:0] error_take;
  logic [LOCAL_SOURCES-1:0] error_found_q;

  always_comb begin
    for (int s = 0; s < LOCAL_SOURCES; s++) begin
      error_waiting[s] = error_count[s] != '0;
    end
  end

  assign error_hot  = error_waiting & ~below(error_waiting);
  assign error_send = ~read_valid_q & (|error_waiting);

  always_comb begin
    error_source = '0;
    for (int s = 0; s < LOCAL_SOURCES; s++) begin
      error_take[s] = error_send & error_hot[s];
      error_add[s]  = error_found_q[s] & ((error_count[s] != COUNT_W'(WINDOW)) | error_take[s]);
      if (error_hot[s]) begin
        error_source = error_source | SOURCE_W'(s);
      end
    end
  end

  // ---- registers ----------------------------------------------------------
  // A refused read also drops the read issued behind it, which assumed that
  // the refused one would commit.
  logic refused;

  assign refused = read_valid_q & ~accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q    <= 1'b0;
      error_found_q   <= '0;
      flight_q        <= '0;
      commit_q        <= '0;
      priority_mask_q <= '0;
      credit_valid    <= 1'b0;
      credit_source   <= '0;
      event_seq_error <= 1'b0;
    end else begin
      read_valid_q    <= issue & ~refused;
      error_found_q   <= store_hot & ~store_fits;
      flight_q        <= select_hot & {LOCAL_SOURCES{issue & ~refused}};
      commit_q        <= flight_q & {LOCAL_SOURCES{accept}};
      if (issue) begin
        priority_mask_q <= below(select_hot);
      end
      credit_valid    <= (read_valid_q & accept) | error_send;
      credit_source   <= read_valid_q ? read_source_q : error_source;
      event_seq_error <= store_error;
    end
  end

  always_ff @(posedge clk) begin
    read_source_q <= select_source;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LOCAL_SOURCES; s++) begin
      if (!reset_n) begin
        head[s]        <= '0;
        window_full[s] <= '0;
        slot_full[s]   <= '0;
        error_count[s] <= '0;
      end else begin
        if (commit_q[s]) begin
          head[s] <= head[s] + SEQ_W'(1);
        end
        window_full[s] <= (window_full[s] | store_set[s]) >> commit_q[s];
        for (int k = 0; k < WINDOW; k++) begin
          if (store_hot[s] & store_fits[s] & (store_seq[SLOT_W-1:0] == SLOT_W'(k))) begin
            slot_full[s][k] <= 1'b1;
          end else if (commit_q[s] & (head[s][SLOT_W-1:0] == SLOT_W'(k))) begin
            slot_full[s][k] <= 1'b0;
          end
        end
        if (error_add[s] & ~error_take[s]) begin
          error_count[s] <= error_count[s] + COUNT_W'(1);
        end else if (error_take[s] & ~error_add[s]) begin
          error_count[s] <= error_count[s] - COUNT_W'(1);
        end
      end
    end
  end

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (!reset_n),
    .enabled (assertions_enabled)
  );

  // ---- checks -------------------------------------------------------------
  committed_in_order : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    read_valid_q & accept |-> read_seq == head[read_source_q] + SEQ_W'(commit_q[read_source_q]));

  accept_needs_read : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    accept |-> read_valid_q);

  flight_matches_read : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    read_valid_q == (flight_q != '0));

  credit_from_free : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    credit_valid |-> $past(read_valid_q & accept) | $past(error_send));

  for (genvar s = 0; s < LOCAL_SOURCES; s++) begin : g_check
    commit_of_head : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
      commit_q[s] |-> window_full[s][0]);

    error_count_bound : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
      error_count[s] <= COUNT_W'(WINDOW));

    for (genvar k = 0; k < WINDOW; k++) begin : g_slot
      slot_marks_agree : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
        slot_full[s][k] == window_full[s][SLOT_W'(k) - head[s][SLOT_W-1:0]]);
    end
  end

endmodule
