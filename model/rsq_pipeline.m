-- ============================================================================
-- rsq_pipeline.m : probe pipeline cycle model with L2 and memory
-- ============================================================================
-- One rule firing is one clock cycle. The ready inputs, the L2's tag updates
-- and its fill and write-back progress, and the store arrivals are free
-- inputs of every cycle. The model holds one set, so every update meets every
-- store. The l2_tu pin register is left out: an update taken at the port in
-- cycle c has its read cycle at c + 2, and the model starts at the read cycle.

-- ---- sizes and revision ----------------------------------------------------
const
  WAYS             : 2;
  LINES            : 2;
  STORES           : 4;
  BUFFER           : 2;      -- input buffer entries
  QUEUE            : 3;      -- wait queue entries
  ACK_DEPTH        : 2;      -- ACK queue entries
  UNANSWERED       : 2;      -- updates the L2 keeps without an ACK
  LATE_CHANGE      : false;  -- eco revision: MERGE on a fill-pending hit
  MERGE_AFTER_ACK  : true;   -- MERGE only after the way's ALLOC ACK left
  DRAIN_LIMIT      : 64;     -- cycles allowed for the block to empty
  TU_CHOICES       : WAYS * LINES + 2 * WAYS;

-- ---- types -----------------------------------------------------------------
type
  way_t       : 0..WAYS-1;
  line_t      : 0..LINES-1;
  store_t     : 1..STORES;
  next_t      : 1..STORES+1;
  value_t     : 0..STORES;

  update_op_t : enum { ALLOC, FILL, EVICT };
  wu_op_t     : enum { WRITE, ACK, MERGE };
  decision_t  : enum { DO_WRITE, DO_MERGE, DO_MISS, WAIT_WAY, WAIT_BEHIND };

  tag_word_t  : record
                  valid   : boolean;
                  pending : boolean;
                  tag     : line_t;
                end;
  view_t      : array [way_t] of tag_word_t;

  read_stage_t: record
                  valid : boolean;
                  store : store_t;
                  fresh : boolean;     -- macro output holds this store's read
                  view  : view_t;      -- the set as read
                end;

  stage_t     : record
                  valid : boolean;
                  store : store_t;
                  view  : view_t;
                end;

  update_t    : record
                  valid : boolean;
                  op    : update_op_t;
                  way   : way_t;
                  tag   : line_t;
                end;

  ack_t       : record
                  op       : update_op_t;
                  way      : way_t;
                  wait_mem : boolean;
                end;

  wu_reg_t    : record
                  valid : boolean;
                  op    : wu_op_t;
                  way   : way_t;
                  store : store_t;
                  alloc : boolean;
                end;

  mem_reg_t   : record
                  valid : boolean;
                  store : store_t;
                end;

  wait_state_t: enum { NOT_QUEUED, ON_WAY, BEHIND, RELEASED, IN_PIPE };
  wait_entry_t: record
                  state : wait_state_t;
                  way   : way_t;
                end;

  l2_state_t  : enum { INVALID, ALLOC_SENT, FILLING, LANDED, VALID,
                       EVICT_SENT, WRITING_BACK, WB_DONE };
  l2_way_t    : record
                  state : l2_state_t;
                  line  : line_t;
                end;

  sent_t      : record
                  op  : update_op_t;
                  way : way_t;
                end;

-- ---- state -----------------------------------------------------------------
var
  store_line  : array [store_t] of line_t;
  store_out   : array [store_t] of boolean;
  next_store  : next_t;
  last_out    : array [line_t] of value_t;

  buffer      : array [0..BUFFER-1] of store_t;
  buffer_count: 0..BUFFER;
  p1          : read_stage_t;
  p2          : stage_t;
  p3          : stage_t;
  p4_wu       : wu_reg_t;
  p4_mem      : mem_reg_t;

  tag_copy    : view_t;
  upd_read    : update_t;
  upd_write   : update_t;
  ack_queue   : array [0..ACK_DEPTH-1] of ack_t;
  ack_count   : 0..ACK_DEPTH;
  wait_queue  : array [store_t] of wait_entry_t;

  l2_ways     : array [way_t] of l2_way_t;
  sent        : array [0..UNANSWERED-1] of sent_t;
  sent_count  : 0..UNANSWERED;


