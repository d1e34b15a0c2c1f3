// ============================================================================
// rsq_probe_ack_queue.sv : tag update acknowledgements in update order
// ============================================================================
module rsq_probe_ack_queue
  import rsq_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               push,
  input  logic [1:0]         push_op,
  input  logic [SET_W-1:0]   push_set,
  input  logic [WAY_W-1:0]   push_way,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic               mem_valid,
  input  logic               mem_ready,
  input  logic [LINE_W-1:0]  mem_line,
  input  logic               pop,
  output logic               head_eligible,
  output logic               head_alloc,
  output logic [SET_W-1:0]   head_set,
  output logic [WAY_W-1:0]   head_way,
  output logic [3:0]         alloc_valid,
  output logic [4*SET_W-1:0] alloc_set,
  output logic [4*WAY_W-1:0] alloc_way
);

  localparam int ENTRIES = 4;

  // ---- entries -------------------------------------------------------------
  // An ALLOC's acknowledgement waits while a miss to its line sits in the
  // memory register in the write cycle. No later miss to that line can reach
  // the register, so the wait ends at the next memory handshake.
  logic [ENTRIES-1:0] entry_alloc;
  logic [ENTRIES-1:0] entry_wait;
  logic [SET_W-1:0]   entry_set [ENTRIES];
  logic [WAY_W-1:0]   entry_way [ENTRIES];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic [2:0]         count_written;
  logic               mem_handshake;
  logic               push_wait;

  assign mem_handshake = mem_valid && mem_ready;
  assign count_written = count + {2'b00, push};
  assign push_wait     = (push_op == TU_ALLOC) && mem_valid && !mem_ready && (mem_line == {push_tag, push_set});

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      entry_wait    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= pop ? count_written - 3'd1 : count_written;
      for (int e = 0; e < ENTRIES; e++) begin
        if (push && write_pointer == 2'(e)) begin
          entry_wait[e] <= push_wait;
        end else if (mem_handshake) begin
          entry_wait[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_alloc[write_pointer] <= (push_op == TU_ALLOC);
      entry_set[write_pointer]   <= push_set;
      entry_way[write_pointer]   <= push_way;
    end
  end

  // ---- head ----------------------------------------------------------------
  assign head_eligible = (count != 3'd0) && !entry_wait[read_pointer];
  assign head_alloc    = entry_alloc[read_pointer];
  assign head_set      = entry_set[read_pointer];
  assign head_way      = entry_way[read_pointer];

  // ---- queued ALLOC acknowledgements ---------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_valid[e]               = entry_alloc[e] && ((2'(e) - read_pointer) < count[1:0] || count == 3'(ENTRIES));
      alloc_set[SET_W*e +: SET_W]  = entry_set[e];
      alloc_way[WAY_W*e +: WAY_W]  = entry_way[e];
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
  // The L2 keeps at most four updates unanswered, so the queue never overflows
  no_overflow: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    push |-> (count != 3'(ENTRIES)) || pop);

  no_underflow: assert property (@(posedge clk) disable iff (assertions_enabled !== 1'b1)
    pop |-> head_eligible);

endmodule
