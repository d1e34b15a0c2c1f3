-- ============================================================================
-- rsq_messages.m : tag copy, L2 slice and memory message model
-- ============================================================================
-- Each probe decision is atomic here, and the pipeline model covers its
-- timing. The channels are in-order queues deeper than the output registers,
-- so the model allows more decisions ahead of an update than the block makes.

-- ---- sizes and revision ----------------------------------------------------
const
  WAYS             : 2;
  LINES            : 2;
  BYTES            : 2;
  STORES           : 2;
  UNANSWERED       : 2;      -- updates the L2 keeps without an ACK
  ACK_DEPTH        : 2;      -- probe ACK queue entries
  LATE_CHANGE      : false;  -- eco revision: MERGE on a fill-pending hit
  MERGE_AFTER_ACK  : true;   -- MERGE only after the way's ALLOC ACK left
  LAND_BEFORE_FILL : true;   -- a held MERGE is applied when the data lands
  ACK_AFTER_MISSES : true;   -- ALLOC ACK waits for misses to its line
  WU_DEPTH         : ACK_DEPTH + STORES;

-- ---- types -----------------------------------------------------------------
type
  way_t      : 0..WAYS-1;
  line_t     : 0..LINES-1;
  byte_t     : 0..BYTES-1;
  store_t    : 1..STORES;
  next_t     : 1..STORES+1;
  value_t    : 0..STORES;
  mask_t     : 1..(1 << BYTES) - 1;
  data_t     : array [byte_t] of value_t;

  update_op_t: enum { ALLOC, FILL, EVICT };
  wu_op_t    : enum { WRITE, ACK, MERGE };
  decision_t : enum { DO_WRITE, DO_MERGE, DO_MISS, WAIT_WAY, WAIT_BEHIND };

  tag_word_t : record
                 valid   : boolean;
                 pending : boolean;
                 tag     : line_t;
               end;

  store_state_t : enum { NOT_SENT, QUEUED, IN_FLIGHT, DONE };
  store_rec_t   : record
                    state : store_state_t;
                    line  : line_t;
                    mask  : mask_t;
                  end;

  wait_state_t  : enum { NOT_QUEUED, ON_WAY, BEHIND, RELEASED };
  wait_entry_t  : record
                    state : wait_state_t;
                    way   : way_t;
                  end;

  update_t   : record
                 op  : update_op_t;
                 way : way_t;
                 tag : line_t;
               end;

  ack_t      : record
                 op   : update_op_t;
                 way  : way_t;
                 line : line_t;
               end;

  wu_msg_t   : record
                 op    : wu_op_t;
                 way   : way_t;
                 store : store_t;
                 alloc : boolean;      -- ACK of an ALLOC, for the probe only
               end;

  l2_state_t : enum { INVALID, ALLOC_SENT, FILLING, LANDED, VALID,
                      EVICT_SENT, WRITING_BACK, WB_DONE };
  l2_way_t   : record
                 state : l2_state_t;
                 line  : line_t;
                 data  : data_t;
               end;

  sent_t     : record
                 op  : update_op_t;
                 way : way_t;
               end;

-- ---- state -----------------------------------------------------------------
var
  stores      : array [store_t] of store_rec_t;
  next_store  : next_t;
  last_applied: array [line_t] of value_t;

  tag_copy    : array [way_t] of tag_word_t;
  wait_queue  : array [store_t] of wait_entry_t;
  ack_queue   : array [0..ACK_DEPTH-1] of ack_t;
  ack_count   : 0..ACK_DEPTH;

  tu_channel  : array [0..UNANSWERED-1] of update_t;
  tu_count    : 0..UNANSWERED;
  wu_channel  : array [0..WU_DEPTH-1] of wu_msg_t;
  wu_count    : 0..WU_DEPTH;
  mem_channel : array [0..STORES-1] of store_t;
  mem_count   : 0..STORES;

  l2_ways     : array [way_t] of l2_way_t;
  sent        : array [0..UNANSWERED-1] of sent_t;
  sent_count  : 0..UNANSWERED;
  memory      : array [line_t] of data_t;

