-- one rule firing is one core_clk cycle
-- 4 slots stand for 64 and 2 banks for 4, so the peers collide on every bank

const
  PEERS: 2;
  SLOTS: 4;
  BANKS: 2;
  QUEUE: 2;
  STAGE: 3;
  COLLECTIVES: 3;
  MAX_KEYS: 3;

type
  peer_t: 0..PEERS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..QUEUE-1;
  count_t: 0..SLOTS;
  stage_t: 0..STAGE;
  coll_t: 0..COLLECTIVES;
  pos_t: 0..MAX_KEYS;

  cell_t: record
    claimed: boolean;
    present: boolean;
    term: boolean;
    coll: coll_t;
  end;

  write_t: record
    valid: boolean;
    peer: peer_t;
    slot: slot_t;
  end;

  record_t: record
    valid: boolean;
    last: boolean;
    peer: peer_t;
    slot: slot_t;
  end;

var
  -- transport
  tx_coll: array [peer_t] of coll_t;
  tx_pos: array [peer_t] of pos_t;
  tx_seq: array [peer_t] of slot_t;
  credits: array [peer_t] of count_t;

  -- ingress writer and reorder state
  queue: array [bank_t] of array [entry_t] of write_t;
  buffer: array [peer_t] of array [slot_t] of cell_t;
  fetch_ptr: array [peer_t] of slot_t;
  pop_ptr: array [peer_t] of slot_t;
  free_ptr: array [peer_t] of slot_t;
  stopped: array [peer_t] of boolean;

  -- head staging, select and pop record
  staged: array [peer_t] of stage_t;
  inflight: array [peer_t] of boolean;
  collective: coll_t;
  pop_record: record_t;

procedure clear_cell(p: peer_t; s: slot_t);
begin
  buffer[p][s].claimed := false;
  buffer[p][s].present := false;
  buffer[p][s].term := false;
  undefine buffer[p][s].coll;
end;

procedure free_slot(p: peer_t; s: slot_t);
begin
  assert buffer[p][s].claimed "slot freed twice";
  assert s = free_ptr[p] "free out of slot order";
  clear_cell(p, s);
  free_ptr[p] := (free_ptr[p] + 1) % SLOTS;
  credits[p] := credits[p] + 1;
end;

function queue_room(b: bank_t): boolean;
begin
  return !queue[b][QUEUE-1].valid;
end;

function heads_ready(): boolean;
begin
  return forall p: peer_t do staged[p] > 0 end;
end;

function all_terminators(): boolean;
begin
  return forall p: peer_t do staged[p] > 0 & buffer[p][pop_ptr[p]].term end;
end;

startstate "reset"
begin
  for p: peer_t do
    tx_coll[p] := 0;
    tx_pos[p] := 0;
    tx_seq[p] := 0;
    credits[p] := SLOTS;
    for s: slot_t do
      clear_cell(p, s);
    end;
    fetch_ptr[p] := 0;
    pop_ptr[p] := 0;
    free_ptr[p] := 0;
    stopped[p] := false;
    staged[p] := 0;
    inflight[p] := false;
  end;
  for b: bank_t do
    for e: entry_t do
      queue[b][e].valid := false;
      undefine queue[b][e].peer;
      undefine queue[b][e].slot;
    end;
  end;
  collective := 0;
  pop_record.valid := false;
  pop_record.last := false;
  undefine pop_record.peer;
  undefine pop_record.slot;
end;

