// ============================================================================
// rsq_probe_update.sv : L2 tag update register and read-modify-write
// ============================================================================
module rsq_probe_update
  import rsq_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               init_done,
  input  logic [31:0]        cfg_ecc_inject,
  input  logic               cfg_ecc_inject_valid,
  output logic               ecc_inject_done,
  input  logic               l2_tu_valid,
  output logic               l2_tu_ready,
  input  logic [1:0]         l2_tu_op,
  input  logic [SET_W-1:0]   l2_tu_set,
  input  logic [WAY_W-1:0]   l2_tu_way,
  input  logic [TAG_W-1:0]   l2_tu_tag,
  output logic               update_read,
  output logic               update_write,
  output logic [SET_W-1:0]   update_set,
  output logic [1:0]         update_macro,
  output logic               pipe_read,
  output logic               pipe_write,
  output logic [1:0]         pipe_op,
  output logic [SET_W-1:0]   pipe_set,
  output logic [WAY_W-1:0]   pipe_way,
  output logic [TAG_W-1:0]   pipe_tag,
  input  logic [127:0]       read_row,
  output logic [127:0]       write_row,
  output logic               accepted,
  output logic               protocol_error,
  output logic               ecc_corrected,
  output logic               ecc_uncorrectable
);

  // ---- pin register --------------------------------------------------------
  // The update waits one cycle in the register at the pin, then holds the
  // macros for its read cycle and its write cycle. Ready drops for the cycle
  // after each accept, so the next read comes two cycles after this one.
  logic             pin_valid;
  logic [1:0]       pin_op;
  logic [SET_W-1:0] pin_set;
  logic [WAY_W-1:0] pin_way;
  logic [TAG_W-1:0] pin_tag;

  assign accepted = l2_tu_valid && l2_tu_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_tu_ready  <= 1'b0;
      pin_valid    <= 1'b0;
      update_read  <= 1'b0;
      update_write <= 1'b0;
    end else begin
      l2_tu_ready  <= init_done && !accepted;
      pin_valid    <= accepted;
      update_read  <= pin_valid;
      update_write <= update_read;
    end
  end

  // The fields load whenever ready is high, so the late valid input reaches
  // pin_valid alone. Only an accepted update moves on, and ready is low in the
  // cycle after it, which keeps its fields until they move.
  always_ff @(posedge clk) begin
    if (l2_tu_ready) begin
      pin_op  <= l2_tu_op;
      pin_set <= l2_tu_set;
      pin_way <= l2_tu_way;
      pin_tag <= l2_tu_tag;
    end
  end

  // ---- read and write stage ------------------------------------------------
  logic [1:0]       update_op;
  logic [WAY_W-1:0] update_way;
  logic [TAG_W-1:0] update_tag;

  assign update_macro = update_way[3:2];

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      update_op  <= pin_op;
      update_set <= pin_set;
      update_way <= pin_way;
      update_tag <= pin_tag;
    end
  end

  // A second copy serves the data pipeline, which stands on the far side of
  // a macro column from the macros' own copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_read  <= 1'b0;
      pipe_write <= 1'b0;
    end else begin
      pipe_read  <= pin_valid;
      pipe_write <= pipe_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      pipe_op  <= pin_op;
      pipe_set <= pin_set;
      pipe_way <= pin_way;
      pipe_tag <= pin_tag;
    end
  end

  // ---- old word of the way -------------------------------------------------
  logic [31:0] old_word;
  logic [25:0] old_data;
  logic        old_single;
  logic        old_double;
  logic        old_valid;
  logic        old_pending;

  assign old_word = read_row[32*update_way[1:0] +: 32];

  rsq_secded_decode u_decode (
    .word         (old_word),
    .data         (old_data),
    .single_error (old_single),
    .double_error (old_double)
  );

  // An uncorrectable word counts as invalid and not pending
  assign old_valid   = old_data[TAG_VALID_BIT] && !old_double;
  assign old_pending = old_data[TAG_PENDING_BIT] && !old_double;

  // ---- expected state ------------------------------------------------------
  logic expected;
  logic old_tag_equal;

  assign old_tag_equal = (old_data[TAG_W-1:0] == update_tag);

  always_comb begin
    case (update_op)
      TU_ALLOC: expected = !old_valid && !old_pending;
      TU_FILL:  expected = old_pending && old_tag_equal;
      TU_EVICT: expected = old_valid && !old_pending && old_tag_equal;
      default:  expected = 1'b0;
    endcase
  end

  // ---- new word ------------------------------------------------------------
  // The word is built from the update's own fields. Only a FILL keeps a bit of
  // the old word (valid), which is added late as the code column of the valid
  // bit so that the encoder works on register outputs alone.
  logic [25:0] base_data;
  logic [31:0] base_word;
  logic [31:0] valid_column;
  logic [31:0] new_word;
  logic        inject_used;
  logic        inject_armed;
  logic        word_written;

  always_comb begin
    base_data                  = {2'b00, update_tag};
    base_data[TAG_VALID_BIT]   = (update_op == TU_ALLOC);
    base_data[TAG_PENDING_BIT] = (update_op == TU_ALLOC) || (update_op == TU_EVICT);
  end

  rsq_secded_encode u_encode (
    .data (base_data),
    .word (base_word)
  );

  rsq_secded_encode u_valid_column (
    .data (26'd1 << TAG_VALID_BIT),
    .word (valid_column)
  );

  // The mask is registered at the pin, away from the macros' write data
  logic [31:0] inject_mask;
  logic        inject_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= cfg_ecc_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    inject_mask <= cfg_ecc_inject;
  end

  assign inject_armed = inject_valid && !inject_used;
  assign word_written = update_write && (update_op != TU_RESERVED);

  always_comb begin
    new_word = base_word;
    if (update_op == TU_FILL && old_valid) begin
      new_word = new_word ^ valid_column;
    end
    if (inject_armed) begin
      new_word = new_word ^ inject_mask;
    end
  end

  // A reserved update writes its row back unchanged
  always_comb begin
    write_row = read_row;
    for (int position = 0; position < 4; position++) begin
      if (word_written && update_way[1:0] == 2'(position)) begin
        write_row[32*position +: 32] = new_word;
      end
    end
  end

  // ---- error injection -----------------------------------------------------
  // The mask is used once. The armed level from the register file drops a few
  // cycles after the done pulse, so the mask is not used again until the level
  // has been seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_used     <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      ecc_inject_done <= word_written && inject_armed;
      if (!inject_valid) begin
        inject_used <= 1'b0;
      end else if (word_written) begin
        inject_used <= 1'b1;
      end
    end
  end

  // ---- events --------------------------------------------------------------
  assign protocol_error    = update_write && !expected;
  assign ecc_corrected     = update_write && old_single;
  assign ecc_uncorrectable = update_write && old_double;

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  // ---- checks --------------------------------------------------------------
  no_accept_while_busy: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    accepted |-> !pin_valid);

  no_overlap: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    update_read |-> !update_write);

  copies_agree: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    pipe_read == update_read && pipe_write == update_write
    && (!(update_read || update_write) || {pipe_op, pipe_set, pipe_way, pipe_tag} == {update_op, update_set, update_way, update_tag}));

endmodule
