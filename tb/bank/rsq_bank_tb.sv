// ============================================================================
// rsq_bank_tb.sv : self-checking testbench of the reorder bank
// ============================================================================
module rsq_bank_tb;
  import rsq_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     HISTORY       = 64;
  localparam longint NEVER         = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     MAX_CYCLES    = 60000;
  localparam int     DRAIN_CYCLES  = 3000;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [1:0]        scan_out;
  logic              cfg_combine_enable = 1'b1;
  logic              in_valid = 1'b0;
  logic [3:0]        in_source = '0;
  logic [SEQ_W-1:0]  in_seq = '0;
  logic [LINE_W-1:0] in_line = '0;
  logic [MASK_W-1:0] in_mask = '0;
  logic [DATA_W-1:0] in_data = '0;
  logic              credit_valid;
  logic [3:0]        credit_source;
  logic              event_seq_error;
  logic              event_combined;
  logic              present_valid;
  logic [LINE_W-1:0] present_line;
  logic [LINE_W-1:0] present_next_line;
  logic              present_repeat;
  logic              grant = 1'b0;
  logic              release_valid;
  logic [LINE_W-1:0] release_line;
  logic [MASK_W-1:0] release_mask;
  logic [DATA_W-1:0] release_data;

  rsq_bank dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (2'b00),
    .scan_out           (scan_out),
    .cfg_combine_enable (cfg_combine_enable),
    .in_valid           (in_valid),
    .in_source          (in_source),
    .in_seq             (in_seq),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_data            (in_data),
    .credit_valid       (credit_valid),
    .credit_source      (credit_source),
    .event_seq_error    (event_seq_error),
    .event_combined     (event_combined),
    .present_valid      (present_valid),
    .present_line       (present_line),
    .present_next_line  (present_next_line),
    .present_repeat     (present_repeat),
    .grant              (grant),
    .release_valid      (release_valid),
    .release_line       (release_line),
    .release_mask       (release_mask),
    .release_data       (release_data)
  );

  // ---- clock and watchdog ---------------------------------------------------
  real period_ns = 0.941176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(1us);
    #(period_ns * MAX_CYCLES * 1.5);
    fail("watchdog: the run did not end");
  end

  // ==========================================================================
  // Records and state
  // ==========================================================================
  typedef struct {
    bit                present_valid;
    logic [LINE_W-1:0] present_line;
    logic [LINE_W-1:0] present_next_line;
    bit                present_repeat;
    bit                credit_valid;
    logic [3:0]        credit_source;
    bit                event_seq_error;
    bit                event_combined;
    bit                release_valid;
    logic [LINE_W-1:0] release_line;
    logic [MASK_W-1:0] release_mask;
    logic [DATA_W-1:0] release_data;
    bit                grant;
    bit                error_sent;
    bit                merged;
  } cycle_record_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    logic [MASK_W-1:0] mask;
    logic [DATA_W-1:0] data;
  } image_t;

  typedef enum int {SLOT_FREE, SLOT_HELD, SLOT_SENT} slot_state_t;

  typedef struct {
    slot_state_t state;
    int          seq;
    image_t      image;
    longint      sent;
    bit          isolated;
  } slot_t;

  typedef struct {
    int                source;
    logic [LINE_W-1:0] line;
    logic [MASK_W-1:0] mask;
    int                gap;
    bit                isolated;
  } request_t;

  typedef enum int {GRANT_RANDOM, GRANT_ALWAYS, GRANT_NEVER, GRANT_PLANNED} grant_mode_t;

  rsq_bank_tb_random rng;
  string             test_name;
  bit                failed;

  cycle_record_t history [HISTORY];
  longint        cycle;
  bit            in_reset = 1'b1;
  longint        live_from = NEVER;
  longint        live_until = NEVER;
  longint        zero_from = NEVER;
  longint        model_next;
  longint        event_next;

  // Latencies the specification leaves open, measured once and then held
  int            credit_lag = -1;
  int            event_lag [2] = '{-1, -1};
  longint        first_cause [2] = '{-1, -1};
  longint        isolated_sent = -1;

  // Sender and window
  slot_t         slots [16][8];
  int            credits [16];
  int            next_seq [16];
  int            head [16];
  longint        error_stores [16][$];
  image_t        entries [$];

  // Stimulus settings
  bit                sending;
  bit                draining;
  int                send_percent;
  int                out_of_order;
  int                error_percent;
  int                repeat_percent;
  bit                unique_lines;
  logic [LINE_W-1:0] unique_line;
  logic [LINE_W-1:0] lines [$];
  logic [LINE_W-1:0] last_line;
  int                sources [$];
  bit [15:0]         hold_heads;
  request_t          script [$];
  int                script_wait;

  grant_mode_t       grant_mode;
  int                grant_percent;
  int                withhold_percent;
  int                withhold_min;
  int                withhold_max;
  int                withhold_left;
  longint            planned_grants [$];

  // Counts
  longint            credit_count;
  int                idle_cycles;
  int                stores_sent;
  int                errors_sent;
  int                merges;
  int                grants_seen;
  int                releases_checked;
  int                withheld_cycles;

  function automatic int idx(longint c);
    return int'(c % HISTORY);
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Reference model of the entries and the release register
  // ==========================================================================
  function automatic image_t merge(image_t into, image_t store);
    image_t            result;
    logic [DATA_W-1:0] bytes;
    bytes       = byte_enables(store.mask);
    result      = into;
    result.data = (into.data & ~bytes) | (store.data & bytes);
    result.mask = into.mask | store.mask;
    return result;
  endfunction

  function automatic logic [DATA_W-1:0] byte_enables(logic [MASK_W-1:0] mask);
    logic [DATA_W-1:0] bytes;
    for (int b = 0; b < MASK_W; b++) begin
      bytes[8*b +: 8] = {8{mask[b]}};
    end
    return bytes;
  endfunction

  // Bytes outside the mask carry no value the specification defines
  function automatic bit bytes_match(logic [DATA_W-1:0] seen, logic [DATA_W-1:0] expected,
                                     logic [MASK_W-1:0] mask);
    return ((seen ^ expected) & byte_enables(mask)) == '0;
  endfunction

  function automatic void return_error_credit(int source, longint at);
    longint sent;
    sent = error_stores[source][0];
    if (at < sent + 2) begin
      fail($sformatf("error credit for source %0d before its store was judged", source));
    end
    for (int lower = 0; lower < source; lower++) begin
      if (error_stores[lower].size() > 0 && error_stores[lower][0] + 5 <= at) begin
        fail($sformatf("error credit for source %0d went out ahead of source %0d", source, lower));
      end
    end
    void'(error_stores[source].pop_front());
    credits[source]++;
  endfunction

  // The store that entered an entry at the edge before cycle a is named by the
  // credit of cycle a + credit_lag.
  function automatic void model_step(longint a);
    cycle_record_t previous;
    cycle_record_t now;
    cycle_record_t credit;
    image_t        released;
    bit            release_due;
    bit            granted_newest;

    previous = history[idx(a - 1)];
    now    = history[idx(a)];
    credit = history[idx(a + credit_lag)];
    release_due    = 1'b0;
    granted_newest = 1'b0;

    // grant of the cycle before
    if (previous.grant) begin
      if (entries.size() == 0) begin
        fail("grant of a bank whose model holds no entry");
        return;
      end
      released       = entries.pop_front();
      release_due    = 1'b1;
      granted_newest = entries.size() == 0;
      grants_seen++;
    end

    // store that entered
    if (credit.credit_valid) begin
      int source;
      int slot;
      source = credit.credit_source;
      slot   = head[source] % 8;
      if (error_stores[source].size() > 0) begin
        return_error_credit(source, a + credit_lag);
      end else if (slots[source][slot].state != SLOT_SENT) begin
        fail($sformatf("credit for source %0d, whose sequence number %0d is not in the window",
                       source, head[source]));
        return;
      end else begin
        slot_t store;
        store = slots[source][slot];
        if (a < store.sent + 4) begin
          fail($sformatf("source %0d seq %0d left the window %0d cycles after its pins, under 4",
                         source, store.seq, a - store.sent));
        end
        if (store.isolated && a != store.sent + 4) begin
          fail($sformatf("isolated store presented %0d cycles after its pins, not 4", a - store.sent));
        end
        slots[source][slot].state = SLOT_FREE;
        head[source] = (head[source] + 1) % 256;
        credits[source]++;

        if (cfg_combine_enable && release_due && granted_newest && store.image.line == released.line) begin
          released = merge(released, store.image);
          history[idx(a)].merged = 1'b1;
          merges++;
        end else if (cfg_combine_enable && entries.size() > 0 && entries[$].line == store.image.line) begin
          entries[$] = merge(entries[$], store.image);
          history[idx(a)].merged = 1'b1;
          merges++;
        end else if (entries.size() >= COMBINE_ENTRIES) begin
          fail($sformatf("source %0d seq %0d entered with every combining entry full", source, store.seq));
        end else begin
          entries.push_back(store.image);
        end
      end
    end

    // presented entry
    if (now.present_valid != (entries.size() > 0)) begin
      fail($sformatf("present_valid %0d, model holds %0d entries", now.present_valid, entries.size()));
    end else if (now.present_valid && now.present_line != entries[0].line) begin
      fail($sformatf("present_line %h, oldest entry holds line %h", now.present_line, entries[0].line));
    end

    // release register
    if (release_due) begin
      if (!now.release_valid) begin
        fail("no release in the cycle after a grant");
      end else if (now.release_line != released.line) begin
        fail($sformatf("release_line %h, expected %h", now.release_line, released.line));
      end else if (now.release_mask != released.mask) begin
        fail($sformatf("release_mask %h, expected %h", now.release_mask, released.mask));
      end else if (!bytes_match(now.release_data, released.data, released.mask)) begin
        fail($sformatf("release_data differs for line %h", released.line));
      end
      releases_checked++;
    end else if (now.release_valid || now.release_line != '0 || now.release_mask != '0
                 || now.release_data != '0) begin
      fail("release outputs not zero in a cycle without a release");
    end
  endfunction

  // ==========================================================================
  // Event pulses, each at a fixed distance from its cause
  // ==========================================================================
  function automatic bit event_cause(int kind, longint c);
    if (c < live_from) begin
      return 1'b0;
    end
    return kind == 0 ? history[idx(c)].merged : history[idx(c)].error_sent;
  endfunction

  function automatic void check_pulse(int kind, bit pulse, longint u);
    string name;
    int    low;
    int    high;
    bit    expected;
    name = kind == 0 ? "event_combined" : "event_seq_error";
    low  = kind == 0 ? 0 : 1;
    high = kind == 0 ? 3 : 4;

    if (event_lag[kind] < 0) begin
      if (first_cause[kind] < 0 && event_cause(kind, u)) begin
        first_cause[kind] = u;
      end
      if (pulse) begin
        if (first_cause[kind] < 0 || u - first_cause[kind] < low || u - first_cause[kind] > high) begin
          fail($sformatf("%s pulse with no cause", name));
        end else begin
          event_lag[kind] = int'(u - first_cause[kind]);
        end
      end else if (first_cause[kind] >= 0 && u - first_cause[kind] >= high) begin
        fail($sformatf("no %s pulse within %0d cycles", name, high));
      end
      return;
    end

    expected = event_cause(kind, u - event_lag[kind]);
    if (pulse != expected) begin
      fail($sformatf("%s is %0d, expected %0d (cause %0d cycles before)", name, pulse, expected,
                     event_lag[kind]));
    end
  endfunction

  function automatic void event_step(longint u);
    check_pulse(0, history[idx(u)].event_combined, u);
    check_pulse(1, history[idx(u)].event_seq_error, u);
  endfunction

  // ==========================================================================
  // Checks of one cycle
  // ==========================================================================
  function automatic void check_quiet(cycle_record_t now);
    if (now.present_valid || now.credit_valid || now.event_seq_error || now.event_combined
        || now.release_valid || now.release_line != '0 || now.release_mask != '0
        || now.release_data != '0) begin
      fail("an output is active in reset or before the first store");
    end
  endfunction

  function automatic bit any_releasable();
    for (int s = 0; s < 16; s++) begin
      if (slots[s][head[s] % 8].state == SLOT_SENT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_cycle();
    cycle_record_t now;
    cycle_record_t previous;
    now    = history[idx(cycle)];
    previous = history[idx(cycle - 1)];

    if (cycle >= zero_from && cycle < live_from) begin
      check_quiet(now);
    end

    // pins against their own previous cycle
    if (cycle - 1 >= live_from && cycle < live_until) begin
      if (now.present_repeat != (now.present_line == previous.present_line)) begin
        fail($sformatf("present_repeat %0d with present_line %h after %h", now.present_repeat,
                       now.present_line, previous.present_line));
      end
      if (!previous.grant && now.present_line != previous.present_next_line) begin
        fail($sformatf("present_line %h after present_next_line %h without a grant",
                       now.present_line, previous.present_next_line));
      end
    end

    if (cycle >= live_from && cycle < live_until && now.credit_valid) begin
      credit_count++;
      if (credit_lag < 0) begin
        if (isolated_sent < 0 || cycle < isolated_sent + 4 || cycle > isolated_sent + 6) begin
          fail("first credit does not follow the first store within 4 to 6 cycles");
        end
        credit_lag = int'(cycle - isolated_sent - 4);
        $display("credit follows the entry by %0d cycles", credit_lag);
      end
    end

    while (credit_lag >= 0 && model_next + credit_lag <= cycle && model_next + credit_lag < live_until
           && !failed) begin
      model_step(model_next);
      model_next++;
    end

    while (event_next + 6 <= cycle && event_next + 6 < live_until && !failed) begin
      event_step(event_next);
      event_next++;
    end

    // error credits may wait only while released stores take the lane
    if (cycle >= live_from && cycle < live_until) begin
      idle_cycles = any_releasable() ? 0 : idle_cycles + 1;
      if (idle_cycles > 10) begin
        for (int s = 0; s < 16; s++) begin
          if (error_stores[s].size() > 0 && error_stores[s][0] + 14 < cycle) begin
            fail($sformatf("error credit of source %0d held while the bank has nothing to release", s));
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [LINE_W-1:0] pick_line();
    if (unique_lines) begin
      unique_line = unique_line + 32'd1;
      return unique_line;
    end
    if (rng.chance(repeat_percent)) begin
      return last_line;
    end
    return lines[rng.range(0, lines.size() - 1)];
  endfunction

  function automatic void allocate(int source, int count);
    for (int i = 0; i < count && credits[source] > 0; i++) begin
      int slot;
      slot = next_seq[source] % 8;
      if (slots[source][slot].state != SLOT_FREE) begin
        fail("sender reused a window slot that still holds a store");
        return;
      end
      slots[source][slot].state    = SLOT_HELD;
      slots[source][slot].seq      = next_seq[source];
      slots[source][slot].isolated = 1'b0;
      next_seq[source] = (next_seq[source] + 1) % 256;
      credits[source]--;
    end
  endfunction

  function automatic void put_store(int source, int seq, image_t image, bit valid = 1'b1);
    in_valid  = valid;
    in_source = source[3:0];
    in_seq    = seq[7:0];
    in_line   = image.line;
    in_mask   = image.mask;
    in_data   = image.data;
  endfunction

  function automatic void send_slot(int source, int slot, logic [LINE_W-1:0] line,
                                    logic [MASK_W-1:0] mask, bit isolated);
    slots[source][slot].state       = SLOT_SENT;
    slots[source][slot].image.line  = line;
    slots[source][slot].image.mask  = mask;
    slots[source][slot].image.data  = rng.data();
    slots[source][slot].sent        = cycle;
    slots[source][slot].isolated    = isolated;
    last_line = line;
    stores_sent++;
    put_store(source, slots[source][slot].seq, slots[source][slot].image);
  endfunction

  // A source with an error credit out, or with its head held, keeps its head
  // store back, so every credit of that source is known to be an error credit.
  function automatic bit head_blocked(int source);
    return error_stores[source].size() > 0 || (hold_heads[source] && !draining);
  endfunction

  function automatic bit send_error(int source);
    image_t image;
    int     seq;
    int     waiting [$];
    if (credits[source] == 0 || slots[source][head[source] % 8].state == SLOT_SENT) begin
      return 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (slots[source][i].state == SLOT_SENT && slots[source][i].sent + 2 <= cycle) begin
        waiting.push_back(slots[source][i].seq);
      end
    end
    case (rng.range(0, 2))
      0: seq = head[source] + 8 + rng.range(0, 247);
      1: seq = head[source] - rng.range(1, 248);
      default: seq = waiting.size() > 0 ? waiting[rng.range(0, waiting.size() - 1)]
                                        : head[source] + 8 + rng.range(0, 247);
    endcase
    image.line = rng.word();
    image.mask = rng.mask();
    image.data = rng.data();
    put_store(source, (seq + 256) % 256, image);
    error_stores[source].push_back(cycle);
    credits[source]--;
    history[idx(cycle)].error_sent = 1'b1;
    errors_sent++;
    return 1'b1;
  endfunction

  function automatic bit send_random(int source);
    int candidates [$];
    int choice;
    if (!draining && error_percent > 0 && rng.chance(error_percent) && send_error(source)) begin
      return 1'b1;
    end
    if (!draining && credits[source] > 0) begin
      allocate(source, rng.chance(out_of_order) ? rng.range(1, credits[source]) : 1);
    end
    for (int offset = 0; offset < 8; offset++) begin
      int slot;
      slot = (head[source] + offset) % 8;
      if (slots[source][slot].state == SLOT_HELD && !(offset == 0 && head_blocked(source))) begin
        candidates.push_back(slot);
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end
    choice = rng.chance(out_of_order) ? rng.range(0, candidates.size() - 1) : 0;
    send_slot(source, candidates[choice], pick_line(), rng.mask(), 1'b0);
    return 1'b1;
  endfunction

  function automatic bit send_scripted();
    request_t request;
    int       slot;
    request = script[0];
    if (script_wait < request.gap) begin
      script_wait++;
      return 1'b0;
    end
    if (credits[request.source] == 0) begin
      return 1'b0;
    end
    allocate(request.source, 1);
    slot = (next_seq[request.source] + 255) % 8;
    send_slot(request.source, slot, request.line, request.mask, request.isolated);
    if (request.isolated) begin
      isolated_sent = cycle;
    end
    void'(script.pop_front());
    script_wait = 0;
    return 1'b1;
  endfunction

  function automatic bit decide_grant();
    case (grant_mode)
      GRANT_ALWAYS: return 1'b1;
      GRANT_NEVER:  return 1'b0;
      GRANT_PLANNED: begin
        foreach (planned_grants[i]) begin
          if (planned_grants[i] == cycle) begin
            return 1'b1;
          end
        end
        return 1'b0;
      end
      default: begin
        if (withhold_left > 0) begin
          withhold_left--;
          withheld_cycles++;
          return 1'b0;
        end
        if (withhold_percent > 0 && rng.chance(withhold_percent)) begin
          withhold_left = rng.range(withhold_min, withhold_max);
          return 1'b0;
        end
        return rng.chance(grant_percent);
      end
    endcase
  endfunction

  function automatic void drive();
    bit     stored;
    image_t noise;
    stored = 1'b0;
    rst_n  = !in_reset;

    // grant, only to a presented entry
    grant = 1'b0;
    if (!in_reset && cycle >= live_from && history[idx(cycle)].present_valid) begin
      grant = draining ? 1'b1 : decide_grant();
    end
    history[idx(cycle)].grant = grant;

    // store
    if (!in_reset && cycle >= live_from) begin
      if (script.size() > 0) begin
        stored = send_scripted();
      end else if (draining) begin
        int first;
        first = rng.range(0, 15);
        for (int i = 0; i < 16 && !stored; i++) begin
          stored = send_random((first + i) % 16);
        end
      end else if (sending && rng.chance(send_percent) && sources.size() > 0) begin
        for (int attempt = 0; attempt < 4 && !stored; attempt++) begin
          stored = send_random(sources[rng.range(0, sources.size() - 1)]);
        end
      end
    end
    if (!stored) begin
      noise.line = rng.word();
      noise.mask = rng.bits64();
      noise.data = rng.data();
      put_store(rng.range(0, 15), rng.range(0, 255), noise, 1'b0);
    end
  endfunction

  // Every cycle is sampled, checked and driven at the falling edge. The
  // sequences below wait for rising edges, so their settings apply from the
  // next falling edge on.
  always @(negedge clk) begin
    if (!failed) begin
      cycle++;
      if (cycle > MAX_CYCLES) begin
        fail("cycle limit reached");
      end
      history[idx(cycle)] = '{
        present_valid:     present_valid,
        present_line:      present_line,
        present_next_line: present_next_line,
        present_repeat:    present_repeat,
        credit_valid:      credit_valid,
        credit_source:     credit_source,
        event_seq_error:   event_seq_error,
        event_combined:    event_combined,
        release_valid:     release_valid,
        release_line:      release_line,
        release_mask:      release_mask,
        release_data:      release_data,
        grant:             1'b0,
        error_sent:        1'b0,
        merged:            1'b0
      };
      check_cycle();
      drive();
    end
  end

  task automatic step();
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================
  function automatic void clear_state();
    for (int s = 0; s < 16; s++) begin
      credits[s]  = 8;
      next_seq[s] = 0;
      head[s]     = 0;
      error_stores[s].delete();
      for (int i = 0; i < 8; i++) begin
        slots[s][i].state = SLOT_FREE;
      end
    end
    entries.delete();
    script.delete();
    script_wait   = 0;
    idle_cycles   = 0;
    withhold_left = 0;
    hold_heads    = '0;
    for (int kind = 0; kind < 2; kind++) begin
      if (event_lag[kind] < 0) begin
        first_cause[kind] = -1;
      end
    end
  endfunction

  task automatic reset_bank(int length);
    live_until = cycle + 1;
    live_from  = NEVER;
    zero_from  = cycle + 3;
    in_reset   = 1'b1;
    sending    = 1'b0;
    repeat (length) step();
    in_reset   = 1'b0;
    clear_state();
    live_from  = cycle + 4;
    repeat (3) step();
    live_until = NEVER;
    model_next = live_from;
    event_next = live_from;
  endtask

  function automatic bit bank_quiet();
    if (credit_lag < 0 || script.size() > 0 || entries.size() > 0 || model_next + credit_lag <= cycle) begin
      return 1'b0;
    end
    for (int s = 0; s < 16; s++) begin
      if (credits[s] != 8 || error_stores[s].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(string where);
    int waited;
    waited   = 0;
    draining = 1'b1;
    while (!bank_quiet() && !failed) begin
      step();
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("the bank did not drain after %s", where));
      end
    end
    repeat (12) step();
    draining = 1'b0;
    sending  = 1'b0;
  endtask

  task automatic wait_script();
    int waited;
    waited = 0;
    while (script.size() > 0 && !failed) begin
      step();
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail("scripted stores not sent");
      end
    end
  endtask

  function automatic void new_lines(int count);
    logic [LINE_W-1:0] base;
    base = rng.word();
    lines.delete();
    lines.push_back(base);
    for (int i = 1; i < count; i++) begin
      // neighbours one bit apart test every bit of the line compares
      lines.push_back(rng.chance(70) ? base ^ (32'd1 << rng.range(0, 31)) : rng.word());
    end
    last_line = base;
  endfunction

  function automatic void pick_sources(int count);
    sources.delete();
    while (sources.size() < count) begin
      int source;
      bit seen;
      source = rng.range(0, 15);
      seen   = 1'b0;
      foreach (sources[i]) begin
        seen |= sources[i] == source;
      end
      if (!seen) begin
        sources.push_back(source);
      end
    end
  endfunction

  // One store into an empty bank, presented for hold cycles before its grant
  task automatic isolated_store(int source, int hold);
    request_t request;
    request = request_t'{source: source, line: rng.word(), mask: rng.mask(), gap: 0, isolated: 1'b1};
    grant_mode = GRANT_NEVER;
    script.push_back(request);
    wait_script();
    repeat (4 + credit_lag_or(2) + hold) step();
    grant_mode = GRANT_ALWAYS;
    drain("an isolated store");
  endtask

  function automatic int credit_lag_or(int otherwise);
    return credit_lag < 0 ? otherwise : credit_lag;
  endfunction

  function automatic void random_settings();
    int source_counts [4] = '{1, 2, 4, 16};
    int send_rates    [3] = '{40, 70, 100};
    int orders        [3] = '{0, 30, 80};
    int errors        [4] = '{0, 0, 3, 10};
    int line_counts   [4] = '{1, 2, 3, 5};
    int repeats       [3] = '{0, 50, 80};
    int grant_rates   [4] = '{30, 60, 90, 100};
    int withholds     [3] = '{0, 2, 5};
    pick_sources(source_counts[rng.range(0, 3)]);
    send_percent     = send_rates[rng.range(0, 2)];
    out_of_order     = orders[rng.range(0, 2)];
    error_percent    = errors[rng.range(0, 3)];
    new_lines(line_counts[rng.range(0, 3)]);
    repeat_percent   = repeats[rng.range(0, 2)];
    unique_lines     = rng.chance(10);
    grant_mode       = GRANT_RANDOM;
    grant_percent    = grant_rates[rng.range(0, 3)];
    withhold_percent = withholds[rng.range(0, 2)];
    withhold_min     = 5;
    withhold_max     = 60;
    hold_heads       = '0;
    if (rng.chance(25)) begin
      hold_heads[sources[0]] = 1'b1;
    end
    sending = 1'b1;
  endfunction

  task automatic random_test();
    for (int phase = 0; phase < 10 && !failed; phase++) begin
      isolated_store(rng.range(0, 15), rng.range(0, 6));
      random_settings();
      repeat (rng.range(600, 1400)) step();
      if (phase % 4 == 3) begin
        reset_bank(rng.range(16, 20));
      end else begin
        drain($sformatf("random phase %0d", phase));
      end
    end
  endtask

  // Bursts to one line with a single grant placed at every cycle around them
  task automatic burst_sweep();
    for (int count = 1; count <= 6; count++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        for (int offset = 0; offset <= count * (gap + 1) + 2; offset++) begin
          logic [LINE_W-1:0] line;
          int                first_source;
          first_source = rng.range(0, 15);
          line = rng.word();
          for (int i = 0; i < count; i++) begin
            script.push_back(request_t'{source: (i % 3 == 2) ? (first_source + 1) % 16 : first_source,
                               line: line, mask: rng.mask(), gap: i == 0 ? 0 : gap,
                               isolated: 1'b0});
          end
          // a store to another line behind the burst
          if (offset % 2 == 1) begin
            script.push_back(request_t'{source: first_source, line: line ^ 32'h0000_0100, mask: rng.mask(),
                               gap: 0, isolated: 1'b0});
          end
          planned_grants.delete();
          planned_grants.push_back(cycle + 1 + 4 + offset);
          grant_mode = GRANT_PLANNED;
          repeat (count * (gap + 1) + offset + 10) step();
          grant_mode = GRANT_ALWAYS;
          drain("a burst");
        end
      end
    end
  endtask

  // Lines A A B A and A B B A with the grant late, so entries fill and refuse
  task automatic pattern_cases();
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    int                pattern [2][4] = '{'{0, 0, 1, 0}, '{0, 1, 1, 0}};
    for (int p = 0; p < 2; p++) begin
      for (int late = 0; late < 8; late++) begin
        a = rng.word();
        b = a ^ (32'd1 << rng.range(0, 31));
        for (int i = 0; i < 4; i++) begin
          script.push_back(request_t'{source: rng.range(0, 15), line: pattern[p][i] ? b : a,
                             mask: rng.mask(), gap: 0, isolated: 1'b0});
        end
        planned_grants.delete();
        planned_grants.push_back(cycle + 5 + late);
        planned_grants.push_back(cycle + 7 + late);
        planned_grants.push_back(cycle + 12 + late);
        grant_mode = GRANT_PLANNED;
        repeat (20 + late) step();
        grant_mode = GRANT_ALWAYS;
        drain("a line pattern");
      end
    end
  endtask

  // Sustained traffic must enter the entries at one store per cycle
  task automatic throughput(int source_count, bit same_line);
    longint start;
    longint credits_at_start;
    longint window;
    pick_sources(source_count);
    send_percent     = 100;
    out_of_order     = 0;
    error_percent    = 0;
    unique_lines     = !same_line;
    repeat_percent   = 100;
    new_lines(1);
    hold_heads       = '0;
    grant_mode       = GRANT_ALWAYS;
    sending          = 1'b1;
    repeat (40) step();
    start            = cycle;
    credits_at_start = credit_count;
    window           = 300;
    repeat (window) step();
    if (credit_count - credits_at_start != window) begin
      fail($sformatf("%0d credits in %0d cycles of traffic from %0d sources", credit_count - credits_at_start,
                     window, source_count));
    end
    drain("sustained traffic");
  endtask

  // Errors from sources whose heads are held, beside other traffic
  task automatic sequence_errors();
    pick_sources(6);
    send_percent     = 100;
    out_of_order     = 50;
    error_percent    = 25;
    new_lines(3);
    repeat_percent   = 30;
    unique_lines     = 1'b0;
    grant_mode       = GRANT_ALWAYS;
    hold_heads       = '0;
    hold_heads[sources[0]] = 1'b1;
    hold_heads[sources[1]] = 1'b1;
    hold_heads[sources[2]] = 1'b1;
    sending          = 1'b1;
    repeat (300) step();
    sending = 1'b0;
    repeat (40) step();
    drain("sequence errors");
  endtask

  task automatic directed_test();
    for (int s = 0; s < 16; s += 5) begin
      isolated_store(s, s % 4);
    end
    burst_sweep();
    pattern_cases();
    throughput(1, 1'b0);
    throughput(16, 1'b0);
    throughput(1, 1'b1);
    throughput(3, 1'b1);
    for (int i = 0; i < 4; i++) begin
      sequence_errors();
    end

    // grants withheld for long with full traffic
    random_settings();
    send_percent     = 100;
    error_percent    = 5;
    grant_mode       = GRANT_NEVER;
    repeat (200) step();
    grant_mode       = GRANT_RANDOM;
    grant_percent    = 70;
    withhold_percent = 3;
    repeat (300) step();

    // reset in mid-traffic, then the same again from sequence number 0
    reset_bank(16);
    isolated_store(9, 1);
    random_settings();
    repeat (400) step();
    reset_bank(17);
    isolated_store(0, 0);
    random_settings();
    repeat (400) step();
    drain("the directed run");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int seed;
    int combine;
    cycle   = 0;
    seed    = 1;
    combine = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("combine=%d", combine));
    rng = new(longint'(seed) + (test_name == "directed" ? 64'd1000 : 64'd0));
    cfg_combine_enable = combine != 0;
    clear_state();
    $display("rsq_bank_tb: test %s seed %0d combining %0d", test_name, seed, combine);

    reset_bank(20);
    case (test_name)
      "random":   random_test();
      "directed": directed_test();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("cycles %0d stores %0d errors %0d merges %0d grants %0d releases %0d withheld %0d",
               cycle, stores_sent, errors_sent, merges, grants_seen, releases_checked, withheld_cycles);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