-- input: 0 none, 1 key, 2 terminator
-- select: 0 stall, 1 pop a key of peer pop_peer, 2 collective end
ruleset in_peer: peer_t; input: 0..2; pop_peer: peer_t; select: 0..2 do
  rule "cycle"
    (input = 0 | (tx_coll[in_peer] < COLLECTIVES & credits[in_peer] > 0
      & (input = 2 | (tx_pos[in_peer] < MAX_KEYS
                      & queue_room(tx_seq[in_peer] % BANKS)))))
    & (select = 0
      | (select = 1 & heads_ready() & !buffer[pop_peer][pop_ptr[pop_peer]].term)
      | (select = 2 & all_terminators()))
    & (input != 0 | in_peer = 0)
    & (select != 0 | pop_peer = 0) & (select != 2 | pop_peer = 0)
  ==>
  var
    read_valid: boolean;
    read_bank: bank_t;
    fetch: array [peer_t] of boolean;
    done: write_t;
    s: slot_t;
    b: bank_t;
  begin
    -- refill decided from registered state
    for p: peer_t do
      fetch[p] := !stopped[p] & buffer[p][fetch_ptr[p]].present
        & staged[p] + (inflight[p] ? 1 : 0) < STAGE;
    end;

    -- cycle 1, value read and free
    read_valid := pop_record.valid & !pop_record.last;
    if read_valid then
      read_bank := pop_record.slot % BANKS;
      assert buffer[pop_record.peer][pop_record.slot].present "value read before its write";
      free_slot(pop_record.peer, pop_record.slot);
    end;
    if pop_record.valid & pop_record.last then
      for p: peer_t do
        assert buffer[p][free_ptr[p]].term "end frees a key";
        free_slot(p, free_ptr[p]);
        stopped[p] := false;
      end;
    end;

    -- bank writes, the read wins
    for bb: bank_t do
      if queue[bb][0].valid & !(read_valid & read_bank = bb) then
        done := queue[bb][0];
        assert buffer[done.peer][done.slot].claimed "write to a free slot";
        buffer[done.peer][done.slot].present := true;
        for e: entry_t do
          if e < QUEUE-1 then
            queue[bb][e] := queue[bb][e+1];
          end;
        end;
        queue[bb][QUEUE-1].valid := false;
        undefine queue[bb][QUEUE-1].peer;
        undefine queue[bb][QUEUE-1].slot;
      end;
    end;

    -- refill issue and staging
    for p: peer_t do
      if inflight[p] then
        staged[p] := staged[p] + 1;
      end;
      inflight[p] := fetch[p];
      if fetch[p] then
        assert buffer[p][fetch_ptr[p]].coll = collective "key of the next collective staged";
        if buffer[p][fetch_ptr[p]].term then
          stopped[p] := true;
        end;
        fetch_ptr[p] := (fetch_ptr[p] + 1) % SLOTS;
      end;
    end;

    -- select
    pop_record.valid := select != 0;
    pop_record.last := select = 2;
    undefine pop_record.peer;
    undefine pop_record.slot;
    if select = 1 then
      assert buffer[pop_peer][pop_ptr[pop_peer]].coll = collective "merged into another collective";
      pop_record.peer := pop_peer;
      pop_record.slot := pop_ptr[pop_peer];
      pop_ptr[pop_peer] := (pop_ptr[pop_peer] + 1) % SLOTS;
      staged[pop_peer] := staged[pop_peer] - 1;
    end;
    if select = 2 then
      for p: peer_t do
        pop_ptr[p] := (pop_ptr[p] + 1) % SLOTS;
        staged[p] := staged[p] - 1;
      end;
      collective := collective + 1;
    end;

    -- ingress accept, the value joins its bank queue
    if input != 0 then
      s := tx_seq[in_peer];
      assert !buffer[in_peer][s].claimed "element for a claimed slot";
      buffer[in_peer][s].claimed := true;
      buffer[in_peer][s].term := input = 2;
      buffer[in_peer][s].present := input = 2;
      buffer[in_peer][s].coll := tx_coll[in_peer];
      if input = 1 then
        b := s % BANKS;
        if queue[b][0].valid then
          queue[b][1].valid := true;
          queue[b][1].peer := in_peer;
          queue[b][1].slot := s;
        else
          queue[b][0].valid := true;
          queue[b][0].peer := in_peer;
          queue[b][0].slot := s;
        end;
        tx_pos[in_peer] := tx_pos[in_peer] + 1;
      else
        tx_coll[in_peer] := tx_coll[in_peer] + 1;
        tx_pos[in_peer] := 0;
      end;
      tx_seq[in_peer] := (tx_seq[in_peer] + 1) % SLOTS;
      credits[in_peer] := credits[in_peer] - 1;
    end;
  end;
end;

invariant "staging within its size"
  forall p: peer_t do staged[p] + (inflight[p] ? 1 : 0) <= STAGE end;

invariant "staged slots are present"
  forall p: peer_t do
    forall s: slot_t do
      (s + SLOTS - pop_ptr[p]) % SLOTS >= staged[p] + (inflight[p] ? 1 : 0)
      | buffer[p][s].present
    end
  end;

liveness "every collective ends"
  collective = COLLECTIVES;
