// ============================================================================
// rsq_tb_random.sv : seeded random numbers for the testbench
// ============================================================================
// An own generator keeps the stimulus independent of the simulator's $urandom,
// which gate-level runs reseed.
class rsq_tb_random;

  local longint unsigned state;

  function new(longint unsigned seed);
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (state == 0) begin
      state = 64'd1;
    end
  endfunction

  function int unsigned next();
    longint unsigned product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // Inclusive range
  function int range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(next() % 100) < percent;
  endfunction

  function logic [511:0] data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = next();
    end
    return value;
  endfunction

  // Byte mask with the given density and at least four bytes set
  function logic [63:0] mask(int density, logic [63:0] allowed = '1);
    logic [63:0] value;
    int count;
    int tries;
    value = '0;
    for (int i = 0; i < 64; i++) begin
      if (allowed[i] && chance(density)) begin
        value[i] = 1'b1;
      end
    end
    count = $countones(value);
    tries = 0;
    while (count < 4 && tries < 1000) begin
      int bit_index;
      bit_index = range(0, 63);
      if (allowed[bit_index] && !value[bit_index]) begin
        value[bit_index] = 1'b1;
        count++;
      end
      tries++;
    end
    return value;
  endfunction

endclass
