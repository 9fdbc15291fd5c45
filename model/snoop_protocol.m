-- Snoop filter message protocol

const
  -- sizes
  CLUSTER_COUNT: 3;
  SET_COUNT: 1;
  LINES_PER_SET: 2;
  WAY_COUNT: 1;
  PENDING_QUERIES: 1;
  WAIT_DEPTH: 1;
  QRY_CREDITS: 1;
  BINV_CREDITS: 1;
  QRSP_CREDITS: 1;
  RESET_LIMIT: 2;

  -- last edge after rst_n rises at which each end is still in reset
  SLICE_RELEASE_FIRST: 2;
  SLICE_RELEASE_LAST: 3;
  MESH_RELEASE_FIRST: 1;
  MESH_RELEASE_LAST: 4;

  -- rules under test
  FILL_ORDER: true;
  WRITEBACK_BUFFER: true;
  GENERATION_CHECK: true;
  SLICE_GRANTS_QRSP: true;
  GRANT_AFTER_CLEAR: true;
  GRANT_SKIPS_RETURN: true;

  -- derived sizes
  HOME_DEPTH: CLUSTER_COUNT * (1 + PENDING_QUERIES);

  -- The slice ends its array clear at edge 260. The model ends it at the
  -- mesh stop's last release edge and from then on lets every channel event
  -- fall on any later edge, which covers a clear of any length.
  CLEAR_EDGE: MESH_RELEASE_LAST;

type
  cluster_t: scalarset(CLUSTER_COUNT);
  set_t: scalarset(SET_COUNT);
  tag_t: scalarset(LINES_PER_SET);
  line_t: record
    set: set_t;
    tag: tag_t;
  end;
  way_t: 0..WAY_COUNT - 1;
  entry_t: scalarset(PENDING_QUERIES);
  opcode_t: enum {READ, READ_UNIQUE, EVICT, WRITEBACK};
  status_t: enum {MISS, HIT};
  cache_t: enum {INVALID, SHARED, MODIFIED};
  kind_t: enum {QUERY, BACK_INVALIDATE};
  vector_t: array [cluster_t] of boolean;

  request_t: record
    cluster: cluster_t;
    opcode: opcode_t;
    line: line_t;
    entry: entry_t;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
    presence: vector_t;
  end;

  set_record_t: record
    way: array [way_t] of way_record_t;
    age_order: array [way_t] of way_t;
  end;

  entry_record_t: record
    active: boolean;
    request: request_t;
    phase: kind_t;
    candidate: way_t;
    victim_way: way_t;
    victim_line: line_t;
    waiting: vector_t;
    held: boolean;
    issued: boolean;
  end;

  message_t: record
    entry: entry_t;
    generation: boolean;
    line: line_t;
    undelivered: vector_t;
  end;

  answer_t: record
    valid: boolean;
    kind: kind_t;
    held: boolean;
  end;

  qrsp_message_t: record
    cluster: cluster_t;
    entry: entry_t;
    generation: boolean;
    answer: answer_t;
  end;

  writeback_t: record
    active: boolean;
    line: line_t;
    current: boolean;
    generation: boolean;
  end;

  cluster_record_t: record
    cache: array [set_t] of array [tag_t] of cache_t;
    current: array [set_t] of array [tag_t] of boolean;
    request_active: boolean;
    request_opcode: opcode_t;
    request_line: line_t;
    fill_active: boolean;
    fill_line: line_t;
    fill_grant: cache_t;
    fill_current: boolean;
    writeback: array [entry_t] of writeback_t;
    answer: array [entry_t] of array [boolean] of answer_t;
  end;

var
  cluster: array [cluster_t] of cluster_record_t;
  memory_current: array [set_t] of array [tag_t] of boolean;

  home_queue: array [0..HOME_DEPTH - 1] of request_t;
  home_count: 0..HOME_DEPTH;

  sets: array [set_t] of set_record_t;
  entries: array [entry_t] of entry_record_t;
  wait_buffer: array [0..WAIT_DEPTH - 1] of request_t;
  wait_count: 0..WAIT_DEPTH;
  generation: boolean;

  qry_channel: array [0..QRY_CREDITS - 1] of message_t;
  qry_count: 0..QRY_CREDITS;
  binv_channel: array [0..BINV_CREDITS - 1] of message_t;
  binv_count: 0..BINV_CREDITS;

  -- query-response channel
  qrsp_channel: array [0..QRSP_CREDITS - 1] of qrsp_message_t;
  qrsp_count: 0..QRSP_CREDITS;
  qrsp_credits: 0..QRSP_CREDITS;
  qrsp_returns: 0..QRSP_CREDITS;
  qrsp_pulses: 0..QRSP_CREDITS;
  qrsp_owed: 0..QRSP_CREDITS;

  -- edges since rst_n rose, until the clear ends
  channel_edge: 0..CLEAR_EDGE;
  slice_in_reset: boolean;
  mesh_in_reset: boolean;

  resets_left: 0..RESET_LIMIT;

