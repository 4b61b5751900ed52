const
  SLOTS: 2;
  PORTS: 2;
  QUEUES: 1;
  KEYS: 2;
  UPDATES: 4;
  ROWS: 2;
  LIMIT: 1;
  ENTRIES: 1;
  RELEASE_DEPTH: 2;
  EGRESS_DEPTH: 2;
  BANK_DEPTH: 3;
  REFERENCES: PORTS * QUEUES;

  -- offer only once every row has reached the message buffer
  OFFER_AFTER_WRITE: true;

  -- forward the count from the write stage to the next issue of the same slot
  FORWARD_COUNT: true;

type
  slot_t: scalarset(SLOTS);
  port_t: 0..PORTS-1;
  queue_t: 0..QUEUES-1;
  key_t: scalarset(KEYS);
  id_t: 1..UPDATES;
  issued_t: 0..UPDATES;
  rows_t: 1..ROWS;
  row_t: 0..ROWS-1;
  count_t: 0..REFERENCES;
  mask_t: 1..(1 << REFERENCES) - 1;
  sum_t: 0..4 * REFERENCES;
  slot_state_t: enum { FREE, FILLING, HELD };

  entry_t: record
    slot: slot_t;
    id: id_t;
    key: key_t;
    rows: rows_t;
    indexed: boolean;
  end;

  message_t: record
    slot: slot_t;
    id: id_t;
    rows: rows_t;
    returned: 0..ROWS;
  end;

  update_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    key: key_t;
    rows: rows_t;
    mask: array[queue_t] of boolean;
  end;

  port_state_t: record
    update: update_t;
    length: array[queue_t] of 0..LIMIT;
    queue: array[queue_t] of array[0..LIMIT-1] of entry_t;
    used: 0..ENTRIES;
    egress_length: 0..EGRESS_DEPTH;
    egress: array[0..EGRESS_DEPTH-1] of message_t;
    release_length: 0..RELEASE_DEPTH;
    release: array[0..RELEASE_DEPTH-1] of slot_t;
    last_kept: array[queue_t] of array[key_t] of issued_t;
    last_sent: array[queue_t] of array[key_t] of issued_t;
  end;

  pending_t: record
    slot: slot_t;
    count: count_t;
  end;

  stage_t: record
    valid: boolean;
    slot: slot_t;
    count: count_t;
    read: count_t;
  end;

var
  issued: issued_t;

  ingress: record
    busy: boolean;
    slot: slot_t;
    id: id_t;
    key: key_t;
    rows: rows_t;
    written: array[row_t] of boolean;
    offer: array[port_t] of array[queue_t] of boolean;
  end;

  buffer: array[slot_t] of array[row_t] of id_t;
  port: array[port_t] of port_state_t;

  state: array[slot_t] of slot_state_t;
  count: array[slot_t] of count_t;
  bank_length: 0..BANK_DEPTH;
  bank_queue: array[0..BANK_DEPTH-1] of pending_t;
  stage: stage_t;

function mask_bit(m: mask_t; p: port_t; q: queue_t): boolean;
begin
  return ((m >> (p * QUEUES + q)) & 1) = 1;
end;

