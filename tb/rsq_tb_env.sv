// ============================================================================
// rsq_tb_env.sv : testbench agents, port checks and common sequences
// ============================================================================
class rsq_tb_env;

  // ---- register map ------------------------------------------------------------
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] ECC_INJECT_ADDRESS = 12'h00c;
  localparam logic [11:0] COUNTER_ADDRESS    = 12'h100;
  localparam logic [31:0] ID_VALUE           = 32'h5253_5100;
  localparam logic [1:0]  OKAY               = 2'd0;
  localparam logic [1:0]  SLVERR             = 2'd2;

  // ---- limits of the specification ------------------------------------------------
  localparam int RESET_CYCLES      = 16;    // minimum length of either reset
  localparam int RESET_SETTLE      = 8;     // cycles a reset needs to reach the ports
  localparam int LINK_READY_LIMIT  = 8;     // lnk_ready after rst_core_n rises
  localparam int CLEARING_CYCLES   = 256;   // tag clearing pass, no update before
  localparam int INIT_LIMIT        = 280;   // l2_tu_ready after rst_core_n rises
  localparam int AXI_READY_LIMIT   = 16;    // AXI4-Lite ready after its reset ends
  localparam int LATENCY_LIMIT     = 12;    // isolated store, link handshake to port

  rsq_tb_pins    pins;
  rsq_tb_random  rnd;
  rsq_ref_model  model;
  rsq_tb_link    link;
  rsq_tb_l2      l2;
  rsq_tb_ready   write_ready;
  rsq_tb_ready   memory_ready;
  rsq_tb_axi     axi;

  event          tick;
  int            cycle;
  int            watchdog;
  bit            verbose;
  string         test_name;
  int            seed;

  // ---- reset state ----------------------------------------------------------------
  logic          core_reset_request;
  logic          axi_reset_request;
  int            core_low_cycles;
  int            core_high_cycles;
  int            axi_low_cycles;
  bit            core_reset_seen;
  bit            axi_reset_seen;
  bit            link_ready_seen;
  bit            init_seen;
  int            init_cycles;
  bit            joint_recovery;
  int            recovery_rises;
  logic          phase_before;
  int            resets_applied;
  logic          clk_axi;
  logic          clk_axi_before;
  bit            clk_axi_read;
  bit            phase_wrong;

  // ---- previous cycle -------------------------------------------------------------
  bit            previous_update_handshake;
  bit            write_waiting;
  logic [1:0]   write_op;
  logic [7:0]   write_set;
  logic [3:0]   write_way;
  logic [63:0]  write_mask;
  logic [511:0] write_data;
  bit            memory_waiting;
  int            memory_offer_cycle;
  logic [31:0]  memory_line;
  logic [63:0]  memory_mask;
  logic [511:0] memory_data;

  // ---- statistics ---------------------------------------------------------------------
  int            link_handshakes;
  int            probe_outputs;
  int            update_handshakes;
  int            last_output_cycle;
  bit            log_link;
  int            link_log [$];
  int            divider_cycles;

  function new(int seed, string test_name);
    this.seed      = seed;
    this.test_name = test_name;
    pins         = new();
    rnd          = new(longint'(seed) * 1000003 + 17);
    model        = new();
    link         = new(rnd, model);
    l2           = new(rnd, model);
    write_ready  = new(rnd);
    memory_ready = new(rnd);
    axi          = new(rnd, model);
    cycle        = 0;
    watchdog     = 200000;
    verbose      = 1'b0;
    core_reset_request = 1'b0;
    axi_reset_request  = 1'b0;
    core_low_cycles    = 0;
    core_high_cycles   = 0;
    axi_low_cycles     = 0;
    core_reset_seen    = 1'b0;
    axi_reset_seen     = 1'b0;
    link_ready_seen    = 1'b0;
    init_seen          = 1'b0;
    init_cycles        = 0;
    joint_recovery     = 1'b0;
    recovery_rises     = 0;
    phase_before       = 1'b0;
    resets_applied     = 0;
    clk_axi            = 1'bx;
    clk_axi_before     = 1'bx;
    clk_axi_read       = 1'b0;
    phase_wrong        = 1'b0;
    previous_update_handshake = 1'b0;
    write_waiting      = 1'b0;
    memory_waiting     = 1'b0;
    memory_offer_cycle = 0;
    link_handshakes    = 0;
    probe_outputs      = 0;
    update_handshakes  = 0;
    last_output_cycle  = 0;
    log_link           = 1'b0;
    divider_cycles     = 0;
  endfunction

  function void info(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function bit core_up();
    return core_reset_seen && pins.rst_core_n === 1'b1;
  endfunction

  function bit axi_up();
    return axi_reset_seen && pins.rst_axi_n === 1'b1;
  endfunction

  // ==========================================================================
  // Drive phase, at the falling edge of clk
  // ==========================================================================
  function void drive();
    if (pins.rst_core_n === 1'b1 && core_reset_request === 1'b0) begin
      model.reset();
      link.reset();
      l2.reset();
      link_ready_seen = 1'b0;
      init_seen       = 1'b0;
      write_waiting   = 1'b0;
      memory_waiting  = 1'b0;
      previous_update_handshake = 1'b0;
    end
    if (pins.rst_core_n === 1'b0 && core_reset_request === 1'b1
        && pins.rst_axi_n === 1'b0 && axi_reset_request === 1'b1) begin
      joint_recovery = 1'b1;
      recovery_rises = 0;
    end
    pins.rst_core_n = core_reset_request;
    pins.rst_axi_n  = axi_reset_request;

    link.drive(pins, cycle, core_up());
    l2.drive(pins, cycle, core_up());
    pins.l2_wu_ready = write_ready.next(cycle);
    pins.mem_ready   = memory_ready.next(cycle);
    axi.drive(pins, cycle, axi_up());
  endfunction

  // ==========================================================================
  // Sample phase, a quarter period before the rising edge of clk
  // ==========================================================================
  function void sample();
    cycle++;
    model.cycle = cycle;
    track_resets();
    if (core_up()) begin
      check_core_outputs();
      handshakes();
    end else begin
      check_core_reset_outputs();
    end
    check_axi_outputs();
    axi.sample(pins, cycle, axi_up());
    if (model.errors >= model.max_errors) begin
      finish_run("too many errors");
    end
    if (cycle >= watchdog) begin
      model.fail($sformatf("watchdog: the %s run did not end within %0d cycles", test_name, watchdog));
      finish_run("watchdog");
    end
  endfunction

  function void track_resets();
    if (pins.rst_core_n === 1'b0) begin
      core_low_cycles++;
      core_high_cycles = 0;
      if (core_low_cycles >= RESET_CYCLES) begin
        core_reset_seen = 1'b1;
      end
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end
    if (pins.rst_axi_n === 1'b0) begin
      axi_low_cycles++;
      if (axi_low_cycles >= RESET_CYCLES) begin
        axi_reset_seen = 1'b1;
      end
    end else begin
      axi_low_cycles = 0;
    end
    // the divider stops only while both resets are asserted
    if (pins.rst_core_n === 1'b1 || pins.rst_axi_n === 1'b1) begin
      divider_cycles++;
    end else begin
      divider_cycles = 0;
    end
    if ((core_reset_seen || axi_reset_seen) && divider_cycles > RESET_SETTLE + 4
        && pins.clk_axi_phase !== !phase_before) begin
      model.fail("clk_axi_phase did not toggle while a domain is out of reset");
    end
    if (pins.clk_axi_phase === 1'b1 && phase_before === 1'b0 && joint_recovery && pins.rst_axi_n === 1'b1) begin
      recovery_rises++;
    end
    phase_before = pins.clk_axi_phase;
    check_phase();
  endfunction

  // clk_axi_phase against clk_axi itself, where the bench can read it. A
  // wrong stretch is reported once, at its start.
  function void check_phase();
    logic rise;
    rise = clk_axi === 1'b1 && clk_axi_before === 1'b0;
    if (clk_axi_read && (core_reset_seen || axi_reset_seen) && !$isunknown({clk_axi, clk_axi_before})) begin
      if (pins.clk_axi_phase !== rise) begin
        if (!phase_wrong) begin
          model.fail($sformatf("clk_axi_phase is %b in a clk cycle that starts with %s",
                               pins.clk_axi_phase, rise ? "a rising edge of clk_axi" : "no rising edge of clk_axi"));
        end
        phase_wrong = 1'b1;
      end else begin
        phase_wrong = 1'b0;
      end
    end
    clk_axi_before = clk_axi;
  endfunction

  // ---- core ports ---------------------------------------------------------------
  function void check_core_reset_outputs();
    logic [7:0] outputs;
    outputs = {pins.lnk_ready, pins.l2_tu_ready, pins.lnk_credit_valid, pins.l2_wu_valid, pins.mem_valid};
    if (pins.rst_core_n === 1'b0 && core_low_cycles >= RESET_SETTLE && outputs !== '0) begin
      model.fail($sformatf("outputs %b (lnk_ready l2_tu_ready lnk_credit_valid l2_wu_valid mem_valid) during the core reset",
                           outputs));
    end
  endfunction

  function void check_core_outputs();
    if ($isunknown({pins.lnk_ready, pins.lnk_credit_valid, pins.l2_wu_valid, pins.l2_tu_ready, pins.mem_valid,
                    pins.clk_axi_phase})) begin
      model.fail("unknown value on a control output after reset");
    end
    if (pins.l2_wu_valid === 1'b1 && $isunknown({pins.l2_wu_op, pins.l2_wu_set, pins.l2_wu_way, pins.l2_wu_mask})) begin
      model.fail("unknown value on the write-update payload");
    end
    if (pins.mem_valid === 1'b1 && $isunknown({pins.mem_line, pins.mem_mask})) begin
      model.fail("unknown value on the memory write payload");
    end

    if (pins.lnk_ready === 1'b1) begin
      link_ready_seen = 1'b1;
    end else if (link_ready_seen) begin
      model.fail("lnk_ready fell while the core is out of reset");
    end
    if (!link_ready_seen && core_high_cycles == LINK_READY_LIMIT + 1) begin
      model.fail($sformatf("lnk_ready still low %0d cycles after rst_core_n rose", core_high_cycles));
    end

    if (pins.l2_tu_ready === 1'b1 && !init_seen) begin
      init_seen   = 1'b1;
      init_cycles = core_high_cycles;
      if (core_high_cycles < CLEARING_CYCLES) begin
        model.fail($sformatf("l2_tu_ready rose %0d cycles after reset, before the tag clearing pass can be done",
                             core_high_cycles));
      end
    end else if (init_seen && pins.l2_tu_ready !== !previous_update_handshake) begin
      model.fail($sformatf("l2_tu_ready is %b in the cycle after %s update",
                           pins.l2_tu_ready, previous_update_handshake ? "an accepted" : "no accepted"));
    end
    if (!init_seen && core_high_cycles == INIT_LIMIT + 1) begin
      model.fail($sformatf("l2_tu_ready still low %0d cycles after rst_core_n rose", INIT_LIMIT));
    end

    if (write_waiting && (pins.l2_wu_valid !== 1'b1 || pins.l2_wu_op !== write_op || pins.l2_wu_set !== write_set
                          || pins.l2_wu_way !== write_way || pins.l2_wu_mask !== write_mask
                          || pins.l2_wu_data !== write_data)) begin
      model.fail("l2_wu_valid or its payload changed before l2_wu_ready");
    end
    if (memory_waiting && (pins.mem_valid !== 1'b1 || pins.mem_line !== memory_line || pins.mem_mask !== memory_mask
                           || pins.mem_data !== memory_data)) begin
      model.fail("mem_valid or its payload changed before mem_ready");
    end

    // lookups against the ordering point of each update
    if (pins.mem_valid === 1'b1 && !memory_waiting) begin
      memory_offer_cycle = cycle;
      model.memory_offered(pins.mem_line);
    end
    if (pins.l2_wu_valid === 1'b1 && !write_waiting) begin
      if (pins.l2_wu_op === rsq_ref_model::WU_ACK) begin
        model.ack_offered(pins.mem_valid === 1'b1, pins.mem_line, memory_offer_cycle);
      end else begin
        model.write_offered(pins.l2_wu_op, pins.l2_wu_set, pins.l2_wu_way);
      end
    end

    write_waiting  = pins.l2_wu_valid === 1'b1 && pins.l2_wu_ready !== 1'b1;
    write_op       = pins.l2_wu_op;
    write_set      = pins.l2_wu_set;
    write_way      = pins.l2_wu_way;
    write_mask     = pins.l2_wu_mask;
    write_data     = pins.l2_wu_data;
    memory_waiting = pins.mem_valid === 1'b1 && pins.mem_ready !== 1'b1;
    memory_line    = pins.mem_line;
    memory_mask    = pins.mem_mask;
    memory_data    = pins.mem_data;
  endfunction

  function void handshakes();
    bit update_handshake;
    if (pins.mem_valid === 1'b1 && pins.mem_ready === 1'b1) begin
      model.memory_write(pins.mem_line, pins.mem_mask, pins.mem_data);
      probe_outputs++;
      last_output_cycle = cycle;
    end
    if (pins.l2_wu_valid === 1'b1 && pins.l2_wu_ready === 1'b1) begin
      model.write_update(pins.l2_wu_op, pins.l2_wu_set, pins.l2_wu_way, pins.l2_wu_mask, pins.l2_wu_data);
      if (pins.l2_wu_op != rsq_ref_model::WU_ACK) begin
        probe_outputs++;
      end
      last_output_cycle = cycle;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (pins.lnk_credit_valid[lane] === 1'b1) begin
        int source;
        source = int'(pins.lnk_credit_source[6*lane +: 6]);
        model.credit(source, lane);
        link.credit(source);
      end
    end
    if (pins.lnk_valid && pins.lnk_ready === 1'b1) begin
      model.link_accept(link.accepted());
      link_handshakes++;
      if (log_link) begin
        link_log.push_back(cycle);
      end
    end
    update_handshake = pins.l2_tu_valid && pins.l2_tu_ready === 1'b1;
    if (update_handshake) begin
      rsq_ref_model::update_t update;
      update = l2.accepted(cycle);
      model.tag_update(update.op, update.set, update.way, update.tag);
      update_handshakes++;
    end
    previous_update_handshake = update_handshake;
  endfunction

  // ---- AXI ports while their domain is in reset -------------------------------------
  function void check_axi_outputs();
    logic [4:0] outputs;
    outputs = {pins.axi_awready, pins.axi_wready, pins.axi_bvalid, pins.axi_arready, pins.axi_rvalid};
    if (axi_up() && $isunknown(outputs)) begin
      model.fail("unknown value on an AXI4-Lite ready or valid output after reset");
    end
    if (pins.rst_axi_n === 1'b0 && axi_low_cycles >= RESET_SETTLE && outputs !== '0) begin
      model.fail($sformatf("AXI4-Lite outputs %b (awready wready bvalid arready rvalid) during the AXI reset", outputs));
    end
    if (pins.rst_axi_n === 1'b0 && pins.rst_core_n === 1'b0 && axi_low_cycles >= RESET_SETTLE
        && core_low_cycles >= RESET_SETTLE && pins.clk_axi_phase !== 1'b0) begin
      model.fail("clk_axi_phase toggles while both resets hold the divider");
    end
    if (joint_recovery && pins.rst_axi_n === 1'b1) begin
      if (recovery_rises <= 1 && outputs !== '0) begin
        model.fail($sformatf("AXI4-Lite outputs %b within two clk_axi cycles of the divider restart", outputs));
      end
      if (recovery_rises >= 2) begin
        joint_recovery = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_init();
    while (!init_seen) begin
      @(tick);
    end
  endtask

  function bit outputs_idle();
    return pins.l2_wu_valid !== 1'b1 && pins.mem_valid !== 1'b1 && pins.lnk_credit_valid === '0;
  endfunction

  // All stores out, all updates answered, all credits home
  task automatic wait_quiet(int limit = 3000, string what = "");
    int start;
    int still;
    start = cycle;
    still = 0;
    while (still < 8) begin
      @(tick);
      if (model.quiet() && link.idle() && l2.idle() && outputs_idle()) begin
        still++;
      end else begin
        still = 0;
      end
      if (cycle - start > limit) begin
        model.fail($sformatf("block not quiet %0d cycles after %s: %0d stores pending, %0d updates unanswered, ready %b/%b",
                             limit, what == "" ? "the traffic stopped" : what, model.pending_stores(),
                             model.unanswered.size(), pins.l2_wu_ready, pins.mem_ready));
        model.check_quiet_state();
        finish_run("deadlock");
      end
    end
  endtask

  task automatic wait_credit(int source, int count = 1);
    int start;
    start = cycle;
    while (link.credits[source] < count) begin
      @(tick);
      if (cycle - start > 2000) begin
        model.fail($sformatf("no credit for source %0d within 2000 cycles", source));
        finish_run("credit");
      end
    end
  endtask

  task automatic wait_consumed(rsq_tb_store store, int limit = 500);
    int start;
    start = cycle;
    while (!store.consumed) begin
      @(tick);
      if (cycle - start > limit) begin
        model.fail($sformatf("%s not at the L2 or memory port %0d cycles after it was sent", store.describe(), limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_core(int length = RESET_CYCLES);
    core_reset_request = 1'b0;
    cycles(length);
    core_reset_request = 1'b1;
    resets_applied++;
  endtask

  task automatic reset_axi(int length = RESET_CYCLES);
    axi_reset_request = 1'b0;
    cycles(length);
    axi_reset_request = 1'b1;
    resets_applied++;
  endtask

  task automatic reset_both(int length = RESET_CYCLES);
    core_reset_request = 1'b0;
    axi_reset_request  = 1'b0;
    cycles(length);
    core_reset_request = 1'b1;
    axi_reset_request  = 1'b1;
    resets_applied++;
  endtask

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================
  task automatic axi_wait(int id, string what);
    int start;
    start = cycle;
    while (!axi.done(id)) begin
      @(tick);
      if (cycle - start > 400) begin
        model.fail($sformatf("AXI4-Lite %s not answered within 400 cycles", what));
        finish_run("AXI4-Lite hang");
      end
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf);
    int id;
    id = axi.write(address, data, strobe);
    axi_wait(id, $sformatf("write to %03h", address));
    response = axi.requests[id].response;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = axi.read(address);
    axi_wait(id, $sformatf("read of %03h", address));
    data     = axi.requests[id].read_data;
    response = axi.requests[id].response;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(address, data, response, strobe);
    if (response !== expected) begin
      model.fail($sformatf("write to %03h answered %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] care = '1,
                                logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response) begin
      model.fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expected_response));
    end else if (((data ^ expected) & care) !== '0) begin
      model.fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic read_counter(int k, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    axi_read(COUNTER_ADDRESS + 12'(8 * k), low, response);
    if (response !== OKAY) begin
      model.fail($sformatf("read of counter %s answered %0d", rsq_ref_model::counter_name(k), response));
    end
    axi_read(COUNTER_ADDRESS + 12'(8 * k + 4), high, response);
    if (response !== OKAY) begin
      model.fail($sformatf("read of counter %s HI answered %0d", rsq_ref_model::counter_name(k), response));
    end
    if (high[31:16] !== '0) begin
      model.fail($sformatf("counter %s HI bits 31:16 are %04h", rsq_ref_model::counter_name(k), high[31:16]));
    end
    value = {high[15:0], low};
  endtask

  // Compare every counter with the model, at quiescence
  task automatic check_counters(string when);
    longint value;
    for (int k = 0; k < rsq_ref_model::COUNTERS; k++) begin
      if (k == rsq_ref_model::WAITS && !model.waits_known) begin
        continue;
      end
      read_counter(k, value);
      if (value != model.expected_counter(k)) begin
        model.fail($sformatf("counter %s is %0d %s, expected %0d", rsq_ref_model::counter_name(k), value, when,
                             model.expected_counter(k)));
      end else if (verbose) begin
        info($sformatf("counter %s = %0d", rsq_ref_model::counter_name(k), value));
      end
    end
  endtask

  // No way is pending before the first ALLOC or EVICT after a core reset, so
  // no store can have waited
  task automatic check_no_waits(string when);
    longint value;
    read_counter(rsq_ref_model::WAITS, value);
    if (value != 0) begin
      model.fail($sformatf("counter WAITS is %0d %s, before any way was pending", value, when));
    end
  endtask

  task automatic clear_counter(int k, logic [3:0] strobe = 4'hf);
    write_register(COUNTER_ADDRESS + 12'(8 * k), rnd.next(), strobe);
    model.clear_counter(k);
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  // Both resets at their minimum length from the power-up state, then the
  // clearing pass
  task automatic start_up();
    core_reset_request = 1'b0;
    axi_reset_request  = 1'b0;
    cycles(RESET_CYCLES);
    core_reset_request = 1'b1;
    axi_reset_request  = 1'b1;
    resets_applied++;
    wait_init();
    check_register(STATUS_ADDRESS, 32'h1);
    check_no_waits("after the first reset");
  endtask

  // ALLOC, then FILL after its ACK; returns the way
  task automatic make_resident(logic [31:0] line, output int way, input int preferred_way = -1);
    int start;
    way   = l2.alloc(line, 0, preferred_way);
    start = cycle;
    while (!(model.way_state[line[7:0]][way] == rsq_ref_model::WAY_VALID && l2.idle())) begin
      @(tick);
      if (cycle - start > 500) begin
        model.fail($sformatf("line %08h not resident 500 cycles after its ALLOC", line));
        finish_run("tag update hang");
      end
    end
  endtask

  task automatic make_absent(logic [31:0] line);
    int start;
    void'(l2.evict(line));
    start = cycle;
    while (!(model.way_of_line(line) < 0 && l2.idle())) begin
      @(tick);
      if (cycle - start > 500) begin
        model.fail($sformatf("line %08h still held 500 cycles after its EVICT", line));
        finish_run("tag update hang");
      end
    end
  endtask

  // One store into a quiet block; it must reach its port within the limit
  task automatic isolated_store(int source, logic [31:0] line, bit expect_hit, output int latency);
    rsq_tb_store store;
    wait_quiet(2000, "isolated store set-up");
    wait_credit(source);
    store = link.make_random(source, line);
    link.send(store);
    wait_consumed(store, 200);
    latency = store.latency();
    if (store.consumed) begin
      if (store.to_memory == expect_hit) begin
        model.fail($sformatf("%s went to the %s port, expected the %s port", store.describe(),
                             store.to_memory ? "memory" : "L2", expect_hit ? "L2" : "memory"));
      end
      if (latency > LATENCY_LIMIT) begin
        model.fail($sformatf("isolated %s took %0d cycles from the link to its port, limit %0d",
                             store.describe(), latency, LATENCY_LIMIT));
      end
    end
  endtask

  // A hit and a miss, each alone in the block
  task automatic latency_check(output int hit_latency, output int miss_latency);
    logic [31:0] line;
    int way;
    line = model.new_line(rnd.range(0, 255));
    make_resident(line, way);
    isolated_store(rnd.range(0, 63), line, 1'b1, hit_latency);
    isolated_store(rnd.range(0, 63), model.new_line(rnd.range(0, 255)), 1'b0, miss_latency);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish();
    wait_quiet(3000, "the end of the test");
    model.check_quiet_state();
    model.check_final_image();
    check_counters("at the end of the test");
    finish_run("");
  endtask

  function void finish_run(string reason);
    $display("cycle %0d: %0d link stores, %0d probe outputs, %0d tag updates, %0d resets",
             cycle, link_handshakes, probe_outputs, update_handshakes, resets_applied);
    if (model.errors == 0 && reason == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors%s", test_name, model.errors, reason == "" ? "" : {", ", reason});
    end
    $finish;
  endfunction

endclass