-- ---- tag state -------------------------------------------------------------
function holds(word: tag_word_t; line: line_t): boolean;
begin
  return (word.valid | word.pending) & word.tag = line;
end;

procedure forward(var view: view_t; u: update_t);
begin
  switch u.op
  case ALLOC:
    view[u.way].valid := true;
    view[u.way].pending := true;
    view[u.way].tag := u.tag;
  case FILL:
    view[u.way].pending := false;
    if view[u.way].valid then
      view[u.way].tag := u.tag;
    else
      undefine view[u.way].tag;
    end;
  case EVICT:
    view[u.way].valid := false;
    view[u.way].pending := true;
    view[u.way].tag := u.tag;
  end;
end;

function expected_state(word: tag_word_t; u: update_t): boolean;
begin
  switch u.op
  case ALLOC:
    return !word.valid & !word.pending;
  case FILL:
    return word.pending & word.tag = u.tag;
  case EVICT:
    return word.valid & !word.pending & word.tag = u.tag;
  end;
end;

-- ---- wait queue ------------------------------------------------------------
function queue_used(): 0..STORES;
var
  n: 0..STORES;
begin
  n := 0;
  for s: store_t do
    if wait_queue[s].state != NOT_QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function older_waiting(s: store_t; line: line_t): boolean;
begin
  return exists o: store_t do
           o < s & wait_queue[o].state != NOT_QUEUED & store_line[o] = line
         end;
end;

function older_released(s: store_t; line: line_t): boolean;
begin
  return exists o: store_t do
           o < s & store_line[o] = line
           & (wait_queue[o].state = RELEASED | wait_queue[o].state = IN_PIPE)
         end;
end;

function any_released(): boolean;
begin
  return exists s: store_t do wait_queue[s].state = RELEASED end;
end;

function oldest_released(): store_t;
begin
  for s: store_t do
    if wait_queue[s].state = RELEASED then
      return s;
    end;
  end;
  error "no released store";
end;

-- ---- decision in P3 --------------------------------------------------------
function alloc_ack_outstanding(way: way_t): boolean;
begin
  return (upd_read.valid & upd_read.op = ALLOC & upd_read.way = way)
       | (upd_write.valid & upd_write.op = ALLOC & upd_write.way = way)
       | (exists i: 0..ACK_DEPTH-1 do
            i < ack_count & ack_queue[i].op = ALLOC & ack_queue[i].way = way
          end)
       | (p4_wu.valid & p4_wu.op = ACK & p4_wu.alloc & p4_wu.way = way);
end;

function decide(s: store_t; view: view_t): decision_t;
var
  line: line_t;
begin
  line := store_line[s];
  if older_waiting(s, line) then
    return WAIT_BEHIND;
  end;
  for w: way_t do
    if holds(view[w], line) & view[w].valid & !view[w].pending then
      return DO_WRITE;
    end;
  end;
  for w: way_t do
    if holds(view[w], line) then
      if LATE_CHANGE & view[w].valid
         & (!MERGE_AFTER_ACK | !alloc_ack_outstanding(w)) then
        return DO_MERGE;
      end;
      return WAIT_WAY;
    end;
  end;
  return DO_MISS;
end;

function decided_way(s: store_t; view: view_t): way_t;
begin
  for w: way_t do
    if holds(view[w], store_line[s]) then
      return w;
    end;
  end;
  error "no way for the decision";
end;

-- ---- L2 slice --------------------------------------------------------------
function l2_holds(line: line_t): boolean;
begin
  return exists w: way_t do
           l2_ways[w].state != INVALID & l2_ways[w].line = line
         end;
end;

function l2_read_line(line: line_t): boolean;
begin
  return exists w: way_t do
           (l2_ways[w].state = FILLING | l2_ways[w].state = LANDED
            | l2_ways[w].state = VALID | l2_ways[w].state = EVICT_SENT
            | l2_ways[w].state = WRITING_BACK)
           & l2_ways[w].line = line
         end;
end;

-- The L2 holds l2_wu_ready low while a MERGE waits for its fill
function merge_waits(way: way_t): boolean;
begin
  return l2_ways[way].state = ALLOC_SENT | l2_ways[way].state = FILLING;
end;

-- Choice 0 sends nothing, then ALLOC per way and line, EVICT and FILL per way
function tu_legal(choice: 0..TU_CHOICES): boolean;
var
  w: way_t;