function popcount(m: mask_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    for q: queue_t do
      if mask_bit(m, p, q) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- every reference that is held or still on its way to the slot manager,
-- apart from the decrement in the write stage
function references(s: slot_t): sum_t;
var n: sum_t;
begin
  n := 0;
  if ingress.busy then
    if ingress.slot = s then
      for p: port_t do
        for q: queue_t do
          if ingress.offer[p][q] then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for p: port_t do
    if port[p].update.valid then
      if port[p].update.slot = s then
        for q: queue_t do
          if port[p].update.mask[q] then
            n := n + 1;
          end;
        end;
      end;
    end;
    for q: queue_t do
      for i: 0..LIMIT-1 do
        if i < port[p].length[q] then
          if port[p].queue[q][i].slot = s then
            n := n + 1;
          end;
        end;
      end;
    end;
    for i: 0..EGRESS_DEPTH-1 do
      if i < port[p].egress_length then
        if port[p].egress[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
    for i: 0..RELEASE_DEPTH-1 do
      if i < port[p].release_length then
        if port[p].release[i] = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: 0..BANK_DEPTH-1 do
    if i < bank_length then
      if bank_queue[i].slot = s then
        n := n + bank_queue[i].count;
      end;
    end;
  end;
  return n;
end;

function in_write_stage(s: slot_t): count_t;
begin
  if stage.valid then
    if stage.slot = s then
      return stage.count;
    end;
  end;
  return 0;
end;

function all_written(): boolean;
begin
  for r: row_t do
    if r < ingress.rows then
      if !ingress.written[r] then
        return false;
      end;
    end;
  end;
  return true;
end;

function offering(): boolean;
begin
  for p: port_t do
    for q: queue_t do
      if ingress.offer[p][q] then
        return true;
      end;
    end;
  end;
  return false;
end;

function lowest_queue(p: port_t): queue_t;
begin
  for q: queue_t do
    if port[p].update.mask[q] then
      return q;
    end;
  end;
  error "update held with an empty mask";
end;

function release_room(p: port_t): boolean;
begin
  return port[p].release_length + port[p].egress_length < RELEASE_DEPTH;
end;

procedure push_release(p: port_t; s: slot_t);
begin
  assert port[p].release_length < RELEASE_DEPTH "release queue overflow";
  port[p].release[port[p].release_length] := s;
  port[p].release_length := port[p].release_length + 1;
end;

procedure pop_release(p: port_t);
begin
  for i: 0..RELEASE_DEPTH-2 do
    if i + 1 < port[p].release_length then
      port[p].release[i] := port[p].release[i + 1];
    end;
  end;
  port[p].release_length := port[p].release_length - 1;
  undefine port[p].release[port[p].release_length];
end;

function quiet(): boolean;
begin
  if issued < UPDATES | ingress.busy then
    return false;
  end;
  for p: port_t do
    if port[p].update.valid | port[p].egress_length > 0 | port[p].release_length > 0 then
      return false;
    end;
    for q: queue_t do
      if port[p].length[q] > 0 then
        return false;
      end;
    end;
  end;
  if bank_length > 0 | stage.valid then
    return false;
  end;
  return true;
end;

startstate
begin
  issued := 0;
  undefine ingress;
  ingress.busy := false;
  undefine buffer;
  undefine port;
  for p: port_t do
    port[p].update.valid := false;
    port[p].used := 0;
    port[p].egress_length := 0;
    port[p].release_length := 0;
    for q: queue_t do
      port[p].length[q] := 0;
      for k: key_t do
        port[p].last_kept[q][k] := 0;
        port[p].last_sent[q][k] := 0;
      end;
    end;
  end;
  for s: slot_t do
    state[s] := FREE;
    count[s] := 0;
  end;
  undefine bank_queue;
  undefine stage;
  bank_length := 0;
  stage.valid := false;
end;

-- ingress

ruleset s: slot_t; k: key_t; rows: rows_t; m: mask_t do
  rule "accept update"
    !ingress.busy & issued < UPDATES & state[s] = FREE
  ==>
  begin
    issued := issued + 1;
    ingress.busy := true;
    ingress.slot := s;
    ingress.id := issued;
    ingress.key := k;
    ingress.rows := rows;
    for r: row_t do
      ingress.written[r] := false;
    end;
    for p: port_t do
      for q: queue_t do
        ingress.offer[p][q] := mask_bit(m, p, q);
      end;
    end;
    state[s] := FILLING;
    count[s] := popcount(m);
  end;
end;

ruleset r: row_t do
  rule "write row"
    ingress.busy & r < ingress.rows & !ingress.written[r]
  ==>
  begin
    assert state[ingress.slot] = FILLING "row written to a slot that is not being filled";
    buffer[ingress.slot][r] := ingress.id;
    ingress.written[r] := true;
    if all_written() then
      state[ingress.slot] := HELD;
    end;
  end;
end;

ruleset p: port_t do
  rule "offer update"
    ingress.busy & !port[p].update.valid & (all_written() | !OFFER_AFTER_WRITE)
    & exists q: queue_t do ingress.offer[p][q] end
  ==>
  begin
    port[p].update.valid := true;
    port[p].update.slot := ingress.slot;
    port[p].update.id := ingress.id;
    port[p].update.key := ingress.key;
    port[p].update.rows := ingress.rows;
    for q: queue_t do
      port[p].update.mask[q] := ingress.offer[p][q];
      ingress.offer[p][q] := false;
    end;
  end;
end;

rule "update done"
  ingress.busy & all_written() & !offering()
==>
begin
  undefine ingress;
  ingress.busy := false;
end;

-- port enqueue, one operation a step

ruleset p: port_t; full: boolean do
  rule "enqueue"
    port[p].update.valid & release_room(p)
  ==>
  var
    q: queue_t;
    k: key_t;
    hit: boolean;
    position: 0..LIMIT-1;
    old: slot_t;
    tail: 0..LIMIT-1;
  begin
    q := lowest_queue(p);
    k := port[p].update.key;
    hit := false;
    for i: 0..LIMIT-1 do
      if i < port[p].length[q] then
        if port[p].queue[q][i].key = k & port[p].queue[q][i].indexed then
          hit := true;
          position := i;
        end;
      end;
    end;

    if hit then
      cover "hit releases the old slot" true;
      old := port[p].queue[q][position].slot;
      port[p].queue[q][position].slot := port[p].update.slot;
      port[p].queue[q][position].id := port[p].update.id;
      port[p].queue[q][position].rows := port[p].update.rows;
      port[p].last_kept[q][k] := port[p].update.id;
      push_release(p, old);
    elsif port[p].length[q] >= LIMIT | port[p].used >= ENTRIES then
      cover "drop releases the new slot" true;
      push_release(p, port[p].update.slot);
    else
      tail := port[p].length[q];
      port[p].queue[q][tail].slot := port[p].update.slot;
      port[p].queue[q][tail].id := port[p].update.id;
      port[p].queue[q][tail].key := k;
      port[p].queue[q][tail].rows := port[p].update.rows;
      port[p].queue[q][tail].indexed := !full;
      port[p].length[q] := tail + 1;
      port[p].used := port[p].used + 1;
      port[p].last_kept[q][k] := port[p].update.id;
    end;

    port[p].update.mask[q] := false;
    if !(exists i: queue_t do port[p].update.mask[i] end) then
      undefine port[p].update;
      port[p].update.valid := false;
    end;
  end;
end;

-- port dequeue

ruleset p: port_t; q: queue_t do
  rule "decide"
    port[p].length[q] > 0 & port[p].egress_length < EGRESS_DEPTH & release_room(p)
  ==>
  var
    head: entry_t;
    n: 0..EGRESS_DEPTH-1;
  begin
    head := port[p].queue[q][0];
    assert head.id > port[p].last_sent[q][head.key] "messages of one key left out of order";
    port[p].last_sent[q][head.key] := head.id;

    for i: 0..LIMIT-1 do
      if i + 1 < port[p].length[q] then
        port[p].queue[q][i] := port[p].queue[q][i + 1];
      end;
    end;
    port[p].length[q] := port[p].length[q] - 1;
    undefine port[p].queue[q][port[p].length[q]];
    port[p].used := port[p].used - 1;

    n := port[p].egress_length;
    port[p].egress[n].slot := head.slot;
    port[p].egress[n].id := head.id;
    port[p].egress[n].rows := head.rows;
    port[p].egress[n].returned := 0;
    port[p].egress_length := n + 1;
  end;
end;

ruleset p: port_t do
  rule "read row"
    port[p].egress_length > 0
  ==>
  var
    message: message_t;
  begin
    message := port[p].egress[0];
    assert state[message.slot] = HELD "read of a slot that is not held";
    assert !isundefined(buffer[message.slot][message.returned])
      "read of a row that was never written";
    assert buffer[message.slot][message.returned] = message.id
      "read returned rows of another message";
    message.returned := message.returned + 1;
    if message.returned < message.rows then
      port[p].egress[0] := message;
    else
      for i: 0..EGRESS_DEPTH-2 do
        if i + 1 < port[p].egress_length then
          port[p].egress[i] := port[p].egress[i + 1];
        end;
      end;
      port[p].egress_length := port[p].egress_length - 1;
      undefine port[p].egress[port[p].egress_length];
      push_release(p, message.slot);
    end;
  end;
end;

-- slot manager, one clock cycle a step
-- every slot is in one regfile bank, so that releases of different slots meet.
-- the bank takes one slot a cycle from the port heads, with every head of that
-- slot combined. any head may be taken, which covers the rotating priority, and
-- a lent cycle issues nothing

function chosen_slot(p: port_t): boolean;
begin
  return port[p].release_length > 0;
end;

ruleset first: port_t; lent: boolean do
  rule "slot manager cycle"
    chosen_slot(first)
    | (!(exists p: port_t do chosen_slot(p) end) & (bank_length > 0 | stage.valid) & first = 0)
  ==>
  var
    taken: boolean;
    slot: slot_t;
    decrement: count_t;
    remaining: -REFERENCES..REFERENCES;
    read: count_t;
    written: boolean;
    written_slot: slot_t;
    written_count: count_t;
    merged: boolean;
  begin
    -- heads of the chosen slot, combined
    taken := chosen_slot(first);
    if taken then
      slot := port[first].release[0];
      decrement := 0;
      for p: port_t do
        if port[p].release_length > 0 then
          if port[p].release[0] = slot then
            decrement := decrement + 1;
          end;
        end;
      end;
      cover "releases of one slot combined" decrement > 1;
      assert state[slot] = HELD "release of a slot that is not held";

      -- merge into a waiting entry behind the head, or take a new place
      merged := false;
      for j: 1..BANK_DEPTH-1 do
        if j < bank_length then
          if bank_queue[j].slot = slot then
            cover "release merged into a waiting entry" true;
            bank_queue[j].count := bank_queue[j].count + decrement;
            merged := true;
          end;
        end;
      end;
      if !merged & bank_length = BANK_DEPTH then
        taken := false;
      end;
      if taken then
        for p: port_t do
          if port[p].release_length > 0 then
            if port[p].release[0] = slot then
              pop_release(p);
            end;
          end;
        end;
      end;
    end;

    -- write stage
    written := false;
    if stage.valid then
      remaining := stage.read - stage.count;
      assert remaining >= 0 "slot released more often than it was referenced";
      written := true;
      written_slot := stage.slot;
      written_count := remaining;
    end;

    -- issue of the head entry, read in this cycle and written in the next
    if bank_length > 0 & !lent then
      read := count[bank_queue[0].slot];
      if written & FORWARD_COUNT then
        if written_slot = bank_queue[0].slot then
          cover "count forwarded to a back-to-back release" true;
          read := written_count;
        end;
      end;
      stage.valid := true;
      stage.slot := bank_queue[0].slot;
      stage.count := bank_queue[0].count;
      stage.read := read;
      for j: 0..BANK_DEPTH-2 do
        if j + 1 < bank_length then
          bank_queue[j] := bank_queue[j + 1];
        end;
      end;
      bank_length := bank_length - 1;
      undefine bank_queue[bank_length];
    else
      undefine stage;
      stage.valid := false;
    end;

    if taken & !merged then
      bank_queue[bank_length].slot := slot;
      bank_queue[bank_length].count := decrement;
      bank_length := bank_length + 1;
    end;

    if written then
      count[written_slot] := written_count;
      if written_count = 0 then
        assert references(written_slot) = 0 & in_write_stage(written_slot) = 0
          "slot freed while a reference is held";
        state[written_slot] := FREE;
      end;
    end;
  end;
end;

cover "ingress waits for a free slot"
  !ingress.busy & issued < UPDATES & forall s: slot_t do state[s] != FREE end;

rule "drained"
  quiet()
==>
begin
end;

invariant "reference count matches the holders"
  forall s: slot_t do
    state[s] = FREE | count[s] = references(s) + in_write_stage(s)
  end;

invariant "free slot has no holder"
  forall s: slot_t do
    state[s] != FREE | (count[s] = 0 & references(s) = 0 & in_write_stage(s) = 0)
  end;

invariant "drained block has every slot free"
  !quiet() | forall s: slot_t do state[s] = FREE end;

invariant "last kept update of every key is sent"
  !quiet() | forall p: port_t do
    forall q: queue_t do
      forall k: key_t do
        port[p].last_sent[q][k] = port[p].last_kept[q][k]
      end
    end
  end;
