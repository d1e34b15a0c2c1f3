// ============================================================================
// rsq_tb_ready.sv : ready pattern of a testbench receiver
// ============================================================================
class rsq_tb_ready;

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,   // ready with the given percentage each cycle
    READY_BURSTS    // alternating ready and stalled stretches
  } mode_e;

  rsq_tb_random rnd;
  mode_e        mode;
  int           percent;
  int           on_min;
  int           on_max;
  int           off_min;
  int           off_max;
  int           low_until;
  int           stretch_left;
  bit           stretch_ready;
  int           stalled_cycles;
  int           low_first [$];
  int           low_last [$];

  function new(rsq_tb_random rnd);
    this.rnd       = rnd;
    mode           = READY_ALWAYS;
    percent        = 50;
    on_min         = 1;
    on_max         = 20;
    off_min        = 1;
    off_max        = 20;
    low_until      = -1;
    stretch_left   = 0;
    stretch_ready  = 1'b1;
    stalled_cycles = 0;
  endfunction

  function void set_mode(mode_e mode, int percent = 50);
    this.mode    = mode;
    this.percent = percent;
    low_until    = -1;
    low_first.delete();
    low_last.delete();
  endfunction

  // Not ready from the first to the last cycle given, both included
  function void low_between(int first, int last);
    low_first.push_back(first);
    low_last.push_back(last);
  endfunction

  // Not ready up to and including the given cycle
  function void stall_until(int cycle);
    low_until = cycle;
  endfunction

  function bit in_low_window(int cycle);
    foreach (low_first[i]) begin
      if (cycle >= low_first[i] && cycle <= low_last[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function logic next(int cycle);
    logic ready;
    for (int i = low_first.size() - 1; i >= 0; i--) begin
      if (cycle > low_last[i]) begin
        low_first.delete(i);
        low_last.delete(i);
      end
    end
    if (cycle <= low_until || in_low_window(cycle)) begin
      ready = 1'b0;
    end else begin
      case (mode)
        READY_NEVER:  ready = 1'b0;
        READY_RANDOM: ready = rnd.chance(percent);
        READY_BURSTS: begin
          if (stretch_left == 0) begin
            stretch_ready = !stretch_ready;
            stretch_left  = stretch_ready ? rnd.range(on_min, on_max) : rnd.range(off_min, off_max);
          end
          stretch_left--;
          ready = stretch_ready;
        end
        default:      ready = 1'b1;
      endcase
    end
    if (!ready) begin
      stalled_cycles++;
    end
    return ready;
  endfunction

endclass