-- ---- procedures ------------------------------------------------------------
function has_byte(mask: mask_t; b: byte_t): boolean;
begin
  return ((mask >> b) & 1) = 1;
end;

function holds(word: tag_word_t; line: line_t): boolean;
begin
  return (word.valid | word.pending) & word.tag = line;
end;

function copy_holds(line: line_t): boolean;
begin
  return exists w: way_t do holds(tag_copy[w], line) end;
end;

function copy_way(line: line_t): way_t;
begin
  for w: way_t do
    if holds(tag_copy[w], line) then
      return w;
    end;
  end;
  error "copy_way without a match";
end;

function alloc_ack_outstanding(way: way_t): boolean;
begin
  return (exists i: 0..ACK_DEPTH-1 do
            i < ack_count & ack_queue[i].op = ALLOC & ack_queue[i].way = way
          end)
       | (exists i: 0..WU_DEPTH-1 do
            i < wu_count & wu_channel[i].op = ACK & wu_channel[i].alloc
            & wu_channel[i].way = way
          end);
end;

-- An older store to the same line in the wait queue keeps the line in order
function older_waiting(s: store_t; line: line_t): boolean;
begin
  return exists o: store_t do
           o < s & wait_queue[o].state != NOT_QUEUED & stores[o].line = line
         end;
end;

function older_released(s: store_t; line: line_t): boolean;
begin
  return exists o: store_t do
           o < s & wait_queue[o].state = RELEASED & stores[o].line = line
         end;
end;

function decide(s: store_t; line: line_t): decision_t;
var
  w: way_t;
begin
  if older_waiting(s, line) then
    return WAIT_BEHIND;
  end;
  if !copy_holds(line) then
    return DO_MISS;
  end;
  w := copy_way(line);
  if tag_copy[w].valid & !tag_copy[w].pending then
    return DO_WRITE;
  end;
  if LATE_CHANGE & tag_copy[w].valid
     & (!MERGE_AFTER_ACK | !alloc_ack_outstanding(w)) then
    return DO_MERGE;
  end;
  return WAIT_WAY;
end;

function ack_eligible(): boolean;
begin
  if ack_count = 0 then
    return false;
  end;
  if ack_queue[0].op != ALLOC | !ACK_AFTER_MISSES then
    return true;
  end;
  return !exists i: 0..STORES-1 do
            i < mem_count & stores[mem_channel[i]].line = ack_queue[0].line
          end;
end;

-- The output register takes an eligible ACK before a new WRITE or MERGE
function decision_allowed(s: store_t; line: line_t): boolean;
var
  d: decision_t;
begin
  d := decide(s, line);
  return !((d = DO_WRITE | d = DO_MERGE) & ack_eligible());
end;

procedure push_wu(op: wu_op_t; way: way_t; s: store_t);
begin
  assert wu_count < WU_DEPTH "write-update channel overflow";
  undefine wu_channel[wu_count];
  wu_channel[wu_count].op := op;
  wu_channel[wu_count].way := way;
  wu_channel[wu_count].store := s;
  wu_channel[wu_count].alloc := false;
  wu_count := wu_count + 1;
end;

procedure apply_decision(s: store_t);
var
  d: decision_t;
begin
  d := decide(s, stores[s].line);
  switch d
  case DO_WRITE:
    push_wu(WRITE, copy_way(stores[s].line), s);
    undefine wait_queue[s];
    wait_queue[s].state := NOT_QUEUED;
    stores[s].state := IN_FLIGHT;
  case DO_MERGE:
    push_wu(MERGE, copy_way(stores[s].line), s);
    undefine wait_queue[s];
    wait_queue[s].state := NOT_QUEUED;
    stores[s].state := IN_FLIGHT;
  case DO_MISS:
    assert mem_count < STORES "memory channel overflow";
    mem_channel[mem_count] := s;
    mem_count := mem_count + 1;
    undefine wait_queue[s];
    wait_queue[s].state := NOT_QUEUED;
    stores[s].state := IN_FLIGHT;
  case WAIT_WAY:
    wait_queue[s].state := ON_WAY;
    wait_queue[s].way := copy_way(stores[s].line);
    stores[s].state := QUEUED;
  case WAIT_BEHIND:
    undefine wait_queue[s].way;
    if older_released(s, stores[s].line) then
      wait_queue[s].state := RELEASED;
    else
      wait_queue[s].state := BEHIND;
    end;
    stores[s].state := QUEUED;
  end;