-- Helpers

function candidate_limit(): way_t;
begin
  if WAY_COUNT > 3 then
    return 2;
  else
    return WAY_COUNT - 1;
  end;
end;

function vector_empty(vector: vector_t): boolean;
begin
  return forall c: cluster_t do !vector[c] end;
end;

function set_busy(set: set_t): boolean;
begin
  return exists e: entry_t do
    entries[e].active & entries[e].request.line.set = set
  end;
end;

function waiting_for_set(set: set_t; limit: 0..WAIT_DEPTH): boolean;
begin
  for i := 0 to WAIT_DEPTH - 1 do
    if i < limit & wait_buffer[i].line.set = set then
      return true;
    end;
  end;
  return false;
end;

function line_locked(set: set_t; tag: tag_t): boolean;
begin
  return exists c: cluster_t do
    cluster[c].request_active
    & cluster[c].request_opcode != EVICT
    & cluster[c].request_line.set = set
    & cluster[c].request_line.tag = tag
  end;
end;

function tracked(c: cluster_t; set: set_t; tag: tag_t): boolean;
begin
  return exists w: way_t do
    sets[set].way[w].valid
    & sets[set].way[w].line.tag = tag
    & sets[set].way[w].presence[c]
  end;
end;

function awaiting_ack(c: cluster_t; set: set_t; tag: tag_t): boolean;
begin
  return exists e: entry_t do
    entries[e].active
    & entries[e].phase = BACK_INVALIDATE
    & entries[e].victim_line.set = set
    & entries[e].victim_line.tag = tag
    & entries[e].waiting[c]
  end;
end;

procedure clear_vector(var vector: vector_t);
begin
  for c: cluster_t do
    vector[c] := false;
  end;
end;

procedure clear_way(var way: way_record_t);
begin
  way.valid := false;
  undefine way.line;
  clear_vector(way.presence);
end;

procedure clear_entry(var entry: entry_record_t);
begin
  undefine entry;
  entry.active := false;
end;

procedure clear_writeback(var writeback: writeback_t);
begin
  undefine writeback;
  writeback.active := false;
end;

procedure make_youngest(set: set_t; w: way_t);
var
  position: way_t;
begin
  for i: way_t do
    if sets[set].age_order[i] = w then
      position := i;
    end;
  end;
  for i: way_t do
    if i >= position & i < WAY_COUNT - 1 then
      sets[set].age_order[i] := sets[set].age_order[i + 1];
    end;
  end;
  sets[set].age_order[WAY_COUNT - 1] := w;
end;

procedure post_answer(c: cluster_t; kind: kind_t; e: entry_t; answer_generation: boolean; held: boolean);
begin
  assert !cluster[c].answer[e][answer_generation].valid "second answer for one entry";
  cluster[c].answer[e][answer_generation].valid := true;
  cluster[c].answer[e][answer_generation].kind := kind;
  if kind = QUERY then
    cluster[c].answer[e][answer_generation].held := held;
  end;
end;

procedure clear_answer(var answer: answer_t);
begin
  undefine answer;
  answer.valid := false;
end;

procedure push_home(request: request_t);
begin
  assert home_count < HOME_DEPTH "home-node queue overflow";
  home_queue[home_count] := request;
  home_count := home_count + 1;
end;

procedure pop_home();
begin
  for i := 0 to HOME_DEPTH - 1 do
    if i + 1 < home_count then
      home_queue[i] := home_queue[i + 1];
    end;
  end;
  home_count := home_count - 1;
  undefine home_queue[home_count];
end;

procedure remove_wait(index: 0..WAIT_DEPTH - 1);
begin
  for i := 0 to WAIT_DEPTH - 1 do
    if i >= index & i + 1 < wait_count then
      wait_buffer[i] := wait_buffer[i + 1];
    end;
  end;
  wait_count := wait_count - 1;
  undefine wait_buffer[wait_count];
end;

-- Home node

-- The home node's own snoops of the holders named in a response are taken
-- as one step with the response, because the home node keeps one read or
-- read-unique per line in flight until the requester has taken its fill.
procedure respond(request: request_t; status: status_t; holders: vector_t);
var
  c: cluster_t;
  line: line_t;
  writeback: writeback_t;
