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
  rsq_tb_axi    axi;
  logic [31:0]  filler_hits [$];
  int           next_set;
  int           cases;

  function new(rsq_tb_env env);
    this.env   = env;
    this.model = env.model;
    this.link  = env.link;
    this.l2    = env.l2;
    this.axi   = env.axi;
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
    int first_way;

    // the way moves over all sixteen, so forwarding is seen in each
    set       = pick_set();
    line      = model.new_line(set);
    first_way = l2.free_way(line, (cases * 7) % 16);
    env.wait_quiet(2000, "update case set-up");
    case (scenario)
      EVICT_AGAINST_HIT: begin
        env.make_resident(line, way, first_way);
      end
      FILL_AGAINST_WAIT, FILL_THEN_EVICT: begin
        l2.hold_fills = 1'b1;
        way = l2.alloc(line, 0, first_way);
        hold_next_fill();
      end
      FILL_AGAINST_EVICTED, FILL_THEN_ALLOC: begin
        env.make_resident(line, way, first_way);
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
        void'(l2.alloc(line, send_cycle + offset, first_way));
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
  // A released store that waits a second time
  // ==========================================================================

  // The FILL that ends an eviction releases the store, and an ALLOC of the
  // same line in the same way two cycles later catches it at its second
  // lookup, so it is queued again and leaves as a WRITE after that ALLOC's
  // FILL. l2_wu_ready is held low across both decisions, because in the eco
  // revision an accepted ALLOC ACK would make the second one a MERGE.
  task automatic wait_twice(int rounds);
    localparam logic [31:0] LINE   = 32'h88cd_78f7;
    localparam int          WAY    = 4;
    localparam int          SOURCE = 51;
    rsq_tb_store store;
    longint waits_start;
    longint waits_before;
    longint waits_after;
    longint waits_end;
    longint writes_before;
    int way;

    env.wait_quiet(2000, "wait-twice set-up");
    if (model.way_state[LINE[7:0]][WAY] != rsq_ref_model::WAY_INVALID) begin
      env.make_absent({model.way_tag[LINE[7:0]][WAY], LINE[7:0]});
    end
    if (model.way_of_line(LINE) >= 0) begin
      env.make_absent(LINE);
    end
    env.make_resident(LINE, way, WAY);
    env.read_counter(rsq_ref_model::WAITS, waits_start);

    for (int round = 0; round < rounds; round++) begin
      // eviction held before its FILL, the store waits on the way
      l2.hold_fills = 1'b1;
      void'(l2.evict(LINE));
      hold_next_fill();
      env.read_counter(rsq_ref_model::WAITS, waits_before);
      env.wait_credit(SOURCE);
      store = link.make_random(SOURCE, LINE);
      link.send(store);
      env.cycles(30);
      env.read_counter(rsq_ref_model::WAITS, waits_after);
      if (waits_after - waits_before != 1) begin
        model.fail($sformatf("WAITS grew by %0d for %s waiting on an evicted way, expected 1",
                             waits_after - waits_before, store.describe()));
      end

      // FILL, then ALLOC of the same line, no ACK accepted
      env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
      l2.release_fills();
      l2.send(rsq_ref_model::TU_ALLOC, LINE[7:0], WAY, LINE[31:8]);
      env.cycles(40);
      if (store.consumed) begin
        model.fail($sformatf("%s left before the FILL of the ALLOC that followed its release", store.describe()));
      end
      env.read_counter(rsq_ref_model::WAITS, waits_after);
      if (waits_after - waits_before != 2) begin
        model.fail($sformatf("WAITS grew by %0d for %s released by a FILL and caught by an ALLOC, expected 2",
                             waits_after - waits_before, store.describe()));
      end

      // the ACKs leave, the ALLOC's FILL is held, then sent
      env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      hold_next_fill();
      env.cycles(8);
      if (store.consumed) begin
        model.fail($sformatf("%s left while its ALLOC's FILL was held", store.describe()));
      end
      writes_before = model.events[rsq_ref_model::L2_WRITES];
      l2.hold_fills = 1'b0;
      l2.release_fills();
      env.wait_quiet(2000, "a store that waited twice");
      if (!store.consumed || store.to_memory || model.events[rsq_ref_model::L2_WRITES] != writes_before + 1) begin
        model.fail($sformatf("%s that waited twice did not leave as one WRITE to way %0d", store.describe(), WAY));
      end
      env.read_counter(rsq_ref_model::WAITS, waits_after);
      if (waits_after - waits_before != 2) begin
        model.fail($sformatf("WAITS grew by %0d over a store that waited twice, expected 2", waits_after - waits_before));
      end
    end

    env.read_counter(rsq_ref_model::WAITS, waits_end);
    if (waits_end - waits_start != 2 * rounds) begin
      model.fail($sformatf("WAITS grew by %0d over %0d stores that each waited twice, expected %0d",
                           waits_end - waits_start, rounds, 2 * rounds));
    end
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
  // One store left in the wait queue, in entry 0 to 3, while others stream
  // ==========================================================================

  // With three entries free the issue rule still admits a store in every
  // cycle (two stores in P2 and P3), so a stream of misses leaves one a cycle
  task automatic stream_beside_waiting(int occupied);
    localparam int STREAM = 24;
    logic [31:0] pending [$];
    rsq_tb_store waiting [$];
    rsq_tb_store stream [$];
    int start;
    int first;
    int last;

    env.wait_quiet(2000, "wait queue stream set-up");
    l2.hold_fills = 1'b1;
    for (int i = 0; i <= occupied; i++) begin
      pending.push_back(model.new_line(pick_set()));
      void'(l2.alloc(pending[i]));
    end
    start = env.cycle;
    while (l2.held_fills.size() <= occupied) begin
      env.cycles(1);
      if (env.cycle - start > 500) begin
        model.fail("ALLOCs not answered within 500 cycles");
        env.finish_run("tag update hang");
      end
    end

    // entries 0 to occupied, one store each, then all but the last released
    for (int i = 0; i <= occupied; i++) begin
      env.wait_credit(16 * (i % 4) + 2);
      waiting.push_back(link.make_random(16 * (i % 4) + 2, pending[i]));
      link.send(waiting[i]);
      env.cycles(16);
    end
    for (int i = 0; i < occupied; i++) begin
      l2.send(rsq_ref_model::TU_FILL, l2.held_fills[i].set, l2.held_fills[i].way, l2.held_fills[i].tag);
      env.wait_consumed(waiting[i]);
    end
    env.cycles(8);

    for (int i = 0; i < STREAM; i++) begin
      int source;
      source = 16 * (i % 4) + 4 + (i / 4) % 8;
      env.wait_credit(source);
    end
    start = env.cycle + 2;
    for (int i = 0; i < STREAM; i++) begin
      int source;
      source = 16 * (i % 4) + 4 + (i / 4) % 8;
      stream.push_back(link.make_random(source, model.new_line(env.rnd.range(0, 255))));
      link.send(stream[i], start + i);
    end
    foreach (stream[i]) begin
      env.wait_consumed(stream[i]);
    end
    first = stream[0].output_cycle;
    last  = first;
    foreach (stream[i]) begin
      first = stream[i].output_cycle < first ? stream[i].output_cycle : first;
      last  = stream[i].output_cycle > last ? stream[i].output_cycle : last;
    end
    if (last - first > STREAM + 1) begin
      model.fail($sformatf("%0d misses sent one a cycle left over %0d cycles while wait queue entry %0d held a store",
                           STREAM, last - first + 1, occupied));
    end

    l2.send(rsq_ref_model::TU_FILL, l2.held_fills[occupied].set, l2.held_fills[occupied].way,
            l2.held_fills[occupied].tag);
    l2.held_fills.delete();
    l2.hold_fills = 1'b0;
    env.wait_quiet(2000, "the stream beside a waiting store");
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

    // an EVICT whose tag differs from the stored one writes its own tag, so
    // the old line misses and the new one waits for the FILL
    line    = model.new_line(pick_set());
    phantom = model.new_line(line[7:0]);
    env.make_resident(line, way);
    l2.hold_fills = 1'b1;
    l2.send(rsq_ref_model::TU_EVICT, line[7:0], way, phantom[31:8]);
    hold_next_fill();
    env.wait_credit(9);
    store = link.make_random(9, line);
    link.send(store);
    env.wait_consumed(store);
    if (!store.to_memory) begin
      model.fail("a store to a line whose way an EVICT gave another tag did not go to memory");
    end
    env.wait_credit(41);
    store = link.make_random(41, phantom);
    link.send(store);
    env.cycles(40);
    if (store.consumed) begin
      model.fail("a store to the tag written by a mismatched EVICT left before the FILL");
    end
    l2.hold_fills = 1'b0;
    l2.release_fills();
    env.wait_quiet(2000, "the FILL after a mismatched EVICT");

    // a FILL whose tag differs ends the eviction with its own tag
    line    = model.new_line(pick_set());
    phantom = model.new_line(line[7:0]);
    env.make_resident(line, way);
    l2.hold_fills = 1'b1;
    void'(l2.evict(line));
    hold_next_fill();
    l2.held_fills.delete();
    l2.hold_fills = 1'b0;
    l2.send(rsq_ref_model::TU_FILL, line[7:0], way, phantom[31:8]);
    env.wait_quiet(2000, "a mismatched FILL");
    env.wait_credit(25);
    store = link.make_random(25, line);
    link.send(store);
    env.wait_consumed(store);
    if (!store.to_memory) begin
      model.fail("a store to a line whose eviction a mismatched FILL ended did not go to memory");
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
    for (int occupied = 0; occupied < 4; occupied++) begin
      stream_beside_waiting(occupied);
    end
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
    wait_twice(5);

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

  // Every decoder sees a single error at every bit position: a FILL writes
  // the error into its way, a store to the line must still hit, and the
  // EVICT that follows reads the word through the update's own decoder. A
  // double error in every way must make its line miss.
  task automatic ecc_every_position();
    localparam int BATCH = 4;
    logic [31:0] lines [BATCH];
    int          ways [BATCH];
    rsq_tb_store stores [BATCH];
    int start;

    axi.randomize_timing = 1'b0;
    for (int first = 0; first < 16 * 33; first += BATCH) begin
      env.wait_quiet(2000, "ECC position sweep set-up");
      l2.hold_fills = 1'b1;
      for (int k = 0; k < BATCH; k++) begin
        lines[k] = model.new_line((first + k) % 256);
        ways[k]  = l2.free_way(lines[k], (first + k) / 33);
        void'(l2.alloc(lines[k], 0, ways[k]));
      end
      start = env.cycle;
      while (l2.held_fills.size() < BATCH) begin
        env.cycles(1);
        if (env.cycle - start > 500) begin
          model.fail("ALLOCs not answered within 500 cycles");
          env.finish_run("tag update hang");
        end
      end

      // one mask for each FILL, armed only after the last one was used
      for (int k = 0; k < BATCH; k++) begin
        int position;
        position = (first + k) % 33;
        env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS,
                           position == 32 ? (32'h1 << k) | (32'h1 << (k + 20)) : 32'h1 << position);
        l2.send(rsq_ref_model::TU_FILL, l2.held_fills[k].set, l2.held_fills[k].way, l2.held_fills[k].tag,
                env.cycle + 4);
        start = env.cycle;
        while (l2.sent_count == 0 || l2.last_accept_cycle < start) begin
          env.cycles(1);
        end
        env.cycles(12);
        if (position == 32) begin
          model.mark_uncorrectable(lines[k], 4'(ways[k]));
        end
      end
      l2.held_fills.delete();
      l2.hold_fills = 1'b0;

      for (int k = 0; k < BATCH; k++) begin
        int source;
        source = 16 * k + ((first / BATCH) % 16);
        env.wait_credit(source);
        stores[k] = link.make_random(source, lines[k]);
        link.send(stores[k]);
        if ((first + k) % 33 == 32) begin
          model.events[rsq_ref_model::ECC_UNCORRECTABLE] += 2;
        end else begin
          model.events[rsq_ref_model::ECC_CORRECTED] += 2;
        end
      end
      foreach (stores[k]) begin
        env.wait_consumed(stores[k]);
        if (stores[k].consumed && stores[k].to_memory != ((first + k) % 33 == 32)) begin
          model.fail($sformatf("%s with an injected error in way %0d went to the %s port", stores[k].describe(),
                               ways[k], stores[k].to_memory ? "memory" : "L2"));
        end
      end
      for (int k = 0; k < BATCH; k++) begin
        void'(l2.evict(lines[k]));
      end
    end
    env.wait_quiet(2000, "the ECC position sweep");
    axi.randomize_timing = 1'b1;
  endtask

  task automatic ecc(bit last = 1'b1);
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
      model.mark_uncorrectable(line, 4'(way));
      probe_set(line, 2, 1'b0);
      model.events[rsq_ref_model::ECC_UNCORRECTABLE] += 2;

      // the EVICT finds the word invalid, a protocol error, and rewrites it
      env.make_absent(line);
      model.events[rsq_ref_model::ECC_UNCORRECTABLE] += 1;
      env.check_counters($sformatf("after a double error in bits %0d and %0d", first, second));
    end

    // a zero mask does not arm, and a write of zero disarms
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    check_disarmed();
    arm_injection(32'h0000_0400);
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    check_disarmed();
    line = model.new_line(pick_set());
    env.make_resident(line, way);
    probe_set(line, 1, 1'b1);
    env.check_counters("after a mask disarmed by a write of zero");

    // a write while armed replaces the mask: the double error is never
    // written, the single error that replaced it is
    env.wait_quiet(2000, "ECC set-up");
    line = model.new_line(pick_set());
    l2.hold_fills = 1'b1;
    way = l2.alloc(line);
    hold_next_fill();
    arm_injection(32'h0000_0003);
    arm_injection(32'h0000_2000);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    env.wait_quiet(2000, "a FILL after the mask was replaced");
    check_disarmed();
    probe_set(line, 2, 1'b1);
    model.events[rsq_ref_model::ECC_CORRECTED] += 2;
    env.make_absent(line);
    model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    env.check_counters("after a replaced mask");

    // a reserved update neither uses the mask nor removes an error, but
    // checks its own word like any update
    env.wait_quiet(2000, "ECC set-up");
    line = model.new_line(pick_set());
    l2.hold_fills = 1'b1;
    way = l2.alloc(line);
    hold_next_fill();
    arm_injection(32'h0000_0800);
    l2.send(rsq_ref_model::TU_RESERVED, line[7:0], way, line[31:8]);
    env.cycles(30);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h3);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0000_0800);
    l2.hold_fills = 1'b0;
    l2.release_fills();
    env.wait_quiet(2000, "a FILL after a reserved update");
    check_disarmed();
    l2.send(rsq_ref_model::TU_RESERVED, line[7:0], way, line[31:8]);
    env.wait_quiet(2000, "a reserved update of a word with an error");
    model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    probe_set(line, 1, 1'b1);
    model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    env.make_absent(line);
    model.events[rsq_ref_model::ECC_CORRECTED] += 1;
    env.check_counters("after reserved updates");
    ecc_every_position();
    if (last) begin
      env.finish();
    end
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

    // errors to every slot of every source, ahead of the window and behind
    // the head, then valid stores through every slot
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < 64; s++) begin
        int head;
        env.wait_credit(s, 2);
        head = link.next_index[s];
        link.send(link.make_error(s, 8'(head + 8 + round), model.new_line(env.rnd.range(0, 255))));
        link.send(link.make_error(s, 8'(head - 1 - round), model.new_line(env.rnd.range(0, 255))));
      end
    end
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < 64; s++) begin
        env.wait_credit(s);
        link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
      end
    end
    env.wait_quiet(3000, "errors to every slot");
    env.check_counters("after errors to every slot");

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

    // the same at every slot of every source, all sources at once; odd
    // rounds send each kind of store for all sources before the next kind
    for (int round = 0; round < 8; round++) begin
      rsq_tb_store missing [64];
      rsq_tb_store waiting [64];
      for (int s = 0; s < 64; s++) begin
        while ((link.next_index[s] + 1) % 8 != round) begin
          env.wait_credit(s);
          link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
        end
      end
      for (int s = 0; s < 64; s++) begin
        env.wait_credit(s, 4);
        missing[s] = link.make_random(s, model.new_line(env.rnd.range(0, 255)));
        waiting[s] = link.make_random(s, model.new_line(env.rnd.range(0, 255)));
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int s = 0; s < 64; s++) begin
          if (round % 2 == 0 || kind == 0) begin
            link.send(waiting[s]);
          end
          if (round % 2 == 0 || kind == 1) begin
            link.send(link.make_error(s, waiting[s].seq, waiting[s].line));
          end
          if (round % 2 == 0 || kind == 2) begin
            link.send(link.make_error(s, 8'(missing[s].seq + 8), missing[s].line));
          end
        end
        if (round % 2 == 0) begin
          break;
        end
      end
      for (int s = 0; s < 64; s++) begin
        link.send(missing[s]);
      end
      env.wait_quiet(3000, "duplicates at one slot of every source");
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
    slot_reuse();
    error_credit_limit();
    env.finish();
  endtask

  // The head's slot taken again by the store eight ahead while the store
  // after the head is still missing, at every slot of every source
  task automatic slot_reuse();
    for (int round = 0; round < 8; round++) begin
      rsq_tb_store missing [64];
      rsq_tb_store stores [64][$];
      env.wait_quiet(2000, "slot reuse set-up");
      for (int s = 0; s < 64; s++) begin
        while (link.next_index[s] % 8 != round) begin
          env.wait_credit(s);
          link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
        end
      end
      for (int s = 0; s < 64; s++) begin
        env.wait_credit(s, 8);
        for (int i = 0; i < 8; i++) begin
          stores[s].push_back(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
        end
        missing[s] = stores[s][1];
        link.send(stores[s][0]);
        for (int i = 2; i < 8; i++) begin
          link.send(stores[s][i]);
        end
      end
      for (int s = 0; s < 64; s++) begin
        env.wait_credit(s);
        link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
      end
      for (int s = 0; s < 64; s++) begin
        link.send(missing[s]);
      end
    end
    env.wait_quiet(3000, "slot reuse");
  endtask

  // Errors of four neighbouring sources of a bank wait while the other twelve
  // hold a backlog, so the bank releases a store in every cycle. Their
  // credits then leave lowest source first, and a sender that dropped more
  // than eight stores of one source gets eight credits back, not more.
  task automatic error_credit_limit();
    int errors [4];
    int earlier [4];
    int victims [4];
    int victim_list [$];
    int received;
    int start;

    for (int group = 0; group < 16; group++) begin
      int bank;
      bank = group / 4;
      for (int j = 0; j < 4; j++) begin
        victims[j] = 16 * bank + 4 * (group % 4) + j;
        errors[j]  = (j + group) % 2 == 0 ? 10 : 3;
      end
      env.wait_quiet(2000, "error credit set-up");
      env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
      env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
      for (int i = 0; i < 8; i++) begin
        for (int s = 16 * bank; s < 16 * bank + 16; s++) begin
          if ((s % 16) / 4 != group % 4) begin
            env.wait_credit(s);
            link.send(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
          end
        end
      end
      while (!link.idle()) begin
        env.cycles(1);
      end
      env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.cycles(24);

      // the backlog keeps the bank releasing while the errors arrive
      victim_list.delete();
      foreach (victims[j]) begin
        victim_list.push_back(victims[j]);
        earlier[j] = model.credits_received[victims[j]];
      end
      model.check_error_credits(victim_list);
      for (int i = 0; i < 10; i++) begin
        foreach (victims[j]) begin
          if (i < errors[j]) begin
            link.send(link.make_error(victims[j], 8'(link.next_index[victims[j]] + 8 + i), 32'h0));
          end
        end
      end
      while (!link.idle()) begin
        env.cycles(1);
      end

      // the sender learns of its lost credits, those of the last errors
      foreach (victims[j]) begin
        for (int i = 8; i < errors[j]; i++) begin
          void'(model.error_accept_cycles[victims[j]].pop_back());
          model.credit_owed[victims[j]]--;
          link.credits[victims[j]]++;
        end
      end

      start = env.cycle;
      while (model.pending_stores() != 0) begin
        env.cycles(1);
        if (env.cycle - start > 2000) begin
          model.fail("the backlog did not drain within 2000 cycles");
          env.finish_run("deadlock");
        end
      end
      env.wait_quiet(2000, "error credits after a backlog");
      foreach (victims[j]) begin
        received = model.credits_received[victims[j]] - earlier[j];
        if (received != (errors[j] < 8 ? errors[j] : 8)) begin
          model.fail($sformatf("%0d credits returned for %0d stores of source %0d dropped while its bank released in every cycle",
                               received, errors[j], victims[j]));
        end
      end
      victim_list.delete();
      model.check_error_credits(victim_list);
    end
  endtask

endclass
