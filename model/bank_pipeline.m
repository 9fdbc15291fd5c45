-- Bank pipeline, cycle by cycle

const
  -- sizes
  CLUSTER_COUNT: 1;
  SET_COUNT: 3;
  LINES_PER_SET: 2;
  WAY_COUNT: 1;
  PENDING_QUERIES: 2;
  WAIT_DEPTH: 2;
  RSP_DEPTH: 2;
  WRITE_ROWS: 2;

  -- rules under test
  RESERVE_WRITE_ROW: true;
  INPUT_CHECKS_WAIT: true;
  FIXED_PRIORITY: false;

  -- derived sizes
  CANDIDATES: (WAY_COUNT > 3 ? 3 : WAY_COUNT);
  AHEAD_LIMIT: WAIT_DEPTH + PENDING_QUERIES + 3;
  BANK_LIMIT: WAIT_DEPTH + PENDING_QUERIES + 3;

type
  cluster_t: scalarset(CLUSTER_COUNT);
  other_set_t: scalarset(SET_COUNT - 1);
  tag_t: scalarset(LINES_PER_SET);
  way_t: 0..WAY_COUNT - 1;
  candidate_t: 0..CANDIDATES - 1;
  entry_t: scalarset(PENDING_QUERIES);
  write_row_index_t: 0..WRITE_ROWS - 1;
  wait_index_t: 0..WAIT_DEPTH - 1;
  opcode_t: enum {READ, READ_UNIQUE, EVICT};
  vector_t: array [cluster_t] of boolean;

  -- Only the observed set keeps its row. Every other set is named but holds
  -- no data, and each of its lookups may end in any outcome.
  set_id_t: record
    observed: boolean;
    other: other_set_t;
  end;

  request_t: record
    set: set_id_t;
    cluster: cluster_t;
    opcode: opcode_t;
    tag: tag_t;
    ahead: 0..AHEAD_LIMIT;
  end;

  way_record_t: record
    valid: boolean;
    tag: tag_t;
    presence: vector_t;
  end;

  row_t: record
    way: array [way_t] of way_record_t;
    age_order: array [way_t] of way_t;
  end;

  stage_kind_t: enum {LOOKUP, QUERY_REPLAY, ALLOC_REPLAY, BINV_REPLAY};

  stage_t: record
    valid: boolean;
    kind: stage_kind_t;
    set: set_id_t;
    request: request_t;
    entry: entry_t;
    write_row: write_row_index_t;
  end;

  write_row_state_t: enum {ROW_FREE, ROW_RESERVED, ROW_LOADED};

  write_row_t: record
    state: write_row_state_t;
    set: set_id_t;
    row: row_t;
  end;

  entry_state_t: enum {IDLE, RESERVED, QUERY, REPLAYING, WAIT_ANSWERS, ALLOC, BINV, WAIT_ACKS};

  entry_record_t: record
    state: entry_state_t;
    request: request_t;
    candidates: array [candidate_t] of way_t;
    candidate: candidate_t;
  end;

  message_register_t: record
    valid: boolean;
    entry: entry_t;
  end;

  source_t: enum {NO_READ, FROM_INPUT, FROM_WAIT, FROM_ENTRY};
  outcome_t: enum {KEEP_ROW, CHANGE_ROW, OPEN_ENTRY};

var
  input: request_t;
  input_valid: boolean;
  wait_buffer: array [wait_index_t] of request_t;
  wait_count: 0..WAIT_DEPTH;

  access_stage: stage_t;
  lookup_stage: stage_t;
  write_rows: array [write_row_index_t] of write_row_t;
  macro_row: row_t;

  entries: array [entry_t] of entry_record_t;
  query_register: message_register_t;
  binv_register: message_register_t;

  credits: 0..RSP_DEPTH;
  responses_queued: 0..RSP_DEPTH;

  reference: row_t;
  unanswered: 0..BANK_LIMIT;

-- Helpers

function same_set(a: set_id_t; b: set_id_t): boolean;
begin
  if a.observed | b.observed then
    return a.observed & b.observed;
  else
    return a.other = b.other;
  end;
