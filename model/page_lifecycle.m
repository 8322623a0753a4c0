const
  PAGES : 2;
  SLOTS : 2;
  BUFFERS : 2;
  QUEUE_DEPTH : 2;
  LOG_DEPTH : 2;
  WRITES : 2;
  PASSES : 3;
  NET_RESETS : 1;
  MAX_SEQUENCE : 7;

  -- design rules; each false setting is a known counterexample
  DISCARD_ON_NET_RESET : true;
  REMARK_AFTER_STREAM_LOST : true;
  BIT_AFTER_WRITE_VISIBLE : true;
  MARKS_IGNORED_ON_REQUEUED_COPY : true;
  RECEIVER_RESET_WITH_STREAM : true;

type
  page_t : 0 .. PAGES - 1;
  slot_t : 0 .. SLOTS - 1;
  version_t : 0 .. WRITES;
  sequence_t : 0 .. MAX_SEQUENCE;
  pass_t : 0 .. PASSES + NET_RESETS;
  slot_state_t : enum { FREE, WAIT, READ };

  slot_r : record
    state : slot_state_t;
    page : page_t;
    generation : pass_t;
    redirtied : boolean;
    requeued : boolean;
    -- checking only
    by_duplicate : boolean;
    mark_requeued : boolean;
  end;

  descriptor_r : record
    page : page_t;
    generation : pass_t;
  end;

  header_r : record
    sequence : sequence_t;
    page : page_t;
    generation : pass_t;
  end;

  -- value stays undefined until host memory has been read for the burst
  burst_r : record
    slot : slot_t;
    page : page_t;
    value : version_t;
    discard : boolean;
  end;

  staged_r : record
    page : page_t;
    value : version_t;
  end;

  copy_r : record
    sequence : sequence_t;
    value : version_t;
    generation : pass_t;
  end;

var
  -- guest and host memory
  memory : array [page_t] of version_t;
  bitmap : array [page_t] of boolean;
  writes_left : 0 .. WRITES;
  -- a logged write whose data is not yet visible to reads
  landing : array [page_t] of boolean;
  paused : boolean;
  log : array [0 .. LOG_DEPTH - 1] of page_t;
  log_count : 0 .. LOG_DEPTH;

  -- pass control and software
  pass_number : pass_t;
  pass_active : boolean;
  harvested : boolean;
  segment : array [page_t] of boolean;
  stream_lost : boolean;
  resets_left : 0 .. NET_RESETS;
  final_pass : boolean;

  -- descriptor queue and slot tracker
  queue : array [0 .. QUEUE_DEPTH - 1] of descriptor_r;
  queue_count : 0 .. QUEUE_DEPTH;
  slots : array [slot_t] of slot_r;
  read_queue : array [0 .. SLOTS - 1] of slot_t;
  read_count : 0 .. SLOTS;

  -- read engine and staging
  next_sequence : sequence_t;
  bursts : array [0 .. 2 * BUFFERS - 1] of burst_r;
  burst_count : 0 .. 2 * BUFFERS;
  headers : array [0 .. BUFFERS - 1] of header_r;
  header_count : 0 .. BUFFERS;
  staged : array [0 .. 2 * BUFFERS - 1] of staged_r;
  staged_count : 0 .. 2 * BUFFERS;

  -- destination
  destination : array [page_t] of copy_r;
  last_sequence : sequence_t;

function owner(p : page_t) : slot_t;
begin
  for s : slot_t do
    if slots[s].state != FREE & slots[s].page = p then
      return s;
    end;
  end;
  error "owner of an idle page";
end;

function busy(p : page_t) : boolean;
begin
  return exists s : slot_t do slots[s].state != FREE & slots[s].page = p end;
end;

function staging_closed() : boolean;
begin
  return exists i : 0 .. 2 * BUFFERS - 1 do i < burst_count & bursts[i].discard end;
end;

function pass_limit() : pass_t;
begin
  return PASSES + NET_RESETS - resets_left;
end;

function quiescent() : boolean;
begin
  return !pass_active & queue_count = 0 & read_count = 0 & burst_count = 0
       & header_count = 0 & staged_count = 0
       & forall s : slot_t do slots[s].state = FREE end;
end;

function finished() : boolean;
begin
  return paused & final_pass & quiescent();
end;

-- only the order of sequences matters, so live values are renumbered by rank
procedure rank_sequences();
var
  rank : array [sequence_t] of sequence_t;
  next : sequence_t;
  live : boolean;
begin
  next := 0;
  for k : sequence_t do
    live := k = next_sequence
      | (!isundefined(last_sequence) & k = last_sequence)
      | exists i : 0 .. BUFFERS - 1 do i < header_count & headers[i].sequence = k end
      | exists p : page_t do !isundefined(destination[p].sequence) & destination[p].sequence = k end;
    if live then
      rank[k] := next;
      next := next + 1;
    else
      undefine rank[k];
    end;
  end;
  next_sequence := rank[next_sequence];
  if !isundefined(last_sequence) then
    last_sequence := rank[last_sequence];
  end;
  for i : 0 .. BUFFERS - 1 do
    if i < header_count then
      headers[i].sequence := rank[headers[i].sequence];
    end;
  end;
  for p : page_t do
    if !isundefined(destination[p].sequence) then
      destination[p].sequence := rank[destination[p].sequence];
    end;
  end;