begin
  c := request.cluster;
  line := request.line;
  if request.opcode != WRITEBACK then
    assert cluster[c].request_active & !cluster[c].fill_active
           & cluster[c].request_opcode = request.opcode
           "response without a request";
  end;
  if status = MISS then
    assert vector_empty(holders) "miss answered with holders";
  end;

  switch request.opcode
  case READ:
    for h: cluster_t do
      if holders[h] & cluster[h].cache[line.set][line.tag] = MODIFIED then
        memory_current[line.set][line.tag] := cluster[h].current[line.set][line.tag];
        cluster[h].cache[line.set][line.tag] := SHARED;
      end;
    end;
    cluster[c].fill_active := true;
    cluster[c].fill_line := line;
    cluster[c].fill_grant := SHARED;
    cluster[c].fill_current := memory_current[line.set][line.tag];

  case READ_UNIQUE:
    for h: cluster_t do
      if holders[h] & cluster[h].cache[line.set][line.tag] != INVALID then
        if cluster[h].cache[line.set][line.tag] = MODIFIED then
          memory_current[line.set][line.tag] := cluster[h].current[line.set][line.tag];
        end;
        cluster[h].cache[line.set][line.tag] := INVALID;
        undefine cluster[h].current[line.set][line.tag];
      end;
    end;
    cluster[c].fill_active := true;
    cluster[c].fill_line := line;
    cluster[c].fill_grant := MODIFIED;
    cluster[c].fill_current := memory_current[line.set][line.tag];

  case EVICT:
    cluster[c].request_active := false;
    undefine cluster[c].request_opcode;
    undefine cluster[c].request_line;

  case WRITEBACK:
    writeback := cluster[c].writeback[request.entry];
    assert writeback.active "write-back response without a write-back";
    memory_current[line.set][line.tag] := writeback.current;
    post_answer(c, BACK_INVALIDATE, request.entry, writeback.generation, false);
    clear_writeback(cluster[c].writeback[request.entry]);
  end;
end;

-- Bank

procedure allocate(set: set_t; w: way_t; request: request_t);
begin
  sets[set].way[w].valid := true;
  sets[set].way[w].line := request.line;
  clear_vector(sets[set].way[w].presence);
  sets[set].way[w].presence[request.cluster] := true;
  make_youngest(set, w);
end;

procedure start_candidate(e: entry_t; index: way_t);
var
  set: set_t;
  w: way_t;
begin
  set := entries[e].request.line.set;
  w := sets[set].age_order[index];
  entries[e].candidate := index;
  entries[e].victim_way := w;
  entries[e].victim_line := sets[set].way[w].line;
  entries[e].waiting := sets[set].way[w].presence;
  entries[e].held := false;
  entries[e].issued := false;
end;

procedure lookup(request: request_t; e: entry_t);
var
  set: set_t;
  hit: boolean;
  w: way_t;
  holders: vector_t;
  free: boolean;
  free_way: way_t;
begin
  set := request.line.set;
  hit := false;
  free := false;
  clear_vector(holders);

  -- compare tags
  for i: way_t do
    if sets[set].way[i].valid then
      if sets[set].way[i].line = request.line then
        hit := true;
        w := i;
      end;
    elsif !free then
      free := true;
      free_way := i;
    end;
  end;
  if hit then
    holders := sets[set].way[w].presence;
    holders[request.cluster] := false;
  end;

  switch request.opcode
  case READ, READ_UNIQUE:
    if hit then
      if request.opcode = READ_UNIQUE then
        clear_vector(sets[set].way[w].presence);
      end;
      sets[set].way[w].presence[request.cluster] := true;
      make_youngest(set, w);
      respond(request, HIT, holders);
    elsif free then
      allocate(set, free_way, request);
      respond(request, MISS, holders);
    else
      -- open a pending entry on the oldest way
      entries[e].active := true;
      entries[e].request := request;
      entries[e].phase := QUERY;
      start_candidate(e, 0);
    end;

  case EVICT, WRITEBACK:
    if hit then
      sets[set].way[w].presence[request.cluster] := false;
      if vector_empty(sets[set].way[w].presence) then
        clear_way(sets[set].way[w]);
      end;
      respond(request, HIT, holders);
    else
      respond(request, MISS, holders);
    end;
  end;
end;

procedure decide(e: entry_t);
var
  set: set_t;
  request: request_t;
  empty: vector_t;
