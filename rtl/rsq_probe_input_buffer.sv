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
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_written;

  // The read side depends on the late ready inputs and is applied last
  assign count_written = count + {2'b00, release_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (release_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= pop ? count_written - 3'd1 : count_written;
    end
  end

  assign head_valid = (count != 3'd0);
  assign stored     = count;

  // ---- entries -------------------------------------------------------------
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
      .enable      (release_valid && (write_pointer == 2'(e))),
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

  assign head_line = entry_line[read_pointer];
  assign head_mask = entry_mask[read_pointer];
  assign head_data = entry_data[read_pointer];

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

  // ---- checks --------------------------------------------------------------
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    release_valid |-> (count != 3'(ENTRIES)) || pop);

  no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pop |-> head_valid);

  credits_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(pop && initial_pulse));

endmodule
