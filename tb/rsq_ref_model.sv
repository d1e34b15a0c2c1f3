// ============================================================================
// rsq_ref_model.sv : reference model and scoreboard of rsq_top
// ============================================================================
class rsq_ref_model;

  // ---- event counter numbers -----------------------------------------------
  localparam int STORES_IN          = 0;
  localparam int SEQ_ERRORS         = 1;
  localparam int COMBINED           = 2;
  localparam int RELEASES           = 3;
  localparam int L2_WRITES          = 4;
  localparam int L2_MERGES          = 5;
  localparam int MEM_WRITES         = 6;
  localparam int WAITS              = 7;
  localparam int ECC_CORRECTED      = 8;
  localparam int ECC_UNCORRECTABLE  = 9;
  localparam int PROTOCOL_ERRORS    = 10;
  localparam int TAG_UPDATES        = 11;
  localparam int COUNTERS           = 12;

  // ---- opcodes ---------------------------------------------------------------
  localparam logic [1:0] WU_WRITE    = 2'd0;
  localparam logic [1:0] WU_ACK      = 2'd1;
  localparam logic [1:0] WU_MERGE    = 2'd2;
  localparam logic [1:0] TU_ALLOC    = 2'd0;
  localparam logic [1:0] TU_FILL     = 2'd1;
  localparam logic [1:0] TU_EVICT    = 2'd2;
  localparam logic [1:0] TU_RESERVED = 2'd3;

  // L2 view of one way, with the tag-copy state it implies
  typedef enum int {
    WAY_INVALID,       // copy: invalid, not pending
    WAY_ALLOC_SENT,    // copy: valid, pending; misses still drain to memory
    WAY_ALLOC_ACKED,   // copy: valid, pending; the L2 has read the line
    WAY_VALID,         // copy: valid, not pending
    WAY_EVICT_SENT,    // copy: invalid, pending; earlier WRITEs still arrive
    WAY_EVICT_ACKED    // copy: invalid, pending; the line is written back
  } way_state_e;

  typedef struct {
    logic [1:0]  op;
    logic [7:0]  set;
    logic [3:0]  way;
    logic [23:0] tag;
    int          cycle;
  } update_t;

  // Tag copy word as the block holds it, and its value before an update
  typedef struct {
    bit          valid;
    bit          pending;
    logic [23:0] tag;
    bit          uncorrectable;
  } copy_word_t;

  typedef struct {
    int          cycle;
    logic [7:0]  set;
    logic [3:0]  way;
    copy_word_t  previous;
  } copy_change_t;

  // An event that a port showed, by the cycle in which its counter counts it
  typedef struct {
    int          counter;
    int          cycle;
  } counted_event_t;

  // ---- run state -------------------------------------------------------------
  int    cycle;
  int    errors;
  int    max_errors;
  bit    merge_allowed;
  bit    expect_no_merge;
  bit    check_hold;
  bit    check_error_credit_order;
  bit    error_only_source [64];
  int    epoch;
  int    next_tag;

  // ---- stores ----------------------------------------------------------------
  rsq_tb_store pending [int unsigned][$];   // by line, kept in (source, index) order
  int    pending_count;
  int    first_unaccepted [64];
  bit    accepted_index [64][int];
  int    credit_owed [64];
  int    credits_received [64];
  int    valid_consumed [64];
  int    error_accept_cycles [64][$];
  int    valid_accept_cycles [64][$];
  int    credit_latency_max;

  // ---- counters ----------------------------------------------------------------
  longint events [COUNTERS];
  longint outputs_since_clear;
  longint consumed_since_clear;
  longint waits_expected;
  bit     waits_known;
  counted_event_t counted_events [$];

  // ---- L2 slice and memory -----------------------------------------------------
  way_state_e   way_state [256][16];
  logic [23:0]  way_tag   [256][16];
  logic [511:0] way_data  [256][16];
  bit           way_bogus [256][16];
  bit           poisoned_line [int unsigned];
  logic [511:0] memory [int unsigned];
  update_t      unanswered [$];
  update_t      ack_events [$];
  int           ack_latency_max;

  // ---- tag copy of the block -----------------------------------------------------
  copy_word_t   copy_word [256][16];
  copy_change_t copy_history [$];

  // ---- expected final image ----------------------------------------------------
  logic [511:0] golden_data [int unsigned];
  logic [63:0]  golden_written [int unsigned];
  logic [63:0]  golden_shared [int unsigned];
  logic [383:0] golden_writer [int unsigned];

  // ---- output history ----------------------------------------------------------
  int           previous_output_cycle;
  logic [31:0]  previous_output_lines [$];
  logic [31:0]  current_output_lines [$];
  int           current_output_cycle;
  int           consecutive_same_line;
  int           writes_seen;
  int           memory_writes_seen;

  function new();
    cycle        = 0;
    errors       = 0;
    max_errors   = 20;
    merge_allowed = 1'b0;
    epoch        = 0;
    next_tag     = 1;
    reset();
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Core reset: the link sender, the L2 slice and all store state restart
  // ==========================================================================
  function void reset();
    pending.delete();
    pending_count = 0;
    for (int s = 0; s < 64; s++) begin
      first_unaccepted[s] = 0;
      accepted_index[s].delete();
      credit_owed[s]      = 0;
      credits_received[s] = 0;
      valid_consumed[s]   = 0;
      error_accept_cycles[s].delete();
      valid_accept_cycles[s].delete();
      error_only_source[s] = 1'b0;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      events[k] = 0;
    end
    counted_events.delete();
    outputs_since_clear  = 0;
    consumed_since_clear = 0;
    waits_expected       = 0;
    waits_known          = 1'b0;
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 16; w++) begin
        way_state[s][w] = WAY_INVALID;
        way_tag[s][w]   = '0;
        way_data[s][w]  = '0;
        way_bogus[s][w] = 1'b0;
      end
    end
    poisoned_line.delete();
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 16; w++) begin
        copy_word[s][w] = '{valid: 1'b0, pending: 1'b0, tag: '0, uncorrectable: 1'b0};
      end
    end
    copy_history.delete();
    unanswered.delete();
    ack_events.delete();
    ack_latency_max = 0;
    credit_latency_max = 0;
    golden_data.delete();
    golden_written.delete();
    golden_shared.delete();
    golden_writer.delete();
    expect_no_merge          = 1'b0;
    check_hold               = 1'b0;
    check_error_credit_order = 1'b0;
    previous_output_cycle    = -10;
    previous_output_lines.delete();
    current_output_lines.delete();
    current_output_cycle     = -10;
    consecutive_same_line    = 0;
    writes_seen              = 0;
    memory_writes_seen       = 0;
    epoch++;
  endfunction

  // ==========================================================================
  // Utility functions
  // ==========================================================================
  static function logic [511:0] byte_enables(logic [63:0] mask);
    logic [511:0] enables;
    for (int i = 0; i < 64; i++) begin
      enables[8*i +: 8] = {8{mask[i]}};
    end
    return enables;
  endfunction

  static function logic [511:0] initial_line_data(logic [31:0] line);
    logic [511:0] value;
    logic [31:0]  hash;
    hash = line ^ 32'h5bd1_e995;
    for (int i = 0; i < 16; i++) begin
      hash = hash * 32'h0101_0193 + 32'h7f4a_7c15;
      hash = hash ^ (hash >> 13);
      value[32*i +: 32] = hash;
    end
    return value;
  endfunction

  function logic [511:0] memory_read(logic [31:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line_data(line);
  endfunction

  static function string state_name(way_state_e state);
    case (state)
      WAY_INVALID:     return "invalid";
      WAY_ALLOC_SENT:  return "allocating";
      WAY_ALLOC_ACKED: return "allocated, fill pending";
      WAY_VALID:       return "valid";
      WAY_EVICT_SENT:  return "evicting";
      WAY_EVICT_ACKED: return "evicted, fill pending";
      default:         return "unknown";
    endcase
  endfunction

  static function string op_name(logic [1:0] op);
    case (op)
      TU_ALLOC: return "ALLOC";
      TU_FILL:  return "FILL";
      TU_EVICT: return "EVICT";
      default:  return "RESERVED";
    endcase
  endfunction

  // Way of the set that holds the line in any state but invalid, else -1
  function int way_of_line(logic [31:0] line);
    for (int w = 0; w < 16; w++) begin
      if (way_state[line[7:0]][w] != WAY_INVALID && way_tag[line[7:0]][w] == line[31:8]) begin
        return w;
      end
    end
    return -1;
  endfunction

  function bit line_valid_in_l2(logic [31:0] line);
    int way;
    way = way_of_line(line);
    return way >= 0 && way_state[line[7:0]][way] == WAY_VALID;
  endfunction

  // Lines never repeat within a run; the odd multiplier scatters the tag bits
  function logic [31:0] new_line(int set);
    logic [23:0] tag;
    tag = 24'(next_tag * 24'h6b_8b45) ^ 24'ha5_a5a5;
    next_tag++;
    return {tag, 8'(set)};
  endfunction

  function int pending_stores();
    return pending_count;
  endfunction

  function bit quiet();
    if (pending_count != 0 || unanswered.size() != 0) begin
      return 1'b0;
    end
    for (int s = 0; s < 64; s++) begin
      if (credit_owed[s] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Link ingress
  // ==========================================================================
  function void link_accept(rsq_tb_store store);
    int source;
    int position;
    rsq_tb_store list [$];

    source             = store.source;
    store.accepted     = 1'b1;
    store.accept_cycle = cycle;
    events[STORES_IN]++;
    note_event(STORES_IN, cycle);
    credit_owed[source]++;

    if (store.expect_error) begin
      events[SEQ_ERRORS]++;
      note_event(SEQ_ERRORS, cycle);
      error_accept_cycles[source].push_back(cycle);
      return;
    end

    valid_accept_cycles[source].push_back(cycle);
    accepted_index[source][store.index] = 1'b1;
    while (accepted_index[source].exists(first_unaccepted[source])) begin
      accepted_index[source].delete(first_unaccepted[source]);
      first_unaccepted[source]++;
    end

    if (pending.exists(store.line)) begin
      list = pending[store.line];
    end
    position = list.size();
    for (int i = 0; i < list.size(); i++) begin
      if (list[i].source > source || (list[i].source == source && list[i].index > store.index)) begin
        position = i;
        break;
      end
    end
    list.insert(position, store);
    pending[store.line] = list;
    pending_count++;
  endfunction

  // ==========================================================================
  // Credits
  // ==========================================================================
  function void credit(int source, int lane);
    if (source / 16 != lane) begin
      fail($sformatf("credit for source %0d returned on lane %0d", source, lane));
    end
    if (credit_owed[source] == 0) begin
      fail($sformatf("credit for source %0d with no store outstanding", source));
      return;
    end
    credit_owed[source]--;
    credits_received[source]++;

    // With no error outstanding the credit belongs to the oldest valid store
    if (error_accept_cycles[source].size() == 0 && valid_accept_cycles[source].size() != 0) begin
      int latency;
      latency = cycle - valid_accept_cycles[source].pop_front();
      if (latency > credit_latency_max) begin
        credit_latency_max = latency;
      end
    end

    if (check_error_credit_order && error_only_source[source]) begin
      if (error_accept_cycles[source].size() == 0) begin
        fail($sformatf("credit for error-only source %0d without an error outstanding", source));
      end else begin
        void'(error_accept_cycles[source].pop_front());
      end
      for (int other = (source / 16) * 16; other < source; other++) begin
        if (error_only_source[other] && error_accept_cycles[other].size() != 0
            && error_accept_cycles[other][0] <= cycle - 10) begin
          fail($sformatf("error credit of source %0d returned ahead of source %0d, whose error arrived in cycle %0d",
                         source, other, error_accept_cycles[other][0]));
        end
      end
    end
  endfunction

  // Error credits of these sources must leave lowest source first
  function void check_error_credits(int sources [$]);
    for (int s = 0; s < 64; s++) begin
      error_only_source[s] = 1'b0;
    end
    foreach (sources[i]) begin
      error_only_source[sources[i]] = 1'b1;
      error_accept_cycles[sources[i]].delete();
    end
    check_error_credit_order = sources.size() != 0;
  endfunction

  // ==========================================================================
  // Store outputs
  // ==========================================================================

  // Merged mask and data of the first count stores of a list
  static function void merge_prefix(rsq_tb_store stores [$], int count,
                                    output logic [63:0] mask, output logic [511:0] data);
    logic [511:0] enables;
    mask = '0;
    data = '0;
    for (int i = 0; i < count; i++) begin
      enables = byte_enables(stores[i].mask);
      data    = (data & ~enables) | (stores[i].data & enables);
      mask    = mask | stores[i].mask;
    end
  endfunction

  // The stores of one bank that explain an output: per source the longest
  // prefix of its pending stores to the line whose merge agrees with the output.
  function bit explain(rsq_tb_store list [$], int bank, logic [63:0] mask, logic [511:0] data,
                       output rsq_tb_store taken [$]);
    logic [63:0]  covered;
    logic [63:0]  prefix_mask;
    logic [511:0] prefix_data;
    logic [511:0] enables;
    rsq_tb_store  of_source [$];
    taken.delete();
    covered = '0;
    for (int source = bank * 16; source < bank * 16 + 16; source++) begin
      of_source.delete();
      foreach (list[i]) begin
        if (list[i].source == source) begin
          of_source.push_back(list[i]);
        end
      end
      for (int count = of_source.size(); count >= 1; count--) begin
        merge_prefix(of_source, count, prefix_mask, prefix_data);
        enables = byte_enables(prefix_mask);
        if ((prefix_mask & ~mask) == '0 && ((prefix_data ^ data) & enables) == '0) begin
          for (int i = 0; i < count; i++) begin
            taken.push_back(of_source[i]);
          end
          covered = covered | prefix_mask;
          break;
        end
      end
    end
    return taken.size() != 0 && covered == mask;
  endfunction

  function string pending_summary(logic [31:0] line);
    string text;
    rsq_tb_store list [$];
    text = "";
    if (pending.exists(line)) begin
      list = pending[line];
      foreach (list[i]) begin
        text = {text, "\n    pending ", list[i].describe()};
      end
    end
    if (text == "") begin
      text = "\n    no store pending to this line";
    end
    return text;
  endfunction

  function void consume(string port, logic [31:0] line, logic [63:0] mask, logic [511:0] data,
                        bit to_memory);
    rsq_tb_store list [$];
    rsq_tb_store taken [$];
    bit found;

    if (pending.exists(line)) begin
      list = pending[line];
    end
    found = 1'b0;
    for (int bank = 0; bank < 4 && !found; bank++) begin
      found = explain(list, bank, mask, data, taken);
    end
    if (!found) begin
      fail($sformatf("%s for line %08h mask %016h matches no merge of pending stores in sequence order%s",
                     port, line, mask, pending_summary(line)));
      return;
    end

    if (expect_no_merge && taken.size() > 1) begin
      fail($sformatf("%s for line %08h merges %0d stores although combining is disabled",
                     port, line, taken.size()));
    end

    foreach (taken[i]) begin
      rsq_tb_store store;
      int          source;
      store  = taken[i];
      source = store.source;
      if (store.index >= first_unaccepted[source]) begin
        fail($sformatf("%s carries %s before an earlier store of its source was accepted",
                       port, store.describe()));
      end
      valid_consumed[source]++;
      store.consumed     = 1'b1;
      store.output_cycle = cycle;
      store.to_memory    = to_memory;
      golden_apply(store);
      for (int j = 0; j < list.size(); j++) begin
        if (list[j] == store) begin
          list.delete(j);
          break;
        end
      end
      pending_count--;
      consumed_since_clear++;
    end
    if (list.size() == 0) begin
      pending.delete(line);
    end else begin
      pending[line] = list;
    end
    outputs_since_clear++;
    note_output_line(line);
  endfunction

  function void note_output_line(logic [31:0] line);
    if (current_output_cycle != cycle) begin
      if (current_output_cycle == cycle - 1) begin
        previous_output_lines = current_output_lines;
        previous_output_cycle = current_output_cycle;
      end else begin
        previous_output_lines.delete();
      end
      current_output_lines.delete();
      current_output_cycle = cycle;
    end
    foreach (previous_output_lines[i]) begin
      if (previous_output_lines[i] == line) begin
        consecutive_same_line++;
        if (check_hold) begin
          fail($sformatf("line %08h left the probe in two consecutive cycles with the same-line hold enabled",
                         line));
        end
      end
    end
    current_output_lines.push_back(line);
  endfunction

  function void golden_apply(rsq_tb_store store);
    logic [511:0] enables;
    logic [31:0]  line;
    line = store.line;
    if (!golden_data.exists(line)) begin
      golden_data[line]    = '0;
      golden_written[line] = '0;
      golden_shared[line]  = '0;
      golden_writer[line]  = '0;
    end
    enables = byte_enables(store.mask);
    golden_data[line] = (golden_data[line] & ~enables) | (store.data & enables);
    for (int i = 0; i < 64; i++) begin
      if (store.mask[i]) begin
        if (golden_written[line][i] && golden_writer[line][6*i +: 6] != 6'(store.source)) begin
          golden_shared[line][i] = 1'b1;
        end
        golden_writer[line][6*i +: 6] = 6'(store.source);
      end
    end
    golden_written[line] = golden_written[line] | store.mask;
  endfunction

  // ---- L2 write-update channel ----------------------------------------------
  function void write_update(logic [1:0] op, logic [7:0] set, logic [3:0] way,
                             logic [63:0] mask, logic [511:0] data);
    case (op)
      WU_ACK:   acknowledge(set, way, mask, data);
      WU_WRITE: l2_write(set, way, mask, data, "WRITE");
      WU_MERGE: begin
        if (!merge_allowed) begin
          fail($sformatf("MERGE to set %0d way %0d in the base revision", set, way));
        end
        events[L2_MERGES]++;
        note_event(L2_MERGES, cycle);
        l2_write(set, way, mask, data, "MERGE");
      end
      default:  fail($sformatf("reserved l2_wu_op 3 to set %0d way %0d", set, way));
    endcase
  endfunction

  function void l2_write(logic [7:0] set, logic [3:0] way, logic [63:0] mask, logic [511:0] data,
                         string name);
    logic [31:0]  line;
    logic [511:0] enables;
    way_state_e   state;
    state = way_state[set][way];
    line  = {way_tag[set][way], set};
    if (name == "WRITE") begin
      events[L2_WRITES]++;
      note_event(L2_WRITES, cycle);
    end
    writes_seen++;
    if (!(state == WAY_VALID || (state == WAY_EVICT_SENT && !way_bogus[set][way])
          || (name == "MERGE" && (state == WAY_ALLOC_SENT || state == WAY_ALLOC_ACKED)))) begin
      fail($sformatf("%s to set %0d way %0d, which the L2 holds as %s (line %08h)%s",
                     name, set, way, state_name(state), line, pending_summary(line)));
      return;
    end
    consume($sformatf("%s set %0d way %0d", name, set, way), line, mask, data, 1'b0);
    enables = byte_enables(mask);
    way_data[set][way] = (way_data[set][way] & ~enables) | (data & enables);
  endfunction

  // ---- memory write port ------------------------------------------------------
  function void memory_write(logic [31:0] line, logic [63:0] mask, logic [511:0] data);
    logic [511:0] enables;
    int way;
    events[MEM_WRITES]++;
    note_event(MEM_WRITES, cycle);
    memory_writes_seen++;
    way = way_of_line(line);
    if (way >= 0 && !way_bogus[line[7:0]][way] && !poisoned_line.exists(line)) begin
      way_state_e state;
      state = way_state[line[7:0]][way];
      if (state != WAY_ALLOC_SENT) begin
        fail($sformatf("memory write to line %08h while the L2 holds it in way %0d as %s, so the data is lost",
                       line, way, state_name(state)));
      end
    end
    consume("memory write", line, mask, data, 1'b1);
    enables = byte_enables(mask);
    memory[line] = (memory_read(line) & ~enables) | (data & enables);
  endfunction

  // ==========================================================================
  // Tag updates and their ACKs
  // ==========================================================================
  function void tag_update(logic [1:0] op, logic [7:0] set, logic [3:0] way, logic [23:0] tag);
    update_t    update;
    way_state_e state;
    copy_word_t word;
    bit         expected;
    update.op    = op;
    update.set   = set;
    update.way   = way;
    update.tag   = tag;
    update.cycle = cycle;
    unanswered.push_back(update);
    if (unanswered.size() > 4) begin
      fail("testbench L2 has more than four updates unanswered");
    end
    events[TAG_UPDATES]++;
    note_event(TAG_UPDATES, cycle);

    // the expected state is judged on the block's own word, in which an
    // uncorrectable error reads as invalid and not pending
    word     = copy_word[set][way];
    if (word.uncorrectable) begin
      word.valid   = 1'b0;
      word.pending = 1'b0;
    end
    case (op)
      TU_ALLOC: expected = !word.valid && !word.pending;
      TU_FILL:  expected = word.pending && word.tag == tag;
      TU_EVICT: expected = word.valid && !word.pending && word.tag == tag;
      default:  expected = 1'b0;
    endcase
    if (!expected) begin
      events[PROTOCOL_ERRORS]++;
      note_event(PROTOCOL_ERRORS, cycle);
    end

    state = way_state[set][way];
    case (op)
      TU_ALLOC: begin
        way_state[set][way] = WAY_ALLOC_SENT;
        way_tag[set][way]   = tag;
        way_bogus[set][way] = 1'b0;
      end
      TU_FILL: begin
        if (state == WAY_ALLOC_SENT || state == WAY_ALLOC_ACKED) begin
          way_state[set][way] = WAY_VALID;
        end else if (state == WAY_EVICT_SENT || state == WAY_EVICT_ACKED) begin
          way_state[set][way] = WAY_INVALID;
          way_bogus[set][way] = 1'b0;
        end
        way_tag[set][way] = tag;
      end
      TU_EVICT: begin
        way_bogus[set][way] = state != WAY_VALID || way_tag[set][way] != tag;
        way_state[set][way] = WAY_EVICT_SENT;
        way_tag[set][way]   = tag;
      end
      default: begin
      end
    endcase
    copy_update(update);
  endfunction

  // ==========================================================================
  // Tag copy and the ordering point of each update
  // ==========================================================================

  // The copy changes as the update is written, whatever state it finds
  function void copy_update(update_t update);
    copy_change_t change;
    copy_word_t   word;
    change.cycle    = update.cycle;
    change.set      = update.set;
    change.way      = update.way;
    change.previous = copy_word[update.set][update.way];
    word            = change.previous;

    // A FILL keeps the valid bit as the update decoded it, and an
    // uncorrectable word decodes as invalid, so the way ends invalid
    case (update.op)
      TU_ALLOC: word = '{valid: 1'b1, pending: 1'b1, tag: update.tag, uncorrectable: 1'b0};
      TU_FILL:  word = '{valid: word.valid && !word.uncorrectable, pending: 1'b0, tag: update.tag,
                         uncorrectable: 1'b0};
      TU_EVICT: word = '{valid: 1'b0, pending: 1'b1, tag: update.tag, uncorrectable: 1'b0};
      default: begin
      end
    endcase
    copy_word[update.set][update.way] = word;
    copy_history.push_back(change);
    while (copy_history.size() != 0 && copy_history[0].cycle < cycle - 64) begin
      void'(copy_history.pop_front());
    end
  endfunction

  // The test wrote a double error into the word through ECC_INJECT; the line
  // then leaves as a miss although the L2 holds it
  function void mark_uncorrectable(logic [31:0] line, logic [3:0] way);
    copy_word[line[7:0]][way].uncorrectable = 1'b1;
    poisoned_line[line] = 1'b1;
  endfunction

  // The word as a store looked up at the end of the given cycle sees it: an
  // update transferred in that cycle or earlier is included
  function copy_word_t copy_seen(logic [7:0] set, logic [3:0] way, int last_update_cycle);
    copy_word_t word;
    word = copy_word[set][way];
    for (int i = copy_history.size() - 1; i >= 0; i--) begin
      if (copy_history[i].cycle > last_update_cycle && copy_history[i].set == set && copy_history[i].way == way) begin
        word = copy_history[i].previous;
      end
    end
    return word;
  endfunction

  // A command first offered in cycle o was decided with every update
  // transferred up to o-4 and none later
  function void write_offered(logic [1:0] op, logic [7:0] set, logic [3:0] way);
    copy_word_t word;
    if (op != WU_WRITE) begin
      return;
    end
    word = copy_seen(set, way, cycle - 4);
    if (!word.valid || word.pending || word.uncorrectable) begin
      fail($sformatf("WRITE to set %0d way %0d offered in cycle %0d, but the way was valid %0d pending %0d uncorrectable %0d at its lookup",
                     set, way, cycle, word.valid, word.pending, word.uncorrectable));
    end
  endfunction

  function void memory_offered(logic [31:0] line);
    copy_word_t word;
    for (int w = 0; w < 16; w++) begin
      word = copy_seen(line[7:0], 4'(w), cycle - 4);
      if (word.tag == line[31:8] && (word.valid || word.pending) && !word.uncorrectable) begin
        fail($sformatf("miss to line %08h offered in cycle %0d, but way %0d held it (valid %0d pending %0d) at its lookup",
                       line, cycle, w, word.valid, word.pending));
      end
    end
  endfunction

  // An ALLOC's ACK follows, by a cycle at least, the acceptance of every
  // miss to its line offered up to three cycles after the ALLOC
  function void ack_offered(bit memory_valid, logic [31:0] memory_line, int memory_offer_cycle);
    update_t update;
    if (unanswered.size() == 0) begin
      return;
    end
    update = unanswered[0];
    if (update.op == TU_ALLOC && memory_valid && memory_line == {update.tag, update.set}
        && memory_offer_cycle <= update.cycle + 3) begin
      fail($sformatf("ACK of the ALLOC of line %08h (cycle %0d) offered while its miss offered in cycle %0d is not yet taken by memory",
                     memory_line, update.cycle, memory_offer_cycle));
    end
  endfunction

  function void acknowledge(logic [7:0] set, logic [3:0] way, logic [63:0] mask, logic [511:0] data);
    update_t update;
    logic [31:0] line;
    if (mask != '0 || data != '0) begin
      fail($sformatf("ACK for set %0d way %0d carries mask or data", set, way));
    end
    if (unanswered.size() == 0) begin
      fail($sformatf("ACK for set %0d way %0d with no update outstanding", set, way));
      return;
    end
    update = unanswered.pop_front();
    if (update.set != set || update.way != way) begin
      fail($sformatf("ACK for set %0d way %0d, expected the ACK of %s set %0d way %0d",
                     set, way, op_name(update.op), update.set, update.way));
    end
    if (cycle - update.cycle > ack_latency_max) begin
      ack_latency_max = cycle - update.cycle;
    end
    line = {update.tag, update.set};
    case (update.op)
      TU_ALLOC: begin
        if (way_state[set][way] == WAY_ALLOC_SENT && way_tag[set][way] == update.tag) begin
          way_state[set][way] = WAY_ALLOC_ACKED;
          way_data[set][way]  = memory_read(line);
        end
      end
      TU_EVICT: begin
        if (way_state[set][way] == WAY_EVICT_SENT) begin
          way_state[set][way] = WAY_EVICT_ACKED;
          if (!way_bogus[set][way]) begin
            memory[line] = way_data[set][way];
          end
        end
      end
      default: begin
      end
    endcase
    update.cycle = cycle;
    ack_events.push_back(update);
  endfunction

  // ==========================================================================
  // Bank turns at the release arbiter
  // ==========================================================================

  // The stores left one at a time, each as its own command and on one port,
  // so their output order is the grant order. A bank that still holds
  // stores may see at most limit grants of other banks between two of its
  // own. Returns the longest such wait seen.
  function int check_release_turns(rsq_tb_store stores [$], int limit, string what);
    rsq_tb_store order [$];
    int last_output [4];
    int others [4];
    int longest;
    order = stores;
    order.sort(store) with (store.output_cycle);
    for (int bank = 0; bank < 4; bank++) begin
      last_output[bank] = -1;
      others[bank]      = 0;
    end
    foreach (order[i]) begin
      if (!order[i].consumed) begin
        fail($sformatf("%s: %s never left", what, order[i].describe()));
        return -1;
      end
      if (i > 0 && order[i].output_cycle == order[i - 1].output_cycle) begin
        fail($sformatf("%s: two stores left in cycle %0d, so the grant order is not known", what,
                       order[i].output_cycle));
      end
      last_output[order[i].source / 16] = i;
    end

    longest = 0;
    foreach (order[i]) begin
      int granted;
      granted = order[i].source / 16;
      others[granted] = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank != granted && last_output[bank] > i) begin
          others[bank]++;
          if (others[bank] > longest) begin
            longest = others[bank];
          end
          if (others[bank] == limit + 1) begin
            fail($sformatf("%s: bank %0d still holds stores after %0d grants of other banks, limit %0d (cycle %0d)",
                           what, bank, others[bank], limit, order[i].output_cycle));
          end
        end
      end
    end
    return longest;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  function longint expected_counter(int k);
    case (k)
      COMBINED: return consumed_since_clear - outputs_since_clear;
      RELEASES: return outputs_since_clear;
      WAITS:    return waits_expected;
      default:  return events[k];
    endcase
  endfunction

  // Cycles from the port cycle of an event to the cycle in which its counter
  // counts it, or -1 where no port shows the event. Protocol errors count
  // from the update's transfer.
  static function int count_latency(int k);
    case (k)
      STORES_IN, L2_WRITES, L2_MERGES, MEM_WRITES, TAG_UPDATES: return 2;
      SEQ_ERRORS:                                               return 4;
      PROTOCOL_ERRORS:                                          return 5;
      default:                                                  return -1;
    endcase
  endfunction

  function void note_event(int k, int port_cycle);
    counted_event_t counted;
    counted.counter = k;
    counted.cycle   = port_cycle + count_latency(k);
    counted_events.push_back(counted);
    while (counted_events.size() != 0 && counted_events[0].cycle < cycle - 64) begin
      void'(counted_events.pop_front());
    end
  endfunction

  // Events of counter k counted in the given cycle
  function int counted_in(int k, int count_cycle);
    int total;
    total = 0;
    foreach (counted_events[i]) begin
      if (counted_events[i].counter == k && counted_events[i].cycle == count_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  // A clear applied at the end of the given cycle keeps the events counted
  // in that cycle. Counters that no port shows are cleared at quiescence.
  function void clear_counter_at(int k, int clear_cycle);
    longint kept;
    if (count_latency(k) < 0) begin
      clear_counter(k);
      return;
    end
    if (clear_cycle < cycle - 48) begin
      fail($sformatf("clear of counter %0d in cycle %0d is older than the event history", k, clear_cycle));
    end
    kept = 0;
    foreach (counted_events[i]) begin
      if (counted_events[i].counter == k && counted_events[i].cycle >= clear_cycle) begin
        kept++;
      end
    end
    events[k] = kept;
  endfunction

  // Clears take effect at quiescence only, where the split is exact
  function void clear_counter(int k);
    if (k == COMBINED || k == RELEASES) begin
      consumed_since_clear = 0;
      outputs_since_clear  = 0;
    end else if (k == WAITS) begin
      waits_expected = 0;
      waits_known    = 1'b1;
    end else begin
      events[k] = 0;
    end
  endfunction

  static function string counter_name(int k);
    case (k)
      STORES_IN:         return "STORES_IN";
      SEQ_ERRORS:        return "SEQ_ERRORS";
      COMBINED:          return "COMBINED";
      RELEASES:          return "RELEASES";
      L2_WRITES:         return "L2_WRITES";
      L2_MERGES:         return "L2_MERGES";
      MEM_WRITES:        return "MEM_WRITES";
      WAITS:             return "WAITS";
      ECC_CORRECTED:     return "ECC_CORRECTED";
      ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      PROTOCOL_ERRORS:   return "PROTOCOL_ERRORS";
      TAG_UPDATES:       return "TAG_UPDATES";
      default:           return "UNKNOWN";
    endcase
  endfunction

  // ==========================================================================
  // End of a quiet phase
  // ==========================================================================
  function void check_quiet_state();
    rsq_tb_store list [$];
    foreach (pending[line]) begin
      list = pending[line];
      foreach (list[i]) begin
        fail($sformatf("%s accepted in cycle %0d never left the block",
                       list[i].describe(), list[i].accept_cycle));
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (credit_owed[s] != 0) begin
        fail($sformatf("source %0d is owed %0d credits", s, credit_owed[s]));
      end
    end
    foreach (unanswered[i]) begin
      fail($sformatf("%s set %0d way %0d accepted in cycle %0d has no ACK",
                     op_name(unanswered[i].op), unanswered[i].set, unanswered[i].way, unanswered[i].cycle));
    end
  endfunction

  // Every byte written by exactly one source must hold that source's last
  // value in the L2 or in memory, whichever owns the line
  function void check_final_image();
    logic [511:0] actual;
    logic [511:0] enables;
    logic [63:0]  compared;
    int way;
    int lines;
    lines = 0;
    foreach (golden_data[line]) begin
      if (poisoned_line.exists(line)) begin
        continue;
      end
      compared = golden_written[line] & ~golden_shared[line];
      way = way_of_line(line);
      if (way >= 0 && (way_state[line[7:0]][way] == WAY_ALLOC_ACKED || way_state[line[7:0]][way] == WAY_VALID
                       || way_state[line[7:0]][way] == WAY_EVICT_SENT) && !way_bogus[line[7:0]][way]) begin
        actual = way_data[line[7:0]][way];
      end else begin
        actual = memory_read(line);
      end
      enables = byte_enables(compared);
      if (((actual ^ golden_data[line]) & enables) != '0) begin
        for (int i = 0; i < 64; i++) begin
          if (compared[i] && actual[8*i +: 8] != golden_data[line][8*i +: 8]) begin
            fail($sformatf("line %08h byte %0d holds %02h in the %s, last store of source %0d wrote %02h",
                           line, i, actual[8*i +: 8], way >= 0 ? "L2" : "memory",
                           golden_writer[line][6*i +: 6], golden_data[line][8*i +: 8]));
            break;
          end
        end
      end
      lines++;
    end
  endfunction

endclass