begin
  request := entries[e].request;
  set := request.line.set;
  clear_vector(empty);

  if entries[e].phase = QUERY then
    if !entries[e].held then
      allocate(set, entries[e].victim_way, request);
      clear_entry(entries[e]);
      respond(request, MISS, empty);
    elsif entries[e].candidate < candidate_limit() then
      start_candidate(e, entries[e].candidate + 1);
    else
      -- back-invalidate the oldest way and reuse it at once
      start_candidate(e, 0);
      undefine entries[e].held;
      entries[e].phase := BACK_INVALIDATE;
      allocate(set, entries[e].victim_way, request);
      respond(request, MISS, empty);
    end;
  else
    clear_entry(entries[e]);
  end;
end;

procedure take_answer(c: cluster_t; e: entry_t; answer_generation: boolean; answer: answer_t);
begin
  if GENERATION_CHECK & answer_generation != generation then
    return;
  end;

  if entries[e].active & entries[e].issued & entries[e].phase = answer.kind
     & entries[e].waiting[c] then
    entries[e].waiting[c] := false;
    if answer.kind = QUERY & answer.held then
      entries[e].held := true;
    end;
    if vector_empty(entries[e].waiting) then
      decide(e);
    end;
  elsif GENERATION_CHECK then
    error "answer that no entry expects";
  end;
end;

-- Query-response channel

function clear_ended(): boolean;
begin
  return channel_edge = CLEAR_EDGE;
end;

function grant_open(): boolean;
begin
  return qrsp_owed > 0 & (clear_ended() | !GRANT_AFTER_CLEAR);
end;

-- An end may leave reset at any edge of its range and must by the last one.
function release_allowed(in_reset: boolean; release: boolean; edge: 0..CLEAR_EDGE;
                         first: 0..CLEAR_EDGE; last: 0..CLEAR_EDGE): boolean;
begin
  if release then
    return in_reset & edge >= first & edge <= last;
  else
    return !in_reset | edge < last;
  end;
end;

procedure send_answer(c: cluster_t; e: entry_t; g: boolean);
begin
  qrsp_channel[qrsp_count].cluster := c;
  qrsp_channel[qrsp_count].entry := e;
  qrsp_channel[qrsp_count].generation := g;
  qrsp_channel[qrsp_count].answer := cluster[c].answer[e][g];
  qrsp_count := qrsp_count + 1;
  qrsp_credits := qrsp_credits - 1;
  clear_answer(cluster[c].answer[e][g]);
end;

-- Take the oldest answer on the channel, or lose it with its credit while
-- the slice's input register is in reset.
procedure receive_answer(taken: boolean);
var
  message: qrsp_message_t;
begin
  message := qrsp_channel[0];
  for i := 0 to QRSP_CREDITS - 1 do
    if i + 1 < qrsp_count then
      qrsp_channel[i] := qrsp_channel[i + 1];
    end;
  end;
  qrsp_count := qrsp_count - 1;
  undefine qrsp_channel[qrsp_count];

  if taken then
    qrsp_returns := qrsp_returns + 1;
    take_answer(message.cluster, message.entry, message.generation, message.answer);
  end;
end;

procedure reset_channel();
begin
  undefine qrsp_channel;
  qrsp_count := 0;
  qrsp_returns := 0;
  qrsp_pulses := 0;
  if SLICE_GRANTS_QRSP then
    qrsp_credits := 0;
    qrsp_owed := QRSP_CREDITS;
  else
    qrsp_credits := QRSP_CREDITS;
    qrsp_owed := 0;
  end;
  channel_edge := 0;
  slice_in_reset := true;
  mesh_in_reset := true;
end;

-- One clk edge while an end may still be in reset. Each end acts on the
-- state it held before the edge, so a release takes effect at the next edge.
procedure sample_edge();
begin
  -- count the pulse driven at the last edge
  if qrsp_pulses > 0 then
    if !mesh_in_reset then
      qrsp_credits := qrsp_credits + qrsp_pulses;
    end;
    qrsp_pulses := 0;
  end;

  -- drive the credit register
  if !slice_in_reset then
    if qrsp_returns > 0 then
      qrsp_returns := qrsp_returns - 1;
      qrsp_pulses := 1;
      if !GRANT_SKIPS_RETURN & grant_open() then
        qrsp_owed := qrsp_owed - 1;
      end;
    elsif grant_open() then
      qrsp_owed := qrsp_owed - 1;
      qrsp_pulses := 1;
    end;
  end;

  -- sample the answer that the mesh stop loaded at the last edge
  if qrsp_count > 0 then
    receive_answer(!slice_in_reset);
  end;
