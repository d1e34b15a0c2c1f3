// ============================================================================
// rsq_bank_tb_random.sv : seeded random numbers for the bank testbench
// ============================================================================
// An own generator keeps the stimulus independent of the simulator's $urandom.
class rsq_bank_tb_random;

  local longint unsigned state;

  function new(longint unsigned seed);
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h6A09_E667_F3BC_C909;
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

  function logic [31:0] word();
    return next();
  endfunction

  function logic [63:0] bits64();
    return {next(), next()};
  endfunction

  function logic [511:0] data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = next();
    end
    return value;
  endfunction

  // Byte masks of every shape: full, empty, one byte, a run, sparse, dense
  function logic [63:0] mask();
    logic [63:0] value;
    int first;
    int last;
    case (next() % 8)
      0: value = '1;
      1: value = '0;
      2: value = 64'd1 << (next() % 64);
      3: begin
        first = int'(next() % 64);
        last  = range(first, 63);
        value = '0;
        for (int i = first; i <= last; i++) begin
          value[i] = 1'b1;
        end
      end
      4: value = bits64() & bits64() & bits64();
      5: value = bits64() | bits64();
      default: value = bits64();
    endcase
    return value;
  endfunction

endclass
