// ============================================================================
// rsq_tb_axi.sv : AXI4-Lite master clocked by clk and clk_axi_phase
// ============================================================================
// The master runs on clk and acts only at clk edges that are rising edges of
// clk_axi, which it learns from clk_axi_phase: a clk cycle with the phase at 0
// after one at 1 ends on a clk_axi rising edge. Inputs change either in the
// first or in the second clk cycle of a clk_axi cycle, chosen at random.
class rsq_tb_axi;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;          // 0 AW and W together, 1 AW first, 2 W first
    int          gap;            // clk_axi cycles between the two valids, less one
    int          ready_delay;    // clk_axi cycles before BREADY or RREADY
    bit          done;
    bit          aborted;
    logic [1:0]  response;
    logic [31:0] read_data;
    int          start_cycle;
    int          address_cycle;
    int          data_cycle;
    int          response_cycle;
  } request_t;

  rsq_tb_random rnd;
  rsq_ref_model model;

  request_t     requests [int];
  int           next_id;
  int           write_queue [$];
  int           read_queue [$];
  bit           randomize_timing;

  // ---- write channel -----------------------------------------------------------
  int           write_id;
  bit           write_active;
  bit           aw_done;
  bit           w_done;
  int           write_rises;
  int           write_age;
  bit           b_waiting;
  logic [1:0]   b_response;

  // ---- read channel --------------------------------------------------------------
  int           read_id;
  bit           read_active;
  bit           ar_done;
  int           read_rises;
  bit           r_waiting;
  logic [1:0]   r_response;
  logic [31:0]  r_data;

  // ---- clk_axi tracking ------------------------------------------------------------
  logic         last_phase;
  bit           rise_next;
  bit           was_running;
  bit           update_early;
  bit           updated;
  int           rises;
  int           rise_cycle;

  function new(rsq_tb_random rnd, rsq_ref_model model);
    this.rnd         = rnd;
    this.model       = model;
    next_id          = 1;
    randomize_timing = 1'b1;
    last_phase       = 1'b0;
    rise_next        = 1'b0;
    update_early     = 1'b0;
    updated          = 1'b0;
    rises            = 0;
    rise_cycle       = -1;
    write_active     = 1'b0;
    read_active      = 1'b0;
    was_running      = 1'b0;
    abort();
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  function int write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                     int order = -1, int gap = -1, int ready_delay = -1);
    request_t request;
    request = '{default: 0};
    request.write       = 1'b1;
    request.address     = address;
    request.data        = data;
    request.strobe      = strobe;
    request.order       = order >= 0 ? order : (randomize_timing ? rnd.range(0, 2) : 0);
    request.gap         = gap >= 0 ? gap : (randomize_timing ? rnd.range(0, 2) : 0);
    request.ready_delay = ready_delay >= 0 ? ready_delay : (randomize_timing ? rnd.range(0, 2) : 0);
    request.start_cycle = -1;
    requests[next_id]   = request;
    write_queue.push_back(next_id);
    return next_id++;
  endfunction

  function int read(logic [11:0] address, int ready_delay = -1);
    request_t request;
    request = '{default: 0};
    request.write       = 1'b0;
    request.address     = address;
    request.ready_delay = ready_delay >= 0 ? ready_delay : (randomize_timing ? rnd.range(0, 2) : 0);
    request.start_cycle = -1;
    requests[next_id]   = request;
    read_queue.push_back(next_id);
    return next_id++;
  endfunction

  function bit done(int id);
    return requests[id].done;
  endfunction

  function bit idle();
    return !write_active && !read_active && write_queue.size() == 0 && read_queue.size() == 0;
  endfunction

  // An AXI reset ends the transfers in progress and those still queued;
  // requests made during the reset start after it
  function void abort();
    foreach (write_queue[i]) begin
      requests[write_queue[i]].done    = 1'b1;
      requests[write_queue[i]].aborted = 1'b1;
    end
    foreach (read_queue[i]) begin
      requests[read_queue[i]].done    = 1'b1;
      requests[read_queue[i]].aborted = 1'b1;
    end
    write_queue.delete();
    read_queue.delete();
    if (write_active) begin
      requests[write_id].done    = 1'b1;
      requests[write_id].aborted = 1'b1;
    end
    if (read_active) begin
      requests[read_id].done    = 1'b1;
      requests[read_id].aborted = 1'b1;
    end
    write_active = 1'b0;
    read_active  = 1'b0;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    ar_done      = 1'b0;
    b_waiting    = 1'b0;
    r_waiting    = 1'b0;
    write_rises  = 0;
    write_age    = 0;
    read_rises   = 0;
  endfunction

  // ==========================================================================
  // Cycle interface
  // ==========================================================================
  function void drive(rsq_tb_pins pins, int cycle, bit running);
    logic phase;
    phase     = pins.clk_axi_phase;
    rise_next = phase === 1'b0 && last_phase === 1'b1;
    if (phase === 1'b1 && last_phase !== 1'b1) begin
      updated = 1'b0;
    end
    last_phase = phase;

    if (!running) begin
      if (was_running) begin
        abort();
      end
      was_running = 1'b0;
      outputs(pins);
      return;
    end
    was_running = 1'b1;
    if (!updated && ((phase === 1'b1 && update_early) || rise_next)) begin
      start_requests(cycle);
      outputs(pins);
      updated = 1'b1;
    end
  endfunction

  function void start_requests(int cycle);
    if (!write_active && write_queue.size() != 0) begin
      write_id     = write_queue.pop_front();
      write_active = 1'b1;
      aw_done      = 1'b0;
      w_done       = 1'b0;
      write_rises  = 0;
      write_age    = 0;
      b_waiting    = 1'b0;
      requests[write_id].start_cycle = cycle;
    end
    if (!read_active && read_queue.size() != 0) begin
      read_id     = read_queue.pop_front();
      read_active = 1'b1;
      ar_done     = 1'b0;
      read_rises  = 0;
      r_waiting   = 1'b0;
      requests[read_id].start_cycle = cycle;
    end
  endfunction

  function void outputs(rsq_tb_pins pins);
    request_t request;
    pins.axi_awvalid = 1'b0;
    pins.axi_wvalid  = 1'b0;
    pins.axi_bready  = 1'b0;
    pins.axi_arvalid = 1'b0;
    pins.axi_rready  = 1'b0;
    pins.axi_awprot  = 3'(rnd.next());
    pins.axi_arprot  = 3'(rnd.next());
    if (write_active) begin
      request = requests[write_id];
      // the later channel follows the earlier one's valid, never its ready
      if (!aw_done && (request.order != 2 || write_age > request.gap)) begin
        pins.axi_awvalid = 1'b1;
      end
      if (!w_done && (request.order != 1 || write_age > request.gap)) begin
        pins.axi_wvalid = 1'b1;
      end
      if (aw_done && w_done && write_rises >= request.ready_delay) begin
        pins.axi_bready = 1'b1;
      end
      pins.axi_awaddr = request.address;
      pins.axi_wdata  = request.data;
      pins.axi_wstrb  = request.strobe;
    end
    if (read_active) begin
      request = requests[read_id];
      if (!ar_done) begin
        pins.axi_arvalid = 1'b1;
      end
      if (ar_done && read_rises >= request.ready_delay) begin
        pins.axi_rready = 1'b1;
      end
      pins.axi_araddr = request.address;
    end
  endfunction

  // Handshakes at the clk_axi rising edge that follows this sample
  function void sample(rsq_tb_pins pins, int cycle, bit running);
    bit aw_handshake;
    bit w_handshake;
    if (!running || !rise_next) begin
      return;
    end
    rises++;
    rise_cycle   = cycle;
    update_early = rnd.chance(50);
    updated      = 1'b0;

    // write channel
    if (b_waiting && (pins.axi_bvalid !== 1'b1 || pins.axi_bresp !== b_response)) begin
      model.fail("BVALID or BRESP changed before BREADY");
    end
    b_waiting = 1'b0;
    if (pins.axi_bvalid === 1'b1) begin
      if (!write_active || !aw_done || !w_done) begin
        model.fail("BVALID without a write that has both its address and data accepted");
      end else if (pins.axi_bready) begin
        requests[write_id].done           = 1'b1;
        requests[write_id].response       = pins.axi_bresp;
        requests[write_id].response_cycle = cycle;
        write_active = 1'b0;
      end else begin
        b_waiting  = 1'b1;
        b_response = pins.axi_bresp;
      end
    end
    if (write_active) begin
      aw_handshake = pins.axi_awvalid && pins.axi_awready === 1'b1;
      w_handshake  = pins.axi_wvalid && pins.axi_wready === 1'b1;
      if (aw_handshake) begin
        aw_done = 1'b1;
        requests[write_id].address_cycle = cycle;
      end
      if (w_handshake) begin
        w_done = 1'b1;
        requests[write_id].data_cycle = cycle;
      end
      if (aw_handshake || w_handshake) begin
        write_rises = 0;
      end else begin
        write_rises++;
      end
      write_age++;
    end

    // read channel
    if (r_waiting && (pins.axi_rvalid !== 1'b1 || pins.axi_rresp !== r_response || pins.axi_rdata !== r_data)) begin
      model.fail("RVALID, RRESP or RDATA changed before RREADY");
    end
    r_waiting = 1'b0;
    if (pins.axi_rvalid === 1'b1) begin
      if (!read_active || !ar_done) begin
        model.fail("RVALID without an accepted read address");
      end else if (pins.axi_rready) begin
        requests[read_id].done           = 1'b1;
        requests[read_id].response       = pins.axi_rresp;
        requests[read_id].read_data      = pins.axi_rdata;
        requests[read_id].response_cycle = cycle;
        read_active = 1'b0;
      end else begin
        r_waiting  = 1'b1;
        r_response = pins.axi_rresp;
        r_data     = pins.axi_rdata;
      end
    end
    if (read_active) begin
      if (pins.axi_arvalid && pins.axi_arready === 1'b1) begin
        ar_done    = 1'b1;
        read_rises = 0;
        requests[read_id].address_cycle = cycle;
      end else begin
        read_rises++;
      end
    end
  endfunction

endclass
