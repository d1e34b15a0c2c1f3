// ============================================================================
// rsq_tb_l2.sv : L2 slice that sends tag updates and follows the L2 protocol
// ============================================================================
class rsq_tb_l2;

  typedef rsq_ref_model::update_t update_t;

  rsq_tb_random  rnd;
  rsq_ref_model  model;

  // ---- update queue ----------------------------------------------------------
  update_t       to_send [$];
  int            not_before [$];
  bit            presenting;
  update_t       current;
  bit            busy [256][16];
  int            sent_count;
  int            last_accept_cycle;

  // ---- protocol knobs ----------------------------------------------------------
  int            fill_delay_min;
  int            fill_delay_max;
  bit            hold_fills;
  update_t       held_fills [$];

  // ---- random updates ------------------------------------------------------------
  bit            random_updates;
  int            update_rate;
  int            evict_percent;
  logic [31:0]   pool [$];
  int            max_ways_per_set;

  function new(rsq_tb_random rnd, rsq_ref_model model);
    this.rnd   = rnd;
    this.model = model;
    fill_delay_min   = 2;
    fill_delay_max   = 12;
    random_updates   = 1'b0;
    update_rate      = 2;
    evict_percent    = 40;
    max_ways_per_set = 16;
    reset();
  endfunction

  // The slice is reset together with the core
  function void reset();
    to_send.delete();
    not_before.delete();
    presenting = 1'b0;
    held_fills.delete();
    hold_fills = 1'b0;
    sent_count = 0;
    last_accept_cycle = -1;
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 16; w++) begin
        busy[s][w] = 1'b0;
      end
    end
  endfunction

  function bit idle();
    return !presenting && to_send.size() == 0 && held_fills.size() == 0 && model.unanswered.size() == 0
           && model.ack_events.size() == 0;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  function void send(logic [1:0] op, int set, int way, logic [23:0] tag, int earliest = 0);
    update_t update;
    update.op    = op;
    update.set   = 8'(set);
    update.way   = 4'(way);
    update.tag   = tag;
    update.cycle = 0;
    to_send.push_back(update);
    not_before.push_back(earliest);
    busy[set][way] = 1'b1;
  endfunction

  // A free way of the line's set, or -1
  function int free_way(logic [31:0] line, int first = 0);
    for (int i = 0; i < 16; i++) begin
      int way;
      way = (first + i) % 16;
      if (model.way_state[line[7:0]][way] == rsq_ref_model::WAY_INVALID && !busy[line[7:0]][way]) begin
        return way;
      end
    end
    return -1;
  endfunction

  function int alloc(logic [31:0] line, int earliest = 0, int way = -1);
    if (way < 0) begin
      way = free_way(line);
    end
    if (way < 0) begin
      model.fail($sformatf("testbench L2 has no free way for line %08h", line));
      return -1;
    end
    send(rsq_ref_model::TU_ALLOC, line[7:0], way, line[31:8], earliest);
    return way;
  endfunction

  function int evict(logic [31:0] line, int earliest = 0);
    int way;
    way = model.way_of_line(line);
    if (way < 0) begin
      model.fail($sformatf("testbench L2 does not hold line %08h", line));
      return -1;
    end
    send(rsq_ref_model::TU_EVICT, line[7:0], way, line[31:8], earliest);
    return way;
  endfunction

  function void release_fills(int earliest = 0);
    foreach (held_fills[i]) begin
      send(rsq_ref_model::TU_FILL, held_fills[i].set, held_fills[i].way, held_fills[i].tag, earliest);
    end
    held_fills.delete();
  endfunction

  // ==========================================================================
  // Protocol: FILL after an ALLOC's ACK, and after an EVICT's ACK once the
  // write-back is in memory
  // ==========================================================================
  function void follow_acks(int cycle);
    while (model.ack_events.size() != 0) begin
      update_t update;
      update = model.ack_events.pop_front();
      case (update.op)
        rsq_ref_model::TU_ALLOC, rsq_ref_model::TU_EVICT: begin
          if (model.way_state[update.set][update.way] == rsq_ref_model::WAY_ALLOC_ACKED
              || model.way_state[update.set][update.way] == rsq_ref_model::WAY_EVICT_ACKED) begin
            if (hold_fills) begin
              held_fills.push_back(update);
            end else begin
              send(rsq_ref_model::TU_FILL, update.set, update.way, update.tag,
                   cycle + rnd.range(fill_delay_min, fill_delay_max));
            end
          end
        end
        default: begin
          busy[update.set][update.way] = 1'b0;
        end
      endcase
    end
  endfunction

  // An update of the line waits to be sent or is being offered
  function bit line_in_flight(logic [31:0] line);
    if (presenting && current.set == line[7:0] && current.tag == line[31:8]) begin
      return 1'b1;
    end
    foreach (to_send[i]) begin
      if (to_send[i].set == line[7:0] && to_send[i].tag == line[31:8]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function void generate_updates();
    logic [31:0] line;
    int way;
    int used;
    if (!random_updates || pool.size() == 0 || to_send.size() >= 2 || model.unanswered.size() >= 4
        || !rnd.chance(update_rate)) begin
      return;
    end
    line = pool[rnd.range(0, pool.size() - 1)];

    // the model learns of an update at its transfer, so a second ALLOC of a
    // line still on its way would give the line two ways
    if (line_in_flight(line)) begin
      return;
    end
    way = model.way_of_line(line);
    if (way >= 0) begin
      if (rnd.chance(evict_percent) && model.way_state[line[7:0]][way] == rsq_ref_model::WAY_VALID
          && !busy[line[7:0]][way]) begin
        send(rsq_ref_model::TU_EVICT, line[7:0], way, line[31:8]);
      end
      return;
    end
    used = 0;
    for (int w = 0; w < 16; w++) begin
      if (model.way_state[line[7:0]][w] != rsq_ref_model::WAY_INVALID || busy[line[7:0]][w]) begin
        used++;
      end
    end
    // a full set makes room by evicting one of its valid lines
    if (used >= max_ways_per_set) begin
      int first;
      first = rnd.range(0, 15);
      for (int i = 0; i < 16; i++) begin
        int victim;
        victim = (first + i) % 16;
        if (model.way_state[line[7:0]][victim] == rsq_ref_model::WAY_VALID && !busy[line[7:0]][victim]) begin
          send(rsq_ref_model::TU_EVICT, line[7:0], victim, model.way_tag[line[7:0]][victim]);
          break;
        end
      end
      return;
    end
    way = free_way(line, rnd.range(0, 15));
    if (way >= 0) begin
      send(rsq_ref_model::TU_ALLOC, line[7:0], way, line[31:8]);
    end
  endfunction

  // ==========================================================================
  // Cycle interface
  // ==========================================================================
  function void drive(rsq_tb_pins pins, int cycle, bit running);
    if (!running) begin
      pins.l2_tu_valid = 1'b0;
      return;
    end
    follow_acks(cycle);
    generate_updates();
    if (!presenting && model.unanswered.size() < 4) begin
      for (int i = 0; i < to_send.size(); i++) begin
        bit blocked;
        blocked = not_before[i] > cycle;
        for (int j = 0; j < i && !blocked; j++) begin
          blocked = to_send[j].set == to_send[i].set && to_send[j].way == to_send[i].way;
        end
        if (!blocked) begin
          current    = to_send[i];
          presenting = 1'b1;
          to_send.delete(i);
          not_before.delete(i);
          break;
        end
      end
    end
    pins.l2_tu_valid = presenting;
    if (presenting) begin
      pins.l2_tu_op  = current.op;
      pins.l2_tu_set = current.set;
      pins.l2_tu_way = current.way;
      pins.l2_tu_tag = current.tag;
    end
  endfunction

  function update_t accepted(int cycle);
    presenting        = 1'b0;
    sent_count++;
    last_accept_cycle = cycle;
    return current;
  endfunction

endclass
