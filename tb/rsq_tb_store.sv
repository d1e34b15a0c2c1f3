// ============================================================================
// rsq_tb_store.sv : one link store and its history
// ============================================================================
class rsq_tb_store;

  int          uid;
  int          source;
  int          index;          // position in its source's sequence, never wraps
  logic [7:0]  seq;
  logic [31:0] line;
  logic [63:0] mask;
  logic [511:0] data;
  bit          expect_error;   // sent to be dropped as a sequence error
  int          accept_cycle;
  int          output_cycle;
  bit          accepted;
  bit          consumed;
  bit          to_memory;

  function new(int uid);
    this.uid     = uid;
    source       = 0;
    index        = 0;
    seq          = '0;
    line         = '0;
    mask         = '0;
    data         = '0;
    expect_error = 1'b0;
    accept_cycle = -1;
    output_cycle = -1;
    accepted     = 1'b0;
    consumed     = 1'b0;
    to_memory    = 1'b0;
  endfunction

  function int latency();
    return output_cycle - accept_cycle;
  endfunction

  function string describe();
    return $sformatf("store %0d (source %0d seq %0d line %08h mask %016h)",
                     uid, source, seq, line, mask);
  endfunction

endclass