end;

function vector_empty(vector: vector_t): boolean;
begin
  return forall c: cluster_t do !vector[c] end;
end;

function entry_holds_set(e: entry_t): boolean;
begin
  return entries[e].state != IDLE & entries[e].state != RESERVED;
end;

function entry_unapplied(e: entry_t): boolean;
begin
  return entry_holds_set(e) & entries[e].state != WAIT_ACKS;
end;


function set_held(set: set_id_t): boolean;
begin
  return (access_stage.valid & same_set(access_stage.set, set))
    | (lookup_stage.valid & same_set(lookup_stage.set, set))
    | (exists r: write_row_index_t do
         write_rows[r].state = ROW_LOADED & same_set(write_rows[r].set, set)
       end)
    | (exists e: entry_t do
         entry_holds_set(e) & same_set(entries[e].request.set, set)
       end);
end;

function waiting_for_set(set: set_id_t; limit: 0..WAIT_DEPTH): boolean;
begin
  for i: wait_index_t do
    if i < limit & same_set(wait_buffer[i].set, set) then
      return true;
    end;
  end;
  return false;
end;

function write_row_free(): boolean;
begin
  if RESERVE_WRITE_ROW then
    return exists r: write_row_index_t do write_rows[r].state = ROW_FREE end;
  else
    return true;
  end;
end;

function idle_entry(): boolean;
begin
  return exists e: entry_t do entries[e].state = IDLE end;
end;

function replay_in_flight(kind: stage_kind_t): boolean;
begin
  return (access_stage.valid & access_stage.kind = kind)
    | (lookup_stage.valid & lookup_stage.kind = kind);
end;

-- Issue eligibility

function new_request_resources(): boolean;
begin
  return write_row_free() & credits > 0 & idle_entry();
end;

function input_ready(): boolean;
begin
  return input_valid
    & !set_held(input.set)
    & (!INPUT_CHECKS_WAIT | !waiting_for_set(input.set, wait_count))
    & new_request_resources();
end;

function wait_ready(i: wait_index_t): boolean;
begin
  return i < wait_count
    & !set_held(wait_buffer[i].set)
    & !waiting_for_set(wait_buffer[i].set, i)
    & new_request_resources();
end;

function entry_ready(e: entry_t): boolean;
begin
  if !write_row_free() then
    return false;
  end;
  switch entries[e].state
  case QUERY:
    return !query_register.valid & !replay_in_flight(QUERY_REPLAY);
  case ALLOC:
    return credits > 0;
  case BINV:
    return credits > 0 & !binv_register.valid & !replay_in_flight(BINV_REPLAY);
  else
    return false;
  end;
end;

function any_entry_ready(): boolean;
begin
  return exists e: entry_t do entry_ready(e) end;
end;

function any_wait_ready(): boolean;
begin
  return exists i: wait_index_t do wait_ready(i) end;
end;

function oldest_wait_ready(i: wait_index_t): boolean;
begin
  return wait_ready(i) & forall j: wait_index_t do j < i -> !wait_ready(j) end;
end;

-- Only a lookup of another set chooses its outcome. Every other edge takes
-- KEEP_ROW, so each of them is explored once.
function outcome_allowed(outcome: outcome_t): boolean;
begin
  if lookup_stage.valid & lookup_stage.kind = LOOKUP & !lookup_stage.set.observed then
    return true;
  else
    return outcome = KEEP_ROW;
  end;
end;

-- Row updates

procedure clear_vector(var vector: vector_t);
begin
  for c: cluster_t do
    vector[c] := false;
  end;
end;

procedure make_youngest(var row: row_t; w: way_t);
var
  position: way_t;
begin
  for i: way_t do
    if row.age_order[i] = w then
      position := i;
    end;
  end;
  for i: way_t do
    if i >= position & i < WAY_COUNT - 1 then
      row.age_order[i] := row.age_order[i + 1];
    end;
  end;
  row.age_order[WAY_COUNT - 1] := w;
end;

