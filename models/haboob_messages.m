-- 4 slots stand for 64 and a limit of 4 for 64, so the credit window wraps

const
  PEERS: 2;
  SLOTS: 4;
  MAX_LIMIT: 4;
  STAGE: 3;
  COLLECTIVES: 2;
  MAX_KEYS: 1;
  MAX_COMMITS: 2;

type
  peer_t: scalarset(PEERS);
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  limit_t: 0..MAX_LIMIT;
  coll_t: 0..COLLECTIVES;
  pos_t: 0..MAX_KEYS;
  commits_t: 0..MAX_COMMITS;

  element_t: record
    valid: boolean;
    term: boolean;
    coll: coll_t;
    pos: pos_t;
  end;

  cell_t: record
    claimed: boolean;
    present: boolean;
    term: boolean;
    coll: coll_t;
    pos: pos_t;
  end;

  config_t: record
    enable: array [peer_t] of boolean;
    limit: array [peer_t] of limit_t;
  end;

var
  -- transport and software
  tx_coll: array [peer_t] of coll_t;
  tx_pos: array [peer_t] of pos_t;
  tx_seq: array [peer_t] of slot_t;
  tx_credits: array [peer_t] of count_t;
  outbox: array [peer_t] of array [slot_t] of element_t;
  plan: config_t;
  plan_wait: boolean;
  commits: commits_t;

  -- credit unit
  held: array [peer_t] of count_t;
  occupied: array [peer_t] of count_t;

  -- reorder state, staging and select
  buffer: array [peer_t] of array [slot_t] of cell_t;
  fetch_ptr: array [peer_t] of slot_t;
  free_ptr: array [peer_t] of slot_t;
  stopped: array [peer_t] of boolean;
  started: boolean;
  collective: coll_t;
  merged: array [peer_t] of pos_t;

  -- configuration
  active: config_t;
  pending_valid: boolean;
  pending: config_t;

function effective_limit(p: peer_t): limit_t;
begin
  if active.enable[p] then
    return active.limit[p];
  end;
  return 0;
end;

function staged(p: peer_t): count_t;
begin
  return (fetch_ptr[p] + SLOTS - free_ptr[p]) % SLOTS;
end;

