// ============================================================================
// rsq_tb_eco_tests.sv : MERGE cases of the eco revision
// ============================================================================

// ---- L2 receiver of the eco revision ---------------------------------------
// A MERGE stands at the port until the fill of its way has landed, as the L2
// of the protocol models holds it. The data lands land_delay cycles after the
// ALLOC's ACK, or after the L2's shortest fill delay, so never after the FILL.
class rsq_tb_eco_ready extends rsq_tb_ready;

  rsq_tb_pins   pins;
  rsq_ref_model model;
  rsq_tb_l2     l2;
  int           land_delay;
  bit           merge_at_fill;

  function new(rsq_tb_env env);
    super.new(env.rnd);
    pins          = env.pins;
    model         = env.model;
    l2            = env.l2;
    land_delay    = -1;
    merge_at_fill = 1'b0;
  endfunction

  // The L2 that applies a MERGE only with its FILL is the broken one of
  // case M2: it stops once ACKs that it needs stand behind the MERGE.
  function bit landed(logic [7:0] set, logic [3:0] way, int now);
    int delay;
    case (model.way_state[set][way])
      rsq_ref_model::WAY_ALLOC_SENT: return 1'b0;
      rsq_ref_model::WAY_ALLOC_ACKED: begin
        if (merge_at_fill) begin
          return 1'b0;
        end
        delay = land_delay < 0 ? l2.fill_delay_min : land_delay;
        return now >= model.alloc_ack_cycle[set][way] + delay;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Called in the drive phase of the cycle that the model counts as cycle + 1
  virtual function logic next(int cycle);
    logic ready;
    ready = super.next(cycle);
    if (pins.l2_wu_valid === 1'b1 && pins.l2_wu_op === rsq_ref_model::WU_MERGE
        && !landed(pins.l2_wu_set, pins.l2_wu_way, cycle + 1)) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

endclass

