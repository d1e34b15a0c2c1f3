// ============================================================================
// rsq_tb_traffic_tests.sv : workload, random traffic and store ordering
// ============================================================================
class rsq_tb_traffic_tests;

  rsq_tb_env    env;
  rsq_ref_model model;
  rsq_tb_link   link;
  rsq_tb_l2     l2;

  function new(rsq_tb_env env);
    this.env   = env;
    this.model = env.model;
    this.link  = env.link;
    this.l2    = env.l2;
  endfunction

  function void stop_traffic();
    link.generate_traffic = 1'b0;
    l2.random_updates     = 1'b0;
    env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
  endfunction

  task automatic set_control(bit combine_enable, bit hold_enable);
    env.wait_quiet(3000, "a control change");
    env.write_register(rsq_tb_env::CTRL_ADDRESS, {30'h0, hold_enable, combine_enable});
    env.check_register(rsq_tb_env::CTRL_ADDRESS, {30'h0, hold_enable, combine_enable});
    model.expect_no_merge = !combine_enable;
  endtask

  // ==========================================================================
  // Sustained workload and throughput figures
  // ==========================================================================
  task automatic workload();
    localparam int WARM_UP = 200;
    localparam int WINDOW  = 3000;
    localparam int MARGIN  = 80;
    logic [31:0] line;
    int hit_latency;
    int miss_latency;
    int way;
    int start_stores;
    int start_outputs;
    int start_updates;
    int stores;
    int outputs;
    int updates;
    int stores_per_kcycle;
    int probes_per_kcycle;

    env.start_up();
    env.latency_check(hit_latency, miss_latency);

    // one resident line a source, spread over the sets
    for (int s = 0; s < 64; s++) begin
      line = model.new_line((s * 37 + 5) % 256);
      link.private_lines[s].delete();
      link.private_lines[s].push_back(line);
      void'(l2.alloc(line));
    end
    env.wait_quiet(2000, "the resident lines were allocated");

    // lines that only tag updates touch, in the same sets as the traffic
    l2.pool.delete();
    for (int i = 0; i < 32; i++) begin
      l2.pool.push_back(model.new_line((i * 37 + 5) % 256));
    end
    l2.update_rate    = 1;
    l2.evict_percent  = 50;
    l2.fill_delay_min = 2;
    l2.fill_delay_max = 8;

    link.line_policy      = rsq_tb_link::LINES_WORKLOAD;
    link.hot_percent      = 50;
    link.rate             = 100;
    link.reorder_window   = 0;
    link.burst_percent    = 0;
    link.generate_traffic = 1'b1;
    env.cycles(WARM_UP);

    start_stores  = env.link_handshakes;
    start_outputs = env.probe_outputs;
    start_updates = env.update_handshakes;
    env.cycles(MARGIN);
    l2.random_updates = 1'b1;
    env.cycles(WINDOW - 3 * MARGIN);
    l2.random_updates = 1'b0;
    env.cycles(2 * MARGIN);
    stores  = env.link_handshakes - start_stores;
    outputs = env.probe_outputs - start_outputs;
    updates = env.update_handshakes - start_updates;
    stop_traffic();

    stores_per_kcycle = (stores * 1000 + WINDOW / 2) / WINDOW;
    probes_per_kcycle = (outputs * 1000 + (WINDOW - 2 * updates) / 2) / (WINDOW - 2 * updates);
    env.info($sformatf("window of %0d cycles: %0d link stores, %0d probe outputs, %0d tag updates",
                       WINDOW, stores, outputs, updates));
    $display("FIGURE stores_per_kcycle %0d", stores_per_kcycle);
    $display("FIGURE probes_per_kcycle %0d", probes_per_kcycle);
    $display("FIGURE store_latency_cycles %0d", hit_latency > miss_latency ? hit_latency : miss_latency);
    if (stores_per_kcycle < 1000) begin
      model.fail($sformatf("%0d stores per 1000 cycles accepted, expected 1000", stores_per_kcycle));
    end
    if (probes_per_kcycle < 1000) begin
      model.fail($sformatf("%0d probes per 1000 cycles free of tag updates, expected 1000", probes_per_kcycle));
    end
    if (updates < 20) begin
      model.fail($sformatf("only %0d tag updates in the measured window", updates));
    end

    // one bank, then one source, must still take a store every cycle
    env.wait_quiet(3000, "the workload window");
    narrow_window("one_bank", 32, 47);
    narrow_window("one_source", 21, 21);
    env.finish();
  endtask

  task automatic narrow_window(string name, int first_source, int last_source);
    localparam int WINDOW = 1000;
    int start_stores;
    int start_outputs;
    int stores_per_kcycle;
    int outputs_per_kcycle;
    for (int s = 0; s < 64; s++) begin
      link.allowed_source[s] = s >= first_source && s <= last_source;
    end
    link.line_policy      = rsq_tb_link::LINES_FRESH;
    link.generate_traffic = 1'b1;
    env.cycles(100);
    model.credit_latency_max = 0;
    start_stores  = env.link_handshakes;
    start_outputs = env.probe_outputs;
    env.cycles(WINDOW);
    stores_per_kcycle  = (env.link_handshakes - start_stores) * 1000 / WINDOW;
    outputs_per_kcycle = (env.probe_outputs - start_outputs) * 1000 / WINDOW;
    stop_traffic();
    for (int s = 0; s < 64; s++) begin
      link.allowed_source[s] = 1'b1;
    end
    $display("FIGURE %s_stores_per_kcycle %0d", name, stores_per_kcycle);
    if (stores_per_kcycle < 1000 || outputs_per_kcycle < 1000) begin
      model.fail($sformatf("traffic from sources %0d to %0d: %0d stores and %0d probe outputs per 1000 cycles, expected 1000 (credits back after up to %0d cycles)",
                           first_source, last_source, stores_per_kcycle, outputs_per_kcycle, model.credit_latency_max));
    end
    env.wait_quiet(3000, $sformatf("the %s window", name));
  endtask

  // ==========================================================================
  // Random traffic in phases
  // ==========================================================================
  task automatic random_traffic(int phases, int phase_cycles);
    logic [31:0] sets [$];
    logic [31:0] id;
    logic [1:0]  response;
    int hit_latency;
    int miss_latency;
    int set_count;

    env.start_up();
    env.latency_check(hit_latency, miss_latency);

    for (int phase = 0; phase < phases; phase++) begin
      int variant;
      variant = (phase + env.seed) % 6;

      // a few busy sets, private lines per source and lane-shared lines
      set_count = variant == 4 ? 2 : env.rnd.range(4, 24);
      sets.delete();
      for (int i = 0; i < set_count; i++) begin
        sets.push_back(env.rnd.range(0, 255));
      end
      l2.pool.delete();
      link.shared_lines.delete();
      for (int s = 0; s < 64; s++) begin
        link.private_lines[s].delete();
        for (int i = 0; i < env.rnd.range(1, 3); i++) begin
          link.private_lines[s].push_back(model.new_line(sets[env.rnd.range(0, set_count - 1)]));
          l2.pool.push_back(link.private_lines[s][$]);
        end
      end
      for (int i = 0; i < 6; i++) begin
        link.shared_lines.push_back(model.new_line(sets[env.rnd.range(0, set_count - 1)]));
        l2.pool.push_back(link.shared_lines[$]);
      end

      set_control(variant != 2, variant != 3);

      link.line_policy      = rsq_tb_link::LINES_POOL;
      link.shared_percent   = env.rnd.range(0, 40);
      link.rate             = env.rnd.range(40, 100);
      link.reorder_window   = env.rnd.range(0, 6);
      link.burst_percent    = env.rnd.range(0, 25);
      link.density_min      = env.rnd.range(5, 50);
      link.density_max      = link.density_min + env.rnd.range(0, 50);
      l2.update_rate        = variant == 4 ? 20 : env.rnd.range(1, 8);
      l2.evict_percent      = env.rnd.range(20, 60);
      l2.fill_delay_min     = 0;
      l2.fill_delay_max     = env.rnd.range(1, 40);
      l2.max_ways_per_set   = env.rnd.range(4, 16);
      case (variant)
        1: begin
          env.write_ready.set_mode(rsq_tb_ready::READY_RANDOM, env.rnd.range(20, 80));
          env.memory_ready.set_mode(rsq_tb_ready::READY_RANDOM, env.rnd.range(20, 80));
        end
        5: begin
          env.write_ready.set_mode(rsq_tb_ready::READY_BURSTS);
          env.memory_ready.set_mode(rsq_tb_ready::READY_BURSTS);
        end
        default: begin
          env.write_ready.set_mode(rsq_tb_ready::READY_RANDOM, 90);
          env.memory_ready.set_mode(rsq_tb_ready::READY_RANDOM, 90);
        end
      endcase
      env.info($sformatf("random phase %0d: variant %0d, %0d sets, rate %0d, reorder %0d, bursts %0d%%, updates %0d%%",
                         phase, variant, set_count, link.rate, link.reorder_window, link.burst_percent,
                         l2.update_rate));
      link.generate_traffic = 1'b1;
      l2.random_updates     = 1'b1;

      // register reads beside the traffic
      for (int elapsed = 0; elapsed < phase_cycles; elapsed += 100) begin
        env.axi_read(rsq_tb_env::ID_ADDRESS, id, response);
        if (id !== rsq_tb_env::ID_VALUE || response !== rsq_tb_env::OKAY) begin
          model.fail($sformatf("ID read %08h response %0d during traffic", id, response));
        end
        env.cycles(env.rnd.range(60, 100));
      end

      stop_traffic();
      env.wait_quiet(4000, $sformatf("random phase %0d", phase));
      model.check_quiet_state();
      model.check_final_image();
      env.check_counters($sformatf("after random phase %0d", phase));
    end
    set_control(1'b1, 1'b1);
    env.finish();
  endtask

  // ==========================================================================
  // Same-line bursts with the grant in every cycle of the burst
  // ==========================================================================

  // Fill the probe with misses held by mem_ready, so that no bank is granted,
  // then send a burst and let the probe go at a chosen offset
  task automatic burst_against_stall(int length, int offset, int spacing, bit hit_line);
    logic [31:0] line;
    int source;
    int filler_source;
    int start;
    int way;
    rsq_tb_store burst [$];

    source        = env.rnd.range(0, 63);
    filler_source = (source + 16 * env.rnd.range(1, 3)) % 64;
    line          = model.new_line(env.rnd.range(0, 255));
    if (hit_line) begin
      env.make_resident(line, way);
    end
    env.wait_quiet(2000, "burst set-up");
    env.wait_credit(source, 8);
    env.wait_credit(filler_source, 8);

    env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
    env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
    for (int i = 0; i < 8; i++) begin
      link.send(link.make_random(filler_source, model.new_line(env.rnd.range(0, 255))));
    end
    env.cycles(24);

    start = env.cycle + 1;
    for (int i = 0; i < length; i++) begin
      burst.push_back(link.make_random(source, line));
      link.send(burst[i], start + i * spacing);
    end
    env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.memory_ready.stall_until(start + offset);
    env.write_ready.stall_until(start + offset);
    env.wait_quiet(1000, $sformatf("a burst of %0d with the stall released at offset %0d", length, offset));
  endtask

  // A burst into an idle block while other banks compete for the grant
  task automatic burst_against_traffic(int length, int offset, int competitors);
    logic [31:0] line;
    int source;
    int start;
    source = env.rnd.range(0, 63);
    line   = model.new_line(env.rnd.range(0, 255));
    env.wait_quiet(2000, "burst set-up");
    env.wait_credit(source, 8);
    start = env.cycle + 1;
    for (int i = 0; i < offset + length + 4; i++) begin
      if (i >= offset && i < offset + length) begin
        link.send(link.make_random(source, line), start + i);
      end else if (competitors != 0) begin
        int other;
        other = (source + 16 * (1 + (i % competitors))) % 64;
        env.wait_credit(other);
        link.send(link.make_random(other, model.new_line(env.rnd.range(0, 255))), start + i);
      end
    end
    env.wait_quiet(1000, "a burst against traffic");
  endtask

  // A store with an all-zero mask alone, and inside a burst that leaves as
  // one merged command
  task automatic zero_mask_stores();
    rsq_tb_store store;
    logic [31:0] line;
    int source;
    int way;
    int latency;
    for (int i = 0; i < 4; i++) begin
      source = env.rnd.range(0, 63);
      line   = model.new_line(env.rnd.range(0, 255));
      if (i % 2 == 1) begin
        env.make_resident(line, way);
      end
      env.wait_quiet(2000, "zero-mask set-up");
      env.wait_credit(source, 3);
      store = link.make(source, line, 64'h0, env.rnd.data());
      link.send(store);
      env.wait_consumed(store, 200);
      if (store.consumed && store.latency() > rsq_tb_env::LATENCY_LIMIT) begin
        model.fail($sformatf("isolated %s took %0d cycles", store.describe(), store.latency()));
      end

      env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
      env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
      for (int j = 0; j < 8; j++) begin
        env.wait_credit((source + 16) % 64);
        link.send(link.make_random((source + 16) % 64, model.new_line(env.rnd.range(0, 255))));
      end
      env.cycles(24);
      link.send(link.make_random(source, line));
      link.send(link.make(source, line, 64'h0, env.rnd.data()));
      link.send(link.make_random(source, line));
      env.cycles(20);
      env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.wait_quiet(1000, "a burst with a zero-mask store");
    end
  endtask

  task automatic bursts();
    int hit_latency;
    int miss_latency;
    env.start_up();
    env.latency_check(hit_latency, miss_latency);

    // the stall release moves the grant over every cycle of the burst
    for (int length = 2; length <= 8; length++) begin
      for (int offset = 0; offset <= length + 8; offset++) begin
        burst_against_stall(length, offset, 1, (offset % 2) == 1);
      end
    end
    for (int length = 2; length <= 8; length += 3) begin
      for (int offset = 0; offset <= 2 * length + 6; offset += 2) begin
        burst_against_stall(length, offset, 2, 1'b0);
      end
    end
    for (int length = 2; length <= 8; length++) begin
      for (int offset = 0; offset < 4; offset++) begin
        burst_against_traffic(length, offset, offset % 4);
      end
    end

    // merges off: every store leaves alone
    set_control(1'b0, 1'b1);
    for (int length = 2; length <= 8; length += 2) begin
      burst_against_stall(length, length, 1, 1'b0);
      burst_against_traffic(length, 1, 1);
    end
    env.wait_quiet(2000, "bursts without merging");
    set_control(1'b1, 1'b1);

    zero_mask_stores();
    hold_priority();
    for (int bank = 0; bank < 4; bank++) begin
      bank_round_robin(bank);
    end
    cross_line_order();
    same_line_across_banks();
    env.finish();
  endtask

  // ==========================================================================
  // Same-line hold and the priority of a held bank
  // ==========================================================================

  // Bank 2 streams line A every other cycle, bank 1 fills the cycles between,
  // and bank 0 presents one store to A; bank 0 must still be granted soon.
  task automatic hold_pattern(logic [31:0] line, int offset, int bound, int update_period = 0);
    rsq_tb_store victim;
    int start;
    int victim_source;
    int stream_source;
    int other_source;
    victim_source = env.rnd.range(0, 15);
    stream_source = 32 + env.rnd.range(0, 15);
    env.wait_quiet(2000, "hold pattern set-up");
    start = env.cycle + 1;

    // reserved updates take the tag macros for two cycles in every period,
    // so the probe returns its buffer credits in short runs
    if (update_period != 0) begin
      for (int i = 0; i < 60 / update_period; i++) begin
        l2.send(rsq_ref_model::TU_RESERVED, 8'(i), 0, '0, start + i * update_period);
      end
    end
    for (int i = 0; i < 48; i++) begin
      if (i == 8 + offset) begin
        env.wait_credit(victim_source);
        victim = link.make_random(victim_source, line);
        link.send(victim, start + i);
      end else if ((i % 2) == 0) begin
        env.wait_credit(stream_source);
        link.send(link.make_random(stream_source, line), start + i);
      end else begin
        other_source = 16 + env.rnd.range(0, 15);
        env.wait_credit(other_source);
        link.send(link.make_random(other_source, model.new_line(env.rnd.range(0, 255))), start + i);
      end
    end
    env.wait_quiet(2000, "the hold pattern");
    if (victim.consumed && victim.latency() > bound) begin
      model.fail($sformatf("%s waited %0d cycles behind same-line grants of another bank, bound %0d",
                           victim.describe(), victim.latency(), bound));
    end
  endtask

  // Banks 0 and 2 stream the same line in turn
  task automatic twin_stream(logic [31:0] line);
    int first;
    int second;
    int start;
    first  = env.rnd.range(0, 15);
    second = 32 + env.rnd.range(0, 15);
    env.wait_quiet(2000, "twin stream set-up");
    start = env.cycle + 1;
    for (int i = 0; i < 40; i++) begin
      int source;
      source = (i % 2) == 0 ? first : second;
      env.wait_credit(source);
      link.send(link.make_random(source, line), start + i);
    end
    env.wait_quiet(2000, "the twin stream");
  endtask

  task automatic hold_priority();
    logic [31:0] line;
    int way;
    int seen_before;

    model.check_hold = 1'b1;
    for (int offset = 0; offset < 4; offset++) begin
      hold_pattern(model.new_line(env.rnd.range(0, 255)), offset, rsq_tb_env::LATENCY_LIMIT + 8);
      line = model.new_line(env.rnd.range(0, 255));
      env.make_resident(line, way);
      hold_pattern(line, offset, rsq_tb_env::LATENCY_LIMIT + 8);
    end
    twin_stream(model.new_line(env.rnd.range(0, 255)));
    model.check_hold = 1'b0;

    // With an update every fourth cycle at most every other cycle has a
    // credit, so the victim is granted within 16 cycles and then waits behind
    // at most four buffered stores taken at half rate. The probe bunches the
    // stores it takes, so outputs of one line may follow each other here.
    for (int offset = 0; offset < 4; offset++) begin
      hold_pattern(model.new_line(env.rnd.range(0, 255)), offset, rsq_tb_env::LATENCY_LIMIT + 2 * 8 + 2 * 4, 4);
    end

    // without the hold the same line can leave in consecutive cycles
    set_control(1'b1, 1'b0);
    seen_before = model.consecutive_same_line;
    twin_stream(model.new_line(env.rnd.range(0, 255)));
    line = model.new_line(env.rnd.range(0, 255));
    env.make_resident(line, way);
    twin_stream(line);
    if (model.consecutive_same_line == seen_before) begin
      model.fail("with HOLD_EN at 0 no line left in two consecutive cycles, so HOLD_EN has no effect");
    end
    set_control(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Round robin over the sources of a bank
  // ==========================================================================

  // A window is filled behind a memory stall. Once the stall ends its bank is
  // the only one presenting, so it is granted in every cycle and none of its
  // reads is refused. It must not release one source three times in a row
  // while another of its sources still has stores in the window, and every
  // source comes round within sixteen releases. Four more are allowed for
  // the few stores that left before the stall took hold.
  task automatic bank_round_robin(int bank);
    rsq_tb_store stores [$];
    int run;
    int last [16];

    env.wait_quiet(2000, "round robin set-up");
    env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
    env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
    for (int i = 0; i < 8; i++) begin
      for (int s = 16 * bank; s < 16 * bank + 16; s++) begin
        env.wait_credit(s);
        stores.push_back(link.make_random(s, model.new_line(env.rnd.range(0, 255))));
        link.send(stores[$]);
      end
    end
    while (!link.idle()) begin
      env.cycles(1);
    end
    env.cycles(8);
    env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    env.wait_quiet(3000, "the round robin backlog");

    stores.sort(store) with (store.output_cycle);
    for (int s = 0; s < 16; s++) begin
      last[s] = 0;
    end
    foreach (stores[i]) begin
      int local_source;
      local_source = stores[i].source % 16;
      if (i - last[local_source] > 20) begin
        model.fail($sformatf("bank %0d released %0d other stores before %s", bank, i - last[local_source] - 1,
                             stores[i].describe()));
        return;
      end
      last[local_source] = i;
    end
    run = 1;
    for (int i = 1; i < stores.size(); i++) begin
      run = stores[i].source == stores[i - 1].source ? run + 1 : 1;
      if (run < 3) begin
        continue;
      end
      for (int j = i + 1; j < stores.size(); j++) begin
        if (stores[j].source != stores[i].source) begin
          model.fail($sformatf("bank %0d released source %0d %0d times in a row while source %0d had stores waiting",
                               bank, stores[i].source, run, stores[j].source));
          return;
        end
      end
    end
  endtask

  // ==========================================================================
  // Order across lines is free, order within a line is kept
  // ==========================================================================
  task automatic cross_line_order();
    logic [31:0] data_line;
    logic [31:0] flag_line;
    rsq_tb_store data_store [$];
    rsq_tb_store flag_store;
    int way;
    int source;

    for (int count = 1; count <= 3; count++) begin
      source    = env.rnd.range(0, 63);
      data_line = model.new_line(env.rnd.range(0, 255));
      flag_line = model.new_line(env.rnd.range(0, 255));
      env.make_resident(flag_line, way);

      // data line allocated, its FILL held back
      l2.hold_fills = 1'b1;
      void'(l2.alloc(data_line));
      while (l2.held_fills.size() == 0) begin
        env.cycles(1);
      end
      env.wait_credit(source, count + 1);
      data_store.delete();
      for (int i = 0; i < count; i++) begin
        data_store.push_back(link.make_random(source, data_line));
        link.send(data_store[i]);
      end
      flag_store = link.make_random(source, flag_line);
      link.send(flag_store);
      env.wait_consumed(flag_store, 200);
      env.cycles(20);
      foreach (data_store[i]) begin
        if (data_store[i].consumed) begin
          model.fail($sformatf("%s to a fill-pending line left before its FILL", data_store[i].describe()));
        end
      end
      l2.hold_fills = 1'b0;
      l2.release_fills();
      env.wait_quiet(2000, "the data line's FILL");
      foreach (data_store[i]) begin
        if (data_store[i].consumed && data_store[i].to_memory) begin
          model.fail($sformatf("%s went to memory after the FILL of its line", data_store[i].describe()));
        end
      end
    end
  endtask

  // Sources of all four banks write one line with overlapping masks
  task automatic same_line_across_banks();
    logic [31:0] line;
    int way;
    int local_source;
    for (int round = 0; round < 6; round++) begin
      line = model.new_line(env.rnd.range(0, 255));
      if (round % 2 == 1) begin
        env.make_resident(line, way);
      end
      env.wait_quiet(2000, "same-line set-up");
      local_source = env.rnd.range(0, 15);
      for (int i = 0; i < 24; i++) begin
        int source;
        source = 16 * (i % 4) + local_source;
        env.wait_credit(source);
        link.send(link.make(source, line, env.rnd.mask(90), env.rnd.data()));
      end
      env.wait_quiet(2000, "same-line stores from four banks");
    end
  endtask

endclass
