// ============================================================================
// rsq_secded_encode.sv : (32,26) SEC-DED tag word encoder
// ============================================================================
module rsq_secded_encode (
  input  logic [25:0] data,
  output logic [31:0] word
);

  // Data bit i sits at Hamming position i of 3, 5, 6, 7, 9 .. 31 (powers of two
  // skipped). Check bit k covers the positions with bit k set, and check bit 5
  // makes the parity of the whole word even, so the all-zero word is a codeword.
  localparam logic [25:0] COVER0 = 26'h2aaad5b;
  localparam logic [25:0] COVER1 = 26'h333366d;
  localparam logic [25:0] COVER2 = 26'h3c3c78e;
  localparam logic [25:0] COVER3 = 26'h3fc07f0;
  localparam logic [25:0] COVER4 = 26'h3fff800;

  logic [4:0] hamming;
  logic       parity;

  assign hamming[0] = ^(data & COVER0);
  assign hamming[1] = ^(data & COVER1);
  assign hamming[2] = ^(data & COVER2);
  assign hamming[3] = ^(data & COVER3);
  assign hamming[4] = ^(data & COVER4);
  assign parity     = (^data) ^ (^hamming);

  assign word = {parity, hamming, data};

endmodule