// ---- cases -----------------------------------------------------------------
// Cycles are counted as the reference model counts them. A store accepted at
// the link in cycle c reads its set in c + 7 unless an update holds the
// macros then, and reads again in each following cycle until they are free.
// With its read in r it is decided in P3 in r + 2 and offered in o = r + 3,
// and it sees every update transferred up to o - 4. It merges if the ALLOC
// ACK of its way was accepted in o - 2 or earlier.
class rsq_tb_eco_tests;

  localparam int NOMINAL_LATENCY = 10;
  localparam int WAIT_MARGIN     = 4;     // an ACK ahead may hold a store a cycle or two

  typedef enum int {
    GOES_TO_MEMORY,
    WRITES,
    MERGES,
    WAITS_THEN_WRITES,
    WAITS_THEN_MISSES
  } outcome_e;

  rsq_tb_env       env;
  rsq_ref_model    model;
  rsq_tb_link      link;
  rsq_tb_l2        l2;
  rsq_tb_eco_ready ready;
  int              next_set;
  int              cases;
  int              merges;

  // ---- per-case state ------------------------------------------------------
  int              o1;
  int              set;
  logic [31:0]     line_a;
  logic [31:0]     line_b;
  int              way_a;
  int              next_source;
  rsq_tb_store     stores [$];
  rsq_tb_store     watched [$];
  outcome_e        predicted [$];
  rsq_ref_model::update_t held_fill;

  function new(rsq_tb_env env);
    this.env   = env;
    this.model = env.model;
    this.link  = env.link;
    this.l2    = env.l2;
    void'($cast(ready, env.write_ready));
    next_set   = 11;
    cases      = 0;
    merges     = 0;
  endfunction

  // ==========================================================================
  // Set-up from rsq_tb
  // ==========================================================================
  static function void install(rsq_tb_env env);
    rsq_tb_eco_ready eco_ready;
    eco_ready = new(env);
    eco_ready.merge_at_fill = $test$plusargs("eco_merge_at_fill");
    env.write_ready         = eco_ready;
    env.model.merge_allowed = 1'b1;
  endfunction

  static function bit owns(string test);
    return test == "eco" || test == "eco_m2";
  endfunction

  static task automatic start(rsq_tb_env env, string test);
    rsq_tb_eco_tests tests;
    tests = new(env);
    if (test == "eco") begin
      tests.all_cases();
    end else begin
      tests.m2_alone();
    end
  endtask

  static function string outcome_name(outcome_e outcome);
    case (outcome)
      GOES_TO_MEMORY:    return "a miss";
      WRITES:            return "a WRITE";
      MERGES:            return "a MERGE";
      WAITS_THEN_WRITES: return "a wait, then a WRITE";
      default:           return "a wait, then a miss";
    endcase
  endfunction

  // ==========================================================================
  // Case building blocks
  // ==========================================================================
  task automatic begin_case();
    env.wait_quiet(2000, "eco case set-up");
    next_set    = (next_set + 37) % 256;
    set         = next_set;
    line_a      = model.new_line(set);
    line_b      = model.new_line(set);
    way_a       = l2.free_way(line_a, (cases * 5) % 16);
    next_source = env.rnd.range(0, 63);
    stores.delete();
    watched.delete();
    predicted.delete();
    ready.land_delay = -1;
    for (int s = 0; s < 8; s++) begin
      env.wait_credit((next_source + 16 * s) % 64, 8);
    end
    o1 = env.cycle + 30;
  endtask

  // One store a bank in turn, offered in cycle o if nothing holds it
  function rsq_tb_store store_at(logic [31:0] line, int o);
    rsq_tb_store store;
    store = link.make_random(next_source, line);
    next_source = (next_source + 16) % 64;
    link.send(store, o - NOMINAL_LATENCY - 1);
    stores.push_back(store);
    return store;
  endfunction

  // An update transferred in cycle h if the port is free
  function void update_at(logic [1:0] op, int way, logic [31:0] line, int h);
    l2.send(op, line[7:0], way, line[31:8], h - 1);
  endfunction

  // l2_wu_ready low from cycle first to cycle last
  function void write_ready_low(int first, int last);
    env.write_ready.low_between(first - 1, last - 1);
  endfunction

  // ALLOC of the line, its ACK accepted and its FILL kept back
  task automatic allocate_unfilled(logic [31:0] line, int way);
    int start;
    l2.hold_fills = 1'b1;
    void'(l2.alloc(line, 0, way));
    start = env.cycle;
    while (l2.held_fills.size() == 0) begin
      env.cycles(1);
      if (env.cycle - start > 500) begin
        model.fail("no ACK for an ALLOC within 500 cycles");
        env.finish_run("tag update hang");
      end
    end
    held_fill = l2.held_fills[0];
    l2.held_fills.delete();
    l2.hold_fills = 1'b0;
  endtask

  function void fill_at(int h);
    l2.send(rsq_ref_model::TU_FILL, held_fill.set, held_fill.way, held_fill.tag, h - 1);
  endfunction

  // The outcome of a store from the model's view of its lookup. It holds for
  // a store that meets no other store and no older store of its line.
  task automatic watch(rsq_tb_store store);
    fork
      begin
        int read;
        while (!store.accepted) begin
          env.cycles(1);
        end
        read = store.accept_cycle + NOMINAL_LATENCY - 3;
        while (env.cycle < read + 3 || macros_busy(read)) begin
          if (env.cycle >= read + 3) begin
            read++;
          end
          env.cycles(1);
        end
        watched.push_back(store);
        predicted.push_back(predict(store, read + 3));
      end
    join_none
  endtask

  // An update transferred in h reads the macros in h + 2 and writes in h + 3
  function bit macros_busy(int read);
    foreach (model.copy_history[i]) begin
      if (model.copy_history[i].cycle == read - 2 || model.copy_history[i].cycle == read - 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function outcome_e predict(rsq_tb_store store, int o);
    rsq_ref_model::copy_word_t word;
    logic [7:0] line_set;
    line_set = store.line[7:0];
    for (int w = 0; w < 16; w++) begin
      word = model.copy_seen(line_set, 4'(w), o - 4);
      if (!word.uncorrectable && (word.valid || word.pending) && word.tag == store.line[31:8]) begin
        if (word.valid && !word.pending) begin
          return WRITES;
        end
        if (!word.valid) begin
          return WAITS_THEN_MISSES;
        end
        foreach (model.unanswered[i]) begin
          if (model.unanswered[i].op == rsq_ref_model::TU_ALLOC && model.unanswered[i].set == line_set
              && model.unanswered[i].way == 4'(w)) begin
            return WAITS_THEN_WRITES;
          end
        end
        return model.alloc_ack_cycle[line_set][w] <= o - 2 ? MERGES : WAITS_THEN_WRITES;
      end
    end
    return GOES_TO_MEMORY;
  endfunction

  function outcome_e outcome(rsq_tb_store store);
    bit merged;
    merged = model.merged.exists(store.uid) && model.merged[store.uid];
    if (merged) begin
      return MERGES;
    end
    if (store.latency() > NOMINAL_LATENCY + WAIT_MARGIN) begin
      return store.to_memory ? WAITS_THEN_MISSES : WAITS_THEN_WRITES;
    end
    return store.to_memory ? GOES_TO_MEMORY : WRITES;
  endfunction

  // Every store of the case left, and each watched one as predicted
  task automatic end_case(string name, int shift = 0);
    string label;
    label = $sformatf("%s at %0d", name, shift);
    env.wait_quiet(3000, $sformatf("eco case %s", label));
    foreach (stores[i]) begin
      if (!stores[i].consumed) begin
        model.fail($sformatf("eco case %s: %s never left", label, stores[i].describe()));
      end else if (model.merged.exists(stores[i].uid) && model.merged[stores[i].uid]) begin
        merges++;
      end
    end
    foreach (watched[i]) begin
      if (watched[i].consumed && outcome(watched[i]) != predicted[i]) begin
        model.fail($sformatf("eco case %s: %s left as %s, expected %s from its lookup (accepted in cycle %0d, out in cycle %0d)",
                             label, watched[i].describe(), outcome_name(outcome(watched[i])),
                             outcome_name(predicted[i]), watched[i].accept_cycle, watched[i].output_cycle));
      end
    end
    cases++;
  endtask

  function void expect_outcome(string name, rsq_tb_store store, outcome_e expected);
    if (!store.consumed) begin
      return;
    end
    if (outcome(store) != expected) begin
      model.fail($sformatf("eco case %s: %s left as %s, expected %s", name, store.describe(),
                           outcome_name(outcome(store)), outcome_name(expected)));
    end
  endfunction

  // ==========================================================================
  // MERGE against the ALLOC ACK
  // ==========================================================================

  // The ACK is held at the port until cycle o + shift. The store merges for
  // a shift of -2 or less, and waits for the FILL for -1 or more.
  task automatic ack_boundary(int shift);
    rsq_tb_store store;
    begin_case();
    ready.land_delay = 0;
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 - 20);
    write_ready_low(o1 - 20, o1 + shift - 1);
    store = store_at(line_a, o1);
    watch(store);
    l2.hold_fills = 1'b1;
    env.cycles(o1 + 24 - env.cycle);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    end_case("ACK boundary", shift);
    if (model.alloc_ack_cycle[set][way_a] != o1 + shift) begin
      model.fail($sformatf("eco case ACK boundary at %0d: the ALLOC ACK was accepted in cycle %0d, not %0d",
                           shift, model.alloc_ack_cycle[set][way_a], o1 + shift));
    end
    expect_outcome("ACK boundary", store, shift <= -2 ? MERGES : WAITS_THEN_WRITES);
    if (shift <= -2 && store.output_cycle != o1) begin
      model.fail($sformatf("eco case ACK boundary at %0d: the MERGE left in cycle %0d, not %0d",
                           shift, store.output_cycle, o1));
    end
  endtask

  // A hit long before the ACK waits once for the FILL and leaves as a WRITE
  task automatic hit_before_ack();
    rsq_tb_store store;
    longint waits_before;
    longint waits_after;
    begin_case();
    env.read_counter(rsq_ref_model::WAITS, waits_before);
    o1 = env.cycle + 30;
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 - 20);
    write_ready_low(o1 - 20, o1 + 30);
    store = store_at(line_a, o1);
    l2.hold_fills = 1'b1;
    env.cycles(o1 + 50 - env.cycle);
    if (store.consumed) begin
      model.fail($sformatf("eco case hit before the ACK: %s left before the FILL", store.describe()));
    end
    l2.hold_fills = 1'b0;
    l2.release_fills();
    end_case("hit before the ACK");
    expect_outcome("hit before the ACK", store, WAITS_THEN_WRITES);
    env.read_counter(rsq_ref_model::WAITS, waits_after);
    if (waits_after != waits_before + 1) begin
      model.fail($sformatf("eco case hit before the ACK: WAITS grew by %0d, expected 1", waits_after - waits_before));
    end
  endtask

  // A MERGE held at the port by l2_wu_ready, then by the L2 until its data lands
  task automatic merge_held(bit until_landed);
    rsq_tb_store store;
    begin_case();
    allocate_unfilled(line_a, way_a);
    o1 = env.cycle + 30;
    if (until_landed) begin
      ready.land_delay = o1 + 25 - model.alloc_ack_cycle[set][way_a];
    end else begin
      write_ready_low(o1, o1 + 17);
    end
    store = store_at(line_a, o1);
    watch(store);
    fill_at(o1 + 40);
    end_case(until_landed ? "MERGE held until its data lands" : "MERGE held by l2_wu_ready");
    if (store.consumed && store.output_cycle != o1 + (until_landed ? 25 : 18)) begin
      model.fail($sformatf("eco case MERGE held: accepted in cycle %0d, expected %0d", store.output_cycle,
                           o1 + (until_landed ? 25 : 18)));
    end
  endtask

  // ==========================================================================
  // The way evicted and allocated again between the ALLOC and the hit
  // ==========================================================================

  // Line B takes way_a after A's eviction. The store to B is offered at o1
  // with B's ALLOC at o1 + shift and its ACK at once; one to A goes to memory.
  task automatic realloc_before_hit(int shift);
    rsq_tb_store store;
    rsq_tb_store old_line;
    int way;
    begin_case();
    env.make_resident(line_a, way, way_a);
    env.make_absent(line_a);
    o1 = env.cycle + 30;
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_b, o1 + shift);
    store = store_at(line_b, o1);
    old_line = store_at(line_a, o1 + 2);
    watch(store);
    l2.hold_fills = 1'b1;
    env.cycles(o1 + 20 - env.cycle);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    end_case("EVICT and ALLOC before the hit", shift);
    expect_outcome("EVICT and ALLOC before the hit", old_line, GOES_TO_MEMORY);
  endtask

  // As above, with B's ACK held at the port until o1 + 6
  task automatic realloc_ack_held();
    rsq_tb_store store;
    int way;
    begin_case();
    env.make_resident(line_a, way, way_a);
    env.make_absent(line_a);
    o1 = env.cycle + 30;
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_b, o1 - 12);
    write_ready_low(o1 - 12, o1 + 5);
    store = store_at(line_b, o1);
    watch(store);
    l2.hold_fills = 1'b1;
    env.cycles(o1 + 20 - env.cycle);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    end_case("EVICT and ALLOC before the hit, ACK held");
    expect_outcome("EVICT and ALLOC before the hit, ACK held", store, WAITS_THEN_WRITES);
  endtask

  // ==========================================================================
  // ACK queue full
  // ==========================================================================

  // A WRITE held at the port and four updates unanswered behind it, so that
  // the ACK queue holds four entries, the ALLOC of A in entry position. A
  // store to A waits for the FILL; a store to C, whose ACK left before,
  // merges after the four ACKs.
  task automatic ack_queue_full(int position);
    logic [31:0] line_c;
    logic [31:0] line_r;
    rsq_tb_store store_a;
    rsq_tb_store store_c;
    rsq_tb_store store_r;
    int way_c;
    int way_r;
    int start;
    begin_case();
    line_c = model.new_line(set);
    way_c  = l2.free_way(line_c, way_a + 1);
    line_r = model.new_line((set + 2) % 256);
    env.make_resident(line_r, way_r);
    allocate_unfilled(line_c, way_c);
    env.wait_quiet(2000, "ACK queue set-up");

    env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
    store_r = store_at(line_r, env.cycle + 12);
    start = env.cycle;
    while (env.pins.l2_wu_valid !== 1'b1 && env.cycle - start < 100) begin
      env.cycles(1);
    end
    for (int i = 0; i < 4; i++) begin
      if (i == position) begin
        void'(l2.alloc(line_a, 0, way_a));
      end else begin
        l2.send(rsq_ref_model::TU_RESERVED, 8'((set + 1) % 256), i, '0);
      end
    end
    env.cycles(30);
    if (model.unanswered.size() != 4) begin
      model.fail($sformatf("eco case ACK queue full: %0d updates unanswered, expected 4", model.unanswered.size()));
    end
    store_a = store_at(line_a, env.cycle + 12);
    store_c = store_at(line_c, env.cycle + 14);
    env.cycles(30);
    if (store_r.consumed || store_a.consumed || store_c.consumed) begin
      model.fail("eco case ACK queue full: a store left while l2_wu_ready was held");
    end

    l2.hold_fills = 1'b1;
    env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.cycles(30);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    fill_at(env.cycle + 10);
    end_case("ACK queue full", position);
    expect_outcome("ACK queue full", store_a, WAITS_THEN_WRITES);
    expect_outcome("ACK queue full", store_c, MERGES);
  endtask

  // ==========================================================================
  // FILL in each cycle around a MERGE
  // ==========================================================================

  // The store merges unless the FILL, transferred in o1 + shift, is seen at
  // its lookup (shift -4 or less), when it writes
  task automatic fill_around_merge(int shift);
    rsq_tb_store store;
    begin_case();
    allocate_unfilled(line_a, way_a);
    o1 = env.cycle + 30;
    ready.land_delay = 0;
    store = store_at(line_a, o1);
    watch(store);
    fill_at(o1 + shift);
    end_case("FILL around a MERGE", shift);
    expect_outcome("FILL around a MERGE", store, shift <= -4 ? WRITES : MERGES);
  endtask

  // ==========================================================================
  // Counterexamples of the late-change models
  // ==========================================================================

  // B1, and B1b at shifts -4 and -5 (the store decides in the ALLOC's write
  // cycle and in its first cycle in the ACK queue): S1 to S4 to A, the ALLOC
  // of A at o1 + shift. A MERGE ahead of the ACK would stop the channel.
  task automatic alloc_against_stores(int shift);
    rsq_tb_store first;
    begin_case();
    first = store_at(line_a, o1);
    watch(first);
    for (int i = 1; i <= 3; i++) begin
      void'(store_at(line_a, o1 + i));
    end
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 + shift);
    end_case((shift == -4 || shift == -5) ? "B1b" : "B1", shift);
  endtask

  // M1: S1 to A misses and is held by mem_ready, the ALLOC of A at o1 + shift
  // waits for S1's memory handshake, and S2 to A, decided after the write
  // cycle, waits for the FILL
  task automatic alloc_against_held_miss(int shift);
    rsq_tb_store second;
    begin_case();
    void'(store_at(line_a, o1));
    env.memory_ready.low_between(o1 - 1, o1 + 18);
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 + shift);
    second = store_at(line_a, o1 + shift + 7);
    end_case("M1", shift);
    expect_outcome("M1", second, WAITS_THEN_WRITES);
  endtask

  // M2: a MERGE waits at the port for data that lands 80 cycles after its
  // ACK, with four updates unanswered behind it. The L2 applies it when the
  // data lands; one that waits for its own FILL stops here.
  task automatic merge_before_full_queue();
    rsq_tb_store store;
    int landing;
    int most_unanswered;
    begin_case();
    allocate_unfilled(line_a, way_a);
    landing = model.alloc_ack_cycle[set][way_a] + 80;
    ready.land_delay = 80;
    store = store_at(line_a, env.cycle + 14);
    while (!(env.pins.l2_wu_valid === 1'b1 && env.pins.l2_wu_op === rsq_ref_model::WU_MERGE)
           && env.cycle < landing) begin
      env.cycles(1);
    end
    for (int i = 0; i < 4; i++) begin
      l2.send(rsq_ref_model::TU_RESERVED, 8'(set + 1), i, '0);
    end
    fill_at(landing + 2);
    most_unanswered = 0;
    while (!store.consumed && env.cycle < landing + 200) begin
      env.cycles(1);
      if (model.unanswered.size() > most_unanswered) begin
        most_unanswered = model.unanswered.size();
      end
    end
    end_case("M2");
    expect_outcome("M2", store, MERGES);
    if (most_unanswered != 4) begin
      model.fail($sformatf("eco case M2: at most %0d updates unanswered behind the MERGE, expected 4", most_unanswered));
    end
    if (store.consumed && store.output_cycle < landing) begin
      model.fail($sformatf("eco case M2: the MERGE was taken in cycle %0d, before its data landed in %0d",
                           store.output_cycle, landing));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic all_cases();
    rsq_tb_model_cases base_cases;
    int hit_latency;
    int miss_latency;
    base_cases = new(env);
    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
    model.expect_no_merge = 1'b1;

    // MERGE against the ACK, the port and the FILL
    for (int shift = -14; shift <= 2; shift++) begin
      ack_boundary(shift);
    end
    hit_before_ack();
    merge_held(1'b0);
    merge_held(1'b1);
    for (int shift = -12; shift <= 1; shift++) begin
      realloc_before_hit(shift);
    end
    realloc_ack_held();
    for (int position = 0; position < 4; position++) begin
      ack_queue_full(position);
    end
    for (int shift = -7; shift <= 3; shift++) begin
      fill_around_merge(shift);
    end

    // counterexamples of the late-change models
    for (int shift = -9; shift <= 1; shift++) begin
      alloc_against_stores(shift);
    end
    for (int shift = -3; shift <= 1; shift++) begin
      alloc_against_held_miss(shift);
    end
    merge_before_full_queue();
    env.info($sformatf("%0d eco cases, %0d stores merged", cases, merges));

    // every base case of the models, with MERGE where the ACK has left
    base_cases.run_all();
    env.finish();
  endtask

  // M2 alone, for the L2 that applies a MERGE only with its FILL
  task automatic m2_alone();
    env.start_up();
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
    model.expect_no_merge = 1'b1;
    merge_before_full_queue();
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    model.expect_no_merge = 1'b0;
    env.finish();
  endtask

endclass