end;

procedure finish_edge(slice_release: boolean; mesh_release: boolean);
begin
  channel_edge := channel_edge + 1;
  if slice_release then
    slice_in_reset := false;
  end;
  if mesh_release then
    mesh_in_reset := false;
  end;
  -- count what is still in flight, since both ends are now out of reset
  if clear_ended() then
    assert !slice_in_reset & !mesh_in_reset "an end still in reset after the clear";
    undefine slice_in_reset;
    undefine mesh_in_reset;
    qrsp_credits := qrsp_credits + qrsp_returns + qrsp_pulses;
    qrsp_returns := 0;
    qrsp_pulses := 0;
  end;
end;

-- Start states

procedure initialise(resets: 0..RESET_LIMIT);
begin
  for c: cluster_t do
    undefine cluster[c];
    for s: set_t do
      for t: tag_t do
        cluster[c].cache[s][t] := INVALID;
      end;
    end;
    cluster[c].request_active := false;
    cluster[c].fill_active := false;
    for e: entry_t do
      clear_writeback(cluster[c].writeback[e]);
    end;
    for e: entry_t do
      for g: boolean do
        clear_answer(cluster[c].answer[e][g]);
      end;
    end;
  end;
  for s: set_t do
    for t: tag_t do
      memory_current[s][t] := true;
    end;
  end;

  undefine home_queue;
  home_count := 0;

  for s: set_t do
    for w: way_t do
      clear_way(sets[s].way[w]);
      sets[s].age_order[w] := w;
    end;
  end;
  for e: entry_t do
    clear_entry(entries[e]);
  end;
  undefine wait_buffer;
  wait_count := 0;
  generation := false;

  undefine qry_channel;
  qry_count := 0;
  undefine binv_channel;
  binv_count := 0;

  -- channel at rest, with every grant counted
  undefine qrsp_channel;
  qrsp_count := 0;
  qrsp_credits := QRSP_CREDITS;
  qrsp_returns := 0;
  qrsp_pulses := 0;
  qrsp_owed := 0;
  channel_edge := CLEAR_EDGE;
  undefine slice_in_reset;
  undefine mesh_in_reset;
  resets_left := resets;
end;

startstate "without reset"
begin
  initialise(0);
end;

startstate "with reset"
begin
  initialise(RESET_LIMIT);
end;

-- Clusters

-- The slice takes no request before its array clear ends. A request issued
-- earlier would only wait, so the clusters issue none until then.
ruleset c: cluster_t; s: set_t; t: tag_t do

  rule "cluster issues read"
    clear_ended()
    & !cluster[c].request_active
    & cluster[c].cache[s][t] = INVALID
    & !line_locked(s, t)
  ==>
  var
    request: request_t;
  begin
    request.cluster := c;
    request.opcode := READ;
    request.line.set := s;
    request.line.tag := t;
    undefine request.entry;
    push_home(request);
    cluster[c].request_active := true;
    cluster[c].request_opcode := READ;
    cluster[c].request_line.set := s;
    cluster[c].request_line.tag := t;
  end;

  rule "cluster issues read-unique"
    clear_ended()
    & !cluster[c].request_active
    & cluster[c].cache[s][t] != MODIFIED
    & !line_locked(s, t)
  ==>
  var
    request: request_t;
  begin
    request.cluster := c;
    request.opcode := READ_UNIQUE;
    request.line.set := s;
    request.line.tag := t;
    undefine request.entry;
    push_home(request);
    cluster[c].request_active := true;
    cluster[c].request_opcode := READ_UNIQUE;
    cluster[c].request_line.set := s;
    cluster[c].request_line.tag := t;
  end;

  -- A dirty victim's data is written to memory as the line is dropped. The
  -- evict that follows only updates the filter.
  rule "cluster evicts"
    clear_ended()
    & !cluster[c].request_active
    & cluster[c].cache[s][t] != INVALID
  ==>
  var
    request: request_t;
  begin
    if cluster[c].cache[s][t] = MODIFIED then
      memory_current[s][t] := cluster[c].current[s][t];
    end;
    cluster[c].cache[s][t] := INVALID;
    undefine cluster[c].current[s][t];
    request.cluster := c;
    request.opcode := EVICT;
    request.line.set := s;
    request.line.tag := t;
    undefine request.entry;
    push_home(request);
    cluster[c].request_active := true;
    cluster[c].request_opcode := EVICT;
    cluster[c].request_line.set := s;
    cluster[c].request_line.tag := t;
  end;