end;

procedure free_slot(s : slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].page;
  undefine slots[s].generation;
  undefine slots[s].redirtied;
  undefine slots[s].requeued;
  undefine slots[s].by_duplicate;
  undefine slots[s].mark_requeued;
end;

procedure push_read(s : slot_t);
begin
  assert read_count < SLOTS "read queue overflow";
  read_queue[read_count] := s;
  read_count := read_count + 1;
end;

procedure complete(s : slot_t);
begin
  assert slots[s].state = READ "completion for a slot that is not in READ";
  if slots[s].redirtied then
    if !slots[s].by_duplicate then
      assert !slots[s].mark_requeued "marks requeued a slot twice in one claim";
      cover "mark requeue" true;
      slots[s].mark_requeued := true;
    end;
    cover "duplicate requeues a requeued copy" slots[s].by_duplicate & slots[s].requeued;
    slots[s].state := WAIT;
    slots[s].redirtied := false;
    slots[s].requeued := true;
    slots[s].by_duplicate := false;
    push_read(s);
  else
    free_slot(s);
  end;
end;

startstate
begin
  for p : page_t do
    memory[p] := 0;
    bitmap[p] := true;
    segment[p] := false;
    landing[p] := false;
  end;
  writes_left := WRITES;
  paused := false;
  undefine log;
  log_count := 0;

  pass_number := 0;
  pass_active := false;
  harvested := false;
  stream_lost := false;
  resets_left := NET_RESETS;
  final_pass := false;

  undefine queue;
  queue_count := 0;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  end;
  undefine read_queue;
  read_count := 0;

  next_sequence := 0;
  undefine bursts;
  burst_count := 0;
  undefine headers;
  header_count := 0;
  undefine staged;
  staged_count := 0;

  undefine destination;
  undefine last_sequence;
end;

-- guest write, logged and setting the bitmap bit
ruleset p : page_t do
  rule "guest write"
    writes_left > 0 & !paused & log_count < LOG_DEPTH & !landing[p]
  ==>
  begin
    cover "write to a page under read" busy(p) & slots[owner(p)].state = READ;
    if BIT_AFTER_WRITE_VISIBLE then
      memory[p] := memory[p] + 1;
    else
      landing[p] := true;
    end;
    bitmap[p] := true;
    log[log_count] := p;
    log_count := log_count + 1;
    writes_left := writes_left - 1;
  end;

  rule "write data lands"
    landing[p]
  ==>
  begin
    memory[p] := memory[p] + 1;
    landing[p] := false;
  end;
end;

rule "guest pause"
  !paused & forall p : page_t do !landing[p] end
==>
begin
  paused := true;
end;

-- the last pass allowed is the final one and needs the guest paused
rule "start pass"
  !pass_active & queue_count = 0 & !stream_lost
  & pass_number < pass_limit()
  & (paused | pass_number + 1 < pass_limit())
==>
begin
  pass_number := pass_number + 1;
  pass_active := true;
  harvested := false;
  final_pass := paused;
end;

rule "harvest"
  pass_active & !harvested
==>
begin
  for p : page_t do
    segment[p] := bitmap[p];
    bitmap[p] := false;
  end;
  harvested := true;
  if forall p : page_t do !segment[p] end then
    pass_active := false;
  end;
end;

rule "walk"
  pass_active & harvested & queue_count < QUEUE_DEPTH
==>
var
  found : boolean;
begin
  found := false;
  for p : page_t do
    if !found & segment[p] then
      queue[queue_count].page := p;
      queue[queue_count].generation := pass_number;
      queue_count := queue_count + 1;
      segment[p] := false;
      found := true;
    end;
  end;
  assert found "walker active with an empty segment";
  if forall p : page_t do !segment[p] end then
    pass_active := false;
  end;
end;

rule "issue"
  queue_count > 0
  & (busy(queue[0].page) | exists s : slot_t do slots[s].state = FREE end)
==>
var
  d : descriptor_r;
  s : slot_t;
  claimed : boolean;
begin
  d := queue[0];
  if busy(d.page) then
    s := owner(d.page);
    if slots[s].state = READ then
      cover "duplicate descriptor hits READ" true;
      slots[s].redirtied := true;
      slots[s].by_duplicate := true;
    end;
  else
    claimed := false;
    for f : slot_t do
      if !claimed & slots[f].state = FREE then
        slots[f].state := WAIT;
        slots[f].page := d.page;
        slots[f].generation := d.generation;
        slots[f].redirtied := false;
        slots[f].requeued := false;
        slots[f].by_duplicate := false;
        slots[f].mark_requeued := false;
        push_read(f);
        claimed := true;
      end;
    end;
  end;

  for i : 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

rule "mark"
  log_count > 0
==>
var
  p : page_t;
