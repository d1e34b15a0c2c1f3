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

endclass