begin
  if choice = 0 then
    return true;
  end;
  if upd_read.valid | sent_count = UNANSWERED then
    return false;
  end;
  if choice <= WAYS * LINES then
    w := (choice - 1) / LINES;
    return l2_ways[w].state = INVALID & !l2_holds((choice - 1) % LINES);
  end;
  if choice <= WAYS * LINES + WAYS then
    return l2_ways[choice - WAYS * LINES - 1].state = VALID;
  end;
  w := choice - WAYS * LINES - WAYS - 1;
  return l2_ways[w].state = LANDED | l2_ways[w].state = WB_DONE;
end;

procedure output_store(s: store_t);
var
  line: line_t;
begin
  line := store_line[s];
  assert !store_out[s] "store leaves twice";
  assert s > last_out[line] "stores to one line leave out of order";
  last_out[line] := s;
  store_out[s] := true;
end;

-- ---- start -----------------------------------------------------------------
-- The two lines are symmetric, so the first store always goes to line 0
ruleset lines: 0..(1 << (STORES - 1)) - 1 do
startstate
begin
  for s: store_t do
    if s = 1 then
      store_line[s] := 0;
    else
      store_line[s] := (lines >> (s - 2)) & 1;
    end;
    store_out[s] := false;
  end;
  next_store := 1;
  for l: line_t do
    last_out[l] := 0;
  end;

  undefine buffer;
  buffer_count := 0;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;
  undefine p3;
  p3.valid := false;
  undefine p4_wu;
  p4_wu.valid := false;
  undefine p4_mem;
  p4_mem.valid := false;

  undefine tag_copy;
  undefine l2_ways;
  for w: way_t do
    tag_copy[w].valid := false;
    tag_copy[w].pending := false;
    l2_ways[w].state := INVALID;
  end;
  undefine upd_read;
  upd_read.valid := false;
  undefine upd_write;
  upd_write.valid := false;
  undefine ack_queue;
  ack_count := 0;
  undefine wait_queue;
  for s: store_t do
    wait_queue[s].state := NOT_QUEUED;
  end;
  undefine sent;
  sent_count := 0;
end;
end;

-- ---- drain strategy --------------------------------------------------------
-- While draining, the L2 only finishes what it started, lowest way first
function drain_tu(): 0..TU_CHOICES;
begin
  for w: way_t do
    if tu_legal(WAYS * LINES + WAYS + 1 + w) then
      return WAYS * LINES + WAYS + 1 + w;
    end;
  end;
  return 0;
end;

function drain_step(): 0..WAYS;
begin
  for w: way_t do
    if l2_ways[w].state = FILLING | l2_ways[w].state = WRITING_BACK then
      return w + 1;
    end;
  end;
  return 0;
end;

function drained(): boolean;
begin
  return next_store = STORES + 1
       & (forall s: store_t do store_out[s] end)
       & buffer_count = 0 & !p1.valid & !p2.valid & !p3.valid
       & !p4_wu.valid & !p4_mem.valid
       & !upd_read.valid & !upd_write.valid & ack_count = 0 & sent_count = 0
       & (forall w: way_t do
            l2_ways[w].state = INVALID | l2_ways[w].state = VALID
          end);
end;

-- ---- one clock cycle -------------------------------------------------------
procedure clock(wu_ready: boolean; mem_ready: boolean; tu: 0..TU_CHOICES;
                step: 0..WAYS; arrive: boolean);
var
  wu_accept   : boolean;
  mem_accept  : boolean;
  macros_busy : boolean;
  d3          : decision_t;
  way3        : way_t;
  wu_free     : boolean;
  ack_go      : boolean;
  p3_moves    : boolean;
  p2_moves    : boolean;
  p1_moves    : boolean;
  p1_free     : boolean;
  stages      : 0..3;
  issue_queue : boolean;
  issue_buffer: boolean;
  new_p1      : read_stage_t;
  new_p2      : stage_t;
  new_p3      : stage_t;
  new_wu      : wu_reg_t;
  new_mem     : mem_reg_t;
  new_update  : update_t;
  entry       : ack_t;
  s           : store_t;
  w           : way_t;
