// ============================================================================
// rsq_tb_control_tests.sv : AXI4-Lite registers and resets
// ============================================================================
class rsq_tb_control_tests;

  rsq_tb_env    env;
  rsq_ref_model model;
  rsq_tb_link   link;
  rsq_tb_l2     l2;
  rsq_tb_axi    axi;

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
    env.finish();
  endtask

endclass
