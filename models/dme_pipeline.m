-- Tracker, egress and state-update pipeline

const
  ENTRIES: 2;
  LINES: 2;
  CREDITS: 1;
  SNOOP_CREDITS: 2;

type
  tag_t: 0..ENTRIES-1;
  line_t: scalarset(LINES);
  credit_t: 0..CREDITS;
  snoop_count_t: 0..SNOOP_CREDITS;

  phase_t: enum { FREE, REQ, REQ_CANCELLED, STAGED, CANCEL_PENDING, SENT };
  answer_kind_t: enum { ANS_DIRTY, ANS_CLEAN, ANS_ABSENT };
  l2_status_t: enum { L2_IDLE, L2_PENDING, L2_COMMITTED };
  west_t: enum { WEST_NONE, WEST_STORE, WEST_HINT, WEST_ANSWER_DATA, WEST_ANSWER_ABSENT, WEST_WRITE_BACK };
  east_t: enum { EAST_NONE, EAST_SNOOP, EAST_ACK, EAST_STALE_ACK, EAST_CREDIT };
  update_kind_t: enum { UPD_NONE, UPD_COMMIT, UPD_CANCEL };

  entry_t: record
    phase: phase_t;
    line: line_t;
    -- responses still to read staging, since several snoops can hit one entry
    snoop_pending: snoop_count_t;
    acknowledged: boolean;
  end;

  compare_t: record
    valid: boolean;
    line: line_t;
  end;

  store_result_t: record
    valid: boolean;
    line: line_t;
    hit: boolean;
  end;

  snoop_result_t: record
    valid: boolean;
    line: line_t;
    hit: boolean;
    tag: tag_t;
  end;

  answer_stage_t: record
    valid: boolean;
    tag: tag_t;
    kind: answer_kind_t;
  end;

  response_t: record
    line: line_t;
    hit: boolean;
    tag: tag_t;
  end;

var
  -- block
  entries: array [tag_t] of entry_t;
  generation: boolean;
  request_valid: boolean;
  request_tag: tag_t;
  pick_valid: boolean;
  pick_tag: tag_t;
  update_kind: update_kind_t;
  update_tag: tag_t;
  update_line: line_t;
  store_s0: compare_t;
  store_s1: store_result_t;
  snoop_s0: compare_t;
  snoop_s1: snoop_result_t;
  answer_i0: answer_stage_t;
  answer_i1: answer_stage_t;
  ack_a0_valid: boolean;
  ack_a0_tag: tag_t;
  ack_a0_generation: boolean;
  credits: credit_t;
  responses: array [0..SNOOP_CREDITS-1] of response_t;
  response_count: snoop_count_t;

  -- L2
  l2_status: array [line_t] of l2_status_t;
  l2_unanswered: array [tag_t] of boolean;

  -- LLC and mesh stop
  ack_owed: array [tag_t] of array [boolean] of boolean;
  snoops_out: snoop_count_t;
  credits_out: credit_t;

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
  entries[tag].snoop_pending := 0;
  entries[tag].acknowledged := false;
end;

-- L2 checks of the outputs in this cycle

procedure l2_takes_outputs();
begin
  -- updates apply before the store and snoop results of the same cycle
  if update_kind = UPD_COMMIT then
    assert l2_status[update_line] = L2_PENDING & !l2_unanswered[update_tag] "COMMIT without an answered request";
    l2_status[update_line] := L2_COMMITTED;
  elsif update_kind = UPD_CANCEL then
    assert !l2_unanswered[update_tag] "CANCEL before the answer to its request";
    assert l2_status[update_line] = L2_PENDING "CANCEL for a line that is not demote-pending";
    l2_status[update_line] := L2_IDLE;
  end;

  if store_s1.valid then
    if store_s1.hit then
      assert l2_status[store_s1.line] != L2_COMMITTED "store hit on a committed line";
    else
      assert l2_status[store_s1.line] != L2_PENDING "store missed a demote-pending line";
    end;
  end;

  if snoop_s1.valid then
    if snoop_s1.hit then
      assert l2_status[snoop_s1.line] = L2_COMMITTED "snoop hit while the L2 still owns the line";
    else
      assert !(l2_status[snoop_s1.line] = L2_COMMITTED & sent_entry(snoop_s1.line)) "snoop missed in both the block and the committed L2";
    end;
  end;

  -- A request is taken after the store and snoop results of its cycle
  if request_valid then
    assert l2_status[entries[request_tag].line] != L2_PENDING "request for a line that is already demote-pending";
    l2_status[entries[request_tag].line] := L2_PENDING;
    l2_unanswered[request_tag] := true;
  end;