end;

procedure release_way(way: way_t);
begin
  for s: store_t do
    if wait_queue[s].state = ON_WAY & wait_queue[s].way = way then
      wait_queue[s].state := RELEASED;
      undefine wait_queue[s].way;
    end;
  end;
  for s: store_t do
    if wait_queue[s].state = BEHIND & older_released(s, stores[s].line) then
      wait_queue[s].state := RELEASED;
    end;
  end;
end;

procedure apply_store(s: store_t; var data: data_t);
var
  line: line_t;
begin
  line := stores[s].line;
  assert s > last_applied[line] "stores to one line applied out of order";
  last_applied[line] := s;
  for b: byte_t do
    if has_byte(stores[s].mask, b) then
      data[b] := s;
    end;
  end;
  stores[s].state := DONE;
end;

function l2_holds(line: line_t): boolean;
begin
  return exists w: way_t do
           l2_ways[w].state != INVALID & l2_ways[w].line = line
         end;
end;

procedure send_update(op: update_op_t; way: way_t);
begin
  assert sent_count < UNANSWERED & tu_count < UNANSWERED "update limit";
  sent[sent_count].op := op;
  sent[sent_count].way := way;
  sent_count := sent_count + 1;
  tu_channel[tu_count].op := op;
  tu_channel[tu_count].way := way;
  tu_channel[tu_count].tag := l2_ways[way].line;
  tu_count := tu_count + 1;
end;

-- The L2 holds l2_wu_ready low while a MERGE waits for its fill
function merge_waits(way: way_t): boolean;
begin
  return l2_ways[way].state = ALLOC_SENT | l2_ways[way].state = FILLING;
end;

-- Newest value of a line, wherever it lives
function line_value(line: line_t): data_t;
begin
  for w: way_t do
    if (l2_ways[w].state = FILLING | l2_ways[w].state = LANDED
        | l2_ways[w].state = VALID | l2_ways[w].state = EVICT_SENT
        | l2_ways[w].state = WRITING_BACK)
       & l2_ways[w].line = line then
      return l2_ways[w].data;
    end;
  end;
  return memory[line];
end;

function expected_value(line: line_t): data_t;
var
  d: data_t;
begin
  for b: byte_t do
    d[b] := 0;
  end;
  for s: store_t do
    if s < next_store & stores[s].line = line then
      for b: byte_t do
        if has_byte(stores[s].mask, b) then
          d[b] := s;
        end;
      end;
    end;
  end;
  return d;
end;

-- ---- start -----------------------------------------------------------------
startstate
begin
  undefine stores;
  for s: store_t do
    stores[s].state := NOT_SENT;
  end;
  next_store := 1;
  for l: line_t do
    last_applied[l] := 0;
    for b: byte_t do
      memory[l][b] := 0;
    end;
  end;

  undefine tag_copy;
  undefine l2_ways;
  for w: way_t do
    tag_copy[w].valid := false;
    tag_copy[w].pending := false;
    l2_ways[w].state := INVALID;
  end;
  undefine wait_queue;
  for s: store_t do
    wait_queue[s].state := NOT_QUEUED;
  end;

  undefine ack_queue;
  ack_count := 0;
  undefine tu_channel;
  tu_count := 0;
  undefine wu_channel;
  wu_count := 0;
  undefine mem_channel;
  mem_count := 0;
  undefine sent;
  sent_count := 0;
end;

-- ---- probe: stores ---------------------------------------------------------
ruleset line: line_t; mask: mask_t do
  rule "store arrives"
    next_store <= STORES & decision_allowed(next_store, line)
  ==>
  begin
    stores[next_store].line := line;
    stores[next_store].mask := mask;
    apply_decision(next_store);
    next_store := next_store + 1;
  end;
end;

