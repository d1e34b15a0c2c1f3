// ============================================================================
// rsq_bank_combine.sv : combining entries and release register
// ============================================================================
module rsq_bank_combine
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              combine_enable,

  input  logic              read_valid,
  input  logic [LINE_W-1:0] read_line,
  input  logic [MASK_W-1:0] read_mask,
  input  logic [DATA_W-1:0] read_data,
  output logic              accept,
  output logic              merge,

  output logic              present_valid,
  output logic [LINE_W-1:0] present_line,
  output logic [LINE_W-1:0] present_next_line,
  output logic              present_repeat,
  input  logic              grant,
  output logic              release_valid,
  output logic [LINE_W-1:0] release_line,
  output logic [MASK_W-1:0] release_mask,
  output logic [DATA_W-1:0] release_data
);

  localparam int ENTRIES = COMBINE_ENTRIES;
  localparam int COLUMNS = DATA_W / 64;
  localparam int COUNT_W = 2;

  // ---- state --------------------------------------------------------------
  // The entries form a ring: oldest_hot_q marks the oldest entry and count_q
  // counts the occupied entries from there on.
  logic [63:0]              entry_data      [ENTRIES][COLUMNS];
  logic [MASK_W-1:0]        entry_mask      [ENTRIES];
  logic [LINE_W-1:0]        entry_line      [ENTRIES];
  logic [COUNT_W-1:0]       count_q;
  logic [ENTRIES-1:0]       oldest_hot_q;
  logic                     present_valid_q;
  logic [LINE_W-1:0]        present_line_q;
  logic                     release_valid_q;
  logic [63:0]              release_data_q  [COLUMNS];

  // ---- ring positions -----------------------------------------------------
  // The newest and next free positions are kept in registers, and so is the
  // newest entry's line, so the compare with the read data starts from a
  // register of its own.
  logic [ENTRIES-1:0]       newest_hot_q;
  logic [ENTRIES-1:0]       next_hot_q;
  logic [LINE_W-1:0]        newest_line_q;
  logic [ENTRIES-1:0]       second_hot;
  logic [ENTRIES-1:0]       after_next_hot;
  logic [ENTRIES-1:0]       after_newest_hot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      second_hot[(e + 1) % ENTRIES]       = oldest_hot_q[e];
      after_next_hot[(e + 1) % ENTRIES]   = next_hot_q[e];
      after_newest_hot[(e + 1) % ENTRIES] = newest_hot_q[e];
    end
  end

  // ---- entry selects ------------------------------------------------------
  logic [LINE_W-1:0]        second_line;
  logic [LINE_W-1:0]        newest_entry_line;
  logic [MASK_W-1:0]        oldest_mask;
  logic [63:0]              oldest_data     [COLUMNS];

  always_comb begin
    second_line       = '0;
    newest_entry_line = '0;
    oldest_mask       = '0;
    for (int m = 0; m < COLUMNS; m++) begin
      oldest_data[m] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      second_line       = second_line | ({LINE_W{second_hot[e]}} & entry_line[e]);
      newest_entry_line = newest_entry_line | ({LINE_W{newest_hot_q[e]}} & entry_line[e]);
      oldest_mask       = oldest_mask | ({MASK_W{oldest_hot_q[e]}} & entry_mask[e]);
      for (int m = 0; m < COLUMNS; m++) begin
        oldest_data[m] = oldest_data[m] | ({64{oldest_hot_q[e]}} & entry_data[e][m]);
      end
    end
  end

  // ---- accept decision ----------------------------------------------------
  // The grant arrives late in the cycle from the arbiter, so it only enables
  // clock gates and drives a few narrow selects. The arbiter grants only a
  // presenting bank.
  logic                     line_match;
  logic                     fresh;
  logic                     fresh_in;
  logic                     room;
  logic                     release_merge;
  logic [ENTRIES-1:0]       keep_mask;
  logic [ENTRIES-1:0]       write_entry;

  assign line_match    = read_line == newest_line_q;
  assign merge         = read_valid & combine_enable & (count_q != '0) & line_match;
  assign fresh         = read_valid & ~merge;
  assign room          = count_q != COUNT_W'(ENTRIES);
  assign fresh_in      = fresh & (room | grant);
  assign accept        = merge | fresh_in;
  assign release_merge = merge & (count_q == COUNT_W'(1));
  assign keep_mask     = {ENTRIES{merge}} & newest_hot_q;
  assign write_entry   = keep_mask | ({ENTRIES{fresh_in}} & next_hot_q);

  // ---- newest line --------------------------------------------------------
  rsq_bank_gated_register #(
    .WIDTH (LINE_W)
  ) u_newest_line (
    .clk     (clk),
    .enable  (fresh_in),
    .scan_en (scan_en),
    .d       (read_line),
    .q       (newest_line_q)
  );

  // ---- combining entries --------------------------------------------------
  // Bytes outside a fresh store's mask keep stale data, which the release
  // outputs mask to zero.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [MASK_W-1:0] mask_next;

    assign mask_next = read_mask | ({MASK_W{keep_mask[e]}} & entry_mask[e]);

    for (genvar m = 0; m < COLUMNS; m++) begin : g_column
      logic [63:0] data_next;

      for (genvar j = 0; j < 8; j++) begin : g_byte
        assign data_next[8*j +: 8] = read_mask[8*m + j] ? read_data[64*m + 8*j +: 8]
                                                        : entry_data[e][m][8*j +: 8];
      end

      rsq_bank_gated_register #(
        .WIDTH (64)
      ) u_data (
        .clk     (clk),
        .enable  (write_entry[e]),
        .scan_en (scan_en),
        .d       (data_next),
        .q       (entry_data[e][m])
      );
    end

    rsq_bank_gated_register #(
      .WIDTH (MASK_W + LINE_W)
    ) u_mask_line (
      .clk     (clk),
      .enable  (write_entry[e]),
      .scan_en (scan_en),
      .d       ({mask_next, read_line}),
      .q       ({entry_mask[e], entry_line[e]})
    );
  end

  // ---- release register ---------------------------------------------------
  // A store to the line of a lone granted entry joins it here (the grant
  // cycle), because the entry it would merge into is leaving.
  logic [MASK_W-1:0]        release_mask_next;

  assign release_mask_next = oldest_mask | ({MASK_W{release_merge}} & read_mask);

  for (genvar m = 0; m < COLUMNS; m++) begin : g_release
    logic [63:0] data_next;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign data_next[8*j +: 8] = (release_merge & read_mask[8*m + j]) ? read_data[64*m + 8*j +: 8]
                                                                        : oldest_data[m][8*j +: 8];
    end

    rsq_bank_gated_register #(
      .WIDTH (64)
    ) u_data (
      .clk     (clk),
      .enable  (grant),
      .scan_en (scan_en),
      .d       (data_next),
      .q       (release_data_q[m])
    );
  end

  // ---- release mask and line ----------------------------------------------
  // Two copies take turns: the copy that drove the bus clears itself in the
  // next cycle while the other one can load, so the bus returns to zero
  // without the grant reaching a data input or an output gate. Reset marks
  // both copies as driven, so they clear while the reset lasts.
  logic                     release_turn_q;
  logic [1:0]               copy_valid_q;
  logic [1:0]               copy_load;
  logic [MASK_W-1:0]        copy_mask       [2];
  logic [LINE_W-1:0]        copy_line       [2];

  assign copy_load[0] = grant & ~release_turn_q;
  assign copy_load[1] = grant & release_turn_q;

  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic                       copy_clear;
    logic [MASK_W+LINE_W-1:0]   copy_next;

    assign copy_clear = copy_valid_q[k];
    assign copy_next  = copy_clear ? '0 : {release_mask_next, present_line_q};

    rsq_bank_gated_register #(
      .WIDTH (MASK_W + LINE_W)
    ) u_mask_line (
      .clk     (clk),
      .enable  (copy_load[k] | copy_clear),
      .scan_en (scan_en),
      .d       (copy_next),
      .q       ({copy_mask[k], copy_line[k]})
    );
  end

  // ---- ring control and presented line ------------------------------------
  // The presented line comes straight from its own register, so the grant
  // selects between two ready values in front of it.
  logic [COUNT_W-1:0]       count_next;
  logic [LINE_W-1:0]        line_on_grant;
  logic [LINE_W-1:0]        line_without_grant;

  assign count_next         = grant ? (count_q - COUNT_W'(1) + COUNT_W'(fresh))
                                    : (count_q + COUNT_W'(fresh & room));
  assign line_on_grant      = (count_q > COUNT_W'(1)) ? second_line : read_line;
  assign line_without_grant = ((count_q == '0) & read_valid) ? read_line : present_line_q;

  // The arbiter's same-line hold compares each bank's next line one cycle
  // ahead, so the bank flags a line that it presents twice in a row itself.
  logic                     repeat_on_grant;
  logic                     repeat_without_grant;
  logic                     present_repeat_q;

  assign repeat_on_grant      = line_on_grant == present_line_q;
  assign repeat_without_grant = line_without_grant == present_line_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q         <= '0;
      oldest_hot_q    <= ENTRIES'(1);
      newest_hot_q    <= ENTRIES'(1);
      next_hot_q      <= ENTRIES'(1);
      present_valid_q <= 1'b0;
      present_line_q  <= '0;
      present_repeat_q <= 1'b0;
      release_valid_q <= 1'b0;
      release_turn_q  <= 1'b0;
      copy_valid_q    <= '1;
    end else begin
      count_q         <= count_next;
      if (grant) begin
        oldest_hot_q <= second_hot;
      end
      if (fresh_in) begin
        newest_hot_q <= next_hot_q;
        next_hot_q   <= after_next_hot;
      end
      present_valid_q <= count_next != '0;
      present_line_q  <= grant ? line_on_grant : line_without_grant;
      present_repeat_q <= grant ? repeat_on_grant : repeat_without_grant;
      release_valid_q <= grant;
      release_turn_q  <= release_turn_q ^ grant;
      copy_valid_q    <= copy_load;
    end
  end

  // ---- outputs ------------------------------------------------------------
  assign present_valid = present_valid_q;
  assign present_line  = present_line_q;
  assign present_next_line = line_without_grant;
  assign present_repeat    = present_repeat_q;
  assign release_valid = release_valid_q;
  assign release_line  = copy_line[0] | copy_line[1];
  assign release_mask  = copy_mask[0] | copy_mask[1];

  for (genvar b = 0; b < MASK_W; b++) begin : g_release_byte
    assign release_data[8*b +: 8] = release_data_q[b / 8][8*(b % 8) +: 8] & {8{release_mask[b]}};
  end

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (!reset_n),
    .enabled (assertions_enabled)
  );

  // ---- checks -------------------------------------------------------------
  grant_while_presented : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    grant |-> present_valid_q);

  count_in_range : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    count_q <= COUNT_W'(ENTRIES));

  presented_is_occupied : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    present_valid_q == (count_q != '0));

  oldest_one_hot : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    $onehot(oldest_hot_q));

  newest_line_copy : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    (count_q != '0) |-> (newest_line_q == newest_entry_line));

  newest_before_next : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    (count_q != '0) |-> (after_newest_hot == next_hot_q));

  next_after_ring : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    ((count_q == '0) | (count_q == COUNT_W'(ENTRIES))) |-> (next_hot_q == oldest_hot_q));

  repeat_matches_line : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    $past(reset_n) |-> present_repeat_q == (present_line_q == $past(present_line_q)));

  next_line_when_idle : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    $past(reset_n) && !$past(grant) |-> (present_line_q == $past(line_without_grant)));

  release_after_grant : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    release_valid_q |-> $past(grant));

  release_zero_when_idle : assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    ~release_valid_q |-> (release_mask == '0) & (release_line == '0));

endmodule
