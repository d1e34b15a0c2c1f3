// ============================================================================
// rsq_secded_decode.sv : (32,26) SEC-DED tag word check and correct
// ============================================================================
module rsq_secded_decode (
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        single_error,
  output logic        double_error
);

  // Same cover masks as rsq_secded_encode
  localparam logic [25:0] COVER0 = 26'h2aaad5b;
  localparam logic [25:0] COVER1 = 26'h333366d;
  localparam logic [25:0] COVER2 = 26'h3c3c78e;
  localparam logic [25:0] COVER3 = 26'h3fc07f0;
  localparam logic [25:0] COVER4 = 26'h3fff800;

  logic [25:0] stored;
  logic [4:0]  syndrome;
  logic        parity;
  logic [25:0] flip;

  assign stored = word[25:0];

  // Syndrome and overall parity
  assign syndrome[0] = word[26] ^ (^(stored & COVER0));
  assign syndrome[1] = word[27] ^ (^(stored & COVER1));
  assign syndrome[2] = word[28] ^ (^(stored & COVER2));
  assign syndrome[3] = word[29] ^ (^(stored & COVER3));
  assign syndrome[4] = word[30] ^ (^(stored & COVER4));
  assign parity      = ^word;

  // Correction
  // The flip is taken from the syndrome alone so that it starts before the
  // parity tree ends. A double error flips a wrong bit, which is harmless
  // because the caller then discards the word.
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      flip[i] = (syndrome == {COVER4[i], COVER3[i], COVER2[i], COVER1[i], COVER0[i]});
    end
  end

  assign data         = stored ^ flip;
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 5'd0);

endmodule
