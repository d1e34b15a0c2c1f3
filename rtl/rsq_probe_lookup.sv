// ============================================================================
// rsq_probe_lookup.sv : check and compare the sixteen tag words of a set
// ============================================================================
module rsq_probe_lookup
  import rsq_pkg::*;
(
  input  logic [WAYS*TAG_WORD_W-1:0] set_words,
  input  logic [TAG_W-1:0]           tag,
  output logic [WAYS-1:0]            tag_equal,
  output logic [WAYS-1:0]            way_valid,
  output logic [WAYS-1:0]            way_pending,
  output logic                       single_error,
  output logic                       double_error
);

  logic [WAYS-1:0] single;
  logic [WAYS-1:0] double;

  // A word with an uncorrectable error is taken as invalid and not matching
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [25:0] data;

    rsq_secded_decode u_decode (
      .word         (set_words[TAG_WORD_W*w +: TAG_WORD_W]),
      .data         (data),
      .single_error (single[w]),
      .double_error (double[w])
    );

    assign tag_equal[w]   = (data[TAG_W-1:0] == tag) && !double[w];
    assign way_valid[w]   = data[TAG_VALID_BIT] && !double[w];
    assign way_pending[w] = data[TAG_PENDING_BIT] && !double[w];
  end

  assign single_error = |single;
  assign double_error = |double;

endmodule