function claimed_count(p: peer_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if buffer[p][s].claimed then
      n := n + 1;
    end;
  end;
  return n;
end;

function unsent(p: peer_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if outbox[p][s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_cell(p: peer_t; s: slot_t);
begin
  buffer[p][s].claimed := false;
  buffer[p][s].present := false;
  buffer[p][s].term := false;
  undefine buffer[p][s].coll;
  undefine buffer[p][s].pos;
end;

procedure apply_commit();
begin
  active := pending;
  pending_valid := false;
  undefine pending;
  plan_wait := false;
end;

startstate "reset"
begin
  for p: peer_t do
    tx_coll[p] := 0;
    tx_pos[p] := 0;
    tx_seq[p] := 0;
    tx_credits[p] := 0;
    for s: slot_t do
      outbox[p][s].valid := false;
      outbox[p][s].term := false;
      undefine outbox[p][s].coll;
      undefine outbox[p][s].pos;
      clear_cell(p, s);
    end;
    held[p] := 0;
    occupied[p] := 0;
    fetch_ptr[p] := 0;
    free_ptr[p] := 0;
    stopped[p] := false;
    merged[p] := 0;
    active.enable[p] := true;
    active.limit[p] := MAX_LIMIT;
    plan.enable[p] := true;
    plan.limit[p] := MAX_LIMIT;
  end;
  plan_wait := false;
  commits := 0;
  started := false;
  collective := 0;
  pending_valid := false;
  undefine pending;
end;

-- credit unit, one message to one peer
ruleset p: peer_t do
  rule "credit message"
    effective_limit(p) > held[p] + occupied[p]
  ==>
  var count: count_t;
  begin
    count := effective_limit(p) - held[p] - occupied[p];
    held[p] := held[p] + count;
    tx_credits[p] := tx_credits[p] + count;
    assert held[p] + occupied[p] <= effective_limit(p) "grant above limit";
  end;
end;

-- transport gives its next slot to the next element of the stream
ruleset p: peer_t; last: boolean do
  rule "transport assigns slot"
    tx_coll[p] < COLLECTIVES & plan.enable[p] & !plan_wait & tx_credits[p] > 0
    & (last | tx_pos[p] < MAX_KEYS)
  ==>
  begin
    assert !outbox[p][tx_seq[p]].valid "slot assigned twice";
    outbox[p][tx_seq[p]].valid := true;
    outbox[p][tx_seq[p]].term := last;
    outbox[p][tx_seq[p]].coll := tx_coll[p];
    outbox[p][tx_seq[p]].pos := tx_pos[p];
    tx_seq[p] := (tx_seq[p] + 1) % SLOTS;
    tx_credits[p] := tx_credits[p] - 1;
    if last then
      tx_coll[p] := tx_coll[p] + 1;
      tx_pos[p] := 0;
    else
      tx_pos[p] := tx_pos[p] + 1;
    end;
  end;
end;

-- transport sends any assigned slot, in any order, and ingress accepts it
ruleset p: peer_t; s: slot_t do
  rule "element"
    outbox[p][s].valid
  ==>
  begin
    assert !buffer[p][s].claimed "element for a claimed slot";
    assert (s + SLOTS - free_ptr[p]) % SLOTS < held[p] + occupied[p]
      "element outside the window";
    held[p] := held[p] - 1;
    occupied[p] := occupied[p] + 1;
    buffer[p][s].claimed := true;
    buffer[p][s].term := outbox[p][s].term;
    buffer[p][s].present := outbox[p][s].term;
    buffer[p][s].coll := outbox[p][s].coll;
    buffer[p][s].pos := outbox[p][s].pos;
    outbox[p][s].valid := false;
    outbox[p][s].term := false;
    undefine outbox[p][s].coll;
    undefine outbox[p][s].pos;
  end;
end;

-- queued value write completes
ruleset p: peer_t; s: slot_t do
  rule "value write done"
    buffer[p][s].claimed & !buffer[p][s].present
  ==>
  begin
    buffer[p][s].present := true;
  end;
end;

-- head staging fetches in slot order and stops after a terminator
ruleset p: peer_t do
  rule "fetch"
    active.enable[p] & !stopped[p] & buffer[p][fetch_ptr[p]].present
    & staged(p) < STAGE
  ==>
  begin
    assert buffer[p][fetch_ptr[p]].coll = collective
      "key of another collective staged";
    if buffer[p][fetch_ptr[p]].term then
      stopped[p] := true;
    end;
    fetch_ptr[p] := (fetch_ptr[p] + 1) % SLOTS;
    started := true;
  end;
end;

-- select pops a key head once every live peer has a head
ruleset p: peer_t do
  rule "pop"
    active.enable[p] & staged(p) > 0 & !buffer[p][free_ptr[p]].term
    & forall q: peer_t do !active.enable[q] | staged(q) > 0 end
  ==>
  begin
    assert buffer[p][free_ptr[p]].coll = collective "merged into another collective";
    assert buffer[p][free_ptr[p]].pos = merged[p] "merged out of stream order";
    merged[p] := merged[p] + 1;
    clear_cell(p, free_ptr[p]);
    free_ptr[p] := (free_ptr[p] + 1) % SLOTS;
    occupied[p] := occupied[p] - 1;
  end;
end;

-- collective end once every live head is a terminator
rule "collective end"
  exists p: peer_t do active.enable[p] end
  & forall p: peer_t do
      !active.enable[p] | (staged(p) > 0 & buffer[p][free_ptr[p]].term)
    end
==>
begin
  for p: peer_t do
    if active.enable[p] then
      assert buffer[p][free_ptr[p]].coll = collective "terminator of another collective";
      assert buffer[p][free_ptr[p]].pos = merged[p] "stream ended early";
      clear_cell(p, free_ptr[p]);
      free_ptr[p] := (free_ptr[p] + 1) % SLOTS;
      occupied[p] := occupied[p] - 1;
    end;
    stopped[p] := false;
    merged[p] := 0;
  end;
  started := false;
  collective := collective + 1;
  if pending_valid then
    apply_commit();
  end;
end;

-- commit that reaches an idle core
rule "commit applied at once"
  pending_valid & !started
==>
begin
  apply_commit();
end;

-- limit change, any time
ruleset p: peer_t; l: 1..MAX_LIMIT do
  rule "commit limit"
    commits < MAX_COMMITS & !plan_wait & plan.limit[p] != l
  ==>
  begin
    plan.limit[p] := l;
    pending := plan;
    pending_valid := true;
    commits := commits + 1;
  end;
end;

-- enable change, only between the transport's collectives
ruleset p: peer_t do
  rule "commit enable"
    commits < MAX_COMMITS & !plan_wait
    & (plan.enable[p] -> exists q: peer_t do q != p & plan.enable[q] end)
    & forall q: peer_t do !plan.enable[q] | tx_pos[q] = 0 end
    & forall q: peer_t do forall r: peer_t do
        !plan.enable[q] | !plan.enable[r] | tx_coll[q] = tx_coll[r]
      end end
    & forall q: peer_t do !plan.enable[q] | tx_coll[q] = collective end
  ==>
  var next: coll_t;
  begin
    for q: peer_t do
      if plan.enable[q] then
        next := tx_coll[q];
      end;
    end;
    plan.enable[p] := !plan.enable[p];
    for q: peer_t do
      tx_coll[q] := next;
    end;
    pending := plan;
    pending_valid := true;
    plan_wait := true;
    commits := commits + 1;
  end;
end;

-- ownership
invariant "credits within the slots"
  forall p: peer_t do held[p] + occupied[p] <= SLOTS end;

invariant "transport view of credits"
  forall p: peer_t do tx_credits[p] + unsent(p) = held[p] end;

invariant "occupied counts claimed slots"
  forall p: peer_t do occupied[p] = claimed_count(p) end;

invariant "staging within its size"
  forall p: peer_t do staged(p) <= STAGE end;

-- deadlock
liveness "every collective ends"
  collective = COLLECTIVES;