end;

startstate
begin
  undefine entries;
  for t: tag_t do
    free_entry(t);
  end;
  generation := false;
  request_valid := false;
  undefine request_tag;
  pick_valid := false;
  undefine pick_tag;
  update_kind := UPD_NONE;
  undefine update_tag;
  undefine update_line;
  undefine store_s0;
  store_s0.valid := false;
  undefine store_s1;
  store_s1.valid := false;
  undefine snoop_s0;
  snoop_s0.valid := false;
  undefine snoop_s1;
  snoop_s1.valid := false;
  undefine answer_i0;
  answer_i0.valid := false;
  undefine answer_i1;
  answer_i1.valid := false;
  ack_a0_valid := false;
  undefine ack_a0_tag;
  undefine ack_a0_generation;
  credits := CREDITS;
  undefine responses;
  response_count := 0;

  for a: line_t do
    l2_status[a] := L2_IDLE;
  end;
  for t: tag_t do
    l2_unanswered[t] := false;
    ack_owed[t][false] := false;
    ack_owed[t][true] := false;
  end;
  snoops_out := 0;
  credits_out := 0;
end;

-- One clock cycle. The west and east choices are the inputs at the pins.

-- An answer and an acknowledgment in one cycle share the tag, and a clean
-- answer acts as a dirty one, to keep the number of rules down.
ruleset west: west_t; west_line: line_t; tag: tag_t; east: east_t; east_line: line_t do
  rule "cycle"
    (west != WEST_ANSWER_DATA & west != WEST_ANSWER_ABSENT & east != EAST_ACK & east != EAST_STALE_ACK -> tag = 0)
    & (west = WEST_ANSWER_DATA | west = WEST_ANSWER_ABSENT -> l2_unanswered[tag])
    & (east != EAST_ACK | ack_owed[tag][generation])
    & (east != EAST_STALE_ACK | ack_owed[tag][!generation])
    & (east != EAST_SNOOP | snoops_out < SNOOP_CREDITS)
    & (east != EAST_CREDIT | credits_out > 0)
  ==>
  var
    launch: boolean;
    launch_tag: tag_t;
    cancel_found: boolean;
    cancel_tag: tag_t;
    next: array [tag_t] of entry_t;
    store_hit: boolean;
    snoop_hit: boolean;
    snoop_tag: tag_t;
    egress_busy: boolean;
    allocated: boolean;
    allocated_tag: tag_t;
  begin
    -- L2 sees this cycle's outputs
    l2_takes_outputs();

    next := entries;

    -- An entry whose CANCEL is on the pins this cycle is free from the next
    if update_kind = UPD_CANCEL then
      next[update_tag].phase := FREE;
      next[update_tag].snoop_pending := 0;
      next[update_tag].acknowledged := false;
      undefine next[update_tag].line;
    end;

    -- Egress: write-back, then snoop response, then launch. The model
    -- takes the slot in the write-back's pin cycle, since its fixed delay
    -- changes nothing here.
    egress_busy := west = WEST_WRITE_BACK;
    if !egress_busy & response_count > 0 & credits > 0 then
      egress_busy := true;
      credits := credits - 1;
      credits_out := credits_out + 1;
      if responses[0].hit then
        assert entries[responses[0].tag].phase = SENT
             & entries[responses[0].tag].line = responses[0].line "snoop response reads a staging slot that another line owns";
        next[responses[0].tag].snoop_pending := next[responses[0].tag].snoop_pending - 1;
      end;
      assert snoops_out > 0 "snoop response without a snoop";
      snoops_out := snoops_out - 1;
      for i := 0 to SNOOP_CREDITS-2 do
        if i + 1 < response_count then
          responses[i] := responses[i+1];
        end;
      end;
      response_count := response_count - 1;
      undefine responses[response_count];
    end;

    -- Launch of the picked entry
    launch := false;
    undefine launch_tag;
    if pick_valid & !egress_busy & credits > 0 & entries[pick_tag].phase = STAGED then
      launch := !(store_s0.valid & store_s0.line = entries[pick_tag].line)
              & !(snoop_s0.valid & snoop_s0.line = entries[pick_tag].line);
      if launch then
        launch_tag := pick_tag;
        next[pick_tag].phase := SENT;
        credits := credits - 1;
        credits_out := credits_out + 1;
        ack_owed[pick_tag][generation] := true;
      end;
    end;

    -- Store match in S0
    store_hit := false;
    if store_s0.valid then
      for t: tag_t do
        if entries[t].phase != FREE & entries[t].phase != SENT & entries[t].line = store_s0.line then
          store_hit := true;
          if entries[t].phase = REQ then
            next[t].phase := REQ_CANCELLED;
          elsif entries[t].phase = STAGED then
            next[t].phase := CANCEL_PENDING;
          end;
        end;
      end;
    end;

    -- Snoop match in S0
    snoop_hit := false;
    undefine snoop_tag;
    if snoop_s0.valid then
      for t: tag_t do
        if entries[t].phase != FREE & entries[t].line = snoop_s0.line then
          if entries[t].phase = SENT then
            snoop_hit := true;
            snoop_tag := t;
            next[t].snoop_pending := next[t].snoop_pending + 1;
          elsif entries[t].phase = REQ then
            next[t].phase := REQ_CANCELLED;
          elsif entries[t].phase = STAGED then
            next[t].phase := CANCEL_PENDING;
          end;
        end;
      end;
    end;

    -- Snoop result joins the response queue
    if snoop_s1.valid then
      assert response_count < SNOOP_CREDITS "snoop response queue overflow";
      responses[response_count].line := snoop_s1.line;
      responses[response_count].hit := snoop_s1.hit;
      if snoop_s1.hit then
        responses[response_count].tag := snoop_s1.tag;
      end;
      response_count := response_count + 1;
    end;

    -- Answer from I1
    if answer_i1.valid then
      switch entries[answer_i1.tag].phase
      case REQ:
        if answer_i1.kind = ANS_ABSENT then
          next[answer_i1.tag].phase := FREE;
          undefine next[answer_i1.tag].line;
        elsif next[answer_i1.tag].phase = REQ then
          next[answer_i1.tag].phase := STAGED;
        else
          next[answer_i1.tag].phase := CANCEL_PENDING;
        end;
      case REQ_CANCELLED:
        if answer_i1.kind = ANS_ABSENT then
          next[answer_i1.tag].phase := FREE;
          undefine next[answer_i1.tag].line;
        else
          next[answer_i1.tag].phase := CANCEL_PENDING;
        end;
      else
        error "answer for a tag that is not waiting for one";
      end;
    end;

    -- Acknowledgment from A0
    if ack_a0_valid & ack_a0_generation = generation then
      assert entries[ack_a0_tag].phase = SENT "acknowledgment for a tag that is not SENT";
      next[ack_a0_tag].acknowledged := true;
    end;

    -- Retire acknowledged entries once their responses have read staging
    for t: tag_t do
      if next[t].phase = SENT & next[t].acknowledged & next[t].snoop_pending = 0 then
        next[t].phase := FREE;
        next[t].acknowledged := false;
        undefine next[t].line;
      end;
    end;

    -- State-update port: COMMIT first, then the lowest CANCEL
    if launch then
      update_kind := UPD_COMMIT;
      update_tag := launch_tag;
      update_line := entries[launch_tag].line;
    else
      cancel_found := false;
      undefine cancel_tag;
      for t: tag_t do
        if !cancel_found & entries[t].phase = CANCEL_PENDING
           & !(update_kind = UPD_CANCEL & update_tag = t) then
          cancel_found := true;
          cancel_tag := t;
        end;
      end;
      if cancel_found then
        update_kind := UPD_CANCEL;
        update_tag := cancel_tag;
        update_line := entries[cancel_tag].line;
      else
        update_kind := UPD_NONE;
        undefine update_tag;
        undefine update_line;
      end;
    end;

    -- Hint at the queue head
    allocated := false;
    undefine allocated_tag;
    if west = WEST_HINT & !live(west_line) then
      for t: tag_t do
        if !allocated & entries[t].phase = FREE & next[t].phase = FREE then
          allocated := true;
          allocated_tag := t;
        end;
      end;
      if allocated then
        next[allocated_tag].phase := REQ;
        next[allocated_tag].line := west_line;
        next[allocated_tag].snoop_pending := 0;
        next[allocated_tag].acknowledged := false;
      end;
    end;

    -- Egress pick for the next cycle
    pick_valid := false;
    undefine pick_tag;
    for t: tag_t do
      if !pick_valid & next[t].phase = STAGED & entries[t].phase = STAGED then
        pick_valid := true;
        pick_tag := t;
      end;
    end;

    -- Registers
    entries := next;
    request_valid := allocated;
    if allocated then
      request_tag := allocated_tag;
    else
      undefine request_tag;
    end;

    undefine store_s1;
    store_s1.valid := store_s0.valid;
    if store_s0.valid then
      store_s1.line := store_s0.line;
      store_s1.hit := store_hit;
    end;
    undefine snoop_s1;
    snoop_s1.valid := snoop_s0.valid;
    if snoop_s0.valid then
      snoop_s1.line := snoop_s0.line;
      snoop_s1.hit := snoop_hit;
      if snoop_hit then
        snoop_s1.tag := snoop_tag;
      end;
    end;

    undefine store_s0;
    store_s0.valid := west = WEST_STORE;
    if west = WEST_STORE then
      store_s0.line := west_line;
    end;
    undefine snoop_s0;
    snoop_s0.valid := east = EAST_SNOOP;
    if east = EAST_SNOOP then
      snoop_s0.line := east_line;
      snoops_out := snoops_out + 1;
    end;

    answer_i1 := answer_i0;
    undefine answer_i0;
    answer_i0.valid := west = WEST_ANSWER_DATA | west = WEST_ANSWER_ABSENT;
    if answer_i0.valid then
      answer_i0.tag := tag;
      if west = WEST_ANSWER_DATA then
        answer_i0.kind := ANS_DIRTY;
      else
        answer_i0.kind := ANS_ABSENT;
        l2_status[entries[tag].line] := L2_IDLE;
      end;
      l2_unanswered[tag] := false;
    end;

    ack_a0_valid := east = EAST_ACK | east = EAST_STALE_ACK;
    if ack_a0_valid then
      ack_a0_tag := tag;
      ack_a0_generation := (east = EAST_ACK) = generation;
      ack_owed[tag][ack_a0_generation] := false;
    else
      undefine ack_a0_tag;
      undefine ack_a0_generation;
    end;

    -- A returned credit is usable one cycle early, which only allows more
    if east = EAST_CREDIT then
      credits := credits + 1;
      credits_out := credits_out - 1;
    end;

  end;