procedure allocate(var row: row_t; w: way_t; request: request_t);
begin
  row.way[w].valid := true;
  row.way[w].tag := request.tag;
  clear_vector(row.way[w].presence);
  row.way[w].presence[request.cluster] := true;
  make_youngest(row, w);
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_entry(var entry: entry_record_t);
begin
  undefine entry;
  entry.state := IDLE;
end;

procedure clear_write_row(var write_row: write_row_t);
begin
  undefine write_row;
  write_row.state := ROW_FREE;
end;

-- Arrival order

-- Each request to the observed set counts the older requests to it that are
-- still in the bank. The count must be zero when the request changes the set,
-- and every younger request then counts one fewer. The request being applied
-- is the only one with a count of zero, so the test below skips it.
procedure retire_ahead();
begin
  if input_valid & input.set.observed & input.ahead > 0 then
    input.ahead := input.ahead - 1;
  end;
  for i: wait_index_t do
    if i < wait_count & wait_buffer[i].set.observed & wait_buffer[i].ahead > 0 then
      wait_buffer[i].ahead := wait_buffer[i].ahead - 1;
    end;
  end;
  if access_stage.valid & access_stage.kind = LOOKUP & access_stage.set.observed
     & access_stage.request.ahead > 0 then
    access_stage.request.ahead := access_stage.request.ahead - 1;
  end;
  for e: entry_t do
    if entry_unapplied(e) & entries[e].request.set.observed & entries[e].request.ahead > 0 then
      entries[e].request.ahead := entries[e].request.ahead - 1;
    end;
  end;
end;

function count_ahead(): 0..AHEAD_LIMIT;
var
  count: 0..AHEAD_LIMIT;
begin
  count := 0;
  for i: wait_index_t do
    if i < wait_count & wait_buffer[i].set.observed then
      count := count + 1;
    end;
  end;
  if access_stage.valid & access_stage.kind = LOOKUP & access_stage.set.observed then
    count := count + 1;
  end;
  if lookup_stage.valid & lookup_stage.kind = LOOKUP & lookup_stage.set.observed then
    count := count + 1;
  end;
  for e: entry_t do
    if entry_unapplied(e) & entries[e].request.set.observed then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Compare the row that the pipeline read with the reference, which applies
-- every request in arrival order, then advance the reference.
procedure apply(request: request_t; row: row_t; merged: row_t);
begin
  assert request.ahead = 0 "request changed its set ahead of an older one";
  assert row = reference "lookup read a row that lost an update";
  reference := merged;
  retire_ahead();
end;

-- Clock edge

procedure clock_edge(source: source_t; slot: wait_index_t; chosen: entry_t; outcome: outcome_t);
var
  stage: stage_t;
  row: row_t;
  merged: row_t;
  hit: boolean;
  hit_way: way_t;
  free: boolean;
  free_way: way_t;
  load_row: boolean;
  respond: boolean;
  open_entry: boolean;
  input_moves: boolean;
  writing: boolean;
  write_index: write_row_index_t;
  new_stage: stage_t;
  found: boolean;
  reserved_row: write_row_index_t;
  reserved_entry: entry_t;
