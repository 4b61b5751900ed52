const
  QUEUES: 2;
  KEYS: 2;
  WAYS: 3;
  ENTRIES: 6;
  POOL_BANKS: 2;
  OPERATIONS: 5;
  NONE: ENTRIES;

  -- E3 takes the tail and count that E5 of the operation two cycles older
  -- writes in the same cycle
  TAIL_BYPASS: true;

  -- no decision on a queue while a hit on it is at E4 or its slipped write waits at E5
  HIT_HOLD: true;

  -- no decision on a queue whose refill bank holds a slipped write
  SLIP_HOLD: true;

  -- a pool write to an entry under refill replaces the returned word
  TAG_REFILL: true;

  -- a marked operation takes the final E4 result of the older one, not its E2 lookup
  RESOLVE_FINAL: true;

type
  queue_t: 0..QUEUES-1;
  choice_t: 0..QUEUES;
  key_t: scalarset(KEYS);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  link_t: 0..ENTRIES;
  id_t: 1..OPERATIONS;
  issued_t: 0..OPERATIONS;
  count_t: 0..ENTRIES;
  stage_t: 1..5;
  kind_t: enum { HIT, APPEND, DROP };
  status_t: enum { PENDING, WAITING, REPLACED, SENT, DROPPED, RELEASED };

  word_t: record
    next: link_t;
    slot: id_t;
    key: key_t;
    indexed: boolean;
    way: way_t;
    position: id_t;
  end;

  way_word_t: record
    queue: queue_t;
    key: key_t;
    entry: entry_t;
    next: entry_t;
    slot: id_t;
    position: id_t;
  end;

  operation_t: record
    valid: boolean;
    queue: queue_t;
    key: key_t;
    id: id_t;
    mark: boolean;
    kind: kind_t;
    full: boolean;
    way: way_t;
    entry: entry_t;
    next: entry_t;
    old: id_t;
    position: id_t;
  end;

var
  even: boolean;
  issued: issued_t;
  stage: array[stage_t] of operation_t;

  pool: array[entry_t] of word_t;
  index: array[way_t] of way_word_t;
  valid: array[way_t] of boolean;

  head: array[queue_t] of entry_t;
  tail: array[queue_t] of entry_t;
  count: array[queue_t] of count_t;
  head_word: array[queue_t] of word_t;
  landing: choice_t;
  push: link_t;
  free_head: link_t;
  fresh: link_t;

  slip: record
    valid: boolean;
    entry: entry_t;
    word: word_t;
  end;

  queue_limit: count_t;
  limit_written: boolean;

  status: array[id_t] of status_t;
  last_kept: array[queue_t] of array[key_t] of issued_t;
  last_sent: array[queue_t] of array[key_t] of issued_t;
  last_position: array[queue_t] of issued_t;

function limit(q: queue_t): count_t;
begin
  if q = 0 then
    return queue_limit;
  end;
  return ENTRIES;
end;

function bank(e: entry_t): 0..POOL_BANKS-1;
begin
  return e % POOL_BANKS;
end;

-- pool contents with a slipped write already applied
function current(e: entry_t): word_t;
begin
  if slip.valid then
    if slip.entry = e then
      return slip.word;
    end;
  end;
  return pool[e];
end;

function in_free_list(e: entry_t): boolean;
var cursor: link_t;
begin
  cursor := free_head;
  for i: 0..ENTRIES-1 do
    if cursor != NONE then
      if cursor = e then
        return true;
      end;
      cursor := pool[cursor].next;
    end;
  end;
  return false;
end;

function in_queue(e: entry_t; q: queue_t): boolean;
var
  cursor: link_t;
  word: word_t;
begin
  cursor := head[q];
  for i: 0..ENTRIES-1 do
    if i <= count[q] then
      if cursor = e then
        return true;
      end;
      if i < count[q] then
        word := current(cursor);
        if isundefined(word.next) then
          return false;
        end;
        cursor := word.next;
      end;
    end;
  end;
  return false;
end;

function list_reaches_tail(q: queue_t): boolean;
var
  cursor: link_t;
  word: word_t;