end;

ruleset c: cluster_t do

  rule "cluster takes fill"
    cluster[c].fill_active
  ==>
  var
    line: line_t;
  begin
    line := cluster[c].fill_line;
    assert cluster[c].cache[line.set][line.tag] = INVALID
           | (cluster[c].cache[line.set][line.tag] = SHARED & cluster[c].fill_grant = MODIFIED)
           "fill for a line that is already held";
    assert cluster[c].request_active & cluster[c].request_line = line "fill without a request";

    -- write the line at once after a read-unique
    if cluster[c].fill_grant = MODIFIED then
      for d: cluster_t do
        if d != c & cluster[d].cache[line.set][line.tag] != INVALID then
          cluster[d].current[line.set][line.tag] := false;
        end;
      end;
      memory_current[line.set][line.tag] := false;
    end;
    cluster[c].cache[line.set][line.tag] := cluster[c].fill_grant;
    cluster[c].current[line.set][line.tag] := cluster[c].fill_current;

    cluster[c].fill_active := false;
    undefine cluster[c].fill_line;
    undefine cluster[c].fill_grant;
    undefine cluster[c].fill_current;
    cluster[c].request_active := false;
    undefine cluster[c].request_opcode;
    undefine cluster[c].request_line;
  end;

  ruleset e: entry_t do
    rule "home node accepts write-back"
      WRITEBACK_BUFFER & cluster[c].writeback[e].active
    ==>
    begin
      memory_current[cluster[c].writeback[e].line.set][cluster[c].writeback[e].line.tag] := cluster[c].writeback[e].current;
      post_answer(c, BACK_INVALIDATE, e, cluster[c].writeback[e].generation, false);
      clear_writeback(cluster[c].writeback[e]);
    end;
  end;

end;

-- Mesh stop

-- Answers wait in the mesh stop, in any order, until it holds a credit.
ruleset c: cluster_t; e: entry_t; g: boolean do
  rule "mesh stop sends answer"
    clear_ended()
    & cluster[c].answer[e][g].valid
    & qrsp_credits > 0
    & qrsp_count < QRSP_CREDITS
  ==>
  begin
    send_answer(c, e, g);
  end;
end;

ruleset i: 0..QRY_CREDITS - 1; c: cluster_t do
  rule "mesh stop delivers query"
    i < qry_count
    & qry_channel[i].undelivered[c]
    & (!FILL_ORDER | !cluster[c].fill_active | cluster[c].fill_line != qry_channel[i].line)
  ==>
  begin
    post_answer(c, QUERY, qry_channel[i].entry, qry_channel[i].generation,
                cluster[c].cache[qry_channel[i].line.set][qry_channel[i].line.tag] != INVALID);
    qry_channel[i].undelivered[c] := false;
    if vector_empty(qry_channel[i].undelivered) then
      for j := 0 to QRY_CREDITS - 1 do
        if j >= i & j + 1 < qry_count then
          qry_channel[j] := qry_channel[j + 1];
        end;
      end;
      qry_count := qry_count - 1;
      undefine qry_channel[qry_count];
    end;
  end;
end;

ruleset i: 0..BINV_CREDITS - 1; c: cluster_t do
  rule "mesh stop delivers back-invalidate"
    i < binv_count
    & binv_channel[i].undelivered[c]
    & (!FILL_ORDER | !cluster[c].fill_active | cluster[c].fill_line != binv_channel[i].line)
  ==>
  var
    message: message_t;
    request: request_t;
  begin
    message := binv_channel[i];
    if cluster[c].cache[message.line.set][message.line.tag] = MODIFIED then
      -- park the dirty data until the home node accepts it
      assert !cluster[c].writeback[message.entry].active "second write-back for one entry";
      cluster[c].writeback[message.entry].active := true;
      cluster[c].writeback[message.entry].line := message.line;
      cluster[c].writeback[message.entry].current := cluster[c].current[message.line.set][message.line.tag];
      cluster[c].writeback[message.entry].generation := message.generation;
      if !WRITEBACK_BUFFER then
        request.cluster := c;
        request.opcode := WRITEBACK;
        request.line := message.line;
        request.entry := message.entry;
        push_home(request);
      end;
    else
      post_answer(c, BACK_INVALIDATE, message.entry, message.generation, false);
    end;
    cluster[c].cache[message.line.set][message.line.tag] := INVALID;
    undefine cluster[c].current[message.line.set][message.line.tag];

    binv_channel[i].undelivered[c] := false;
    if vector_empty(binv_channel[i].undelivered) then
      for j := 0 to BINV_CREDITS - 1 do
        if j >= i & j + 1 < binv_count then
          binv_channel[j] := binv_channel[j + 1];
        end;
      end;
      binv_count := binv_count - 1;
      undefine binv_channel[binv_count];
    end;
  end;