begin
  -- check the input register's set on the state before the edge
  input_moves := input_valid & source != FROM_INPUT
    & (set_held(input.set) | (INPUT_CHECKS_WAIT & waiting_for_set(input.set, wait_count)))
    & (wait_count < WAIT_DEPTH | source = FROM_WAIT);

  -- merge in the lookup stage
  stage := lookup_stage;
  load_row := false;
  respond := false;
  open_entry := false;
  if stage.valid & !stage.set.observed then
    switch stage.kind
    case LOOKUP:
      load_row := outcome = CHANGE_ROW;
      open_entry := outcome = OPEN_ENTRY;
      respond := !open_entry;
    case ALLOC_REPLAY, BINV_REPLAY:
      load_row := true;
      respond := true;
    end;

  elsif stage.valid then
    -- The row is read here rather than carried from edge 3. The assertion at
    -- the write port shows that no write reaches a set with a lookup in flight.
    row := macro_row;
    merged := row;
    hit := false;
    free := false;
    for w: way_t do
      if row.way[w].valid then
        if stage.kind = LOOKUP & row.way[w].tag = stage.request.tag then
          hit := true;
          hit_way := w;
        end;
      elsif !free then
        free := true;
        free_way := w;
      end;
    end;

    switch stage.kind
    case LOOKUP:
      if hit then
        switch stage.request.opcode
        case READ:
          merged.way[hit_way].presence[stage.request.cluster] := true;
          make_youngest(merged, hit_way);
        case READ_UNIQUE:
          clear_vector(merged.way[hit_way].presence);
          merged.way[hit_way].presence[stage.request.cluster] := true;
          make_youngest(merged, hit_way);
        case EVICT:
          merged.way[hit_way].presence[stage.request.cluster] := false;
          if vector_empty(merged.way[hit_way].presence) then
            merged.way[hit_way].valid := false;
            undefine merged.way[hit_way].tag;
          end;
        end;
        respond := true;
      elsif stage.request.opcode = EVICT then
        respond := true;
      elsif free then
        allocate(merged, free_way, stage.request);
        respond := true;
      else
        open_entry := true;
      end;
      if respond then
        apply(stage.request, row, merged);
      end;

    case QUERY_REPLAY:
      assert row.way[entries[stage.entry].candidates[entries[stage.entry].candidate]].valid
             "held set lost its candidate";

    case ALLOC_REPLAY:
      allocate(merged, entries[stage.entry].candidates[entries[stage.entry].candidate],
               entries[stage.entry].request);
      respond := true;
      apply(entries[stage.entry].request, row, merged);

    case BINV_REPLAY:
      allocate(merged, entries[stage.entry].candidates[0], entries[stage.entry].request);
      respond := true;
      apply(entries[stage.entry].request, row, merged);
    end;
    load_row := merged != row;
  end;

  -- write a row in a cycle with no read
  writing := false;
  if source = NO_READ then
    for r: write_row_index_t do
      if !writing & write_rows[r].state = ROW_LOADED then
        writing := true;
        write_index := r;
      end;
    end;
  end;
  if writing then
    assert !(access_stage.valid & same_set(access_stage.set, write_rows[write_index].set))
           & !(lookup_stage.valid & same_set(lookup_stage.set, write_rows[write_index].set))
           "write to a set with a lookup in flight";
    if write_rows[write_index].set.observed then
      macro_row := write_rows[write_index].row;
    end;
    clear_write_row(write_rows[write_index]);
  end;

  -- load the results at edge 4
  if stage.valid then
    if RESERVE_WRITE_ROW then
      if load_row then
        write_rows[stage.write_row].state := ROW_LOADED;
        write_rows[stage.write_row].set := stage.set;
        if stage.set.observed then
          write_rows[stage.write_row].row := merged;
        end;
      else
        clear_write_row(write_rows[stage.write_row]);
      end;
    elsif load_row then
      -- The plan's first rule has one write-row register and no
      -- reservation, so a row still waiting there is overwritten.
      undefine write_rows[0];
      write_rows[0].state := ROW_LOADED;
      write_rows[0].set := stage.set;
      if stage.set.observed then
        write_rows[0].row := merged;
      end;
    end;

    if respond then
      assert unanswered > 0 "response without a request";
      unanswered := unanswered - 1;
      responses_queued := responses_queued + 1;
    elsif stage.kind != QUERY_REPLAY then
      credits := credits + 1;
    end;

    switch stage.kind
    case LOOKUP:
      if open_entry then
        entries[stage.entry].state := QUERY;
        entries[stage.entry].request := stage.request;
        if stage.set.observed then
          for k: candidate_t do
            entries[stage.entry].candidates[k] := row.age_order[k];
          end;
        end;
        entries[stage.entry].candidate := 0;
      else
        clear_entry(entries[stage.entry]);
      end;
    case QUERY_REPLAY:
      entries[stage.entry].state := WAIT_ANSWERS;
      query_register.valid := true;
      query_register.entry := stage.entry;
    case ALLOC_REPLAY:
      clear_entry(entries[stage.entry]);
    case BINV_REPLAY:
      entries[stage.entry].state := WAIT_ACKS;
      binv_register.valid := true;
      binv_register.entry := stage.entry;
    end;
  end;

  -- advance the access stage
  lookup_stage := access_stage;

  -- issue a read and reserve what its result needs
  clear_stage(new_stage);
  if source != NO_READ then
    new_stage.valid := true;
    if RESERVE_WRITE_ROW then
      found := false;
      for r: write_row_index_t do
        if !found & write_rows[r].state = ROW_FREE then
          found := true;
          reserved_row := r;
        end;
      end;
      write_rows[reserved_row].state := ROW_RESERVED;
      new_stage.write_row := reserved_row;
    end;

    if source = FROM_ENTRY then
      switch entries[chosen].state
      case QUERY:
        new_stage.kind := QUERY_REPLAY;
      case ALLOC:
        new_stage.kind := ALLOC_REPLAY;
        credits := credits - 1;
      case BINV:
        new_stage.kind := BINV_REPLAY;
        credits := credits - 1;
      end;
      new_stage.entry := chosen;
      new_stage.set := entries[chosen].request.set;
      entries[chosen].state := REPLAYING;
    else
      new_stage.kind := LOOKUP;
      if source = FROM_INPUT then
        new_stage.request := input;
      else
        new_stage.request := wait_buffer[slot];
      end;
      new_stage.set := new_stage.request.set;
      found := false;
      for e: entry_t do
        if !found & entries[e].state = IDLE then
          found := true;
          reserved_entry := e;
        end;
      end;
      entries[reserved_entry].state := RESERVED;
      new_stage.entry := reserved_entry;
      credits := credits - 1;
    end;
  end;
  access_stage := new_stage;

  -- update the wait buffer and the input register
  if source = FROM_WAIT then
    for i: wait_index_t do
      if i >= slot & i + 1 < wait_count then
        wait_buffer[i] := wait_buffer[i + 1];
      end;
    end;
    wait_count := wait_count - 1;
    undefine wait_buffer[wait_count];
  end;
  if input_moves then
    wait_buffer[wait_count] := input;
    wait_count := wait_count + 1;
  end;
  if source = FROM_INPUT | input_moves then
    undefine input;
    input_valid := false;
  end;