begin
  cursor := head[q];
  for i: 0..ENTRIES-1 do
    if i < count[q] then
      if cursor = tail[q] | cursor = NONE then
        return false;
      end;
      word := current(cursor);
      if isundefined(word.next) then
        return false;
      end;
      cursor := word.next;
    end;
  end;
  return cursor = tail[q];
end;

-- every entry is free, prefetched, being pushed, in one queue list, or the
-- fresh entry of an append between E3 and its commit
function entries_owned(): boolean;
var
  owners: array[entry_t] of 0..ENTRIES;
  cursor: link_t;
  word: word_t;
begin
  for e: entry_t do
    owners[e] := 0;
  end;
  cursor := free_head;
  for i: 0..ENTRIES-1 do
    if cursor != NONE then
      owners[cursor] := owners[cursor] + 1;
      cursor := pool[cursor].next;
    end;
  end;
  if cursor != NONE then
    return false;
  end;
  if fresh != NONE then
    owners[fresh] := owners[fresh] + 1;
  end;
  if push != NONE then
    owners[push] := owners[push] + 1;
  end;
  for q: queue_t do
    cursor := head[q];
    for i: 0..ENTRIES-1 do
      if i <= count[q] then
        owners[cursor] := owners[cursor] + 1;
        if i < count[q] then
          word := current(cursor);
          if isundefined(word.next) then
            return false;
          end;
          cursor := word.next;
        end;
      end;
    end;
  end;
  for s: 4..5 do
    if stage[s].valid then
      if stage[s].kind = APPEND then
        owners[stage[s].next] := owners[stage[s].next] + 1;
      end;
    end;
  end;
  for e: entry_t do
    if owners[e] != 1 then
      return false;
    end;
  end;
  return true;
end;

-- a tail entry holds no message, apart from one written at E4 and not yet committed
function empty_tail(e: entry_t): boolean;
begin
  for q: queue_t do
    if tail[q] = e then
      if stage[5].valid then
        if stage[5].kind = APPEND & stage[5].entry = e then
          return false;
        end;
      end;
      return true;
    end;
  end;
  return false;
end;

function head_agrees(q: queue_t): boolean;
var word: word_t;
begin
  if count[q] = 0 then
    return true;
  end;
  word := pool[head[q]];
  return head_word[q].slot = word.slot & head_word[q].next = word.next
    & head_word[q].key = word.key & head_word[q].indexed = word.indexed;
end;

function way_agrees(w: way_t): boolean;
var word: word_t;
begin
  if !valid[w] then
    return true;
  end;
  word := current(index[w].entry);
  return word.slot = index[w].slot & word.next = index[w].next & word.key = index[w].key
    & word.indexed & word.way = w
    & in_queue(index[w].entry, index[w].queue) & !empty_tail(index[w].entry)
    & status[index[w].slot] = WAITING;
end;

function quiet(): boolean;
begin
  if issued < OPERATIONS | push != NONE | slip.valid then
    return false;
  end;
  for s: stage_t do
    if stage[s].valid then
      return false;
    end;
  end;
  for q: queue_t do
    if count[q] > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure release(id: id_t);
begin
  if status[id] = SENT then
    error "slot released while dequeue has committed to read it";
  end;
  assert status[id] = REPLACED "slot released twice";
  status[id] := RELEASED;
end;

procedure cycle(decision: choice_t);
var
  before_pool: array[entry_t] of word_t;
  before_index: array[way_t] of way_word_t;
  before_valid: array[way_t] of boolean;
  before_tail: array[queue_t] of entry_t;
  before_count: array[queue_t] of count_t;
  before_fresh: link_t;
  before_head_word: array[queue_t] of word_t;
  following: array[stage_t] of operation_t;
  op: operation_t;
  forwarded: operation_t;
  word: word_t;
  writing: boolean;
  write_entry: entry_t;
  write_word: word_t;
  way_written: boolean;
  written_way: way_t;
  refill_entry: entry_t;
  view_valid: array[way_t] of boolean;
  view_index: array[way_t] of way_word_t;
  found: boolean;
  committed: boolean;
  taken_tail: entry_t;
  taken_count: count_t;
  freed: link_t;
  older: operation_t;
  q: queue_t;