end;

-- Bank

rule "bank parks request"
  home_count > 0
  & (set_busy(home_queue[0].line.set) | waiting_for_set(home_queue[0].line.set, wait_count))
  & wait_count < WAIT_DEPTH
==>
begin
  wait_buffer[wait_count] := home_queue[0];
  wait_count := wait_count + 1;
  pop_home();
end;

-- Every lookup reserves a free pending entry, which a hit gives back at once.
ruleset e: entry_t do
  rule "bank looks up request"
    home_count > 0
    & !set_busy(home_queue[0].line.set)
    & !waiting_for_set(home_queue[0].line.set, wait_count)
    & !entries[e].active
  ==>
  var
    request: request_t;
  begin
    request := home_queue[0];
    pop_home();
    lookup(request, e);
  end;
end;

ruleset i: 0..WAIT_DEPTH - 1; e: entry_t do
  rule "bank replays waiting request"
    i < wait_count
    & !set_busy(wait_buffer[i].line.set)
    & !waiting_for_set(wait_buffer[i].line.set, i)
    & !entries[e].active
  ==>
  var
    request: request_t;
  begin
    request := wait_buffer[i];
    remove_wait(i);
    lookup(request, e);
  end;
end;

ruleset e: entry_t do
  rule "bank sends query"
    entries[e].active & entries[e].phase = QUERY & !entries[e].issued
    & qry_count < QRY_CREDITS
  ==>
  begin
    assert !vector_empty(entries[e].waiting) "query with no target";
    qry_channel[qry_count].entry := e;
    qry_channel[qry_count].generation := generation;
    qry_channel[qry_count].line := entries[e].victim_line;
    qry_channel[qry_count].undelivered := entries[e].waiting;
    qry_count := qry_count + 1;
    entries[e].issued := true;
  end;

  rule "bank sends back-invalidate"
    entries[e].active & entries[e].phase = BACK_INVALIDATE & !entries[e].issued
    & binv_count < BINV_CREDITS
  ==>
  begin
    assert !vector_empty(entries[e].waiting) "back-invalidate with no target";
    binv_channel[binv_count].entry := e;
    binv_channel[binv_count].generation := generation;
    binv_channel[binv_count].line := entries[e].victim_line;
    binv_channel[binv_count].undelivered := entries[e].waiting;
    binv_count := binv_count + 1;
    entries[e].issued := true;
  end;
end;

-- Query-response credits after the clear

-- Both ends are out of reset here, so a credit is counted as it is returned
-- or granted. A later count is the same as a later send by the mesh stop.
-- Grants fall before, between or after any returns.
rule "bank takes answer"
  clear_ended()
  & qrsp_count > 0
==>
begin
  receive_answer(true);
  qrsp_returns := qrsp_returns - 1;
  qrsp_credits := qrsp_credits + 1;
end;

rule "bank takes answer on a grant edge"
  !GRANT_SKIPS_RETURN
  & clear_ended()
  & qrsp_count > 0
  & grant_open()
==>
begin
  receive_answer(true);
  qrsp_returns := qrsp_returns - 1;
  qrsp_owed := qrsp_owed - 1;
  qrsp_credits := qrsp_credits + 1;
end;

rule "slice grants credit"
  clear_ended()
  & grant_open()
==>
begin
  qrsp_owed := qrsp_owed - 1;
  qrsp_credits := qrsp_credits + 1;
end;

-- Reset release

-- Edge by edge from rst_n to the end of the clear. Nothing but the channel
-- moves, since the slice clears and the clusters wait.
ruleset slice_release: boolean; mesh_release: boolean do

  rule "clk edge"
    !clear_ended()
    & release_allowed(slice_in_reset, slice_release, channel_edge + 1, SLICE_RELEASE_FIRST, SLICE_RELEASE_LAST)
    & release_allowed(mesh_in_reset, mesh_release, channel_edge + 1, MESH_RELEASE_FIRST, MESH_RELEASE_LAST)
  ==>
  begin
    sample_edge();
    finish_edge(slice_release, mesh_release);
  end;

  -- The mesh stop loads an answer at an edge once it is out of reset and
  -- held a credit before that edge.
  ruleset c: cluster_t; e: entry_t; g: boolean do
    rule "clk edge, mesh stop sends answer"
      !clear_ended()
      & release_allowed(slice_in_reset, slice_release, channel_edge + 1, SLICE_RELEASE_FIRST, SLICE_RELEASE_LAST)
      & release_allowed(mesh_in_reset, mesh_release, channel_edge + 1, MESH_RELEASE_FIRST, MESH_RELEASE_LAST)
      & !mesh_in_reset
      & qrsp_credits > 0
      & cluster[c].answer[e][g].valid
    ==>
    begin
      sample_edge();
      send_answer(c, e, g);
      finish_edge(slice_release, mesh_release);
    end;
  end;