end;

-- Start state

startstate
begin
  undefine input;
  input_valid := false;
  undefine wait_buffer;
  wait_count := 0;
  clear_stage(access_stage);
  clear_stage(lookup_stage);
  for r: write_row_index_t do
    clear_write_row(write_rows[r]);
  end;
  for w: way_t do
    macro_row.way[w].valid := false;
    undefine macro_row.way[w].tag;
    clear_vector(macro_row.way[w].presence);
    macro_row.age_order[w] := w;
  end;
  reference := macro_row;
  for e: entry_t do
    clear_entry(entries[e]);
  end;
  undefine query_register;
  query_register.valid := false;
  undefine binv_register;
  binv_register.valid := false;
  credits := RSP_DEPTH;
  responses_queued := 0;
  unanswered := 0;
end;

-- Clock

ruleset outcome: outcome_t do

  rule "edge without a read"
    outcome_allowed(outcome)
    & !input_ready() & !any_wait_ready() & !any_entry_ready()
  ==>
  var
    unused_slot: wait_index_t;
    unused_entry: entry_t;
  begin
    clock_edge(NO_READ, unused_slot, unused_entry, outcome);
  end;

  rule "edge reads for the input register"
    outcome_allowed(outcome)
    & input_ready()
    & (!FIXED_PRIORITY | (!any_entry_ready() & !any_wait_ready()))
  ==>
  var
    unused_slot: wait_index_t;
    unused_entry: entry_t;
  begin
    clock_edge(FROM_INPUT, unused_slot, unused_entry, outcome);
  end;

  ruleset i: wait_index_t do
    rule "edge reads for a waiting request"
      outcome_allowed(outcome)
      & wait_ready(i)
      & (!FIXED_PRIORITY | (!any_entry_ready() & oldest_wait_ready(i)))
    ==>
    var
      unused_entry: entry_t;
    begin
      clock_edge(FROM_WAIT, i, unused_entry, outcome);
    end;
  end;

  ruleset e: entry_t do
    rule "edge replays a pending entry"
      outcome_allowed(outcome)
      & entry_ready(e)
    ==>
    var
      unused_slot: wait_index_t;
    begin
      clock_edge(FROM_ENTRY, unused_slot, e, outcome);
    end;
  end;

