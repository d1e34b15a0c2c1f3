// ============================================================================
// rsq_tb_control_tests.sv : AXI4-Lite registers, resets, P3 way states and test mode
// ============================================================================
class rsq_tb_control_tests;

  rsq_tb_env    env;
  rsq_ref_model model;
  rsq_tb_link   link;
  rsq_tb_l2     l2;
  rsq_tb_axi    axi;

  // ---- pins that the environment does not drive --------------------------------
  // rsq_tb applies them in every cycle. The read stream holds axi_arvalid and
  // axi_rready at 1 for ID in place of the master's outputs.
  static bit    scan_mode_pin;
  static bit    read_stream;

  localparam real SCAN_PERIOD_NS = 10.0;

  function new(rsq_tb_env env);
    this.env   = env;
    this.model = env.model;
    this.link  = env.link;
    this.l2    = env.l2;
    this.axi   = env.axi;
  endfunction

  task automatic background_traffic(bit enable);
    if (enable) begin
      l2.pool.delete();
      link.shared_lines.delete();
      for (int s = 0; s < 64; s++) begin
        link.private_lines[s].delete();
        link.private_lines[s].push_back(model.new_line(env.rnd.range(0, 255)));
        l2.pool.push_back(link.private_lines[s][0]);
      end
      link.line_policy    = rsq_tb_link::LINES_POOL;
      link.rate           = 70;
      link.reorder_window = 3;
      link.burst_percent  = 10;
      l2.update_rate      = 4;
      env.write_ready.set_mode(rsq_tb_ready::READY_RANDOM, 85);
      env.memory_ready.set_mode(rsq_tb_ready::READY_RANDOM, 85);
    end else begin
      env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
    end
    link.generate_traffic = enable;
    l2.random_updates     = enable;
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic axi_registers();
    logic [11:0] outside [$] = '{12'h010, 12'h014, 12'h0fc, 12'h160, 12'h164, 12'h200, 12'h804, 12'hffc};
    int hit_latency;
    int miss_latency;
    int write_id;
    int read_id;

    env.start_up();

    // reset values, the low address bits ignored
    env.check_register(rsq_tb_env::ID_ADDRESS, rsq_tb_env::ID_VALUE);
    env.check_register(12'h001, rsq_tb_env::ID_VALUE);
    env.check_register(12'h003, rsq_tb_env::ID_VALUE);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    env.check_register(12'h006, 32'h3);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    env.check_counters("after reset");

    // CTRL with byte strobes
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'hffff_ffff);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0, 4'b1110);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    env.write_register(12'h007, 32'h0000_0001, 4'b0001);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h1);
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h2, 4'b0000);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h1);
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h2);
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h2);
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);

    // every other register ignores the strobes
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h8000_0100, 4'b0000);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h8000_0100);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h3);
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0, 4'b0100);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);

    // read-only registers ignore writes
    env.write_register(rsq_tb_env::ID_ADDRESS, 32'h0);
    env.write_register(rsq_tb_env::STATUS_ADDRESS, 32'hffff_ffff);
    for (int k = 0; k < rsq_ref_model::COUNTERS; k++) begin
      env.write_register(rsq_tb_env::COUNTER_ADDRESS + 12'(8 * k + 4), 32'hffff_ffff);
    end
    env.check_register(rsq_tb_env::ID_ADDRESS, rsq_tb_env::ID_VALUE);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);

    // outside the map
    foreach (outside[i]) begin
      env.check_register(outside[i], 32'h0, '1, rsq_tb_env::SLVERR);
      env.write_register(outside[i], env.rnd.next(), 4'hf, rsq_tb_env::SLVERR);
    end
    env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);

    // every write order, gap and response delay
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 4; gap++) begin
        logic [31:0] value;
        value    = 32'(env.rnd.range(0, 3));
        write_id = axi.write(rsq_tb_env::CTRL_ADDRESS, value, 4'hf, order, gap, gap);
        env.axi_wait(write_id, "ordered CTRL write");
        if (axi.requests[write_id].response !== rsq_tb_env::OKAY) begin
          model.fail($sformatf("CTRL write in order %0d gap %0d answered %0d", order, gap,
                               axi.requests[write_id].response));
        end
        read_id = axi.read(rsq_tb_env::CTRL_ADDRESS, 3 - gap);
        env.axi_wait(read_id, "CTRL read");
        if (axi.requests[read_id].read_data !== value) begin
          model.fail($sformatf("CTRL reads %08h after writing %08h in order %0d gap %0d",
                               axi.requests[read_id].read_data, value, order, gap));
        end
      end
    end
    env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);

    // a read beside a write
    for (int i = 0; i < 8; i++) begin
      write_id = axi.write(rsq_tb_env::CTRL_ADDRESS, 32'h3);
      read_id  = axi.read(i % 2 == 0 ? rsq_tb_env::ID_ADDRESS : rsq_tb_env::STATUS_ADDRESS);
      env.axi_wait(write_id, "write beside a read");
      env.axi_wait(read_id, "read beside a write");
      if (axi.requests[read_id].read_data !== (i % 2 == 0 ? rsq_tb_env::ID_VALUE : 32'h1)) begin
        model.fail($sformatf("read of %03h beside a write gave %08h", axi.requests[read_id].address,
                             axi.requests[read_id].read_data));
      end
    end

    // counters after traffic, then cleared one by one
    env.latency_check(hit_latency, miss_latency);
    background_traffic(1'b1);
    env.cycles(1500);
    background_traffic(1'b0);
    env.wait_quiet(3000, "traffic before the counter reads");
    env.check_counters("after traffic");
    for (int k = 0; k < rsq_ref_model::COUNTERS; k++) begin
      env.clear_counter(k, 4'(k));
    end
    env.check_counters("after clearing every counter");

    clear_against_increment();
    env.finish();
  endtask

  // A clear during an increment in every cycle: the counter restarts from
  // that cycle's increment, so it counts exactly the stores from some cycle
  // between the write's acceptance and its response
  task automatic clear_against_increment();
    int write_id;
    int first;
    int last;
    int log_start;
    longint value;
    bit found;

    for (int round = 0; round < 6; round++) begin
      env.wait_quiet(2000, "clear set-up");
      link.line_policy      = rsq_tb_link::LINES_FRESH;
      link.rate             = 100;
      link.reorder_window   = 0;
      link.burst_percent    = 0;
      link.generate_traffic = 1'b1;
      env.link_log.delete();
      env.log_link = 1'b1;
      env.cycles(40 + round);
      write_id = axi.write(rsq_tb_env::COUNTER_ADDRESS + 12'(8 * rsq_ref_model::STORES_IN), env.rnd.next());
      env.axi_wait(write_id, "counter clear");
      env.cycles(30);
      link.generate_traffic = 1'b0;
      env.wait_quiet(2000, "clear against increment");
      env.log_link = 1'b0;
      env.read_counter(rsq_ref_model::STORES_IN, value);

      first = axi.requests[write_id].address_cycle > axi.requests[write_id].data_cycle
              ? axi.requests[write_id].address_cycle : axi.requests[write_id].data_cycle;
      last  = axi.requests[write_id].response_cycle;
      found = 1'b0;
      for (int clear_cycle = first; clear_cycle <= last + 4; clear_cycle++) begin
        int count;
        count = 0;
        foreach (env.link_log[i]) begin
          if (env.link_log[i] >= clear_cycle) begin
            count++;
          end
        end
        if (count == value) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        model.fail($sformatf("STORES_IN reads %0d after a clear accepted in cycle %0d and answered in cycle %0d, which no clear cycle between them gives",
                             value, first, last));
      end
      model.events[rsq_ref_model::STORES_IN] = value;
    end
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  // Start an AXI4-Lite transfer that crosses between clk and clk_axi; a
  // counter clear only where a core reset follows
  function int crossing_transfer(int round, bit clears = 1'b1);
    case (clears ? round % 3 : 1 + round % 2)
      0:       return axi.write(rsq_tb_env::COUNTER_ADDRESS + 12'(8 * (round % 12)), env.rnd.next());
      1:       return axi.read(rsq_tb_env::COUNTER_ADDRESS + 12'(8 * (round % 12)));
      default: return axi.write(rsq_tb_env::CTRL_ADDRESS, 32'h2);
    endcase
  endfunction

  // A store and a tag update waiting at the ports as the reset ends, in
  // different sets
  function void first_cycle_accesses(output rsq_tb_store store);
    int set;
    set   = env.rnd.range(0, 255);
    store = link.make_random(env.rnd.range(0, 63), model.new_line(set));
    link.send(store);
    void'(l2.alloc(model.new_line((set + 1) % 256)));
  endfunction

  task automatic expect_read(int id, logic [31:0] expected, logic [31:0] care, string what);
    env.axi_wait(id, what);
    if (axi.requests[id].aborted || axi.requests[id].response !== rsq_tb_env::OKAY
        || ((axi.requests[id].read_data ^ expected) & care) !== '0) begin
      model.fail($sformatf("%s: read of %03h gave %08h response %0d, expected %08h", what,
                           axi.requests[id].address, axi.requests[id].read_data, axi.requests[id].response,
                           expected));
    end
  endtask

  // Rounds 6 and 7 hold the reset longer to read the registers inside it, and
  // round 7 arms ECC_INJECT there for the first update after the clearing pass
  task automatic reset_core();
    int hit_latency;
    int miss_latency;
    int transfer;
    int during;
    int length;
    rsq_tb_store first;

    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    for (int round = 0; round < 8; round++) begin
      length = round >= 6 ? 48 : rsq_tb_env::RESET_CYCLES;
      background_traffic(1'b1);
      env.cycles(150);
      env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h2);
      transfer = crossing_transfer(round);
      env.cycles(round);

      // the AXI4-Lite side keeps working through the core reset
      env.core_reset_request = 1'b0;
      env.cycles(2);
      during = axi.read(rsq_tb_env::ID_ADDRESS);
      expect_read(during, rsq_tb_env::ID_VALUE, '1, "ID during a core reset");
      env.axi_wait(transfer, "transfer across a core reset");
      if (axi.requests[transfer].aborted || axi.requests[transfer].response !== rsq_tb_env::OKAY) begin
        model.fail("an AXI4-Lite transfer failed across a core reset alone");
      end
      if (round >= 6) begin
        env.cycles(rsq_tb_env::RESET_SETTLE);
        expect_read(axi.read(rsq_tb_env::COUNTER_ADDRESS), 32'h0, '1, "STORES_IN during a core reset");
        expect_read(axi.read(rsq_tb_env::STATUS_ADDRESS), 32'h0, 32'h1, "STATUS during a core reset");
        if (round == 7) begin
          env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0400_0000);
        end
      end
      while (env.core_low_cycles < length - 1) begin
        env.cycles(1);
      end
      background_traffic(1'b0);
      first_cycle_accesses(first);
      env.cycles(1);
      env.core_reset_request = 1'b1;
      env.resets_applied++;

      env.check_register(rsq_tb_env::STATUS_ADDRESS, round == 7 ? 32'h2 : 32'h0);
      env.wait_init();
      env.check_no_waits($sformatf("after core reset %0d", round));
      env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h2);
      env.wait_quiet(2000, "the first accesses after a core reset");
      if (!first.consumed) begin
        model.fail("the store sent as the core reset ended never left");
      end
      if (round == 7) begin
        model.events[rsq_ref_model::ECC_CORRECTED] += 1;
      end
      env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
      env.check_counters($sformatf("after core reset %0d", round));
      env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
    end
    held_store_updates();
    env.finish();
  endtask

  // The master offers the access from its first clk_axi edge after the reset,
  // so the address transfer follows the ready by at most one clk_axi cycle
  function void check_first_access(int id, int release_cycle, string what);
    int delay;
    delay = axi.requests[id].address_cycle - release_cycle;
    if (axi.requests[id].aborted || delay > rsq_tb_env::AXI_READY_LIMIT + 2) begin
      model.fail($sformatf("first AXI4-Lite access after %s taken %0d cycles after the reset ended, limit %0d",
                           what, delay, rsq_tb_env::AXI_READY_LIMIT));
    end
  endfunction

  // ==========================================================================
  // AXI reset alone
  // ==========================================================================
  task automatic reset_axi();
    int hit_latency;
    int miss_latency;
    int transfer;
    int first;
    int release_cycle;
    logic [31:0] line;
    int way;

    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    background_traffic(1'b1);
    for (int round = 0; round < 12; round++) begin
      env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0);
      transfer = crossing_transfer(round, 1'b0);
      env.cycles(round);
      env.axi_reset_request = 1'b0;
      env.cycles(rsq_tb_env::RESET_CYCLES + (round % 2));
      first = axi.read(rsq_tb_env::CTRL_ADDRESS);
      env.axi_reset_request = 1'b1;
      env.resets_applied++;
      release_cycle = env.cycle;
      env.axi_wait(first, "the first read after an AXI reset");
      if (axi.requests[first].read_data !== 32'h3) begin
        model.fail($sformatf("CTRL reads %08h after an AXI reset", axi.requests[first].read_data));
      end
      check_first_access(first, release_cycle, "an AXI reset");
      env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    end
    background_traffic(1'b0);
    env.wait_quiet(3000, "traffic across AXI resets");
    env.check_counters("after AXI resets");

    // an armed injection is dropped by the AXI reset
    env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0000_0100);
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h3);
    env.reset_axi();
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
    env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
    line = model.new_line(env.rnd.range(0, 255));
    env.make_resident(line, way);
    env.isolated_store(env.rnd.range(0, 63), line, 1'b1, hit_latency);
    env.finish();
  endtask

  // ==========================================================================
  // Both resets together
  // ==========================================================================
  task automatic reset_joint();
    int release_cycle;
    int hit_latency;
    int miss_latency;
    int transfer;
    int first;
    rsq_tb_store store;

    env.start_up();
    env.latency_check(hit_latency, miss_latency);
    for (int round = 0; round < 10; round++) begin
      background_traffic(1'b1);
      env.cycles(80);
      if (round % 3 == 2) begin
        env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0000_0001);
      end
      transfer = crossing_transfer(round);
      env.cycles(round);
      env.core_reset_request = 1'b0;
      env.axi_reset_request  = 1'b0;
      env.cycles(rsq_tb_env::RESET_CYCLES - 1);
      background_traffic(1'b0);
      first_cycle_accesses(store);
      first = axi.read(round % 2 == 0 ? rsq_tb_env::CTRL_ADDRESS : rsq_tb_env::ECC_INJECT_ADDRESS);
      env.cycles(1);
      env.core_reset_request = 1'b1;
      env.axi_reset_request  = 1'b1;
      env.resets_applied++;
      release_cycle = env.cycle;
      env.axi_wait(first, "the first read after both resets");
      check_first_access(first, release_cycle, "both resets");
      env.info($sformatf("joint reset %0d: transfer to %03h started in cycle %0d, %s, first read answered in cycle %0d",
                         round, axi.requests[transfer].address, axi.requests[transfer].start_cycle,
                         axi.requests[transfer].aborted ? "dropped" : "completed", axi.requests[first].response_cycle));
      if (axi.requests[first].read_data !== (round % 2 == 0 ? 32'h3 : 32'h0)) begin
        model.fail($sformatf("read of %03h gave %08h after both resets", axi.requests[first].address,
                             axi.requests[first].read_data));
      end
      env.wait_init();
      env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
      env.check_no_waits($sformatf("after joint reset %0d", round));
      env.wait_quiet(2000, "the first accesses after both resets");
      if (!store.consumed) begin
        model.fail("the store sent as both resets ended never left");
      end
      env.check_counters($sformatf("after joint reset %0d", round));
    end
    test_mode_clocks();
    env.finish();
  endtask

  // ==========================================================================
  // Resets alone, never both at once
  // ==========================================================================

  // rsq_tb holds rst_axi_n high from time 0, so the core reset of round 0 is
  // alone from the start. Each reset lasts the minimum 16 cycles, the second
  // starting 5 to 12 cycles after the first ends, and the order alternates.
  // The divider never stops, so clk_axi_phase keeps whatever phase the start
  // state gave it. CTRL and ECC_INJECT are changed before the resets and must
  // be back at their reset values after them.
  task automatic reset_alone();
    int hit_latency;
    int miss_latency;
    int gap;
    int first;
    int release_cycle;
    bit axi_first;

    for (int round = 0; round < 8; round++) begin
      axi_first = round % 2 == 1;
      gap       = 5 + round;
      if (round > 0) begin
        env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h2);
        env.write_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0000_0100);
        env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h3);
      end

      if (axi_first) begin
        axi_alone(first, release_cycle);
        env.cycles(gap);
        env.reset_core();
      end else begin
        env.reset_core();
        env.cycles(gap);
        axi_alone(first, release_cycle);
      end
      env.axi_wait(first, "the first read after an AXI reset alone");
      check_first_access(first, release_cycle, "an AXI reset alone");
      if (axi.requests[first].read_data !== 32'h3) begin
        model.fail($sformatf("CTRL reads %08h after an AXI reset alone", axi.requests[first].read_data));
      end

      // registers after both resets
      env.wait_init();
      env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
      env.check_no_waits($sformatf("after the resets alone of round %0d", round));
      env.check_register(rsq_tb_env::ID_ADDRESS, rsq_tb_env::ID_VALUE);
      env.check_register(rsq_tb_env::ECC_INJECT_ADDRESS, 32'h0);
      env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
      env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h0, 4'b1110);
      env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
      env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'(round % 4));
      env.check_register(rsq_tb_env::CTRL_ADDRESS, 32'(round % 4));
      env.write_register(rsq_tb_env::CTRL_ADDRESS, 32'h3);
      env.check_counters($sformatf("after the resets alone of round %0d", round));

      // traffic, then the counters
      if (round == 0) begin
        env.latency_check(hit_latency, miss_latency);
      end
      background_traffic(1'b1);
      env.cycles(200);
      background_traffic(1'b0);
      env.wait_quiet(3000, $sformatf("traffic after the resets alone of round %0d", round));
      env.check_counters($sformatf("after traffic in round %0d", round));
    end
    if (env.divider_cycles != env.cycle) begin
      model.fail($sformatf("both resets were low together in cycle %0d", env.cycle - env.divider_cycles));
    end
    env.finish();
  endtask

  // The AXI reset alone, with a read of CTRL offered as it ends
  task automatic axi_alone(output int first, output int release_cycle);
    env.axi_reset_request = 1'b0;
    env.cycles(rsq_tb_env::RESET_CYCLES - 1);
    first = axi.read(rsq_tb_env::CTRL_ADDRESS);
    env.cycles(1);
    env.axi_reset_request = 1'b1;
    env.resets_applied++;
    release_cycle = env.cycle;
  endtask

  // ==========================================================================
  // Updates into a store held in P3
  // ==========================================================================
  task automatic way_states();
    env.start_up();
    held_store_updates();
    env.finish();
  endtask

  // A hit waits in P3 behind a WRITE held by l2_wu_ready, with a miss held by
  // mem_ready. An EVICT of its way with another tag makes it a miss, and a
  // FILL with its own tag then leaves the way invalid and not pending with
  // the store's tag, so it must stay a miss and leave on the memory port.
  // Both updates are protocol errors. Only the valid bit that P3 took from
  // the EVICT tells the two outcomes apart. Three stores pass P3 in each
  // round, so over two rounds the held store takes each way-state slot.
  task automatic held_store_updates();
    for (int round = 0; round < 2; round++) begin
      int sets [3];
      logic [31:0] resident;
      logic [31:0] target;
      int resident_way;
      int way;
      rsq_tb_store stores [3];

      env.wait_quiet(2000, "held store set-up");
      sets[0] = env.rnd.range(0, 255);
      sets[1] = (sets[0] + 1 + env.rnd.range(0, 84)) % 256;
      sets[2] = (sets[1] + 1 + env.rnd.range(0, 84)) % 256;
      resident = model.new_line(sets[0]);
      target   = model.new_line(sets[2]);
      env.make_resident(resident, resident_way);
      env.make_resident(target, way);

      env.write_ready.set_mode(rsq_tb_ready::READY_NEVER);
      env.memory_ready.set_mode(rsq_tb_ready::READY_NEVER);
      stores[0] = link.make_random(env.rnd.range(0, 63), resident);
      stores[1] = link.make_random(env.rnd.range(0, 63), model.new_line(sets[1]));
      stores[2] = link.make_random(env.rnd.range(0, 63), target);
      foreach (stores[i]) begin
        env.wait_credit(stores[i].source);
        link.send(stores[i]);
        env.cycles(16);
      end
      if (env.pins.l2_wu_valid !== 1'b1 || env.pins.mem_valid !== 1'b1) begin
        model.fail("the held WRITE and miss are not both at their ports");
      end

      l2.send(rsq_ref_model::TU_EVICT, sets[2], way, target[31:8] ^ 24'h00_0001);
      env.cycles(8);
      l2.send(rsq_ref_model::TU_FILL, sets[2], way, target[31:8]);
      env.cycles(8);
      if (stores[2].consumed) begin
        model.fail($sformatf("%s left P3 before the EVICT and FILL of its way", stores[2].describe()));
      end
      env.write_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.cycles(24);
      env.memory_ready.set_mode(rsq_tb_ready::READY_ALWAYS);
      env.wait_quiet(2000, "a store held across an EVICT and a FILL");
      if (!stores[2].consumed || !stores[2].to_memory) begin
        model.fail($sformatf("%s held in P3 across an EVICT and a FILL of its way did not leave as a miss",
                             stores[2].describe()));
      end
    end
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  task automatic test_mode();
    env.start_up();
    test_mode_clocks();
    env.finish();
  endtask

  // scan_mode at 1 with scan_en at 0 while clk keeps running. Both clock
  // roots take scan_clk and every register keeps its functional input, in the
  // RTL and in the netlists alike. clk_axi_phase must change at each rising
  // edge of scan_clk and at no other time, and a held read stream must see
  // each axi_rvalid for one scan_clk period, because the slave's clock is
  // scan_clk too. No shift is made: with scan_en at 1 the netlists' outputs
  // show chain data that the RTL does not have. Both resets follow, with the
  // first read offered as they end.
  task automatic test_mode_clocks();
    real  period_ns;
    int   scan_cycles;
    int   window;
    logic phase;
    int   since_change;
    int   changes;
    int   high_run;
    int   reads;
    bit   failed;
    int   first;
    int   release_cycle;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941176;
    end
    scan_cycles = int'($ceil(SCAN_PERIOD_NS / period_ns));
    window      = 30 * scan_cycles;

    // The block leaves functional use, so the environment's checks stand
    // aside until both resets have been applied again
    env.wait_quiet(2000, "test mode set-up");
    env.core_reset_seen = 1'b0;
    env.axi_reset_seen  = 1'b0;
    scan_mode_pin = 1'b1;
    env.cycles(3 * scan_cycles);

    // clk_core
    phase        = env.pins.clk_axi_phase;
    since_change = 0;
    changes      = 0;
    failed       = 1'b0;
    for (int i = 0; i < window && !failed; i++) begin
      env.cycles(1);
      since_change++;
      if (env.pins.clk_axi_phase !== phase) begin
        if (changes > 0 && since_change < scan_cycles - 2) begin
          model.fail($sformatf("clk_axi_phase changed %0d cycles after its last change with scan_mode at 1, where scan_clk gives %0d",
                               since_change, scan_cycles));
          failed = 1'b1;
        end
        phase        = env.pins.clk_axi_phase;
        since_change = 0;
        changes++;
      end else if (since_change > scan_cycles + 1) begin
        model.fail($sformatf("clk_axi_phase unchanged for %0d cycles with scan_mode at 1", since_change));
        failed = 1'b1;
      end
    end

    // clk_axi
    read_stream = 1'b1;
    high_run    = 0;
    reads       = 0;
    failed      = 1'b0;
    for (int i = 0; i < window && !failed; i++) begin
      env.cycles(1);
      if (env.pins.axi_rvalid === 1'b1) begin
        high_run++;
        if (env.pins.axi_rdata !== rsq_tb_env::ID_VALUE || env.pins.axi_rresp !== rsq_tb_env::OKAY) begin
          model.fail($sformatf("read of ID with scan_mode at 1 gave %08h response %0d", env.pins.axi_rdata,
                               env.pins.axi_rresp));
          failed = 1'b1;
        end
      end else begin
        if (high_run > scan_cycles + 1) begin
          model.fail($sformatf("axi_rvalid stayed 1 for %0d cycles with axi_rready at 1 and scan_mode at 1, longer than one scan_clk period",
                               high_run));
          failed = 1'b1;
        end
        if (high_run > 0) begin
          reads++;
        end
        high_run = 0;
      end
    end
    read_stream = 1'b0;
    if (!failed && reads < 5) begin
      model.fail($sformatf("only %0d reads answered in %0d scan_clk periods with scan_mode at 1", reads, window / scan_cycles));
    end

    // both resets before functional use
    scan_mode_pin = 1'b0;
    env.core_reset_request = 1'b0;
    env.axi_reset_request  = 1'b0;
    env.cycles(rsq_tb_env::RESET_CYCLES - 1);
    first = axi.read(rsq_tb_env::CTRL_ADDRESS);
    env.cycles(1);
    env.core_reset_request = 1'b1;
    env.axi_reset_request  = 1'b1;
    env.resets_applied++;
    release_cycle = env.cycle;
    env.axi_wait(first, "the first read after test mode");
    check_first_access(first, release_cycle, "test mode and both resets");
    if (axi.requests[first].read_data !== 32'h3) begin
      model.fail($sformatf("CTRL reads %08h after test mode and both resets", axi.requests[first].read_data));
    end
    env.wait_init();
    env.check_register(rsq_tb_env::STATUS_ADDRESS, 32'h1);
    env.check_no_waits("after test mode");
  endtask

endclass