end;

-- Reset

function stale_answer_left(): boolean;
begin
  return exists c: cluster_t do
    exists e: entry_t do
      cluster[c].answer[e][!generation].valid
    end
  end;
end;

-- The slice, the home node and the channel ends reset together. Clusters
-- invalidate this slice's lines without writing them back and drop fills and
-- write-backs in flight. Answers already in the mesh survive and carry the old
-- generation. Answers and pulses on the query-response wires are lost. One
-- generation bit allows a reset only once no answer from before the last one
-- is left.
rule "rst_n"
  resets_left > 0
  & !stale_answer_left()
==>
begin
  resets_left := resets_left - 1;

  for c: cluster_t do
    for s: set_t do
      for t: tag_t do
        cluster[c].cache[s][t] := INVALID;
        undefine cluster[c].current[s][t];
      end;
    end;
    cluster[c].request_active := false;
    undefine cluster[c].request_opcode;
    undefine cluster[c].request_line;
    cluster[c].fill_active := false;
    undefine cluster[c].fill_line;
    undefine cluster[c].fill_grant;
    undefine cluster[c].fill_current;
    for e: entry_t do
      if cluster[c].writeback[e].active then
        post_answer(c, BACK_INVALIDATE, e, cluster[c].writeback[e].generation, false);
        clear_writeback(cluster[c].writeback[e]);
      end;
    end;

    -- forget what stale answers say, since the generation check drops them unread
    if GENERATION_CHECK then
      for e: entry_t do
        for g: boolean do
          if cluster[c].answer[e][g].valid then
            undefine cluster[c].answer[e][g].kind;
            undefine cluster[c].answer[e][g].held;
          end;
        end;
      end;
    end;
  end;
  for s: set_t do
    for t: tag_t do
      memory_current[s][t] := true;
    end;
  end;

  undefine home_queue;
  home_count := 0;

  for s: set_t do
    for w: way_t do
      clear_way(sets[s].way[w]);
      sets[s].age_order[w] := w;
    end;
  end;
  for e: entry_t do
    clear_entry(entries[e]);
  end;
  undefine wait_buffer;
  wait_count := 0;
  generation := !generation;

  undefine qry_channel;
  qry_count := 0;
  undefine binv_channel;
  binv_count := 0;
  reset_channel();
end;

-- Properties

invariant "the query-response credits add up"
  qrsp_credits + qrsp_count + qrsp_returns + qrsp_pulses + qrsp_owed = QRSP_CREDITS;

invariant "every held line is tracked"
  forall c: cluster_t do
    forall s: set_t do
      forall t: tag_t do
        cluster[c].cache[s][t] != INVALID -> (tracked(c, s, t) | awaiting_ack(c, s, t))
      end
    end
  end;

invariant "every held copy is current"
  forall c: cluster_t do
    forall s: set_t do
      forall t: tag_t do
        cluster[c].cache[s][t] != INVALID -> cluster[c].current[s][t]
      end
    end
  end;

invariant "a modified line has one holder"
  forall c: cluster_t do
    forall d: cluster_t do
      forall s: set_t do
        forall t: tag_t do
          (c != d & cluster[c].cache[s][t] = MODIFIED) -> cluster[d].cache[s][t] = INVALID
        end
      end
    end
  end;

invariant "a valid way has a holder and a unique tag"
  forall s: set_t do
    forall w: way_t do
      sets[s].way[w].valid ->
        (!vector_empty(sets[s].way[w].presence)
         & forall v: way_t do
             (v != w & sets[s].way[v].valid) -> sets[s].way[v].line != sets[s].way[w].line
           end)
    end
  end;

liveness "every request is answered"
  home_count = 0
  & wait_count = 0
  & (forall e: entry_t do !entries[e].active end)
  & (forall c: cluster_t do
       !cluster[c].request_active & !cluster[c].fill_active
       & (forall e: entry_t do !cluster[c].writeback[e].active end)
     end);