begin
  before_pool := pool;
  before_index := index;
  before_valid := valid;
  before_tail := tail;
  before_count := count;
  before_fresh := fresh;
  before_head_word := head_word;
  older := stage[4];
  undefine following;
  for s: stage_t do
    following[s].valid := false;
  end;
  freed := NONE;

  if decision < QUEUES then
    refill_entry := before_head_word[decision].next;
  end;

  -- slipped pool write lands, and reaches the head register in this cycle
  if slip.valid then
    if decision < QUEUES then
      assert bank(slip.entry) != bank(refill_entry) "slipped pool write loses its bank again";
    end;
    pool[slip.entry] := slip.word;
    for h: queue_t do
      if head[h] = slip.entry then
        if landing = h then
          cover "slipped write replaces a refill in flight" true;
          if TAG_REFILL then
            head_word[h] := slip.word;
          end;
        else
          head_word[h] := slip.word;
        end;
      end;
    end;
    undefine slip;
    slip.valid := false;
  end;

  -- E5 commit
  op := stage[5];
  committed := false;
  if op.valid then
    if op.kind = APPEND then
      tail[op.queue] := op.next;
      count[op.queue] := count[op.queue] + 1;
      last_kept[op.queue][op.key] := op.id;
      committed := true;
    elsif op.kind = HIT then
      release(op.old);
      last_kept[op.queue][op.key] := op.id;
    else
      assert status[op.id] = PENDING "dropped operation already placed";
      status[op.id] := DROPPED;
    end;
  end;

  -- E4 pool and index write, way re-check
  op := stage[4];
  writing := false;
  way_written := false;
  if op.valid then
    if op.kind = HIT then
      if !before_valid[op.way] then
        undefine op.old;
        cover "hit converted to an append" true;
        if before_count[op.queue] >= limit(op.queue) | before_fresh = NONE then
          cover "converted hit dropped" true;
          op.kind := DROP;
          undefine op.way;
          undefine op.entry;
          undefine op.next;
          undefine op.position;
        else
          op.kind := APPEND;
          op.full := false;
          op.entry := before_tail[op.queue];
          op.next := before_fresh;
          op.position := op.id;
          fresh := NONE;
        end;
      end;
    end;

    if op.kind = HIT then
      assert before_index[op.way].entry = op.entry & before_index[op.way].slot = op.old
        "hit target changed after E2";
      assert status[op.old] = WAITING "hit on a message that is not waiting";
      status[op.old] := REPLACED;
      status[op.id] := WAITING;
      write_word.next := op.next;
      write_word.slot := op.id;
      write_word.key := op.key;
      write_word.indexed := true;
      write_word.way := op.way;
      write_word.position := op.position;
      index[op.way].slot := op.id;
      writing := true;
      write_entry := op.entry;
      way_written := true;
      written_way := op.way;
    elsif op.kind = APPEND then
      assert op.entry = before_tail[op.queue] "append wrote an entry that is not the tail";
      status[op.id] := WAITING;
      undefine write_word;
      write_word.next := op.next;
      write_word.slot := op.id;
      write_word.key := op.key;
      write_word.indexed := !op.full;
      write_word.position := op.id;
      if !op.full then
        assert !before_valid[op.way] "append took a valid way";
        write_word.way := op.way;
        index[op.way].queue := op.queue;
        index[op.way].key := op.key;
        index[op.way].entry := op.entry;
        index[op.way].next := op.next;
        index[op.way].slot := op.id;
        index[op.way].position := op.id;
        valid[op.way] := true;
        way_written := true;
        written_way := op.way;
      end;
      writing := true;
      write_entry := op.entry;
    end;
    following[5] := op;
  end;

  -- refill read has priority on its pool bank
  if writing then
    assert push != write_entry "pool write to an entry being freed";
    assert !in_free_list(write_entry) & fresh != write_entry "pool write to a free entry";
    if decision < QUEUES & bank(write_entry) = bank(refill_entry) then
      cover "pool write slips behind a refill read" true;
      slip.valid := true;
      slip.entry := write_entry;
      slip.word := write_word;
      writing := false;
    else
      pool[write_entry] := write_word;
    end;
  end;

  -- D0 decision from the head register
  if decision < QUEUES then
    q := decision;
    word := before_head_word[q];
    assert status[word.slot] != REPLACED & status[word.slot] != RELEASED "replaced message sent";
    assert status[word.slot] = WAITING "decided message is not waiting";
    status[word.slot] := SENT;
    assert word.slot > last_sent[q][word.key] "messages of one key sent out of order";
    last_sent[q][word.key] := word.slot;
    assert word.position > last_position[q] "messages of one queue sent out of order";
    last_position[q] := word.position;
    if word.indexed then
      assert before_valid[word.way] & before_index[word.way].entry = head[q]
        "head entry way does not name the head entry";
      assert !(way_written & written_way = word.way) "decision meets a write to its way";
      valid[word.way] := false;
      undefine index[word.way];
    end;
    freed := head[q];
    head[q] := word.next;
    count[q] := count[q] - 1;
    head_word[q] := before_pool[word.next];
  end;

  -- a write to the head entry or to an entry under refill replaces the head register
  if writing then
    for h: queue_t do
      if head[h] = write_entry then
        if landing = h then
          cover "write replaces a refill in flight" true;
          if TAG_REFILL then
            head_word[h] := write_word;
          end;
        else
          head_word[h] := write_word;
        end;
      end;
    end;
  end;

  -- E3 tail, fresh entry and limit
  op := stage[3];
  if op.valid then
    if op.kind = APPEND then
      taken_tail := before_tail[op.queue];
      taken_count := before_count[op.queue];
      if TAIL_BYPASS & committed then
        if stage[5].queue = op.queue then
          taken_tail := stage[5].next;
          taken_count := taken_count + 1;
        end;
      end;
      if taken_count >= limit(op.queue) | before_fresh = NONE then
        cover "miss dropped at the limit" taken_count >= limit(op.queue);
        cover "miss dropped with no free entry" before_fresh = NONE;
        op.kind := DROP;
        undefine op.way;
        op.full := false;
      else
        op.entry := taken_tail;
        op.next := before_fresh;
        fresh := NONE;
      end;
    end;
    following[4] := op;
  end;

  -- E2 ways compared against the index merged with the E4 write
  op := stage[2];
  if op.valid then
    view_valid := before_valid;
    view_index := before_index;
    if way_written then
      view_valid[written_way] := true;
      view_index[written_way] := index[written_way];
    end;
    found := false;
    for w: way_t do
      if view_valid[w] then
        if view_index[w].queue = op.queue & view_index[w].key = op.key then
          found := true;
          op.way := w;
          op.entry := view_index[w].entry;
          op.next := view_index[w].next;
          op.old := view_index[w].slot;
          op.position := view_index[w].position;
        end;
      end;
    end;

    if op.mark & RESOLVE_FINAL then
      forwarded := following[5];
      cover "marked operation resolved from a hit" forwarded.kind = HIT;
      cover "marked operation resolved from a conversion" older.kind = HIT & forwarded.kind = APPEND;
      cover "marked operation resolved from a drop" forwarded.kind = DROP;
      if forwarded.kind = HIT | (forwarded.kind = APPEND & !forwarded.full) then
        assert found & op.way = forwarded.way & op.entry = forwarded.entry & op.old = forwarded.id
          "marked operation disagrees with the older result";
      else
        assert !found "marked operation found a way the older operation did not write";
      end;
    end;

    if op.mark & !RESOLVE_FINAL then
      found := false;
      if older.kind = HIT | (older.kind = APPEND & !older.full) then
        found := true;
        op.way := older.way;
        op.entry := older.entry;
        op.next := older.next;
        op.old := older.id;
        op.position := older.kind = HIT ? older.position : older.id;
      end;
    end;

    if found then
      cover "hit on a waiting message" true;
      op.kind := HIT;
      op.full := false;
    else
      op.kind := APPEND;
      op.full := true;
      for w: way_t do
        if op.full & !view_valid[w] then
          op.full := false;
          op.way := w;
        end;
      end;
      cover "miss in a full bucket" op.full;
    end;
    following[3] := op;
  end;

  -- E1 index read
  following[2] := stage[1];

  -- free-list prefetch, then the D1 push of the last decision
  if fresh = NONE & free_head != NONE then
    fresh := free_head;
    free_head := pool[free_head].next;
    undefine pool[fresh];
  end;
  if push != NONE then
    undefine pool[push];
    pool[push].next := free_head;
    free_head := push;
  end;
  push := freed;

  stage := following;
  even := !even;
  landing := decision;