ruleset s: store_t do
  rule "released store looked up again"
    wait_queue[s].state = RELEASED
    & !exists o: store_t do o < s & wait_queue[o].state = RELEASED end
    & decision_allowed(s, stores[s].line)
  ==>
  begin
    undefine wait_queue[s].way;
    wait_queue[s].state := NOT_QUEUED;
    apply_decision(s);
  end;
end;

-- ---- probe: tag updates ----------------------------------------------------
rule "probe applies tag update"
  tu_count > 0
==>
var
  u: update_t;
begin
  u := tu_channel[0];
  for i: 0..UNANSWERED-2 do
    tu_channel[i] := tu_channel[i + 1];
  end;
  undefine tu_channel[UNANSWERED-1];
  tu_count := tu_count - 1;

  switch u.op
  case ALLOC:
    assert !tag_copy[u.way].valid & !tag_copy[u.way].pending
           "ALLOC to a used way";
    tag_copy[u.way].valid := true;
    tag_copy[u.way].pending := true;
    tag_copy[u.way].tag := u.tag;
  case FILL:
    assert tag_copy[u.way].pending "FILL to a way that is not pending";
    assert tag_copy[u.way].tag = u.tag "FILL with another tag";
    tag_copy[u.way].pending := false;
    if !tag_copy[u.way].valid then
      undefine tag_copy[u.way].tag;
    end;
    release_way(u.way);
  case EVICT:
    assert tag_copy[u.way].valid & !tag_copy[u.way].pending
           "EVICT of a way that is not valid";
    assert tag_copy[u.way].tag = u.tag "EVICT with another tag";
    tag_copy[u.way].valid := false;
    tag_copy[u.way].pending := true;
  end;

  assert ack_count < ACK_DEPTH "ACK queue overflow";
  ack_queue[ack_count].op := u.op;
  ack_queue[ack_count].way := u.way;
  ack_queue[ack_count].line := u.tag;
  ack_count := ack_count + 1;
end;

rule "probe sends ACK"
  ack_eligible() & wu_count < WU_DEPTH
==>
begin
  undefine wu_channel[wu_count];
  wu_channel[wu_count].op := ACK;
  wu_channel[wu_count].way := ack_queue[0].way;
  wu_channel[wu_count].alloc := ack_queue[0].op = ALLOC;
  wu_count := wu_count + 1;
  for i: 0..ACK_DEPTH-2 do
    ack_queue[i] := ack_queue[i + 1];
  end;
  undefine ack_queue[ACK_DEPTH-1];
  ack_count := ack_count - 1;
end;

-- ---- memory port -----------------------------------------------------------
rule "memory accepts miss"
  mem_count > 0
==>
var
  s: store_t;
  line: line_t;
begin
  s := mem_channel[0];
  line := stores[s].line;
  for w: way_t do
    assert !(l2_ways[w].state != INVALID & l2_ways[w].state != ALLOC_SENT
             & l2_ways[w].state != WB_DONE & l2_ways[w].line = line)
           "miss reaches memory after the L2 read the line";
  end;
  apply_store(s, memory[line]);
  for i: 0..STORES-2 do
    if i + 1 < mem_count then
      mem_channel[i] := mem_channel[i + 1];
    end;
  end;
  undefine mem_channel[mem_count - 1];
  mem_count := mem_count - 1;
end;

-- ---- L2 slice: write-update channel ----------------------------------------
rule "L2 accepts write-update"
  wu_count > 0
  & !(wu_channel[0].op = MERGE & merge_waits(wu_channel[0].way))
==>
var
  m: wu_msg_t;
  w: way_t;
