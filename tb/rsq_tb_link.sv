// ============================================================================
// rsq_tb_link.sv : link sender with per-source credits and flight order
// ============================================================================
class rsq_tb_link;

  typedef enum int {
    LINES_FRESH,     // a new line for every store
    LINES_POOL,      // private lines per source and lane-shared lines
    LINES_WORKLOAD   // a source's own line or a new one, never its own line twice in a row
  } line_policy_e;

  rsq_tb_random  rnd;
  rsq_ref_model  model;

  // ---- sender state ----------------------------------------------------------
  int            credits [64];
  int            next_index [64];
  int            next_uid;
  rsq_tb_store   ordered [$];
  int            ordered_not_before [$];
  rsq_tb_store   flight [$];
  rsq_tb_store   current;
  int            accepted_count;
  int            presented_cycles;

  // ---- random traffic knobs ----------------------------------------------------
  bit            generate_traffic;
  int            rate;
  bit            allowed_source [64];
  int            reorder_window;
  line_policy_e  line_policy;
  int            burst_percent;
  int            burst_min;
  int            burst_max;
  int            density_min;
  int            density_max;
  logic [31:0]   private_lines [64][$];
  logic [31:0]   shared_lines [$];
  int            shared_percent;
  int            hot_percent;
  logic [31:0]   last_line [64];

  function new(rsq_tb_random rnd, rsq_ref_model model);
    this.rnd   = rnd;
    this.model = model;
    next_uid   = 1;
    reset();
    generate_traffic = 1'b0;
    rate             = 100;
    for (int s = 0; s < 64; s++) begin
      allowed_source[s] = 1'b1;
    end
    reorder_window   = 0;
    line_policy      = LINES_FRESH;
    burst_percent    = 0;
    burst_min        = 2;
    burst_max        = 8;
    density_min      = 20;
    density_max      = 90;
    shared_percent   = 0;
    hot_percent      = 0;
  endfunction

  // The sender restarts with its credits and sequence numbers on a core reset
  function void reset();
    for (int s = 0; s < 64; s++) begin
      credits[s]    = 8;
      next_index[s] = 0;
    end
    ordered.delete();
    ordered_not_before.delete();
    flight.delete();
    current          = null;
    accepted_count   = 0;
    presented_cycles = 0;
    for (int s = 0; s < 64; s++) begin
      last_line[s] = '0;
    end
  endfunction

  function bit idle();
    return current == null && ordered.size() == 0 && flight.size() == 0;
  endfunction

  // ==========================================================================
  // Store construction
  // ==========================================================================
  function rsq_tb_store make(int source, logic [31:0] line, logic [63:0] mask, logic [511:0] data);
    rsq_tb_store store;
    if (credits[source] <= 0) begin
      model.fail($sformatf("testbench sender has no credit for source %0d", source));
    end
    store        = new(next_uid++);
    store.source = source;
    store.index  = next_index[source]++;
    store.seq    = store.index[7:0];
    store.line   = line;
    store.mask   = mask;
    store.data   = data;
    credits[source]--;
    return store;
  endfunction

  function rsq_tb_store make_random(int source, logic [31:0] line, logic [63:0] allowed = '1);
    return make(source, line, rnd.mask(rnd.range(density_min, density_max), allowed), rnd.data());
  endfunction

  // A store that the window must drop; it takes a credit like any other, and
  // gets it back as an error credit.
  function rsq_tb_store make_error(int source, logic [7:0] seq, logic [31:0] line);
    rsq_tb_store store;
    store              = new(next_uid++);
    store.source       = source;
    store.index        = -1;
    store.seq          = seq;
    store.line         = line;
    store.mask         = rnd.mask(50);
    store.data         = rnd.data();
    store.expect_error = 1'b1;
    credits[source]--;
    return store;
  endfunction

  function void send(rsq_tb_store store, int not_before = 0);
    ordered.push_back(store);
    ordered_not_before.push_back(not_before);
  endfunction

  static function logic [63:0] lane_mask(int source);
    logic [63:0] allowed;
    for (int i = 0; i < 64; i++) begin
      allowed[i] = (i % 16) == (source % 16);
    end
    return allowed;
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  function void pick_line(int source, output logic [31:0] line, output logic [63:0] allowed);
    allowed = '1;
    case (line_policy)
      LINES_POOL: begin
        if (shared_lines.size() != 0 && (private_lines[source].size() == 0 || rnd.chance(shared_percent))) begin
          line    = shared_lines[rnd.range(0, shared_lines.size() - 1)];
          allowed = lane_mask(source);
        end else if (private_lines[source].size() != 0) begin
          line = private_lines[source][rnd.range(0, private_lines[source].size() - 1)];
        end else begin
          line = model.new_line(rnd.range(0, 255));
        end
      end
      LINES_WORKLOAD: begin
        if (private_lines[source].size() != 0 && private_lines[source][0] != last_line[source]
            && rnd.chance(hot_percent)) begin
          line = private_lines[source][0];
        end else begin
          line = model.new_line(rnd.range(0, 255));
        end
        last_line[source] = line;
      end
      default: begin
        line = model.new_line(rnd.range(0, 255));
      end
    endcase
  endfunction

  function int pick_source();
    int source;
    int start;
    for (int tries = 0; tries < 16; tries++) begin
      source = rnd.range(0, 63);
      if (allowed_source[source] && credits[source] > 0) begin
        return source;
      end
    end
    start = rnd.range(0, 63);
    for (int s = 0; s < 64; s++) begin
      source = (start + s) % 64;
      if (allowed_source[source] && credits[source] > 0) begin
        return source;
      end
    end
    return -1;
  endfunction

  function void generate_stores();
    int source;
    int length;
    logic [31:0] line;
    logic [63:0] allowed;
    if (!generate_traffic || flight.size() >= 8 || ordered.size() >= 8 || !rnd.chance(rate)) begin
      return;
    end
    source = pick_source();
    if (source < 0) begin
      return;
    end
    pick_line(source, line, allowed);
    if (burst_percent != 0 && rnd.chance(burst_percent)) begin
      length = rnd.range(burst_min, burst_max);
      if (length > credits[source]) begin
        length = credits[source];
      end
      for (int i = 0; i < length; i++) begin
        send(make_random(source, line, allowed));
      end
    end else begin
      flight.push_back(make_random(source, line, allowed));
    end
  endfunction

  // ==========================================================================
  // Cycle interface
  // ==========================================================================
  function void drive(rsq_tb_pins pins, int cycle, bit running);
    if (!running) begin
      pins.lnk_valid = 1'b0;
      return;
    end
    generate_stores();
    if (current == null) begin
      if (ordered.size() != 0 && ordered_not_before[0] <= cycle) begin
        current = ordered.pop_front();
        void'(ordered_not_before.pop_front());
      end else if (ordered.size() == 0 && flight.size() != 0) begin
        int choice;
        choice = rnd.range(0, (flight.size() < reorder_window + 1 ? flight.size() : reorder_window + 1) - 1);
        current = flight[choice];
        flight.delete(choice);
      end
    end
    if (current != null) begin
      pins.lnk_valid  = 1'b1;
      pins.lnk_source = 6'(current.source);
      pins.lnk_seq    = current.seq;
      pins.lnk_line   = current.line;
      pins.lnk_mask   = current.mask;
      pins.lnk_data   = current.data;
      presented_cycles++;
    end else begin
      pins.lnk_valid = 1'b0;
      pins.lnk_data  = '0;
      pins.lnk_mask  = '0;
    end
  endfunction

  function rsq_tb_store accepted();
    rsq_tb_store store;
    store   = current;
    current = null;
    accepted_count++;
    return store;
  endfunction

  function void credit(int source);
    credits[source]++;
    if (credits[source] > 8) begin
      model.fail($sformatf("source %0d holds %0d credits, more than its window", source, credits[source]));
    end
  endfunction

endclass