begin
  -- ports
  wu_accept := p4_wu.valid & wu_ready
               & !(p4_wu.op = MERGE & merge_waits(p4_wu.way));
  mem_accept := p4_mem.valid & mem_ready;
  macros_busy := upd_read.valid | upd_write.valid;

  -- decision and stalls
  undefine d3;
  undefine way3;
  if p3.valid then
    d3 := decide(p3.store, p3.view);
    if d3 != DO_MISS & d3 != WAIT_BEHIND then
      way3 := decided_way(p3.store, p3.view);
    end;
  end;
  wu_free := !p4_wu.valid | wu_accept;
  ack_go := wu_free & ack_count > 0 & !ack_queue[0].wait_mem;
  p3_moves := p3.valid
              & (d3 = WAIT_WAY | d3 = WAIT_BEHIND
                 | (d3 = DO_MISS & (!p4_mem.valid | mem_accept))
                 | ((d3 = DO_WRITE | d3 = DO_MERGE) & wu_free & !ack_go));
  p2_moves := p2.valid & (!p3.valid | p3_moves);
  p1_moves := p1.valid & p1.fresh & (!p2.valid | p2_moves);
  p1_free := !p1.valid | p1_moves;
  stages := 0;
  if p1.valid then stages := stages + 1; end;
  if p2.valid then stages := stages + 1; end;
  if p3.valid then stages := stages + 1; end;
  issue_queue := !macros_busy & p1_free & any_released();
  issue_buffer := !macros_busy & p1_free & !any_released() & buffer_count > 0
                  & QUEUE - queue_used() > stages;

  -- P2 and P3, with the update of this read cycle forwarded
  undefine new_p3;
  new_p3.valid := false;
  if p2_moves then
    new_p3 := p2;
  elsif p3.valid & !p3_moves then
    new_p3 := p3;
  end;
  undefine new_p2;
  new_p2.valid := false;
  if p1_moves then
    new_p2.valid := true;
    new_p2.store := p1.store;
    new_p2.view := p1.view;
  elsif p2.valid & !p2_moves then
    new_p2 := p2;
  end;
  if upd_read.valid then
    if new_p3.valid then forward(new_p3.view, upd_read); end;
    if new_p2.valid then forward(new_p2.view, upd_read); end;
  end;

  -- P1: a held store reads its set again whenever the macros are free
  undefine new_p1;
  new_p1.valid := false;
  if p1.valid & !p1_moves then
    new_p1.valid := true;
    new_p1.store := p1.store;
    new_p1.fresh := !macros_busy;
    if new_p1.fresh then
      new_p1.view := tag_copy;
    end;
  elsif issue_queue then
    s := oldest_released();
    wait_queue[s].state := IN_PIPE;
    new_p1.valid := true;
    new_p1.store := s;
    new_p1.fresh := true;
    new_p1.view := tag_copy;
  elsif issue_buffer then
    new_p1.valid := true;
    new_p1.store := buffer[0];
    new_p1.fresh := true;
    new_p1.view := tag_copy;
    for i: 0..BUFFER-2 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    undefine buffer[buffer_count - 1];
    buffer_count := buffer_count - 1;
  end;

  -- L2 and memory take the outputs
  if wu_accept then
    w := p4_wu.way;
    switch p4_wu.op
    case ACK:
      assert sent_count > 0 & sent[0].way = w "ACK without a matching update";
      switch sent[0].op
      case ALLOC:
        assert !(p4_mem.valid & store_line[p4_mem.store] = l2_ways[w].line)
               "ALLOC ACK while a miss to its line waits at the memory port";
        l2_ways[w].state := FILLING;
      case EVICT:
        l2_ways[w].state := WRITING_BACK;
      case FILL:
      end;
      for i: 0..UNANSWERED-2 do
        if i + 1 < sent_count then
          sent[i] := sent[i + 1];
        end;
      end;
      undefine sent[sent_count - 1];
      sent_count := sent_count - 1;
    case WRITE:
      assert (l2_ways[w].state = VALID | l2_ways[w].state = EVICT_SENT)
             "WRITE to a way that is not valid";
      assert l2_ways[w].line = store_line[p4_wu.store]
             "WRITE to the wrong line";
      output_store(p4_wu.store);
    case MERGE:
      assert (l2_ways[w].state = LANDED | l2_ways[w].state = VALID
              | l2_ways[w].state = EVICT_SENT) "MERGE to a way without a fill";
      assert l2_ways[w].line = store_line[p4_wu.store]
             "MERGE to the wrong line";
      output_store(p4_wu.store);
    end;
  end;
  if mem_accept then
    assert !l2_read_line(store_line[p4_mem.store])
           "miss reaches memory after the L2 read the line";
    output_store(p4_mem.store);
  end;

  -- P4 registers and the wait queue entry of the P3 store
  new_wu := p4_wu;
  if wu_accept then
    undefine new_wu;
    new_wu.valid := false;
  end;
  new_mem := p4_mem;
  if mem_accept then
    undefine new_mem;
    new_mem.valid := false;
  end;
  if ack_go then
    undefine new_wu;
    new_wu.valid := true;
    new_wu.op := ACK;
    new_wu.way := ack_queue[0].way;
    new_wu.alloc := ack_queue[0].op = ALLOC;
    for i: 0..ACK_DEPTH-2 do
      if i + 1 < ack_count then
        ack_queue[i] := ack_queue[i + 1];
      end;
    end;
    undefine ack_queue[ack_count - 1];
    ack_count := ack_count - 1;
  end;
  if p3_moves then
    s := p3.store;
    switch d3
    case WAIT_WAY, WAIT_BEHIND:
      assert wait_queue[s].state = IN_PIPE | queue_used() < QUEUE
             "wait queue full at a P3 decision";
      if d3 = WAIT_WAY then
        wait_queue[s].state := ON_WAY;
        wait_queue[s].way := way3;
      else
        undefine wait_queue[s].way;
        wait_queue[s].state := BEHIND;
      end;
    case DO_WRITE, DO_MERGE:
      undefine wait_queue[s];
      wait_queue[s].state := NOT_QUEUED;
      undefine new_wu;
      new_wu.valid := true;
      if d3 = DO_WRITE then
        new_wu.op := WRITE;
      else
        new_wu.op := MERGE;
      end;
      new_wu.way := way3;
      new_wu.store := s;
      new_wu.alloc := false;
    case DO_MISS:
      undefine wait_queue[s];
      wait_queue[s].state := NOT_QUEUED;
      new_mem.valid := true;
      new_mem.store := s;
    end;
  end;

  -- update read cycle: expected state, release of the waiting stores
  if upd_read.valid then
    assert expected_state(tag_copy[upd_read.way], upd_read)
           "tag update in a state it does not expect";
    if upd_read.op = FILL then
      for q: store_t do
        if wait_queue[q].state = ON_WAY & wait_queue[q].way = upd_read.way then
          undefine wait_queue[q].way;
          wait_queue[q].state := RELEASED;
        end;
      end;
    end;
  end;
  for q: store_t do
    if wait_queue[q].state = BEHIND & older_released(q, store_line[q]) then
      wait_queue[q].state := RELEASED;
    end;
  end;

  -- update write cycle: tag word written, ACK queued
  if mem_accept then
    for i: 0..ACK_DEPTH-1 do
      if i < ack_count then
        ack_queue[i].wait_mem := false;
      end;
    end;
  end;
  if upd_write.valid then
    forward(tag_copy, upd_write);
    assert ack_count < ACK_DEPTH "ACK queue overflow";
    entry.op := upd_write.op;
    entry.way := upd_write.way;
    entry.wait_mem := upd_write.op = ALLOC & p4_mem.valid & !mem_accept
                      & store_line[p4_mem.store] = upd_write.tag;
    ack_queue[ack_count] := entry;
    ack_count := ack_count + 1;
  end;

  -- L2 tag update port and own progress
  undefine new_update;
  new_update.valid := false;
  if tu > 0 then
    new_update.valid := true;
    if tu <= WAYS * LINES then
      w := (tu - 1) / LINES;
      l2_ways[w].state := ALLOC_SENT;
      l2_ways[w].line := (tu - 1) % LINES;
      new_update.op := ALLOC;
    elsif tu <= WAYS * LINES + WAYS then
      w := tu - WAYS * LINES - 1;
      l2_ways[w].state := EVICT_SENT;
      new_update.op := EVICT;
    else
      w := tu - WAYS * LINES - WAYS - 1;
      new_update.op := FILL;
    end;
    new_update.way := w;
    new_update.tag := l2_ways[w].line;
    if new_update.op = FILL then
      if l2_ways[w].state = LANDED then
        l2_ways[w].state := VALID;
      else
        undefine l2_ways[w];
        l2_ways[w].state := INVALID;
      end;
    end;
    sent[sent_count].op := new_update.op;
    sent[sent_count].way := w;
    sent_count := sent_count + 1;
  end;
  if step > 0 then
    if l2_ways[step - 1].state = FILLING then
      l2_ways[step - 1].state := LANDED;
    else
      l2_ways[step - 1].state := WB_DONE;
    end;
  end;

  -- store arrival from the release bus
  if arrive then
    buffer[buffer_count] := next_store;
    buffer_count := buffer_count + 1;
    next_store := next_store + 1;
  end;

  -- registers
  p1 := new_p1;
  p2 := new_p2;
  p3 := new_p3;
  p4_wu := new_wu;
  p4_mem := new_mem;
  upd_write := upd_read;
  upd_read := new_update;
