// ============================================================================
// rsq_event_counter.sv : 48-bit event counter with clear
// ============================================================================
module rsq_event_counter #(
  parameter int INCREMENT_W = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic [INCREMENT_W-1:0] increment,
  output logic [47:0]            count,
  output logic [1:0]             carry_pending
);

  // The count is kept in three 16-bit parts with a registered carry between
  // them, so no sum is wider than 17 bits. Its value is count plus the
  // pending carries at bits 16 and 32, and the reader adds them.
  logic [15:0] low;
  logic [15:0] middle;
  logic [15:0] high;
  logic        carry_middle;
  logic        carry_high;
  logic [16:0] low_sum;
  logic [16:0] middle_sum;

  assign count         = {high, middle, low};
  assign carry_pending = {carry_high, carry_middle};
  assign low_sum       = {1'b0, low} + 17'(increment);
  assign middle_sum    = {1'b0, middle} + 17'(carry_middle);

  // A clear keeps the increment of its own cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      low          <= 16'd0;
      middle       <= 16'd0;
      high         <= 16'd0;
      carry_middle <= 1'b0;
      carry_high   <= 1'b0;
    end else if (clear) begin
      low          <= 16'(increment);
      middle       <= 16'd0;
      high         <= 16'd0;
      carry_middle <= 1'b0;
      carry_high   <= 1'b0;
    end else begin
      low          <= low_sum[15:0];
      carry_middle <= low_sum[16];
      middle       <= middle_sum[15:0];
      carry_high   <= middle_sum[16];
      high         <= high + 16'(carry_high);
    end
  end

endmodule