begin
  p := log[0];
  if busy(p) then
    alias slot : slots[owner(p)] do
      if slot.state = READ & (!slot.requeued | !MARKS_IGNORED_ON_REQUEUED_COPY) then
        slot.redirtied := true;
      end;
    end;
  end;

  for i : 0 .. LOG_DEPTH - 2 do
    if i + 1 < log_count then
      log[i] := log[i + 1];
    end;
  end;
  undefine log[log_count - 1];
  log_count := log_count - 1;
end;

-- read issue takes a staging buffer and the next sequence
rule "read issue"
  read_count > 0 & header_count < BUFFERS & !staging_closed()
  & burst_count < 2 * BUFFERS
==>
var
  s : slot_t;
begin
  s := read_queue[0];
  assert slots[s].state = WAIT "read queue holds a slot that is not in WAIT";
  for i : 0 .. SLOTS - 2 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    end;
  end;
  undefine read_queue[read_count - 1];
  read_count := read_count - 1;

  assert next_sequence < MAX_SEQUENCE "sequence range too small for the model";
  slots[s].state := READ;
  headers[header_count].sequence := next_sequence;
  headers[header_count].page := slots[s].page;
  headers[header_count].generation := slots[s].generation;
  header_count := header_count + 1;
  bursts[burst_count].slot := s;
  bursts[burst_count].page := slots[s].page;
  bursts[burst_count].discard := false;
  burst_count := burst_count + 1;
  next_sequence := next_sequence + 1;
  rank_sequences();
end;

-- host memory serves an outstanding burst at any time before its data returns
ruleset i : 0 .. 2 * BUFFERS - 1 do
  rule "memory read"
    i < burst_count & isundefined(bursts[i].value)
  ==>
  begin
    bursts[i].value := memory[bursts[i].page];
  end;
end;

-- bursts return in issue order (one read ID)
rule "last beat"
  burst_count > 0 & !isundefined(bursts[0].value)
==>
var
  b : burst_r;
begin
  b := bursts[0];
  for i : 0 .. 2 * BUFFERS - 2 do
    if i + 1 < burst_count then
      bursts[i] := bursts[i + 1];
    end;
  end;
  undefine bursts[burst_count - 1];
  burst_count := burst_count - 1;

  if !b.discard then
    assert staged_count < 2 * BUFFERS "staging overflow";
    staged[staged_count].page := b.page;
    staged[staged_count].value := b.value;
    staged_count := staged_count + 1;
  end;
  complete(b.slot);
end;

rule "send page"
  header_count > 0 & staged_count > 0
==>
var
  h : header_r;
  d : staged_r;
begin
  h := headers[0];
  d := staged[0];
  for i : 0 .. BUFFERS - 2 do
    if i + 1 < header_count then
      headers[i] := headers[i + 1];
    end;
  end;
  undefine headers[header_count - 1];
  header_count := header_count - 1;
  for i : 0 .. 2 * BUFFERS - 2 do
    if i + 1 < staged_count then
      staged[i] := staged[i + 1];
    end;
  end;
  undefine staged[staged_count - 1];
  staged_count := staged_count - 1;

  assert d.page = h.page "page sent under another page's header";
  assert isundefined(last_sequence) | h.sequence > last_sequence "stream sequence not increasing";
  last_sequence := h.sequence;
  alias copy : destination[h.page] do
    if !isundefined(copy.sequence) then
      assert h.sequence > copy.sequence "later copy carries an earlier sequence";
      assert d.value >= copy.value "later copy carries older data";
      assert h.generation >= copy.generation "later copy carries an older generation";
    end;
    copy.sequence := h.sequence;
    copy.value := d.value;
    copy.generation := h.generation;
  end;
  rank_sequences();
end;

-- staging empties at once, bursts in flight still return
rule "net reset"
  resets_left > 0
==>
begin
  cover "net reset with a burst outstanding" burst_count > 0;
  resets_left := resets_left - 1;
  -- the sequence starts again, so the receiver must forget its copies' sequences
  next_sequence := 0;
  undefine last_sequence;
  if RECEIVER_RESET_WITH_STREAM then
    for p : page_t do
      undefine destination[p].sequence;
    end;
  end;
  undefine headers;
  header_count := 0;
  undefine staged;
  staged_count := 0;
  rank_sequences();
  if DISCARD_ON_NET_RESET then
    for i : 0 .. 2 * BUFFERS - 1 do
      if i < burst_count then
        bursts[i].discard := true;
      end;
    end;
  end;
  stream_lost := true;
  final_pass := false;
  if pass_active then
    pass_active := false;
    for p : page_t do
      segment[p] := false;
    end;
  end;
end;

-- software clears stream_lost and marks the whole window dirty again
rule "recover stream"
  stream_lost & !pass_active
==>
begin
  if REMARK_AFTER_STREAM_LOST then
    for p : page_t do
      bitmap[p] := true;
    end;
  end;
  stream_lost := false;
end;

rule "done"
  finished()
==>
begin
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

invariant "destination holds the newest data after the final pass"
  finished() ->
    forall p : page_t do
      !isundefined(destination[p].value) & destination[p].value = memory[p]
    end;