end;

-- ---- rules -----------------------------------------------------------------
ruleset wu_ready: boolean; mem_ready: boolean; tu: 0..TU_CHOICES;
        step: 0..WAYS; arrive: boolean do
  rule "cycle"
    (p4_wu.valid | wu_ready) & (p4_mem.valid | mem_ready)
    & tu_legal(tu)
    & (step = 0 | l2_ways[step - 1].state = FILLING
                | l2_ways[step - 1].state = WRITING_BACK)
    & (!arrive | (next_store <= STORES & buffer_count < BUFFER))
  ==>
  begin
    clock(wu_ready, mem_ready, tu, step, arrive);
  end;
end;

-- Deadlock check. From every state, the block must empty within the limit
-- with both ready inputs at 1 and an L2 that only finishes its started work.
-- This replaces a liveness property, which took several times longer.
rule "drain"
  !drained()
==>
var
  cycles: 0..DRAIN_LIMIT;
begin
  cycles := 0;
  while !drained() & cycles < DRAIN_LIMIT do
    clock(true, true, drain_tu(), drain_step(),
          next_store <= STORES & buffer_count < BUFFER);
    cycles := cycles + 1;
  end;
  assert drained() "block does not drain with the ready inputs at 1";
end;

-- ---- stores ----------------------------------------------------------------
function places(s: store_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for i: 0..BUFFER-1 do
    if i < buffer_count & buffer[i] = s then n := n + 1; end;
  end;
  if p1.valid & p1.store = s then n := n + 1; end;
  if p2.valid & p2.store = s then n := n + 1; end;
  if p3.valid & p3.store = s then n := n + 1; end;
  if p4_wu.valid & p4_wu.op != ACK & p4_wu.store = s then n := n + 1; end;
  if p4_mem.valid & p4_mem.store = s then n := n + 1; end;
  if wait_queue[s].state != NOT_QUEUED & wait_queue[s].state != IN_PIPE then
    n := n + 1;
  end;
  return n;
end;

function in_stages(s: store_t): boolean;
begin
  return (p1.valid & p1.store = s) | (p2.valid & p2.store = s)
       | (p3.valid & p3.store = s);
end;

invariant "every store is in exactly one place"
  forall s: store_t do
    s >= next_store | (store_out[s] & places(s) = 0)
    | (!store_out[s] & places(s) = 1)
  end;

invariant "a released store in the pipeline keeps its entry"
  forall s: store_t do
    wait_queue[s].state != IN_PIPE | in_stages(s)
  end;

invariant "wait queue within its entries"
  queue_used() <= QUEUE;

-- ---- ownership -------------------------------------------------------------
invariant "one way per line in the tag copy"
  forall a: way_t do forall b: way_t do
    a = b | !(tag_copy[a].valid | tag_copy[a].pending)
          | !(tag_copy[b].valid | tag_copy[b].pending)
          | tag_copy[a].tag != tag_copy[b].tag
  end end;

function copy_matches(w: way_t): boolean;
var
  word: tag_word_t;
begin
  word := tag_copy[w];
  switch l2_ways[w].state
  case INVALID:
    return !word.valid & !word.pending;
  case ALLOC_SENT, FILLING, LANDED:
    return word.valid & word.pending & word.tag = l2_ways[w].line;
  case VALID:
    return word.valid & !word.pending & word.tag = l2_ways[w].line;
  else
    return !word.valid & word.pending & word.tag = l2_ways[w].line;
  end;
end;

invariant "tag copy inclusive"
  upd_read.valid | upd_write.valid | forall w: way_t do copy_matches(w) end;
