// ============================================================================
// rsq_probe_input_buffer.sv : probe input buffer and credit return
// ============================================================================
module rsq_probe_input_buffer
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              init_done,
  input  logic              release_valid,
  input  logic [LINE_W-1:0] release_line,
  input  logic [MASK_W-1:0] release_mask,
  input  logic [DATA_W-1:0] release_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [LINE_W-1:0] head_line,
  output logic [MASK_W-1:0] head_mask,
  output logic [DATA_W-1:0] head_data,
  output logic [2:0]        stored,
  output logic              release_credit
);

  localparam int ENTRIES = 4;

  // ---- pointers ------------------------------------------------------------
  // One-hot pointers and a valid bit per entry keep the release valid and the
  // late ready inputs one gate away from their registers.
  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] popped;

  assign written = release_valid ? write_pointer : '0;
  assign popped  = pop ? read_pointer : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= ENTRIES'(1);
      read_pointer  <= ENTRIES'(1);
      entry_valid   <= '0;
    end else begin
      if (release_valid) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      entry_valid <= written | (entry_valid & ~popped);
    end
  end

  assign head_valid = |(entry_valid & read_pointer);

  always_comb begin
    stored = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stored = stored + {2'b00, entry_valid[e]};
    end
  end

  // ---- entries -------------------------------------------------------------
  // The entry at the write pointer takes the bus in every cycle in which it is
  // free, and keeps what it took once the release valid marks it. The credits
  // leave no release without a free entry, so the late valid input never
  // reaches a clock gate.
  logic [LINE_W-1:0] entry_line [ENTRIES];
  logic [MASK_W-1:0] entry_mask [ENTRIES];
  logic [DATA_W-1:0] entry_data [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [LINE_W-1:0] line_q;
    logic [MASK_W-1:0] mask_q;
    logic [DATA_W-1:0] data_q;

    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer[e] && !entry_valid[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= release_line;
      mask_q <= release_mask;
      data_q <= release_data;
    end

    assign entry_line[e] = line_q;
    assign entry_mask[e] = mask_q;
    assign entry_data[e] = data_q;
  end

  always_comb begin
    head_line = '0;
    head_mask = '0;
    head_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_line = head_line | (entry_line[e] & {LINE_W{read_pointer[e]}});
      head_mask = head_mask | (entry_mask[e] & {MASK_W{read_pointer[e]}});
      head_data = head_data | (entry_data[e] & {DATA_W{read_pointer[e]}});
    end
  end

  // ---- credits -------------------------------------------------------------
  // The arbiter's counter starts at zero; the four credits of the empty buffer
  // are handed out one per cycle once the clearing pass is done.
  logic [2:0] initial_credits;
  logic       initial_pulse;

  assign initial_pulse = init_done && (initial_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_credits <= 3'(ENTRIES);
      release_credit  <= 1'b0;
    end else begin
      if (initial_pulse) begin
        initial_credits <= initial_credits - 3'd1;
      end
      release_credit <= pop || initial_pulse;
    end
  end

  // ---- assertions ----------------------------------------------------------
  logic assertions_enabled;

  rsq_assertion_enable u_assertion_enable (
    .clk     (clk),
    .reset   (reset),
    .enabled (assertions_enabled)
  );

  // ---- checks --------------------------------------------------------------
  no_overflow: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    release_valid |-> !(&entry_valid));

  no_underflow: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    pop |-> head_valid);

  credits_apart: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    !(pop && initial_pulse));

endmodule
