// ============================================================================
// rsq_probe.sv : L2 tag probe partition
// ============================================================================
module rsq_probe
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]        scan_out,
  input  logic [31:0]       cfg_ecc_inject,
  input  logic              cfg_ecc_inject_valid,
  output logic              ecc_inject_done,
  input  logic              release_valid,
  input  logic [LINE_W-1:0] release_line,
  input  logic [MASK_W-1:0] release_mask,
  input  logic [DATA_W-1:0] release_data,
  output logic              release_credit,
  output logic              init_done,
  output logic              l2_wu_valid,
  input  logic              l2_wu_ready,
  output logic [1:0]        l2_wu_op,
  output logic [SET_W-1:0]  l2_wu_set,
  output logic [WAY_W-1:0]  l2_wu_way,
  output logic [MASK_W-1:0] l2_wu_mask,
  output logic [DATA_W-1:0] l2_wu_data,
  input  logic              l2_tu_valid,
  output logic              l2_tu_ready,
  input  logic [1:0]        l2_tu_op,
  input  logic [SET_W-1:0]  l2_tu_set,
  input  logic [WAY_W-1:0]  l2_tu_way,
  input  logic [TAG_W-1:0]  l2_tu_tag,
  output logic              mem_valid,
  input  logic              mem_ready,
  output logic [LINE_W-1:0] mem_line,
  output logic [MASK_W-1:0] mem_mask,
  output logic [DATA_W-1:0] mem_data,
  output logic              event_l2_write,
  output logic              event_l2_merge,
  output logic              event_mem_write,
  output logic              event_wait,
  output logic              event_ecc_corrected,
  output logic              event_ecc_uncorrectable,
  output logic              event_protocol_error,
  output logic              event_tag_update
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset, tag store and tag updates
  // ==========================================================================
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  logic                       cleared;
  logic                       macros_busy;
  logic [WAYS*TAG_WORD_W-1:0] read_data;
  logic                       probe_read;
  logic [LINE_W-1:0]          p1_line;
  logic                       update_read;
  logic                       update_write;
  logic [SET_W-1:0]           update_set;
  logic [1:0]                 update_macro;
  logic                       pipe_read;
  logic                       pipe_write;
  logic [1:0]                 pipe_op;
  logic [SET_W-1:0]           pipe_set;
  logic [WAY_W-1:0]           pipe_way;
  logic [TAG_W-1:0]           pipe_tag;
  logic                       pipe_busy;
  logic [127:0]               write_row;
  logic                       update_accepted;
  logic                       update_protocol_error;
  logic                       update_ecc_corrected;
  logic                       update_ecc_uncorrectable;

  rsq_probe_tag_store u_tag_store (
    .clk          (clk),
    .reset        (reset),
    .init_done    (init_done),
    .cleared      (cleared),
    .busy         (macros_busy),
    .update_read  (update_read),
    .update_write (update_write),
    .update_set   (update_set),
    .update_macro (update_macro),
    .update_row   (write_row),
    .probe_read   (probe_read),
    .probe_set    (p1_line[SET_W-1:0]),
    .read_data    (read_data)
  );

  rsq_probe_update u_update (
    .clk                  (clk),
    .reset                (reset),
    .init_done            (cleared),
    .cfg_ecc_inject       (cfg_ecc_inject),
    .cfg_ecc_inject_valid (cfg_ecc_inject_valid),
    .ecc_inject_done      (ecc_inject_done),
    .l2_tu_valid          (l2_tu_valid),
    .l2_tu_ready          (l2_tu_ready),
    .l2_tu_op             (l2_tu_op),
    .l2_tu_set            (l2_tu_set),
    .l2_tu_way            (l2_tu_way),
    .l2_tu_tag            (l2_tu_tag),
    .update_read          (update_read),
    .update_write         (update_write),
    .update_set           (update_set),
    .update_macro         (update_macro),
    .pipe_read            (pipe_read),
    .pipe_write           (pipe_write),
    .pipe_op              (pipe_op),
    .pipe_set             (pipe_set),
    .pipe_way             (pipe_way),
    .pipe_tag             (pipe_tag),
    .read_row             (read_data[128*update_macro +: 128]),
    .write_row            (write_row),
    .accepted             (update_accepted),
    .protocol_error       (update_protocol_error),
    .ecc_corrected        (update_ecc_corrected),
    .ecc_uncorrectable    (update_ecc_uncorrectable)
  );

  // Busy macros as the pipeline's copy of the update stage sees them, in the
  // same cycles as the tag store's own busy
  assign pipe_busy = !cleared || pipe_read || pipe_write;

  // ==========================================================================
  // P0 input buffer and wait queue
  // ==========================================================================
  logic              pop;
  logic              head_valid;
  logic [LINE_W-1:0] head_line;
  logic [MASK_W-1:0] head_mask;
  logic [DATA_W-1:0] head_data;
  logic [2:0]        buffer_stored;

  rsq_probe_input_buffer u_input_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .init_done      (cleared),
    .release_valid  (release_valid),
    .release_line   (release_line),
    .release_mask   (release_mask),
    .release_data   (release_data),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_mask      (head_mask),
    .head_data      (head_data),
    .stored         (buffer_stored),
    .release_credit (release_credit)
  );

  logic              r2_valid;
  logic              r2_fresh;
  logic              r2_queued;
  logic [1:0]        r2_entry;
  logic [LINE_W-1:0] r2_line;
  logic [MASK_W-1:0] r2_mask;
  logic [DATA_W-1:0] r2_data;
  logic              r3_valid;
  logic              r3_queued;
  logic [1:0]        r3_entry;
  logic [LINE_W-1:0] r3_line;
  logic [MASK_W-1:0] r3_mask;
  logic [DATA_W-1:0] r3_data;
  logic              go_write;
  logic              go_merge;
  logic              go_wait_way;
  logic              go_wait_behind;
  logic              go_miss;
  logic [WAY_W-1:0]  decided_way;
  logic              decided_update_way;
  logic              take_store;
  logic              take_miss;
  logic              l2_busy;
  logic              mem_busy;
  logic              line_behind;
  logic [3:0]        r3_line_match;
  logic [3:0]        p2_line_match;
  logic              queue_issue_valid;
  logic [1:0]        queue_issue_entry;
  logic [LINE_W-1:0] queue_issue_line;
  logic [MASK_W-1:0] queue_issue_mask;
  logic [DATA_W-1:0] queue_issue_data;
  logic              queue_take;
  logic [2:0]        queue_free;
  logic [2:0]        queue_waiting;
  logic              queue_entered;

  rsq_probe_wait_queue u_wait_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .p3_valid         (r3_valid),
    .p3_queued        (r3_queued),
    .p3_entry         (r3_entry),
    .p3_line          (r3_line),
    .p3_mask          (r3_mask),
    .p3_data          (r3_data),
    .p3_wait_way      (go_wait_way),
    .p3_wait_behind   (go_wait_behind),
    .p3_way           (decided_way),
    .p3_way_is_update (decided_update_way),
    .p3_line_match    (r3_line_match),
    .p3_leave         (take_store || take_miss),
    .line_behind      (line_behind),
    .p2_line          (r2_line),
    .p2_line_match    (p2_line_match),
    .update_read      (pipe_read),
    .update_op        (pipe_op),
    .update_set       (pipe_set),
    .update_way       (pipe_way),
    .issue_valid      (queue_issue_valid),
    .issue_entry      (queue_issue_entry),
    .issue_line       (queue_issue_line),
    .issue_mask       (queue_issue_mask),
    .issue_data       (queue_issue_data),
    .issue_take       (queue_take),
    .free_entries     (queue_free),
    .waiting_entries  (queue_waiting),
    .entered          (queue_entered)
  );

  // ==========================================================================
  // P1 tag read
  // ==========================================================================
  // Released stores go ahead of the buffer. A buffered store issues only while
  // the wait queue has more free entries than stores in P2 and P3, so that a
  // store in P3 never lacks an entry. The read goes out whenever the macros
  // are free, and the store moves into P2 only if P2 is free or moving, so a
  // held store reads its set again in every cycle until it moves.
  logic       p2_moves;
  logic       p3_free;
  logic       p3_moves;
  logic [1:0] stages;
  logic       buffer_issue;
  logic       p1_valid;
  logic       p1_advance;

  assign stages       = {1'b0, r2_valid} + {1'b0, r3_valid};
  assign buffer_issue = head_valid && (queue_free > {1'b0, stages});
  assign p1_valid     = queue_issue_valid || buffer_issue;
  assign p1_line      = queue_issue_valid ? queue_issue_line : head_line;
  assign probe_read   = p1_valid && !pipe_busy;
  assign p1_advance   = probe_read && (!r2_valid || p3_free);
  assign pop          = p1_advance && !queue_issue_valid;
  assign queue_take   = p1_advance && queue_issue_valid;

  // ==========================================================================
  // P2 check and compare
  // ==========================================================================
  logic p2_data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
      r2_fresh <= 1'b0;
    end else begin
      r2_valid <= p1_advance || (r2_valid && !p2_moves);
      r2_fresh <= p1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_advance) begin
      r2_queued <= queue_issue_valid;
      r2_entry  <= queue_issue_entry;
    end
  end

  rsq_clock_gate u_p2_data_gate (
    .clk         (clk),
    .enable      (p1_advance),
    .test_enable (scan_en),
    .clk_gated   (p2_data_clk)
  );

  always_ff @(posedge p2_data_clk) begin
    r2_line <= p1_line;
    r2_mask <= queue_issue_valid ? queue_issue_mask : head_mask;
    r2_data <= queue_issue_valid ? queue_issue_data : head_data;
  end

  // Way states of the set: from the macros in the cycle after the store's own
  // read, from its slot after that
  logic [WAYS-1:0] read_tag_equal;
  logic [WAYS-1:0] read_valid;
  logic [WAYS-1:0] read_pending;
  logic            read_single_error;
  logic            read_double_error;
  logic [WAYS-1:0] p2_tag_equal;
  logic [WAYS-1:0] p2_valid;
  logic [WAYS-1:0] p2_pending;

  // The compares take the tag of the store whose read went out, registered
  // beside the macros, so that no wire from the data pipeline lies on the
  // path from the macros. It is the P2 store's own tag in the cycle after its
  // read, the only cycle in which the compares are used.
  logic [TAG_W-1:0] lookup_tag;

  always_ff @(posedge clk) begin
    if (probe_read) begin
      lookup_tag <= p1_line[LINE_W-1:SET_W];
    end
  end

  rsq_probe_lookup u_lookup (
    .set_words    (read_data),
    .tag          (lookup_tag),
    .tag_equal    (read_tag_equal),
    .way_valid    (read_valid),
    .way_pending  (read_pending),
    .single_error (read_single_error),
    .double_error (read_double_error)
  );

  // ---- way state slots -----------------------------------------------------
  // The P2 and P3 stores keep their way states in two slots, and p3_slot names
  // the one that holds P3. A store that moves on keeps its slot and only the
  // name changes, so the hold, which waits for the ready inputs, reaches one
  // flip-flop here instead of every state bit.
  logic            p3_slot;
  logic [WAYS-1:0] slot_tag_equal  [2];
  logic [WAYS-1:0] slot_valid      [2];
  logic [WAYS-1:0] slot_pending    [2];
  logic [3:0]      slot_line_match [2];
  logic [WAYS-1:0] held_tag_equal;
  logic [WAYS-1:0] held_valid;
  logic [WAYS-1:0] held_pending;
  logic [WAYS-1:0] r3_tag_equal;
  logic [WAYS-1:0] r3_valid_ways;
  logic [WAYS-1:0] r3_pending_ways;
  logic [WAYS-1:0] p3_tag_equal;
  logic [WAYS-1:0] p3_valid_ways;
  logic [WAYS-1:0] p3_pending_ways;

  assign held_tag_equal  = slot_tag_equal[!p3_slot];
  assign held_valid      = slot_valid[!p3_slot];
  assign held_pending    = slot_pending[!p3_slot];
  assign r3_tag_equal    = slot_tag_equal[p3_slot];
  assign r3_valid_ways   = slot_valid[p3_slot];
  assign r3_pending_ways = slot_pending[p3_slot];
  assign r3_line_match   = slot_line_match[p3_slot];

  rsq_probe_forward u_p2_forward (
    .update_active (pipe_read),
    .update_op     (pipe_op),
    .update_set    (pipe_set),
    .update_way    (pipe_way),
    .update_tag    (pipe_tag),
    .line          (r2_line),
    .tag_equal_in  (r2_fresh ? read_tag_equal : held_tag_equal),
    .valid_in      (r2_fresh ? read_valid : held_valid),
    .pending_in    (r2_fresh ? read_pending : held_pending),
    .tag_equal_out (p2_tag_equal),
    .valid_out     (p2_valid),
    .pending_out   (p2_pending)
  );

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (p3_slot == 1'(slot)) begin
        slot_tag_equal[slot] <= p3_tag_equal;
        slot_valid[slot]     <= p3_valid_ways;
        slot_pending[slot]   <= p3_pending_ways;
      end else begin
        slot_tag_equal[slot]  <= p2_tag_equal;
        slot_valid[slot]      <= p2_valid;
        slot_pending[slot]    <= p2_pending;
        slot_line_match[slot] <= p2_line_match;
      end
    end
  end

  assign p3_free  = !r3_valid || p3_moves;
  assign p2_moves = r2_valid && p3_free;

  // ==========================================================================
  // P3 decision
  // ==========================================================================
  logic p3_data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
      p3_slot  <= 1'b0;
    end else begin
      r3_valid <= p2_moves || (r3_valid && !p3_moves);
      p3_slot  <= p3_slot ^ p2_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_free) begin
      r3_queued <= r2_queued;
      r3_entry  <= r2_entry;
    end
  end

  rsq_clock_gate u_p3_data_gate (
    .clk         (clk),
    .enable      (p2_moves),
    .test_enable (scan_en),
    .clk_gated   (p3_data_clk)
  );

  always_ff @(posedge p3_data_clk) begin
    r3_line <= r2_line;
    r3_mask <= r2_mask;
    r3_data <= r2_data;
  end

  // A store held in P3 takes every update of its set
  rsq_probe_forward u_p3_forward (
    .update_active (pipe_read),
    .update_op     (pipe_op),
    .update_set    (pipe_set),
    .update_way    (pipe_way),
    .update_tag    (pipe_tag),
    .line          (r3_line),
    .tag_equal_in  (r3_tag_equal),
    .valid_in      (r3_valid_ways),
    .pending_in    (r3_pending_ways),
    .tag_equal_out (p3_tag_equal),
    .valid_out     (p3_valid_ways),
    .pending_out   (p3_pending_ways)
  );

  // ALLOC acknowledgements not yet accepted by the L2, by way of the P3 set
  logic               ack_head_eligible;
  logic               ack_head_alloc;
  logic [SET_W-1:0]   ack_head_set;
  logic [WAY_W-1:0]   ack_head_way;
  logic [3:0]         ack_alloc_valid;
  logic [4*SET_W-1:0] ack_alloc_set;
  logic [4*WAY_W-1:0] ack_alloc_way;
  logic               output_alloc_ack;
  logic [WAYS-1:0]    alloc_ack_outstanding;

  always_comb begin
    alloc_ack_outstanding = '0;
    if ((pipe_read || pipe_write) && pipe_op == TU_ALLOC && pipe_set == r3_line[SET_W-1:0]) begin
      alloc_ack_outstanding[pipe_way] = 1'b1;
    end
    for (int e = 0; e < 4; e++) begin
      if (ack_alloc_valid[e] && ack_alloc_set[SET_W*e +: SET_W] == r3_line[SET_W-1:0]) begin
        alloc_ack_outstanding[ack_alloc_way[WAY_W*e +: WAY_W]] = 1'b1;
      end
    end
    if (output_alloc_ack && l2_wu_set == r3_line[SET_W-1:0]) begin
      alloc_ack_outstanding[l2_wu_way] = 1'b1;
    end
  end

  rsq_probe_hit_select u_hit_select (
    .tag_equal             (r3_tag_equal),
    .way_valid             (r3_valid_ways),
    .way_pending           (r3_pending_ways),
    .alloc_ack_outstanding (alloc_ack_outstanding),
    .line_behind           (line_behind),
    .update_way            (pipe_way),
    .go_write              (go_write),
    .go_merge              (go_merge),
    .go_wait_way           (go_wait_way),
    .go_wait_behind        (go_wait_behind),
    .go_miss               (go_miss),
    .way                   (decided_way),
    .way_is_update         (decided_update_way)
  );

  // The ready inputs arrive late, so they enter the hold logic last
  logic p3_moves_now;
  logic p3_moves_on_l2_ready;
  logic p3_moves_on_mem_ready;

  assign p3_moves_now          = r3_valid && (go_wait_way || go_wait_behind
                                              || ((go_write || go_merge) && !ack_head_eligible && !l2_busy)
                                              || (go_miss && !mem_busy));
  assign p3_moves_on_l2_ready  = r3_valid && (go_write || go_merge) && !ack_head_eligible && l2_busy;
  assign p3_moves_on_mem_ready = r3_valid && go_miss && mem_busy;
  assign p3_moves              = p3_moves_now || (p3_moves_on_l2_ready && l2_wu_ready) || (p3_moves_on_mem_ready && mem_ready);

  // ==========================================================================
  // Acknowledgements and P4 output registers
  // ==========================================================================
  logic take_ack;
  logic write_accepted;
  logic merge_accepted;
  logic miss_accepted;

  rsq_probe_ack_queue u_ack_queue (
    .clk           (clk),
    .reset         (reset),
    .push          (pipe_write),
    .push_op       (pipe_op),
    .push_set      (pipe_set),
    .push_way      (pipe_way),
    .push_tag      (pipe_tag),
    .mem_valid     (mem_busy),
    .mem_ready     (mem_ready),
    .mem_line      (mem_line),
    .pop           (take_ack),
    .head_eligible (ack_head_eligible),
    .head_alloc    (ack_head_alloc),
    .head_set      (ack_head_set),
    .head_way      (ack_head_way),
    .alloc_valid   (ack_alloc_valid),
    .alloc_set     (ack_alloc_set),
    .alloc_way     (ack_alloc_way)
  );

  rsq_probe_output u_output (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ack_pending     (ack_head_eligible),
    .ack_alloc       (ack_head_alloc),
    .ack_set         (ack_head_set),
    .ack_way         (ack_head_way),
    .store_pending   (r3_valid && (go_write || go_merge)),
    .store_merge     (go_merge),
    .miss_pending    (r3_valid && go_miss),
    .store_way       (decided_way),
    .store_line      (r3_line),
    .store_mask      (r3_mask),
    .store_data      (r3_data),
    .take_ack        (take_ack),
    .take_store      (take_store),
    .take_miss       (take_miss),
    .l2_busy         (l2_busy),
    .mem_busy        (mem_busy),
    .holds_alloc_ack (output_alloc_ack),
    .write_accepted  (write_accepted),
    .merge_accepted  (merge_accepted),
    .miss_accepted   (miss_accepted),
    .l2_wu_valid     (l2_wu_valid),
    .l2_wu_ready     (l2_wu_ready),
    .l2_wu_op        (l2_wu_op),
    .l2_wu_set       (l2_wu_set),
    .l2_wu_way       (l2_wu_way),
    .l2_wu_mask      (l2_wu_mask),
    .l2_wu_data      (l2_wu_data),
    .mem_valid       (mem_valid),
    .mem_ready       (mem_ready),
    .mem_line        (mem_line),
    .mem_mask        (mem_mask),
    .mem_data        (mem_data)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  // Every P3 decision that queues a store counts as a wait, a released store
  // that waits again included. Errors count once per read: the sixteen words
  // of a probe or the word of an update.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_l2_write          <= 1'b0;
      event_l2_merge          <= 1'b0;
      event_mem_write         <= 1'b0;
      event_wait              <= 1'b0;
      event_ecc_corrected     <= 1'b0;
      event_ecc_uncorrectable <= 1'b0;
      event_protocol_error    <= 1'b0;
      event_tag_update        <= 1'b0;
    end else begin
      event_l2_write          <= write_accepted;
      event_l2_merge          <= merge_accepted;
      event_mem_write         <= miss_accepted;
      event_wait              <= queue_entered;
      event_ecc_corrected     <= (r2_valid && r2_fresh && read_single_error) || update_ecc_corrected;
      event_ecc_uncorrectable <= (r2_valid && r2_fresh && read_double_error) || update_ecc_uncorrectable;
      event_protocol_error    <= update_protocol_error;
      event_tag_update        <= update_accepted;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  // Every store that came in is in the buffer, in P2 or P3, waiting in the
  // queue or in an output register, until its port takes it.
  logic [4:0] stores_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      stores_held <= 5'd0;
    end else begin
      stores_held <= stores_held + {4'd0, release_valid} - {4'd0, write_accepted || merge_accepted} - {4'd0, miss_accepted};
    end
  end

  no_store_lost: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    stores_held == {2'b00, buffer_stored} + {4'd0, r2_valid} + {4'd0, r3_valid} + {2'b00, queue_waiting}
                   + {4'd0, l2_wu_valid && l2_wu_op != WU_ACK} + {4'd0, mem_valid});

  one_decision: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    r3_valid |-> $onehot({go_write, go_merge, go_wait_way, go_wait_behind, go_miss}));

  no_read_while_busy: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    p1_advance |-> !macros_busy);

  moves_agree: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    p3_moves == (r3_valid && (go_wait_way || go_wait_behind || take_store || take_miss)));

  no_merge_in_base: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    !go_merge);

  update_way_agrees: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    r3_valid && (go_write || go_wait_way) |-> decided_update_way == (decided_way == pipe_way));

endmodule
