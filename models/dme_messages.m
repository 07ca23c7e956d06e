-- Demote protocol messages

const
  ENTRIES: 2;
  LINES: 2;
  FIFO_DEPTH: 2;
  MESH_DEPTH: 3;

type
  tag_t: 0..ENTRIES-1;
  line_t: scalarset(LINES);
  fifo_count_t: 0..FIFO_DEPTH;
  mesh_count_t: 0..MESH_DEPTH;

  phase_t: enum { FREE, REQ, REQ_CANCELLED, STAGED, CANCEL_PENDING, SENT };
  l2_state_t: enum { L2_M, L2_S, L2_I };
  directory_t: enum { DIR_M, DIR_S, DIR_I };
  answer_kind_t: enum { ANS_DIRTY, ANS_CLEAN, ANS_ABSENT };
  update_kind_t: enum { COMMIT_SHR, COMMIT_INV, CANCEL, STORE_RESULT, SNOOP_RESULT };
  flit_kind_t: enum { WT_INV, WT_SHR, EVICT, DOWNGRADE, SNP_DATA, SNP_CLEAN, SNP_MISS, WB };
  miss_t: enum { MISS_NONE, GETS_SENT, GETM_SENT, FILL_S, FILL_M };
  snoop_answer_t: enum { NO_ANSWER, ANSWER_DATA, ANSWER_NO_DATA };

  -- "current" marks a copy of the line equal to the last write

  entry_t: record
    phase: phase_t;
    line: line_t;
    shared: boolean;
    dirty: boolean;
    current: boolean;
  end;

  l2_line_t: record
    state: l2_state_t;
    pending: boolean;
    tag: tag_t;
    store_wait: boolean;
    store_committed: boolean;
    miss: miss_t;
    fill_current: boolean;
  end;

  llc_line_t: record
    directory: directory_t;
    current: boolean;
    snooping: boolean;
    snoop_to_block: boolean;
    block_answer: snoop_answer_t;
    l2_answer: snoop_answer_t;
    answer_current: boolean;
  end;

  request_t: record
    line: line_t;
    tag: tag_t;
    shared: boolean;
    behind: fifo_count_t;
  end;

  update_t: record
    kind: update_kind_t;
    line: line_t;
    tag: tag_t;
    hit: boolean;
  end;

  flit_t: record
    kind: flit_kind_t;
    line: line_t;
    tag: tag_t;
    generation: boolean;
    current: boolean;
  end;

  ack_t: record
    in_flight: boolean;
    fill_ahead: array [line_t] of boolean;
  end;

var
  entries: array [tag_t] of entry_t;
  generation: boolean;
  l2: array [line_t] of l2_line_t;
  llc: array [line_t] of llc_line_t;

  requests: array [0..FIFO_DEPTH-1] of request_t;
  request_count: fifo_count_t;
  updates: array [0..FIFO_DEPTH-1] of update_t;
  update_count: fifo_count_t;
  mesh: array [0..MESH_DEPTH-1] of flit_t;
  mesh_count: mesh_count_t;
  acks: array [tag_t] of array [boolean] of ack_t;

-- Queue procedures

