// ============================================================================
// rsq_tb_model_cases.sv : counterexamples of the protocol models
// ============================================================================
// Times are given against o1, the cycle in which the first store would be
// offered at its port without contention (its link transfer plus 10). Lines A
// and B share a set. Merging and the same-line hold are off, so each store is
// its own lookup and keeps its nominal timing. Every case sweeps the update's
// transfer over o1-7 to o1+1 besides the cycle of the original trace.
class rsq_tb_model_cases;

  localparam int NOMINAL_LATENCY = 10;

  rsq_tb_env    env;
  rsq_ref_model model;
  rsq_tb_link   link;
  rsq_tb_l2     l2;
  int           next_set;
  int           cases;

  // ---- per-case state ------------------------------------------------------------
  int           o1;
  int           set;
  logic [31:0]  line_a;
  logic [31:0]  line_b;
  int           way_a;
  int           way_b;
  int           next_source;
  rsq_tb_store  stores [$];

  function new(rsq_tb_env env);
    this.env   = env;
    this.model = env.model;
    this.link  = env.link;
    this.l2    = env.l2;
    next_set   = 7;
    cases      = 0;
  endfunction

  // ==========================================================================
  // Case building blocks
  // ==========================================================================
  task automatic begin_case();
    env.wait_quiet(2000, "model case set-up");
    next_set    = (next_set + 53) % 256;
    set         = next_set;
    line_a      = model.new_line(set);
    line_b      = model.new_line(set);
    way_a       = l2.free_way(line_a);
    way_b       = l2.free_way(line_b, way_a + 1);
    next_source = env.rnd.range(0, 63);
    stores.delete();
    for (int s = 0; s < 8; s++) begin
      env.wait_credit((next_source + 16 * s) % 64, 8);
    end
    o1 = env.cycle + 24;
  endtask

  // One store a bank in turn, sent so that it would be offered in cycle o
  function void store_at(logic [31:0] line, int o);
    rsq_tb_store store;
    store = link.make_random(next_source, line);
    next_source = (next_source + 16) % 64;
    link.send(store, o - NOMINAL_LATENCY);
    stores.push_back(store);
  endfunction

  function void update_at(logic [1:0] op, int way, logic [31:0] line, int h);
    l2.send(op, line[7:0], way, line[31:8], h);
  endfunction

  // The way holds the line, allocated and acknowledged, its FILL kept back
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
    l2.held_fills.delete();
    l2.hold_fills = 1'b0;
  endtask

  // Every store of the case must have left, stores to one line in order
  task automatic end_case(string name, int shift);
    env.wait_quiet(3000, $sformatf("model case %s with the update at o1%0s%0d", name, shift < 0 ? "" : "+", shift));
    foreach (stores[i]) begin
      if (!stores[i].consumed) begin
        model.fail($sformatf("model case %s: %s never left", name, stores[i].describe()));
      end
    end
    cases++;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // B1: ALLOC against stores to its line; the base revision waits, FILL, WRITE
  task automatic alloc_against_stores(int shift, int way = -1);
    begin_case();
    if (way >= 0) begin
      way_a = l2.free_way(line_a, way);
    end
    store_at(line_a, o1);
    for (int i = 1; i <= 3; i++) begin
      store_at(line_a, o1 + i);
    end
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 + shift);
    end_case("B1", shift);
  endtask

  // B2, B5 and M1: ALLOC against a miss held by mem_ready, and a later store
  // to the line that must wait
  task automatic alloc_against_held_miss(int shift, int held, bit second_store);
    begin_case();
    store_at(line_a, o1);
    env.memory_ready.low_between(o1, o1 + held - 1);
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 + shift);
    if (second_store) begin
      store_at(line_a, o1 + shift + 6);
    end
    end_case(second_store ? "M1" : (held > 6 ? "B5" : "B2"), shift);
  endtask

  // B3: ALLOC of B while a store to B waits in P3 for the memory port
  task automatic alloc_against_held_lookup(int shift, int way = -1);
    begin_case();
    if (way >= 0) begin
      way_a = l2.free_way(line_a, way);
    end
    store_at(line_a, o1);
    store_at(line_b, o1 + 1);
    env.memory_ready.low_between(o1, o1 + 1);
    env.memory_ready.low_between(o1 + 3, o1 + 12);
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_b, o1 + shift);
    end_case("B3", shift);
  endtask

  // B4: a store held in P1 across an ALLOC of its line must read again
  task automatic alloc_against_held_read(int shift);
    begin_case();
    store_at(line_a, o1);
    store_at(line_a, o1 + 2);
    store_at(line_a, o1 + 3);
    store_at(line_b, o1 + 4);
    env.memory_ready.low_between(o1, o1 + 1);
    env.write_ready.low_between(o1 + 4, o1 + 4);
    env.memory_ready.low_between(o1 + 5, o1 + 5);
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_b, o1 + shift);
    end_case("B4", shift);
  endtask

  // B6 and B8: FILL while the first of several stores to its line decides
  // to wait; B8 holds the second one at the write-update port
  task automatic fill_against_deciding_store(int shift, bit hold_second);
    begin_case();
    allocate_unfilled(line_a, way_a);
    o1 = env.cycle + 24;
    store_at(line_a, o1);
    if (hold_second) begin
      store_at(line_a, o1 + 2);
      env.write_ready.low_between(o1 + 2, o1 + 2);
    end else begin
      for (int i = 1; i <= 3; i++) begin
        store_at(line_a, o1 + i);
      end
    end
    update_at(rsq_ref_model::TU_FILL, way_a, line_a, o1 + shift);
    end_case(hold_second ? "B8" : "B6", shift);
  endtask

  // B7 and M5: stores queued behind a waiting store leave with it
  task automatic fill_releases_queue();
    begin_case();
    allocate_unfilled(line_a, way_a);
    o1 = env.cycle + 24;
    for (int i = 0; i < 4; i++) begin
      store_at(line_a, o1 + i);
    end
    update_at(rsq_ref_model::TU_FILL, way_a, line_a, o1 + 12);
    end_case("B7", 12);
  endtask

  // B9: the wait queue fills while the ALLOC's ACK is held by l2_wu_ready
  task automatic queue_fills_behind_held_ack(int shift);
    begin_case();
    store_at(line_a, o1);
    store_at(line_a, o1 + 1);
    for (int i = 4; i <= 8; i++) begin
      store_at(line_a, o1 + i);
    end
    env.write_ready.low_between(o1 + 1, o1 + 40);
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 + shift);
    end_case("B9", shift);
  endtask

  // M3: a store arriving just after the FILL that releases an older store to
  // its line must not overtake it
  task automatic store_behind_release(int shift);
    begin_case();
    allocate_unfilled(line_a, way_a);
    o1 = env.cycle + 24;
    store_at(line_a, o1);
    update_at(rsq_ref_model::TU_FILL, way_a, line_a, o1 + 6);
    store_at(line_a, o1 + 6 + shift + 8);
    end_case("M3", shift);
  endtask

  // B1 and B3 in every way: the ALLOC's read cycle with a store in P2, and
  // with a store held in P3, so each way's forward into both is seen
  task automatic forward_each_way();
    for (int way = 0; way < 16; way++) begin
      alloc_against_stores(-4, way);
      alloc_against_held_lookup(-2, way);
    end
  endtask

  // B2 once for each ACK queue entry: reserved updates, answered at once,
  // move the ALLOC to the next entry
  task automatic alloc_ack_each_entry();
    for (int entry = 0; entry < 4; entry++) begin
      for (int shift = -3; shift <= -2; shift++) begin
        env.wait_quiet(2000, "ACK queue entry set-up");
        while (l2.sent_count % 4 != entry) begin
          l2.send(rsq_ref_model::TU_RESERVED, 8'(next_set + 1), 0, '0);
          env.wait_quiet(2000, "a reserved update");
        end
        alloc_against_held_miss(shift, 4, 1'b0);
      end
    end
  endtask

  // B10: the testbench L2 never has more than four updates unanswered, which
  // the reference model asserts on every update

  // ==========================================================================
  // All cases
  // ==========================================================================
  task automatic run_all();
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
    model.expect_no_merge = 1'b1;
    for (int shift = -7; shift <= 1; shift++) begin
      alloc_against_stores(shift);
      alloc_against_held_miss(shift, 4, 1'b0);
      alloc_against_held_miss(shift, 10, 1'b0);
      alloc_against_held_miss(shift, 20, 1'b1);
      alloc_against_held_lookup(shift);
      alloc_against_held_read(shift);
      fill_against_deciding_store(shift, 1'b0);
      fill_against_deciding_store(shift, 1'b1);
      queue_fills_behind_held_ack(shift);
      store_behind_release(shift);
    end
    fill_releases_queue();
    alloc_ack_each_entry();
    forward_each_way();
    env.wait_quiet(2000, "the model cases");
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    model.expect_no_merge = 1'b0;
    env.info($sformatf("%0d model cases", cases));
  endtask

  // ==========================================================================
  // FILL onto a word with an uncorrectable error
  // ==========================================================================
  localparam logic [31:0] DOUBLE_ERROR = 32'h0000_0003;
  localparam logic [31:0] SINGLE_ERROR = 32'h0000_0100;

  // A store alone in the block while the L2 holds a FILL back
  task automatic lone_store(int source, logic [31:0] line, bit expect_hit);
    rsq_tb_store store;
    env.wait_credit(source);
    store = link.make_random(source, line);
    link.send(store);
    env.wait_consumed(store, 200);
    if (store.consumed && store.to_memory == expect_hit) begin
      model.fail($sformatf("%s went to the %s port", store.describe(), store.to_memory ? "memory" : "L2"));
    end
    env.cycles(20);
  endtask

  // The ALLOC writes its word with a double error, so the way reads as
  // invalid. Its FILL is then a protocol error that writes a clean word,
  // invalid and not pending, and the line keeps leaving as a miss.
  task automatic fill_on_uncorrectable(bit mask_on_fill);
    logic [31:0] line;
    int          way;
    int          sent;
    int          source;
    int          latency;
    bit          done;

    env.wait_quiet(2000, "uncorrectable FILL set-up");
    next_set = (next_set + 53) % 256;
    line     = model.new_line(next_set);
    source   = env.rnd.range(0, 63);
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, DOUBLE_ERROR);
    l2.hold_fills = 1'b1;
    sent = l2.sent_count;
    way  = l2.alloc(line, env.cycle + 4);
    done = 1'b0;
    while (!done) begin
      env.cycles(1);
      done = l2.sent_count != sent;
    end
    model.mark_uncorrectable(line, 4'(way));
    done = 1'b0;
    while (!done) begin
      env.cycles(1);
      done = l2.held_fills.size() != 0;
    end
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);

    // lookups before the FILL
    for (int i = 0; i < 2; i++) begin
      lone_store(source, line, 1'b0);
    end
    model.events[rsq_ref_model::ECC_UNCORRECTABLE] += 2;
    env.check_counters("after lookups of an uncorrectable way");

    // the FILL checks the word, counts it, and uses an armed mask
    if (mask_on_fill) begin
      env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, SINGLE_ERROR);
      env.cycles(4);
    end
    l2.hold_fills = 1'b0;
    l2.release_fills();
    env.wait_quiet(2000, "a FILL onto an uncorrectable word");
    model.events[rsq_ref_model::ECC_UNCORRECTABLE] += 1;
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);

    // the way is now invalid, so the line misses without an error, and the
    // FILL's mask shows at every lookup of the set
    for (int i = 0; i < 2; i++) begin
      env.isolated_store(source, line, 1'b0, latency);
    end
    env.isolated_store(source, model.new_line(line[7:0]), 1'b0, latency);
    if (mask_on_fill) begin
      model.events[rsq_ref_model::ECC_CORRECTED] += 3;
    end
    env.check_counters($sformatf("after a FILL onto an uncorrectable word%s",
                                 mask_on_fill ? " with a mask armed" : ""));

    // the L2 still holds the line valid, so its EVICT is a protocol error
    env.make_absent(line);
    if (mask_on_fill) begin
      model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    end
    env.check_counters("after the EVICT of the uncorrectable line");
  endtask

  // Stores to the line around the ALLOC that writes the double error: some
  // leave as misses, some wait on the way through the ALLOC's forward or
  // behind a waiting store, and the FILL must release those as misses.
  // Returns the number of stores that waited.
  task automatic uncorrectable_fill_sweep(int shift, output longint waited);
    int     sent;
    bit     done;
    longint waits_before;
    longint waits_after;
    longint errors_before;
    longint errors_after;

    begin_case();
    env.read_counter(rsq_ref_model::WAITS, waits_before);
    env.read_counter(rsq_ref_model::ECC_UNCORRECTABLE, errors_before);
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, DOUBLE_ERROR);
    o1 = env.cycle + 24;
    l2.hold_fills = 1'b1;
    for (int i = 0; i < 4; i++) begin
      store_at(line_a, o1 + i);
    end
    sent = l2.sent_count;
    update_at(rsq_ref_model::TU_ALLOC, way_a, line_a, o1 + shift);
    done = 1'b0;
    while (!done) begin
      env.cycles(1);
      done = l2.sent_count != sent;
    end
    model.mark_uncorrectable(line_a, 4'(way_a));
    done = 1'b0;
    while (!done) begin
      env.cycles(1);
      done = l2.held_fills.size() != 0;
    end
    env.cycles(30);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    end_case("uncorrectable FILL", shift);

    // one count for the FILL and at most one for each store's lookup
    env.read_counter(rsq_ref_model::WAITS, waits_after);
    env.read_counter(rsq_ref_model::ECC_UNCORRECTABLE, errors_after);
    waited = waits_after - waits_before;
    if (errors_after - errors_before < 1 || errors_after - errors_before > 5) begin
      model.fail($sformatf("ECC_UNCORRECTABLE rose by %0d for a FILL and four lookups around it",
                           errors_after - errors_before));
    end
    model.events[rsq_ref_model::ECC_UNCORRECTABLE] += errors_after - errors_before;
    env.make_absent(line_a);
  endtask

  // ==========================================================================
  // Bank turns while the probe refuses releases
  // ==========================================================================

  // Every bank builds a backlog behind a stalled memory port, so the probe
  // returns no credit and the banks' reads are refused. The port then takes
  // writes now and then, and each credit that comes back is one grant.
  // Merging is off and every store misses, so the memory port shows the
  // grant order. With two shared lines the same-line hold acts whenever
  // credits come back in consecutive cycles.
  task automatic release_turns(bit hold, bit shared_lines, bit bursts);
    logic [31:0] pool [2];
    int          longest;
    string       name;

    name = $sformatf("bank turns, hold %0d, %s lines, %s memory port", hold,
                     shared_lines ? "shared" : "distinct", bursts ? "bursty" : "sparse");
    env.wait_quiet(2000, "bank turns set-up");
    env.write_register(rsq_tb_env::CTRL_ADDRESS, hold ? 32'h2 : 32'h0);
    model.expect_no_merge = 1'b1;
    pool[0] = model.new_line(env.rnd.range(0, 255));
    pool[1] = model.new_line(env.rnd.range(0, 255));
    env.memory_ready.stall_until(env.cycle + 100000);
    stores.delete();
    for (int index = 0; index < 8; index++) begin
      for (int local_source = 0; local_source < 4; local_source++) begin
        for (int bank = 0; bank < 4; bank++) begin
          rsq_tb_store store;
          int source;
          source = 16 * bank + 4 * local_source + bank;
          store  = link.make_random(source, shared_lines ? pool[env.rnd.range(0, 1)]
                                                         : model.new_line(env.rnd.range(0, 255)));
          link.send(store);
          stores.push_back(store);
        end
      end
    end
    while (!link.idle()) begin
      env.cycles(1);
    end
    env.cycles(40);

    if (bursts) begin
      env.memory_ready.on_min  = 1;
      env.memory_ready.on_max  = 4;
      env.memory_ready.off_min = 2;
      env.memory_ready.off_max = 12;
      env.memory_ready.set_mode(rsq_tb_ready::READY_BURSTS);
    end else begin
      env.memory_ready.set_mode(rsq_tb_ready::READY_RANDOM, 20);
    end
    env.wait_quiet(5000, name);
    longest = model.check_release_turns(stores, hold ? 7 : 3, name);
    env.info($sformatf("%s: at most %0d grants of other banks while a bank held stores", name, longest));

    env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.memory_ready.on_max  = 20;
    env.memory_ready.off_min = 1;
    env.memory_ready.off_max = 20;
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    model.expect_no_merge = 1'b0;
  endtask

  // ==========================================================================
  // Counter clear against events in the cycles around it
  // ==========================================================================

  // Link stores to resident and fresh lines, sequence errors and reserved
  // updates run beside the clear, with merging off, so each counter that a
  // port shows has events in most cycles. Updates keep the tag macros from
  // lookups, so they run at full rate only beside a clear of their own
  // counters, and the stores are all hits or all misses beside a clear of
  // L2_WRITES or MEM_WRITES. The model applies the clear at the end of the
  // first cycle of axi_bvalid, and every counter must match at quiescence.
  task automatic clear_beside_events(int counter, int delay, ref int dropped_edges, ref int kept_edges);
    logic [31:0] resident [$];
    int          write_id;
    int          bvalid_cycle;
    int          way;
    int          start;
    int          error_period;
    int          update_period;

    env.wait_quiet(2000, "counter clear set-up");
    for (int i = 0; i < 4; i++) begin
      resident.push_back(model.new_line(env.rnd.range(0, 255)));
      env.make_resident(resident[i], way);
    end
    link.shared_lines = resident;
    for (int source = 0; source < 64; source++) begin
      link.private_lines[source].delete();
      link.private_lines[source].push_back(model.new_line(env.rnd.range(0, 255)));
    end
    case (counter)
      rsq_ref_model::L2_WRITES:  link.shared_percent = 100;
      rsq_ref_model::MEM_WRITES: link.shared_percent = 0;
      default:                   link.shared_percent = 50;
    endcase
    link.line_policy      = rsq_tb_link::LINES_POOL;
    link.rate             = 100;
    link.reorder_window   = 0;
    link.burst_percent    = 0;
    link.generate_traffic = 1'b1;

    start        = env.cycle;
    write_id     = -1;
    bvalid_cycle = -1;
    error_period  = counter == rsq_ref_model::SEQ_ERRORS ? 1 : 3;
    update_period = counter == rsq_ref_model::TAG_UPDATES || counter == rsq_ref_model::PROTOCOL_ERRORS ? 1 : 8;
    while (env.cycle - start < delay + 60 || write_id < 0 || !env.axi.done(write_id)) begin
      int source;
      source = env.rnd.range(0, 63);
      if (env.cycle % error_period == 0 && link.credits[source] > 1 && link.ordered.size() < 2) begin
        link.send(link.make_error(source, 8'(link.next_index[source] + 128), model.new_line(0)));
      end
      if (env.cycle % update_period == 0 && l2.to_send.size() < 2) begin
        l2.send(rsq_ref_model::TU_RESERVED, env.rnd.range(0, 255), env.rnd.range(0, 15), '0);
      end
      if (env.cycle - start == delay) begin
        write_id = env.axi.write(rsq_tb_env::COUNTER_ADDRESS + 12'(8 * counter), env.rnd.next());
      end
      env.cycles(1);
      if (write_id >= 0 && bvalid_cycle < 0 && env.pins.axi_bvalid === 1'b1) begin
        bvalid_cycle = env.cycle;
        dropped_edges += model.counted_in(counter, bvalid_cycle - 1) != 0;
        kept_edges    += model.counted_in(counter, bvalid_cycle) != 0;
        model.clear_counter_at(counter, bvalid_cycle);
      end
      if (env.cycle - start > delay + 400) begin
        model.fail("counter clear not answered within 400 cycles");
        env.finish_run("AXI4-Lite hang");
      end
    end
    link.generate_traffic = 1'b0;
    link.line_policy      = rsq_tb_link::LINES_FRESH;
    link.shared_lines.delete();
    for (int source = 0; source < 64; source++) begin
      link.private_lines[source].delete();
    end
    env.wait_quiet(3000, "counter clear beside events");
    env.check_counters($sformatf("after a clear of %s with axi_bvalid from cycle %0d",
                                 rsq_ref_model::counter_name(counter), bvalid_cycle));
    foreach (resident[i]) begin
      env.make_absent(resident[i]);
    end
  endtask

  // ==========================================================================
  // Settled corner cases
  // ==========================================================================
  task automatic corner_cases(bit fresh = 1'b1);
    int     hit_latency;
    int     miss_latency;
    longint waited;
    longint waited_total;
    int     counters [6] = '{rsq_ref_model::STORES_IN, rsq_ref_model::SEQ_ERRORS, rsq_ref_model::L2_WRITES,
                             rsq_ref_model::MEM_WRITES, rsq_ref_model::TAG_UPDATES,
                             rsq_ref_model::PROTOCOL_ERRORS};

    if (fresh) begin
      env.start_up();
    end
    env.latency_check(hit_latency, miss_latency);

    fill_on_uncorrectable(1'b0);
    fill_on_uncorrectable(1'b1);
    waited_total = 0;
    for (int shift = -7; shift <= 1; shift++) begin
      uncorrectable_fill_sweep(shift, waited);
      waited_total += waited;
    end
    if (waited_total == 0) begin
      model.fail("no store waited on the uncorrectable way, so no FILL released one");
    end
    env.info($sformatf("%0d stores waited on an uncorrectable way until its FILL", waited_total));

    release_turns(1'b0, 1'b0, 1'b0);
    release_turns(1'b0, 1'b0, 1'b1);
    release_turns(1'b1, 1'b0, 1'b1);
    release_turns(1'b1, 1'b1, 1'b1);
    release_turns(1'b1, 1'b1, 1'b0);

    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
    foreach (counters[i]) begin
      int dropped_edges;
      int kept_edges;
      dropped_edges = 0;
      kept_edges    = 0;
      for (int round = 0; round < 8; round++) begin
        clear_beside_events(counters[i], 20 + 3 * round + i, dropped_edges, kept_edges);
      end
      env.info($sformatf("clears of %s: %0d with an event counted in the cycle before, %0d in the cycle of the clear",
                         rsq_ref_model::counter_name(counters[i]), dropped_edges, kept_edges));
      if (dropped_edges == 0 || kept_edges == 0) begin
        model.fail($sformatf("clears of %s never had an event counted next to the clear on both sides",
                             rsq_ref_model::counter_name(counters[i])));
      end
    end
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    env.finish();
  endtask

endclass