end;

function hit_held(q: queue_t): boolean;
begin
  if stage[4].valid then
    if stage[4].kind = HIT & stage[4].queue = q then
      return true;
    end;
  end;
  if slip.valid & stage[5].valid then
    if stage[5].kind = HIT & stage[5].queue = q then
      return true;
    end;
  end;
  return false;
end;

function slip_held(q: queue_t): boolean;
begin
  if slip.valid then
    return bank(head_word[q].next) = bank(slip.entry);
  end;
  return false;
end;

function may_decide(q: queue_t): boolean;
begin
  if count[q] = 0 | landing = q then
    return false;
  end;
  if HIT_HOLD & hit_held(q) then
    return false;
  end;
  if SLIP_HOLD & slip_held(q) then
    return false;
  end;
  return true;
end;

startstate
begin
  even := true;
  issued := 0;
  undefine stage;
  for s: stage_t do
    stage[s].valid := false;
  end;
  undefine pool;
  for e: entry_t do
    if e >= QUEUES then
      pool[e].next := e + 1;
    end;
  end;
  undefine index;
  for w: way_t do
    valid[w] := false;
  end;
  undefine head_word;
  for q: queue_t do
    head[q] := q;
    tail[q] := q;
    count[q] := 0;
    last_position[q] := 0;
    for k: key_t do
      last_kept[q][k] := 0;
      last_sent[q][k] := 0;
    end;
  end;
  queue_limit := 1;
  limit_written := false;
  landing := QUEUES;
  push := NONE;
  fresh := NONE;
  free_head := QUEUES;
  undefine slip;
  slip.valid := false;
  for i: id_t do
    status[i] := PENDING;
  end;