procedure push_request(line: line_t; tag: tag_t; shared: boolean);
begin
  assert request_count < FIFO_DEPTH "request queue overflow";
  requests[request_count].line := line;
  requests[request_count].tag := tag;
  requests[request_count].shared := shared;
  requests[request_count].behind := update_count;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to FIFO_DEPTH-2 do
    if i + 1 < request_count then
      requests[i] := requests[i+1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure push_update(kind: update_kind_t; line: line_t; tag: tag_t; hit: boolean);
begin
  assert update_count < FIFO_DEPTH "update queue overflow";
  updates[update_count].kind := kind;
  updates[update_count].line := line;
  if kind = COMMIT_SHR | kind = COMMIT_INV | kind = CANCEL then
    updates[update_count].tag := tag;
  end;
  if kind = STORE_RESULT then
    updates[update_count].hit := hit;
  end;
  update_count := update_count + 1;
end;

procedure pop_update();
begin
  for i := 0 to FIFO_DEPTH-2 do
    if i + 1 < update_count then
      updates[i] := updates[i+1];
    end;
  end;
  update_count := update_count - 1;
  undefine updates[update_count];
  for i := 0 to FIFO_DEPTH-1 do
    if i < request_count & requests[i].behind > 0 then
      requests[i].behind := requests[i].behind - 1;
    end;
  end;
end;

procedure push_flit(kind: flit_kind_t; line: line_t; tag: tag_t; current: boolean);
begin
  assert mesh_count < MESH_DEPTH "mesh overflow";
  mesh[mesh_count].kind := kind;
  mesh[mesh_count].line := line;
  if kind != WB & kind != SNP_MISS then
    mesh[mesh_count].tag := tag;
    mesh[mesh_count].generation := generation;
  end;
  if kind = WT_INV | kind = WT_SHR | kind = SNP_DATA | kind = WB then
    mesh[mesh_count].current := current;
  end;
  mesh_count := mesh_count + 1;
end;

procedure remove_flit(slot: mesh_count_t);
begin
  for i := 0 to MESH_DEPTH-2 do
    if i >= slot & i + 1 < mesh_count then
      mesh[i] := mesh[i+1];
    end;
  end;
  mesh_count := mesh_count - 1;
  undefine mesh[mesh_count];
end;

procedure push_ack(tag: tag_t; flit_generation: boolean);
begin
  assert !acks[tag][flit_generation].in_flight "second acknowledgment in flight";
  acks[tag][flit_generation].in_flight := true;
  for a: line_t do
    acks[tag][flit_generation].fill_ahead[a] := l2[a].miss = FILL_S | l2[a].miss = FILL_M;
  end;
end;

procedure clear_ack(tag: tag_t; flit_generation: boolean);
begin
  undefine acks[tag][flit_generation];
  acks[tag][flit_generation].in_flight := false;
end;

-- Block procedures

function live(line: line_t): boolean;
begin
  return exists t: tag_t do entries[t].phase != FREE & entries[t].line = line end;
end;

function sent_entry(line: line_t): boolean;
begin
  return exists t: tag_t do entries[t].phase = SENT & entries[t].line = line end;
end;

procedure free_entry(tag: tag_t);
begin
  undefine entries[tag];
  entries[tag].phase := FREE;
end;

-- Compare a store or snoop with every entry and cancel a demote that has
-- not committed. Returns whether an uncommitted entry matched.
function cancel_match(line: line_t): boolean;
var hit: boolean;
begin
  hit := false;
  for t: tag_t do
    if entries[t].phase != FREE & entries[t].phase != SENT & entries[t].line = line then
      hit := true;
      if entries[t].phase = REQ then
        entries[t].phase := REQ_CANCELLED;
      elsif entries[t].phase = STAGED then
        entries[t].phase := CANCEL_PENDING;
        entries[t].dirty := false;
        undefine entries[t].current;
      end;
    end;
  end;
  return hit;
end;

-- A store in the L2 makes every other copy of the line old
procedure write_line(line: line_t);
begin
  llc[line].current := false;
  for t: tag_t do
    if entries[t].phase != FREE & entries[t].line = line & entries[t].dirty then
      entries[t].current := false;
    end;
  end;
  for i := 0 to MESH_DEPTH-1 do
    if i < mesh_count & mesh[i].line = line
       & (mesh[i].kind = WT_INV | mesh[i].kind = WT_SHR | mesh[i].kind = SNP_DATA | mesh[i].kind = WB) then
      mesh[i].current := false;
    end;
  end;
  if l2[line].miss = FILL_S | l2[line].miss = FILL_M then
    l2[line].fill_current := false;
  end;
  if llc[line].l2_answer = ANSWER_DATA
     | llc[line].block_answer = ANSWER_DATA then
    llc[line].answer_current := false;
  end;
end;

-- L2 side of a state update, store result or snoop
procedure l2_take_update();
var line: line_t;
begin
  line := updates[0].line;
  switch updates[0].kind
  case COMMIT_SHR, COMMIT_INV:
    assert l2[line].pending "COMMIT for a line that is not demote-pending";
    assert l2[line].tag = updates[0].tag "COMMIT with the wrong tag";
    assert l2[line].state != L2_I "COMMIT for a line that the L2 does not hold";
    if updates[0].kind = COMMIT_SHR then
      l2[line].state := L2_S;
    else
      l2[line].state := L2_I;
    end;
    l2[line].pending := false;
    undefine l2[line].tag;
    if l2[line].store_wait then
      l2[line].store_committed := true;
    end;
  case CANCEL:
    assert l2[line].pending "CANCEL before the answer to its request";
    assert l2[line].tag = updates[0].tag "CANCEL with the wrong tag";
    l2[line].pending := false;
    undefine l2[line].tag;
  case STORE_RESULT:
    assert l2[line].store_wait "store result without a store";
    if updates[0].hit then
      assert !l2[line].store_committed "store hit and COMMIT for one store";
    else
      assert !l2[line].pending "store missed a demote-pending line";
    end;
    l2[line].store_wait := false;
    l2[line].store_committed := false;
    if l2[line].state = L2_M then
      write_line(line);
    elsif !l2[line].pending & l2[line].miss = MISS_NONE then
      l2[line].miss := GETM_SENT;
    end;
  case SNOOP_RESULT:
    assert llc[line].snooping & llc[line].l2_answer = NO_ANSWER "snoop reached the L2 twice";
    if l2[line].state = L2_M then
      llc[line].l2_answer := ANSWER_DATA;
      llc[line].answer_current := true;
    else
      llc[line].l2_answer := ANSWER_NO_DATA;
    end;
    l2[line].state := L2_I;
  end;
  pop_update();
end;

function commit_queued(line: line_t): boolean;
begin
  return exists i: 0..FIFO_DEPTH-1 do
    i < update_count & updates[i].line = line
    & (updates[i].kind = COMMIT_SHR | updates[i].kind = COMMIT_INV) end;
end;

-- The core has one store or miss outstanding at a time
function core_idle(): boolean;
begin
  return forall b: line_t do !l2[b].store_wait & l2[b].miss = MISS_NONE end;
end;

function quiet(line: line_t): boolean;
begin
  return !live(line)
    & !l2[line].pending
    & l2[line].miss = MISS_NONE
    & !l2[line].store_wait
    & !llc[line].snooping
    & (forall i: 0..FIFO_DEPTH-1 do i >= request_count | requests[i].line != line end)
    & (forall i: 0..FIFO_DEPTH-1 do i >= update_count | updates[i].line != line end)
    & (forall i: 0..MESH_DEPTH-1 do i >= mesh_count | mesh[i].line != line end);
end;

-- The ingress is a fixed pipeline, so the block takes each answer in the
-- step in which the L2 gives it.
procedure block_take_answer(kind: answer_kind_t; line: line_t; tag: tag_t);
begin
  assert entries[tag].phase != FREE & entries[tag].line = line "answer for a tag that is not live";
  switch entries[tag].phase
  case REQ:
    switch kind
    case ANS_DIRTY:
      entries[tag].phase := STAGED;
      entries[tag].dirty := true;
      entries[tag].current := true;
    case ANS_CLEAN:
      entries[tag].phase := STAGED;
    case ANS_ABSENT:
      free_entry(tag);
    end;
  case REQ_CANCELLED:
    if kind = ANS_ABSENT then
      free_entry(tag);
    else
      entries[tag].phase := CANCEL_PENDING;
    end;
  else
    error "answer for a tag that is not waiting for one";
  end;
end;

startstate
begin
  undefine entries;
  for t: tag_t do
    entries[t].phase := FREE;
  end;
  generation := false;

  undefine l2;
  undefine llc;
  for a: line_t do
    l2[a].state := L2_M;
    l2[a].pending := false;
    l2[a].store_wait := false;
    l2[a].store_committed := false;
    l2[a].miss := MISS_NONE;
    llc[a].directory := DIR_M;
    llc[a].current := false;
    llc[a].snooping := false;
    llc[a].snoop_to_block := false;
    llc[a].block_answer := NO_ANSWER;
    llc[a].l2_answer := NO_ANSWER;
  end;

  undefine requests;
  request_count := 0;
  undefine updates;
  update_count := 0;
  undefine mesh;
  mesh_count := 0;
  for t: tag_t do
    for g: boolean do
      clear_ack(t, g);
    end;
  end;
end;

-- Hint allocation

ruleset a: line_t; shared: boolean do
  rule "hint allocates"
    !live(a) & (exists t: tag_t do entries[t].phase = FREE end) & request_count < FIFO_DEPTH
  ==>
  var chosen: tag_t;
  begin
    chosen := 0;
    for t: tag_t do
      if entries[ENTRIES-1-t].phase = FREE then
        chosen := ENTRIES-1-t;
      end;
    end;
    entries[chosen].phase := REQ;
    entries[chosen].line := a;
    entries[chosen].shared := shared;
    entries[chosen].dirty := false;
    push_request(a, chosen, shared);
  end;
end;

-- L2 takes a demote request

rule "L2 answers request"
  request_count > 0 & requests[0].behind = 0
==>
var line: line_t;
begin
  line := requests[0].line;
  assert !l2[line].pending "request for a line that is already demote-pending";
  if l2[line].state = L2_M then
    l2[line].pending := true;
    l2[line].tag := requests[0].tag;
    block_take_answer(ANS_DIRTY, line, requests[0].tag);
  elsif l2[line].state = L2_S & !requests[0].shared then
    l2[line].pending := true;
    l2[line].tag := requests[0].tag;
    block_take_answer(ANS_CLEAN, line, requests[0].tag);
  else
    block_take_answer(ANS_ABSENT, line, requests[0].tag);
  end;
  pop_request();
end;

-- Launch with COMMIT

ruleset t: tag_t do
  rule "launch"
    entries[t].phase = STAGED & mesh_count < MESH_DEPTH & update_count < FIFO_DEPTH
  ==>
  var kind: flit_kind_t;
  begin
    if entries[t].dirty then
      assert entries[t].current "write-through carries an old line";
      if entries[t].shared then
        kind := WT_SHR;
      else
        kind := WT_INV;
      end;
      push_flit(kind, entries[t].line, t, entries[t].current);
    else
      if entries[t].shared then
        kind := DOWNGRADE;
      else
        kind := EVICT;
      end;
      push_flit(kind, entries[t].line, t, false);
    end;
    if entries[t].shared then
      push_update(COMMIT_SHR, entries[t].line, t, false);
    else
      push_update(COMMIT_INV, entries[t].line, t, false);
    end;
    entries[t].phase := SENT;
  end;

  rule "send CANCEL"
    entries[t].phase = CANCEL_PENDING & update_count < FIFO_DEPTH
  ==>
  begin
    push_update(CANCEL, entries[t].line, t, false);
    free_entry(t);
  end;
end;

-- Acknowledgments

ruleset t: tag_t; g: boolean do
  -- The LLC's fills and acknowledgments to this core keep their order, so
  -- a fill sent before the flit landed meets the SENT entry.
  rule "block takes acknowledgment"
    acks[t][g].in_flight & (forall a: line_t do !acks[t][g].fill_ahead[a] end)
  ==>
  begin
    if g = generation then
      assert entries[t].phase = SENT "acknowledgment for a tag that is not SENT";
      free_entry(t);
    end;
    clear_ack(t, g);
  end;
end;

-- Snoop at the block

ruleset a: line_t do
  rule "block takes snoop"
    llc[a].snoop_to_block & mesh_count < MESH_DEPTH & update_count < FIFO_DEPTH
  ==>
  var hit: boolean;
  begin
    hit := false;
    for t: tag_t do
      if entries[t].phase = SENT & entries[t].line = a then
        hit := true;
        if entries[t].dirty then
          push_flit(SNP_DATA, a, t, entries[t].current);
        else
          push_flit(SNP_CLEAN, a, t, false);
        end;
      end;
    end;
    if !hit then
      hit := cancel_match(a);
      push_flit(SNP_MISS, a, 0, false);
    end;
    push_update(SNOOP_RESULT, a, 0, false);
    llc[a].snoop_to_block := false;
  end;
end;

-- L2 takes updates, store results and snoops in order

rule "L2 takes update"
  update_count > 0
==>
begin
  l2_take_update();
end;

-- Core stores, loads and evictions

ruleset a: line_t do
  -- A store to an owned line that no entry holds, while the LLC is already
  -- old, changes nothing that the model tracks, so it is left out.
  rule "store"
    core_idle() & update_count < FIFO_DEPTH
    & !(l2[a].state = L2_M & !live(a) & !llc[a].current)
  ==>
  var hit: boolean;
  begin
    hit := cancel_match(a);
    push_update(STORE_RESULT, a, 0, hit);
    l2[a].store_wait := true;
    l2[a].store_committed := false;
  end;

  rule "load miss"
    l2[a].state = L2_I & core_idle() & !l2[a].pending
  ==>
  begin
    l2[a].miss := GETS_SENT;
  end;

  rule "write-back"
    l2[a].state = L2_M & !l2[a].pending & !l2[a].store_wait & l2[a].miss = MISS_NONE
    & mesh_count < MESH_DEPTH
  ==>
  begin
    l2[a].state := L2_I;
    push_flit(WB, a, 0, true);
  end;

  rule "L2 takes fill"
    l2[a].miss = FILL_S | l2[a].miss = FILL_M
  ==>
  begin
    for t: tag_t do
      for g: boolean do
        if acks[t][g].in_flight then
          acks[t][g].fill_ahead[a] := false;
        end;
      end;
    end;
    if sent_entry(a) then
      -- fill hit, so the L2 asks again
      if l2[a].miss = FILL_S then
        l2[a].miss := GETS_SENT;
      else
        l2[a].miss := GETM_SENT;
      end;
      undefine l2[a].fill_current;
    else
      assert l2[a].fill_current "fill older than the last write";
      if l2[a].miss = FILL_S then
        l2[a].state := L2_S;
      else
        l2[a].state := L2_M;
      end;
      l2[a].miss := MISS_NONE;
      undefine l2[a].fill_current;
    end;
  end;
end;

-- LLC

ruleset a: line_t do
  rule "LLC grants"
    (l2[a].miss = GETS_SENT | l2[a].miss = GETM_SENT)
    & llc[a].directory != DIR_M & !llc[a].snooping
  ==>
  begin
    l2[a].fill_current := llc[a].current;
    if l2[a].miss = GETS_SENT then
      llc[a].directory := DIR_S;
      l2[a].miss := FILL_S;
    else
      llc[a].directory := DIR_M;
      l2[a].miss := FILL_M;
    end;
  end;

  -- Another core wants the line. The LLC does not snoop while its grant
  -- to this core is still in flight.
  rule "LLC snoops"
    llc[a].directory != DIR_I & (forall b: line_t do !llc[b].snooping end)
    & l2[a].miss != FILL_S & l2[a].miss != FILL_M
  ==>
  begin
    llc[a].snooping := true;
    llc[a].snoop_to_block := true;
  end;

  -- A write-back that crossed the snoop carries the data, so the LLC
  -- waits for it.
  rule "LLC completes snoop"
    llc[a].snooping & llc[a].block_answer != NO_ANSWER & llc[a].l2_answer != NO_ANSWER
    & (forall i: 0..MESH_DEPTH-1 do i >= mesh_count | mesh[i].kind != WB | mesh[i].line != a end)
  ==>
  begin
    assert !(llc[a].block_answer = ANSWER_DATA & llc[a].l2_answer = ANSWER_DATA) "two data answers to one snoop";
    if llc[a].block_answer = ANSWER_DATA | llc[a].l2_answer = ANSWER_DATA then
      llc[a].current := llc[a].answer_current;
    end;
    llc[a].directory := DIR_I;
    llc[a].snooping := false;
    llc[a].block_answer := NO_ANSWER;
    llc[a].l2_answer := NO_ANSWER;
    undefine llc[a].answer_current;
  end;
end;

ruleset i: 0..MESH_DEPTH-1 do
  -- The mesh keeps the order of this block's flits for one line. The L2
  -- takes l2_upd at its pins in every cycle, far sooner than a flit
  -- crosses the mesh, so a demote flit lands only after its COMMIT.
  rule "LLC takes flit"
    i < mesh_count
    & (forall j: 0..MESH_DEPTH-1 do j >= i | mesh[j].line != mesh[i].line end)
    & (mesh[i].kind = WB | mesh[i].kind = SNP_DATA | mesh[i].kind = SNP_CLEAN
       | mesh[i].kind = SNP_MISS | !commit_queued(mesh[i].line))
  ==>
  var line: line_t;
  begin
    line := mesh[i].line;
    switch mesh[i].kind
    -- A notice can cross a request that the core sent after COMMIT. The
    -- LLC applies the notice, and the L2 asks again after its fill hit.
    case WT_INV, EVICT:
      if llc[line].directory = DIR_M & mesh[i].kind = WT_INV then
        llc[line].current := mesh[i].current;
      end;
      llc[line].directory := DIR_I;
      push_ack(mesh[i].tag, mesh[i].generation);
    case WT_SHR:
      if llc[line].directory = DIR_M then
        llc[line].current := mesh[i].current;
        llc[line].directory := DIR_S;
      end;
      push_ack(mesh[i].tag, mesh[i].generation);
    case DOWNGRADE:
      error "downgrade notice, although the L2 has no clean exclusive state";
    case WB:
      assert llc[line].directory = DIR_M "write-back for a line that the core does not own";
      llc[line].directory := DIR_I;
      llc[line].current := mesh[i].current;
    case SNP_DATA, SNP_CLEAN, SNP_MISS:
      assert llc[line].snooping "snoop response without a snoop";
      assert llc[line].block_answer = NO_ANSWER "second snoop response";
      if mesh[i].kind = SNP_DATA then
        llc[line].block_answer := ANSWER_DATA;
        llc[line].answer_current := mesh[i].current;
      else
        llc[line].block_answer := ANSWER_NO_DATA;
      end;
    end;
    remove_flit(i);
  end;
end;

-- Core reset

-- The L2 applies every update that left before the reset. Requests,
-- answers and stores in flight are lost with the L2 controller's reset.
-- The LLC is not reset, so flits and acknowledgments stay in flight.
-- The reset waits for demote flits in flight to land. Once the tracker is
-- cleared, a snoop or fill for a line whose flit is still on the mesh
-- misses in the block, and the LLC completes it with an old line or an
-- old sharer record.
rule "core reset"
  (forall a: line_t do !llc[a].snooping & l2[a].miss = MISS_NONE end)
  & (forall i: 0..MESH_DEPTH-1 do i >= mesh_count | mesh[i].kind = WB end)
  & (forall i: 0..MESH_DEPTH-1 do i >= mesh_count | mesh[i].kind = WB | mesh[i].generation = generation end)
  & (forall t: tag_t do !acks[t][!generation].in_flight end)
==>
begin
  while update_count > 0 do
    if updates[0].kind = STORE_RESULT then
      pop_update();
    else
      l2_take_update();
    end;
  end;
  undefine requests;
  request_count := 0;
  for a: line_t do
    l2[a].pending := false;
    undefine l2[a].tag;
    l2[a].store_wait := false;
    l2[a].store_committed := false;
  end;
  for t: tag_t do
    free_entry(t);
  end;
  generation := !generation;
end;

-- Ownership

ruleset a: line_t do
  -- A COMMIT that has left counts as applied, since every later store
  -- result and snoop reaches the L2 behind it.
  invariant "L2 modified only while the LLC records the core as owner"
    (l2[a].state = L2_M & !commit_queued(a)) -> llc[a].directory = DIR_M;

  invariant "LLC record equals the L2 state once all messages have landed"
    quiet(a) ->
      ((l2[a].state = L2_M & llc[a].directory = DIR_M)
     | (l2[a].state = L2_S & llc[a].directory = DIR_S)
     | (l2[a].state = L2_I & llc[a].directory = DIR_I));

  invariant "LLC data current whenever the core does not own the line"
    llc[a].directory != DIR_M -> llc[a].current;
end;

-- Deadlock freedom

liveness "every entry frees and every snoop is answered"
  (forall t: tag_t do entries[t].phase = FREE end)
  & (forall a: line_t do !llc[a].snooping end);
