const
  PAGES : 2;
  SLOTS : 2;
  QUEUE_DEPTH : 2;
  OUTSTANDING : 2;

  -- design rules; each false setting is a known counterexample
  HIT_COUNTS_AT_COMPLETION : true;
  CLAIM_RECHECKS_FREE : true;
  CLAIM_WAITS_FOR_REQUEUE : true;

type
  page_t : 0 .. PAGES - 1;
  slot_t : 0 .. SLOTS - 1;
  page_input_t : 0 .. PAGES;
  slot_state_t : enum { FREE, WAIT, READ };

  slot_r : record
    state : slot_state_t;
    page : page_t;
    redirtied : boolean;
    requeued : boolean;
  end;

  slot_table_t : array [slot_t] of slot_r;

  stage_r : record
    valid : boolean;
    page : page_t;
  end;

  compare_r : record
    valid : boolean;
    page : page_t;
    hits : array [slot_t] of boolean;
  end;

  reduce_r : record
    valid : boolean;
    page : page_t;
    hit : boolean;
    hit_slot : slot_t;
  end;

var
  -- match array registers and record macro
  slots : slot_table_t;
  record_page : array [slot_t] of page_t;

  -- descriptor queue and issue pipeline
  queue : array [0 .. QUEUE_DEPTH - 1] of page_t;
  queue_count : 0 .. QUEUE_DEPTH;
  i0 : stage_r;
  i1 : stage_r;
  i2 : compare_r;
  i3 : reduce_r;
  free_valid : boolean;
  free_slot : slot_t;

  -- mark pipeline
  m0 : stage_r;
  m1 : stage_r;

  -- read queue and read engine
  read_queue : array [0 .. SLOTS - 1] of slot_t;
  read_count : 0 .. SLOTS;
  outstanding : array [0 .. OUTSTANDING - 1] of slot_t;
  outstanding_count : 0 .. OUTSTANDING;

  -- a page whose bitmap bit was cleared by a harvest and whose read has not started since
  pending : array [page_t] of boolean;