begin
  m := wu_channel[0];
  for i: 0..WU_DEPTH-2 do
    wu_channel[i] := wu_channel[i + 1];
  end;
  undefine wu_channel[WU_DEPTH-1];
  wu_count := wu_count - 1;
  w := m.way;

  switch m.op
  case ACK:
    assert sent_count > 0 & sent[0].way = w "ACK without a matching update";
    switch sent[0].op
    case ALLOC:
      assert l2_ways[w].state = ALLOC_SENT "ALLOC ACK in a wrong state";
      l2_ways[w].data := memory[l2_ways[w].line];
      l2_ways[w].state := FILLING;
    case EVICT:
      assert l2_ways[w].state = EVICT_SENT "EVICT ACK in a wrong state";
      l2_ways[w].state := WRITING_BACK;
    case FILL:
    end;
    for i: 0..UNANSWERED-2 do
      sent[i] := sent[i + 1];
    end;
    undefine sent[UNANSWERED-1];
    sent_count := sent_count - 1;
  case WRITE:
    assert (l2_ways[w].state = VALID | l2_ways[w].state = EVICT_SENT)
           "WRITE to a way that is not valid";
    assert l2_ways[w].line = stores[m.store].line "WRITE to the wrong line";
    apply_store(m.store, l2_ways[w].data);
  case MERGE:
    assert (l2_ways[w].state = LANDED | l2_ways[w].state = VALID
            | l2_ways[w].state = EVICT_SENT) "MERGE to a way without a fill";
    assert l2_ways[w].line = stores[m.store].line "MERGE to the wrong line";
    apply_store(m.store, l2_ways[w].data);
  end;
end;

-- ---- L2 slice: own actions -------------------------------------------------
ruleset w: way_t; line: line_t do
  rule "L2 sends ALLOC"
    l2_ways[w].state = INVALID & !l2_holds(line) & sent_count < UNANSWERED
  ==>
  begin
    l2_ways[w].state := ALLOC_SENT;
    l2_ways[w].line := line;
    send_update(ALLOC, w);
  end;
end;

ruleset w: way_t do
  rule "L2 sends EVICT"
    l2_ways[w].state = VALID & sent_count < UNANSWERED
  ==>
  begin
    l2_ways[w].state := EVICT_SENT;
    send_update(EVICT, w);
  end;

  rule "L2 fill lands"
    LAND_BEFORE_FILL & l2_ways[w].state = FILLING
  ==>
  begin
    l2_ways[w].state := LANDED;
  end;

  rule "L2 sends FILL after the fill"
    (l2_ways[w].state = LANDED
     | (!LAND_BEFORE_FILL & l2_ways[w].state = FILLING))
    & sent_count < UNANSWERED
  ==>
  begin
    l2_ways[w].state := VALID;
    send_update(FILL, w);
  end;

  rule "memory accepts write-back"
    l2_ways[w].state = WRITING_BACK
  ==>
  begin
    memory[l2_ways[w].line] := l2_ways[w].data;
    undefine l2_ways[w].data;
    l2_ways[w].state := WB_DONE;
  end;

  rule "L2 sends FILL after the write-back"
    l2_ways[w].state = WB_DONE & sent_count < UNANSWERED
  ==>
  begin
    send_update(FILL, w);
    undefine l2_ways[w];
    l2_ways[w].state := INVALID;
  end;
end;

-- ---- ownership -------------------------------------------------------------
invariant "one way per line in the tag copy"
  forall a: way_t do forall b: way_t do
    a = b | !(tag_copy[a].valid | tag_copy[a].pending)
          | !(tag_copy[b].valid | tag_copy[b].pending)
          | tag_copy[a].tag != tag_copy[b].tag
  end end;

invariant "one way per line in the L2"
  forall a: way_t do forall b: way_t do
    a = b | l2_ways[a].state = INVALID | l2_ways[b].state = INVALID
          | l2_ways[a].line != l2_ways[b].line
  end end;

-- Once the updates in flight are applied, the copy matches the L2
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
  tu_count > 0 | forall w: way_t do copy_matches(w) end;

-- ---- data ------------------------------------------------------------------
function line_correct(line: line_t): boolean;
var
  found   : data_t;
  expected: data_t;
begin
  found := line_value(line);
  expected := expected_value(line);
  return forall b: byte_t do found[b] = expected[b] end;
end;

invariant "every line holds its last stores"
  !(forall s: store_t do stores[s].state = DONE end)
  | forall l: line_t do line_correct(l) end;

-- ---- deadlock --------------------------------------------------------------
liveness "everything drains"
  (forall s: store_t do stores[s].state = DONE end)
  & tu_count = 0 & wu_count = 0 & mem_count = 0 & ack_count = 0 & sent_count = 0
  & (forall w: way_t do
       l2_ways[w].state = INVALID | l2_ways[w].state = VALID
     end);