end;

-- Core reset

-- The LLC is not reset, so acknowledgments stay owed. The model resets only
-- after every acknowledgment of the other generation has arrived.
rule "core reset"
  forall t: tag_t do !ack_owed[t][!generation] end
==>
begin
  for t: tag_t do
    free_entry(t);
    l2_unanswered[t] := false;
  end;
  for a: line_t do
    if l2_status[a] = L2_PENDING then
      l2_status[a] := L2_IDLE;
    end;
  end;
  generation := !generation;
  request_valid := false;
  undefine request_tag;
  pick_valid := false;
  undefine pick_tag;
  update_kind := UPD_NONE;
  undefine update_tag;
  undefine update_line;
  undefine store_s0;
  store_s0.valid := false;
  undefine store_s1;
  store_s1.valid := false;
  undefine snoop_s0;
  snoop_s0.valid := false;
  undefine snoop_s1;
  snoop_s1.valid := false;
  undefine answer_i0;
  answer_i0.valid := false;
  undefine answer_i1;
  answer_i1.valid := false;
  ack_a0_valid := false;
  undefine ack_a0_tag;
  undefine ack_a0_generation;
  undefine responses;
  response_count := 0;
  snoops_out := 0;
  credits := CREDITS;
  credits_out := 0;
end;

-- Deadlock freedom

ruleset t: tag_t do
  liveness "every entry eventually frees"
    entries[t].phase = FREE;
end;

liveness "every snoop is answered"
  snoops_out = 0;