procedure clear_stage(var stage : stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

function in_issue(p : page_t) : boolean;
begin
  return (exists i : 0 .. QUEUE_DEPTH - 1 do i < queue_count & queue[i] = p end)
    | (i0.valid & i0.page = p) | (i1.valid & i1.page = p)
    | (i2.valid & i2.page = p) | (i3.valid & i3.page = p);
end;

function will_send(table : slot_table_t; p : page_t) : boolean;
begin
  return exists s : slot_t do
    table[s].state != FREE & table[s].page = p
    & (table[s].state = WAIT | table[s].redirtied)
  end;
end;

function quiescent() : boolean;
begin
  return queue_count = 0 & !i0.valid & !i1.valid & !i2.valid & !i3.valid
    & !m0.valid & !m1.valid
    & (forall s : slot_t do slots[s].state = FREE end)
    & (forall p : page_t do !pending[p] end);
end;

startstate
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  end;
  undefine record_page;
  undefine queue;
  queue_count := 0;
  clear_stage(i0);
  clear_stage(i1);
  undefine i2;
  i2.valid := false;
  undefine i3;
  i3.valid := false;
  free_valid := true;
  free_slot := 0;
  clear_stage(m0);
  clear_stage(m1);
  undefine read_queue;
  read_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  for p : page_t do
    pending[p] := false;
  end;
end;

-- one rule is one core clock; the four inputs are what the walker, the
-- dirty-log fifo and the read side offer in that cycle
ruleset new_descriptor : page_input_t; new_mark : page_input_t;
        read_ready : boolean; last_beat : boolean do
rule "clock"
  (!read_ready | (read_count > 0 & outstanding_count < OUTSTANDING))
  & (!last_beat | outstanding_count > 0)
  & (new_descriptor = PAGES | queue_count < QUEUE_DEPTH)
==>
var
  next : slot_table_t;
  issue_hit : array [slot_t] of boolean;
  mark_hit : array [slot_t] of boolean;
  claim : array [slot_t] of boolean;
  hit_now : boolean;
  complete : boolean;
  complete_slot : slot_t;
  read_issue : boolean;
  read_slot : slot_t;
  requeue_push : boolean;
  claim_push : boolean;
  claim_slot : slot_t;
  retire : boolean;
  dropped : boolean;
  load : boolean;
  record_writes : 0 .. 1;
  found : boolean;
  next_i2 : compare_r;
  next_i3 : reduce_r;
begin
  for s : slot_t do
    issue_hit[s] := false;
    mark_hit[s] := false;
    claim[s] := false;
  end;
  record_writes := 0;
  retire := false;
  dropped := false;
  claim_push := false;

  -- read side: completion of the oldest burst, read issue of the queue head
  complete := last_beat;
  if complete then
    complete_slot := outstanding[0];
    assert slots[complete_slot].state = READ "completion for a slot that is not in READ";
  end;
  read_issue := read_ready;
  if read_issue then
    read_slot := read_queue[0];
    assert slots[read_slot].state = WAIT "read queue head is not in WAIT";
    assert record_page[read_slot] = slots[read_slot].page "record read at issue belongs to another page";
  end;

  -- m2: compare, reduce, update in this cycle
  if m1.valid then
    for s : slot_t do
      mark_hit[s] := slots[s].state != FREE & slots[s].page = m1.page;
    end;
  end;

  -- i4: a hit counts only on a slot that is still busy
  if i3.valid then
    if i3.hit & (!CLAIM_RECHECKS_FREE | slots[i3.hit_slot].state != FREE) then
      issue_hit[i3.hit_slot] := true;
      retire := true;
      dropped := true;
      cover "hit taken on a slot completing in the same cycle" complete & complete_slot = i3.hit_slot;
      cover "mark and issue hit one slot in one cycle" mark_hit[i3.hit_slot];
    else
      cover "hit void because the slot completed after i2" i3.hit;
      if free_valid then
        claim_slot := free_slot;
        retire := true;
      else
        cover "claim waits for a free slot" true;
      end;
    end;
  end;

  -- one next-state function for completion, mark hit, issue hit and read issue
  requeue_push := false;
  for s : slot_t do
    next[s] := slots[s];
    switch slots[s].state
    case WAIT:
      if read_issue & read_slot = s then
        next[s].state := READ;
      end;
    case READ:
      hit_now := issue_hit[s] | (mark_hit[s] & !slots[s].requeued);
      if complete & complete_slot = s then
        cover "mark hit on a slot completing in the same cycle" mark_hit[s] & !slots[s].requeued;
        if slots[s].redirtied | (hit_now & HIT_COUNTS_AT_COMPLETION) then
          next[s].state := WAIT;
          next[s].redirtied := false;
          next[s].requeued := true;
          requeue_push := true;
        else
          undefine next[s];
          next[s].state := FREE;
        end;
      elsif hit_now then
        next[s].redirtied := true;
      end;
    end;
  end;

  -- a claim yields the read queue push to a requeue in the same cycle
  if i3.valid & retire & !dropped then
    if requeue_push & CLAIM_WAITS_FOR_REQUEUE then
      cover "claim waits for a requeue push" true;
      retire := false;
    else
      assert slots[claim_slot].state = FREE "claim of a busy slot";
      claim[claim_slot] := true;
      next[claim_slot].state := WAIT;
      next[claim_slot].page := i3.page;
      next[claim_slot].redirtied := false;
      next[claim_slot].requeued := false;
      assert record_writes = 0 "two writes to the record macro in one cycle";
      record_writes := record_writes + 1;
      claim_push := true;
    end;
  end;

  assert !(requeue_push & claim_push) "two pushes into the read queue in one cycle";

  -- read queue
  if read_issue then
    for i : 0 .. SLOTS - 2 do
      if i + 1 < read_count then
        read_queue[i] := read_queue[i + 1];
      end;
    end;
    undefine read_queue[read_count - 1];
    read_count := read_count - 1;
    pending[slots[read_slot].page] := false;
  end;
  for s : slot_t do
    if (requeue_push & complete & complete_slot = s) | claim[s] then
      assert read_count < SLOTS "read queue overflow";
      read_queue[read_count] := s;
      read_count := read_count + 1;
    end;
  end;

  -- a dropped descriptor needs a read that starts after its harvest
  if dropped then
    assert !pending[i3.page] | will_send(next, i3.page) "descriptor dropped and its page lost";
  end;

  -- outstanding bursts
  if complete then
    for i : 0 .. OUTSTANDING - 2 do
      if i + 1 < outstanding_count then
        outstanding[i] := outstanding[i + 1];
      end;
    end;
    undefine outstanding[outstanding_count - 1];
    outstanding_count := outstanding_count - 1;
  end;
  if read_issue then
    outstanding[outstanding_count] := read_slot;
    outstanding_count := outstanding_count + 1;
  end;

  -- record macro
  for s : slot_t do
    if claim[s] then
      record_page[s] := i3.page;
    elsif next[s].state = FREE then
      undefine record_page[s];
    end;
  end;

  -- i3: reduce and encode; the free encode is refreshed every cycle
  if i3.valid & !retire then
    next_i3 := i3;
  elsif i2.valid then
    undefine next_i3;
    next_i3.valid := true;
    next_i3.page := i2.page;
    next_i3.hit := false;
    for s : slot_t do
      if i2.hits[s] then
        assert !next_i3.hit "descriptor hits two slots";
        next_i3.hit := true;
        next_i3.hit_slot := s;
      end;
    end;
  else
    undefine next_i3;
    next_i3.valid := false;
  end;
  found := false;
  for s : slot_t do
    if !found & slots[s].state = FREE then
      found := true;
      free_slot := s;
    end;
  end;
  free_valid := found;
  if !found then
    free_slot := 0;
  end;

  -- i2: compare the page against every busy slot
  if i1.valid then
    undefine next_i2;
    next_i2.valid := true;
    next_i2.page := i1.page;
    for s : slot_t do
      next_i2.hits[s] := slots[s].state != FREE & slots[s].page = i1.page;
    end;
  else
    undefine next_i2;
    next_i2.valid := false;
  end;

  -- i0 takes the next descriptor once the one ahead leaves i4
  load := queue_count > 0 & !i0.valid & !i1.valid & !i2.valid & (!i3.valid | retire);
  i3 := next_i3;
  i2 := next_i2;
  i1 := i0;
  if load then
    i0.valid := true;
    i0.page := queue[0];
    for i : 0 .. QUEUE_DEPTH - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  else
    clear_stage(i0);
  end;

  -- walker writes a descriptor after its harvest cleared the bitmap bit
  if new_descriptor < PAGES then
    queue[queue_count] := new_descriptor;
    queue_count := queue_count + 1;
    pending[new_descriptor] := true;
  end;

  -- mark pipeline: m0 fifo read, m1 fan-out
  m1 := m0;
  if new_mark < PAGES then
    m0.valid := true;
    m0.page := new_mark;
  else
    clear_stage(m0);
  end;

  slots := next;
end;
end;

invariant "no page in two slots"
  forall a : slot_t do forall b : slot_t do
    a = b | slots[a].state = FREE | slots[b].state = FREE | slots[a].page != slots[b].page
  end end;

invariant "read queue holds each waiting slot once"
  forall s : slot_t do
    (slots[s].state = WAIT) =
      exists i : 0 .. SLOTS - 1 do i < read_count & read_queue[i] = s end
  end;

invariant "read engine holds each reading slot once"
  forall s : slot_t do
    (slots[s].state = READ) =
      exists i : 0 .. OUTSTANDING - 1 do i < outstanding_count & outstanding[i] = s end
  end;

invariant "no descriptor lost"
  forall p : page_t do
    pending[p] -> in_issue(p) | will_send(slots, p)
  end;

liveness "tracker can always drain"
  quiescent();