end;

-- Ingress, query engine, back-invalidate queue and response queue

-- A request offered between two edges is in the input register after the
-- first of them, as if the ingress had loaded it there at that edge. With one
-- cluster a read-unique does what a read does, so it is offered only
-- when there are two or more.
ruleset c: cluster_t; t: tag_t; op: opcode_t do
  rule "ingress loads a request to the observed set"
    !input_valid & (op != READ_UNIQUE | CLUSTER_COUNT > 1)
  ==>
  begin
    input.set.observed := true;
    undefine input.set.other;
    input.cluster := c;
    input.opcode := op;
    input.tag := t;
    input.ahead := count_ahead();
    input_valid := true;
    unanswered := unanswered + 1;
  end;
end;

ruleset s: other_set_t do
  rule "ingress loads a request to another set"
    !input_valid
  ==>
  begin
    undefine input;
    input.set.observed := false;
    input.set.other := s;
    input_valid := true;
    unanswered := unanswered + 1;
  end;
end;

rule "query engine takes the query"
  query_register.valid
==>
begin
  undefine query_register;
  query_register.valid := false;
end;

rule "back-invalidate queue takes the message"
  binv_register.valid
==>
begin
  undefine binv_register;
  binv_register.valid := false;
end;

ruleset e: entry_t do
  rule "answers say no target holds the line"
    entries[e].state = WAIT_ANSWERS
    & !(query_register.valid & query_register.entry = e)
  ==>
  begin
    entries[e].state := ALLOC;
  end;

  rule "answers say a target holds the line"
    entries[e].state = WAIT_ANSWERS
    & !(query_register.valid & query_register.entry = e)
  ==>
  begin
    if entries[e].candidate < CANDIDATES - 1 then
      entries[e].candidate := entries[e].candidate + 1;
      entries[e].state := QUERY;
    else
      entries[e].state := BINV;
    end;
  end;

  rule "every target acknowledges"
    entries[e].state = WAIT_ACKS
    & !(binv_register.valid & binv_register.entry = e)
  ==>
  begin
    clear_entry(entries[e]);
  end;
end;

rule "response queue frees an entry"
  responses_queued > 0
==>
begin
  responses_queued := responses_queued - 1;
  credits := credits + 1;
end;

-- Properties

invariant "the observed set holds the reference row unless a newer row waits"
  (forall r: write_row_index_t do
     !(write_rows[r].state = ROW_LOADED & write_rows[r].set.observed)
   end)
  -> macro_row = reference;

invariant "two write-row registers never hold one set"
  forall r: write_row_index_t do
    forall q: write_row_index_t do
      (r != q & write_rows[r].state = ROW_LOADED & write_rows[q].state = ROW_LOADED)
      -> !same_set(write_rows[r].set, write_rows[q].set)
    end
  end;

invariant "response credits add up"
  credits + responses_queued
  + (access_stage.valid & access_stage.kind != QUERY_REPLAY ? 1 : 0)
  + (lookup_stage.valid & lookup_stage.kind != QUERY_REPLAY ? 1 : 0)
  = RSP_DEPTH;

invariant "an empty bank owes no response"
  (!input_valid & wait_count = 0 & !access_stage.valid & !lookup_stage.valid
   & forall e: entry_t do entries[e].state = IDLE | entries[e].state = WAIT_ACKS end)
  -> unanswered = 0;

liveness "every request is answered"
  !input_valid & wait_count = 0
  & !access_stage.valid & !lookup_stage.valid
  & (forall e: entry_t do entries[e].state = IDLE end)
  & (forall r: write_row_index_t do write_rows[r].state = ROW_FREE end);