end;

ruleset d: choice_t do
  rule "cycle"
    d = QUEUES | may_decide(d)
  ==>
  begin
    cycle(d);
  end;
end;

-- one register write of the limit of queue 0, seen from the next cycle on
ruleset d: choice_t; value: 0..2 do
  rule "cycle with a limit write"
    !limit_written & value != queue_limit & (d = QUEUES | may_decide(d))
  ==>
  begin
    cycle(d);
    queue_limit := value;
    limit_written := true;
  end;
end;

-- E0 acceptance, compared with the operation at E2
ruleset q: queue_t; k: key_t; d: choice_t do
  rule "cycle with an update"
    even & issued < OPERATIONS & (d = QUEUES | may_decide(d))
  ==>
  var
    mark: boolean;
  begin
    mark := false;
    if stage[2].valid then
      mark := stage[2].queue = q & stage[2].key = k;
    end;
    cycle(d);
    issued := issued + 1;
    stage[1].valid := true;
    stage[1].queue := q;
    stage[1].key := k;
    stage[1].id := issued;
    stage[1].mark := mark;
    status[issued] := PENDING;
  end;
end;

invariant "every pool entry has exactly one owner"
  entries_owned();

invariant "queue list reaches its tail"
  forall q: queue_t do list_reaches_tail(q) end;

invariant "head register agrees with the pool"
  forall q: queue_t do head_agrees(q) end;

invariant "valid way agrees with its entry"
  forall w: way_t do way_agrees(w) end;

invariant "one way for each queue and key"
  forall v: way_t do
    forall w: way_t do
      v = w | !valid[v] | !valid[w]
      | index[v].queue != index[w].queue | index[v].key != index[w].key
    end
  end;

invariant "drained pipeline sent the last kept update of every key"
  !quiet()
  | forall q: queue_t do
      forall k: key_t do
        last_kept[q][k] = 0 | status[last_kept[q][k]] = SENT
      end
    end;

invariant "drained pipeline released every slot"
  !quiet() | forall i: id_t do status[i] = SENT | status[i] = DROPPED | status[i] = RELEASED end;

cover "decision held back by a hit on its queue"
  exists q: queue_t do count[q] > 0 & landing != q & hit_held(q) end;

cover "decision held back by a slipped write on its refill bank"
  exists q: queue_t do count[q] > 0 & landing != q & slip_held(q) end;

cover "decisions in consecutive cycles"
  landing != QUEUES & exists q: queue_t do may_decide(q) end;

liveness "pipeline can drain"
  quiet();
