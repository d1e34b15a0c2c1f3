// ============================================================================
// rsq_tb_update_tests.sv : tag updates, backpressure, ECC and sequence errors
// ============================================================================
class rsq_tb_update_tests;

  typedef enum int {
    ALLOC_AGAINST_MISS,     // ALLOC of the line a miss is heading out on
    EVICT_AGAINST_HIT,      // EVICT of the way a WRITE is heading out to
    FILL_AGAINST_WAIT,      // FILL of the line a store waits on
    FILL_AGAINST_EVICTED,   // FILL that ends the eviction a store waits on
    FILL_THEN_ALLOC,        // eviction's FILL, then ALLOC of a new line in the way
    FILL_THEN_EVICT         // FILL, then EVICT of the same line
  } scenario_e;

  rsq_tb_env    env;
  rsq_ref_model model;
  rsq_tb_link   link;
  rsq_tb_l2     l2;
  logic [31:0]  filler_hits [$];
  int           next_set;
  int           cases;

  function new(rsq_tb_env env);
    this.env   = env;
    this.model = env.model;
    this.link  = env.link;
    this.l2    = env.l2;
    next_set   = 0;
    cases      = 0;
  endfunction

  function int pick_set();
    next_set = (next_set + 29) % 256;
    return next_set;
  endfunction

  static function string scenario_name(scenario_e scenario);
    case (scenario)
      ALLOC_AGAINST_MISS:   return "ALLOC against a miss";
      EVICT_AGAINST_HIT:    return "EVICT against a hit";
      FILL_AGAINST_WAIT:    return "FILL against a waiting store";
      FILL_AGAINST_EVICTED: return "FILL ending an eviction";
      FILL_THEN_ALLOC:      return "FILL then ALLOC";
      default:              return "FILL then EVICT";
    endcase
  endfunction

  task automatic prepare_fillers();
    int way;
    filler_hits.delete();
    for (int i = 0; i < 4; i++) begin
      filler_hits.push_back(model.new_line(pick_set()));
      env.make_resident(filler_hits[i], way);
    end
  endtask

  // The FILL after the next ACK is held back until release_fills
  task automatic hold_next_fill();
    int start;
    start = env.cycle;
    while (l2.held_fills.size() == 0) begin
      env.cycles(1);
      if (env.cycle - start > 500) begin
        model.fail("no ACK for an update within 500 cycles");
        env.finish_run("tag update hang");
      end
    end
  endtask

  // ==========================================================================
  // One store against one tag update, the update landing at a chosen offset
  // from the store's link handshake, with the output ports optionally held
  // ==========================================================================
  task automatic update_case(scenario_e scenario, int offset, bit stall_write, bit stall_memory, int fillers);
    logic [31:0] line;
    logic [31:0] other_line;
    rsq_tb_store target;
    int set;
    int way;
    int source;
    int filler_source;
    int send_cycle;
    int stall_end;

    set  = pick_set();
    line = model.new_line(set);
    env.wait_quiet(2000, "update case set-up");
    case (scenario)
      EVICT_AGAINST_HIT: begin
        env.make_resident(line, way);
      end
      FILL_AGAINST_WAIT, FILL_THEN_EVICT: begin
        l2.hold_fills = 1'b1;
        way = l2.alloc(line);
        hold_next_fill();
      end
      FILL_AGAINST_EVICTED, FILL_THEN_ALLOC: begin
        env.make_resident(line, way);
        l2.hold_fills = 1'b1;
        void'(l2.evict(line));
        hold_next_fill();
      end
      default: begin
      end
    endcase

    source        = env.rnd.range(0, 63);
    filler_source = (source + 16 * env.rnd.range(1, 3)) % 64;
    env.wait_credit(source, 2);
    env.wait_credit(filler_source, 8);
    send_cycle = env.cycle + 6 + fillers;
    for (int i = 0; i < fillers; i++) begin
      logic [31:0] filler_line;
      filler_line = stall_memory ? model.new_line(env.rnd.range(0, 255)) : filler_hits[i % filler_hits.size()];
      link.send(link.make_random(filler_source, filler_line), send_cycle - fillers + i);
    end
    target = link.make_random(source, line);
    link.send(target, send_cycle);
    stall_end = send_cycle + env.rnd.range(10, 24);
    if (stall_write) begin
      env.write_ready.stall_until(stall_end);
    end
    if (stall_memory) begin
      env.memory_ready.stall_until(stall_end);
    end

    case (scenario)
      ALLOC_AGAINST_MISS: begin
        void'(l2.alloc(line, send_cycle + offset));
      end
      EVICT_AGAINST_HIT: begin
        void'(l2.evict(line, send_cycle + offset));
      end
      FILL_THEN_ALLOC: begin
        other_line = model.new_line(set);
        l2.hold_fills = 1'b0;
        l2.release_fills(send_cycle + offset);
        l2.send(rsq_ref_model::TU_ALLOC, set, way, other_line[31:8], send_cycle + offset);
        env.wait_credit((source + 32) % 64);
        link.send(link.make_random((source + 32) % 64, other_line), send_cycle + 1);
      end
      FILL_THEN_EVICT: begin
        l2.hold_fills = 1'b0;
        l2.release_fills(send_cycle + offset);
        l2.send(rsq_ref_model::TU_EVICT, set, way, line[31:8], send_cycle + offset);
      end
      default: begin
        l2.hold_fills = 1'b0;
        l2.release_fills(send_cycle + offset);
      end
    endcase
    env.wait_quiet(2000, $sformatf("%s at offset %0d", scenario_name(scenario), offset));
    cases++;
  endtask

  task automatic update_sweep(scenario_e scenario, bit stall_write, bit stall_memory);
    for (int offset = -3; offset <= 14; offset++) begin
      update_case(scenario, offset, stall_write, stall_memory,
                  (stall_write || stall_memory) ? env.rnd.range(0, 3) : 0);
    end
  endtask

  // ==========================================================================
  // FILL followed at once by a second update of the same way, with 1 to 4
  // stores waiting on the way
  // ==========================================================================
  task automatic fill_then_update(bit then_alloc, int waiting);
    logic [31:0] line;
    logic [31:0] other_line;
    longint waits_before;
    longint waits_after;
    int set;
    int way;
    int local_source;

    set  = pick_set();
    line = model.new_line(set);
    env.wait_quiet(2000, "FILL-then-update set-up");
    if (then_alloc) begin
      env.make_resident(line, way);
      l2.hold_fills = 1'b1;
      void'(l2.evict(line));
    end else begin
      l2.hold_fills = 1'b1;
      way = l2.alloc(line);
    end
    hold_next_fill();
    env.read_counter(rsq_ref_model::WAITS, waits_before);

    // one store per bank, far enough apart to be granted one by one
    local_source = env.rnd.range(0, 15);
    for (int i = 0; i < waiting; i++) begin
      env.wait_credit(16 * i + local_source);
      link.send(link.make_random(16 * i + local_source, line), env.cycle + 1 + 6 * i);
    end
    env.cycles(6 * waiting + 30);

    l2.hold_fills = 1'b0;
    l2.release_fills();
    if (then_alloc) begin
      other_line = model.new_line(set);
      l2.send(rsq_ref_model::TU_ALLOC, set, way, other_line[31:8]);
    end else begin
      l2.send(rsq_ref_model::TU_EVICT, set, way, line[31:8]);
    end
    env.wait_quiet(2000, $sformatf("FILL then %s with %0d stores waiting", then_alloc ? "ALLOC" : "EVICT", waiting));
    env.read_counter(rsq_ref_model::WAITS, waits_after);
    if (waits_after - waits_before < waiting || waits_after - waits_before > 2 * waiting) begin
      model.fail($sformatf("WAITS grew by %0d for %0d stores waiting on a pending way",
                           waits_after - waits_before, waiting));
    end
  endtask

  // Stores waiting on one line are counted once each
  task automatic wait_count(int waiting);
    logic [31:0] line;
    int source;
    env.wait_quiet(2000, "wait count set-up");
    env.clear_counter(rsq_ref_model::WAITS);
    line = model.new_line(pick_set());
    l2.hold_fills = 1'b1;
    void'(l2.alloc(line));
    hold_next_fill();
    source = env.rnd.range(0, 63);
    env.wait_credit(source, waiting);
    for (int i = 0; i < waiting; i++) begin
      link.send(link.make_random(source, line), env.cycle + 1 + 16 * i);
    end
    env.cycles(16 * waiting + 20);
    model.waits_expected += waiting;
    l2.hold_fills = 1'b0;
    l2.release_fills();
    env.wait_quiet(2000, "stores waiting on one line");
    env.check_counters($sformatf("after %0d stores waited on one line", waiting));
    model.waits_known = 1'b0;
  endtask

  // ==========================================================================
  // A hot fill-pending line fills the wait queue, then its FILL arrives
  // ==========================================================================
  task automatic hot_pending_line(int lines);
    logic [31:0] hot [$];
    rsq_tb_store waiting [$];
    int start;

    env.wait_quiet(2000, "hot line set-up");
    l2.hold_fills = 1'b1;
    for (int i = 0; i < lines; i++) begin
      hot.push_back(model.new_line(pick_set()));
      void'(l2.alloc(hot[i]));
    end
    start = env.cycle;
    while (l2.held_fills.size() < lines) begin
      env.cycles(1);
      if (env.cycle - start > 500) begin
        model.fail("ALLOCs not answered within 500 cycles");
        env.finish_run("tag update hang");
      end
    end

    // stores to the pending lines from four banks, other traffic between them
    start = env.cycle + 1;
    for (int i = 0; i < 40; i++) begin
      int source;
      if ((i % 3) == 0) begin
        source = 16 * ((i / 3) % 4) + 5;
        env.wait_credit(source);
        waiting.push_back(link.make_random(source, hot[(i / 3) % lines]));
        link.send(waiting[$], start + 2 * i);
      end else begin
        source = 16 * (i % 4) + 9;
        env.wait_credit(source);
        link.send(link.make_random(source, model.new_line(env.rnd.range(0, 255))), start + 2 * i);
      end
    end
    env.cycles(200);
    foreach (waiting[i]) begin
      if (waiting[i].consumed) begin
        model.fail($sformatf("%s left before the FILL of its line", waiting[i].describe()));
      end
    end

    // FILL the lines one at a time, traffic continuing
    l2.hold_fills = 1'b0;
    for (int i = 0; i < l2.held_fills.size(); i++) begin
      l2.send(rsq_ref_model::TU_FILL, l2.held_fills[i].set, l2.held_fills[i].way, l2.held_fills[i].tag,
              env.cycle + 1 + 40 * i);
    end
    l2.held_fills.delete();
    env.wait_quiet(3000, "the FILL of a hot line");
  endtask

  // ==========================================================================
  // Updates in unexpected states and the reserved opcode
  // ==========================================================================
  task automatic protocol_errors();
    logic [31:0] line;
    logic [31:0] phantom;
    rsq_tb_store store;
    int way;
    int set;
    int free;

    env.wait_quiet(2000, "protocol error set-up");
    line = model.new_line(pick_set());
    env.make_resident(line, way);
    for (int op = 0; op < 2; op++) begin
      l2.send(op == 0 ? rsq_ref_model::TU_RESERVED : rsq_ref_model::TU_FILL, line[7:0], way, line[31:8]);
      env.wait_quiet(2000, op == 0 ? "a reserved update" : "a FILL of a valid way");
      env.wait_credit(3);
      store = link.make_random(3, line);
      link.send(store);
      env.wait_consumed(store);
      if (store.to_memory) begin
        model.fail($sformatf("%s changed the state of a valid way", op == 0 ? "a reserved update" : "a FILL"));
      end
    end

    set  = pick_set();
    free = l2.free_way({24'h0, 8'(set)});
    l2.send(rsq_ref_model::TU_FILL, set, free, 24'h0);

    // EVICT of an invalid way leaves it pending until a FILL
    set     = pick_set();
    phantom = model.new_line(set);
    free    = l2.free_way(phantom);
    l2.hold_fills = 1'b1;
    l2.send(rsq_ref_model::TU_EVICT, set, free, phantom[31:8]);
    hold_next_fill();
    env.wait_credit(40);
    store = link.make_random(40, phantom);
    link.send(store);
    env.cycles(40);
    if (store.consumed) begin
      model.fail("a store to the tag of an EVICT on an invalid way left before the FILL");
    end
    l2.hold_fills = 1'b0;
    l2.release_fills();
    env.wait_quiet(2000, "the FILL after an EVICT of an invalid way");
    if (!store.to_memory) begin
      model.fail("a store to the tag of an ended eviction did not go to memory");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic updates();
    rsq_tb_model_cases model_cases;
    int hit_latency;
    int miss_latency;
    model_cases = new(env);
    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    prepare_fillers();

    update_sweep(ALLOC_AGAINST_MISS, 1'b0, 1'b0);
    update_sweep(ALLOC_AGAINST_MISS, 1'b0, 1'b1);
    update_sweep(EVICT_AGAINST_HIT, 1'b0, 1'b0);
    update_sweep(FILL_AGAINST_WAIT, 1'b0, 1'b0);
    update_sweep(FILL_AGAINST_EVICTED, 1'b0, 1'b0);
    update_sweep(FILL_THEN_ALLOC, 1'b0, 1'b0);
    update_sweep(FILL_THEN_EVICT, 1'b0, 1'b0);
    env.info($sformatf("%0d update cases", cases));

    for (int waiting = 1; waiting <= 4; waiting++) begin
      fill_then_update(1'b1, waiting);
      fill_then_update(1'b0, waiting);
    end
    wait_count(1);
    wait_count(3);
    hot_pending_line(1);
    hot_pending_line(2);
    protocol_errors();
    model_cases.run_all();
    env.finish();
  endtask

  // The protocol models' cases alone; the updates run includes them
  task automatic model_cases();
    rsq_tb_model_cases cases;
    int hit_latency;
    int miss_latency;
    cases = new(env);
    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    cases.run_all();
    env.finish();
  endtask

  task automatic backpressure();
    int hit_latency;
    int miss_latency;
    logic [31:0] lines [$];
    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    prepare_fillers();

    // updates against held stores
    update_sweep(ALLOC_AGAINST_MISS, 1'b1, 1'b1);
    update_sweep(EVICT_AGAINST_HIT, 1'b1, 1'b0);
    update_sweep(FILL_AGAINST_WAIT, 1'b1, 1'b0);
    update_sweep(FILL_AGAINST_EVICTED, 1'b0, 1'b1);
    update_sweep(FILL_THEN_ALLOC, 1'b0, 1'b1);
    update_sweep(FILL_THEN_EVICT, 1'b1, 1'b0);
    env.info($sformatf("%0d update cases", cases));

    // four updates unanswered behind a held write-update port
    env.wait_quiet(2000, "ACK limit set-up");
    env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
    for (int i = 0; i < 6; i++) begin
      lines.push_back(model.new_line(pick_set()));
      void'(l2.alloc(lines[i]));
    end
    env.cycles(60);
    if (model.unanswered.size() != 4) begin
      model.fail($sformatf("%0d updates accepted while l2_wu_ready is held, expected the L2's limit of 4",
                           model.unanswered.size()));
    end
    env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.wait_quiet(2000, "the ACK limit");

    // long stalls of each port under full traffic and updates
    l2.pool.delete();
    for (int i = 0; i < 48; i++) begin
      l2.pool.push_back(model.new_line(env.rnd.range(0, 63)));
    end
    for (int s = 0; s < 64; s++) begin
      link.private_lines[s].delete();
      link.private_lines[s].push_back(l2.pool[s % 48]);
    end
    link.shared_lines.delete();
    link.line_policy    = rsq_tb_link::LINES_POOL;
    link.rate           = 100;
    link.reorder_window = 3;
    link.burst_percent  = 10;
    l2.update_rate      = 5;
    for (int stall = 0; stall < 5; stall++) begin
      link.generate_traffic = 1'b1;
      l2.random_updates     = 1'b1;
      case (stall)
        0: env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
        1: env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
        2: begin
          env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
          env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
        end
        3: begin
          env.write_ready.set_mode(rsq_tb_ready::READY_RANDOM, 15);
          env.memory_ready.set_mode(rsq_tb_ready::READY_RANDOM, 15);
        end
        default: begin
          env.write_ready.set_mode(rsq_tb_ready::READY_BURSTS);
          env.memory_ready.set_mode(rsq_tb_ready::READY_BURSTS);
        end
      endcase
      env.cycles(400);
      link.generate_traffic = 1'b0;
      l2.random_updates     = 1'b0;
      env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.wait_quiet(3000, $sformatf("stall pattern %0d", stall));
    end
    env.finish();
  endtask

  // ==========================================================================
  // ECC errors injected through ECC_INJECT
  // ==========================================================================
  task automatic arm_injection(logic [31:0] mask);
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, mask);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h3);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, mask);
  endtask

  task automatic check_disarmed();
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
  endtask

  // Spaced stores, one probe each
  task automatic probe_set(logic [31:0] line, int count, bit expect_hit);
    int source;
    int latency;
    source = env.rnd.range(0, 63);
    for (int i = 0; i < count; i++) begin
      env.isolated_store(source, line, expect_hit, latency);
    end
  endtask

  task automatic ecc();
    int hit_latency;
    int miss_latency;
    int bits [$] = '{0, 7, 13, 23, 24, 25, 26, 29, 31};
    logic [31:0] line;
    int way;
    int first;
    int second;

    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    env.check_counters("before any injection");

    // a single error written by an ALLOC is corrected and removed by its FILL
    arm_injection(32'h0000_0010);
    line = model.new_line(pick_set());
    env.make_resident(line, way);
    model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    check_disarmed();
    probe_set(line, 2, 1'b1);
    env.check_counters("after an ALLOC with a single error");

    // a single error in a valid word is corrected by every probe of the set,
    // and the EVICT that reads it writes a clean word
    foreach (bits[i]) begin
      env.wait_quiet(2000, "ECC set-up");
      line = model.new_line(pick_set());
      l2.hold_fills = 1'b1;
      way = l2.alloc(line);
      hold_next_fill();
      arm_injection(32'h1 << bits[i]);
      l2.hold_fills = 1'b0;
      l2.release_fills();
      env.wait_quiet(2000, "a FILL with an injected error");
      check_disarmed();
      probe_set(line, 2, 1'b1);
      probe_set(model.new_line(line[7:0]), 1, 1'b0);
      model.events[rsq_ref_model::ECC_CORRECTED] += 3;
      env.make_absent(line);
      model.events[rsq_ref_model::ECC_CORRECTED] += 1;
      probe_set(model.new_line(line[7:0]), 1, 1'b0);
      env.check_counters($sformatf("after a single error in bit %0d", bits[i]));
    end

    // a double error makes the way miss
    for (int i = 0; i < 3; i++) begin
      env.wait_quiet(2000, "ECC set-up");
      line = model.new_line(pick_set());
      l2.hold_fills = 1'b1;
      way = l2.alloc(line);
      hold_next_fill();
      first  = env.rnd.range(0, 31);
      second = (first + env.rnd.range(1, 31)) % 32;
      arm_injection((32'h1 << first) | (32'h1 << second));
      l2.hold_fills = 1'b0;
      l2.release_fills();
      env.wait_quiet(2000, "a FILL with an injected double error");
      check_disarmed();
      model.poisoned_line[line] = 1'b1;
      probe_set(line, 2, 1'b0);
      model.events[rsq_ref_model::ECC_UNCORRECTABLE] += 2;
      env.check_counters($sformatf("after a double error in bits %0d and %0d", first, second));
    end

    // a zero mask does not arm, and a write while armed is ignored
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    check_disarmed();
    arm_injection(32'h0000_0400);
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0000_0003);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0000_0400);
    env.make_resident(model.new_line(pick_set()), way);
    model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    check_disarmed();
    env.finish();
  endtask

  // ==========================================================================
  // Sequence errors and credits
  // ==========================================================================
  task automatic sequence_errors();
    int hit_latency;
    int miss_latency;
    rsq_tb_store held;
    rsq_tb_store later;
    rsq_tb_store duplicate;
    int source;
    int backlog [$];
    int error_sources [$];

    env.start_up();
    env.latency_check(hit_latency, miss_latency);

    // ahead of the window and behind the head, each source
    for (int s = 0; s < 64; s++) begin
      int index;
      env.wait_credit(s, 2);
      link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
      index = link.next_index[s];
      link.send(link.make_error(s, 8'(index + 8 + env.rnd.range(0, 239)), model.new_line(env.rnd.range(0, 255))));
      link.send(link.make_error(s, 8'(index - 9 - env.rnd.range(0, 239)), model.new_line(env.rnd.range(0, 255))));
    end
    env.wait_quiet(2000, "window errors");
    env.check_counters("after window errors");

    // a duplicate of a store held in its slot behind a missing one
    for (int round = 0; round < 8; round++) begin
      source = env.rnd.range(0, 63);
      env.wait_credit(source, 4);
      held  = link.make_random(source, model.new_line(env.rnd.range(0, 255)));
      later = link.make_random(source, model.new_line(env.rnd.range(0, 255)));
      link.send(later);
      duplicate = link.make_error(source, later.seq, later.line);
      link.send(duplicate, env.cycle + 1 + round);
      link.send(link.make_error(source, 8'(held.seq + 8), held.line), env.cycle + 2 + round);
      link.send(held, env.cycle + 6 + 2 * round);
      env.wait_quiet(2000, "a duplicate slot");
    end
    env.check_counters("after duplicate slots");

    // errors beside full traffic, eight outstanding at most per source
    link.line_policy      = rsq_tb_link::LINES_FRESH;
    link.rate             = 100;
    link.reorder_window   = 4;
    link.generate_traffic = 1'b1;
    for (int i = 0; i < 200; i++) begin
      source = env.rnd.range(0, 63);
      if (link.credits[source] > 0) begin
        link.send(link.make_error(source, 8'(link.next_index[source] + 8 + env.rnd.range(0, 239)),
                                  model.new_line(env.rnd.range(0, 255))));
      end
      env.cycles(env.rnd.range(1, 6));
    end
    link.generate_traffic = 1'b0;
    env.wait_quiet(3000, "errors beside traffic");

    // error credits wait behind release credits and leave lowest source first
    env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
    env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
    for (int s = 32; s < 38; s++) begin
      for (int i = 0; i < 8; i++) begin
        env.wait_credit(s);
        link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
      end
    end
    env.cycles(80);
    error_sources = '{44, 40, 47, 41, 46};
    model.check_error_credits(error_sources);
    env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.cycles(12);
    foreach (error_sources[i]) begin
      link.send(link.make_error(error_sources[i], 8'(link.next_index[error_sources[i]] + 100), 32'h0));
      link.send(link.make_error(error_sources[i], 8'(link.next_index[error_sources[i]] + 130), 32'h0));
    end
    env.wait_quiet(2000, "error credits behind release credits");
    error_sources.delete();
    model.check_error_credits(error_sources);
    env.finish();
  endtask

endclass
