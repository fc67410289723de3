-- Fill, staging, credit, read and free messages

const
  SLOTS: 3;
  CAPACITY: 5;
  OTHER_CAPACITY: 2;
  LEAST_CHARGE: 2;
  MAX_LENGTH: 2;
  STAGE_BEATS: 4;
  STAGE_BLOCKS: 2;
  IDS: 6;
  QUEUE_DEPTH: 2;

type
  slice_t: 0..1;
  slot_t: 0..SLOTS-1;
  position_t: 0..CAPACITY-1;
  tail_t: 0..CAPACITY;
  id_t: 0..IDS-1;
  length_t: 1..MAX_LENGTH;
  written_t: 0..MAX_LENGTH;
  beats_t: 0..MAX_LENGTH+2;
  count_t: 0..SLOTS;
  charge_t: 0..CAPACITY;
  sum_t: 0..SLOTS*MAX_LENGTH;
  credit_t: -SLOTS*MAX_LENGTH..CAPACITY;
  buffer_t: 0..1;
  entry_t: 0..STAGE_BLOCKS-1;
  depth_t: 0..QUEUE_DEPTH;

  -- DMA side of the stream
  dma_t: record
    active: boolean;
    good: boolean;
    slice: slice_t;
    length: length_t;
    total: beats_t;
    sent: beats_t;
  end;

  ingress_mode_t: enum { IDLE, DIRECT, STAGE, DISCARD };

  ingress_t: record
    mode: ingress_mode_t;
    slice: slice_t;
    length: length_t;
    received: written_t;
    buffer: buffer_t;
  end;

  staged_t: record
    slice: slice_t;
    id: id_t;
    length: length_t;
    written: written_t;
    closed: boolean;
    bad: boolean;
  end;

  staging_t: record
    count: 0..STAGE_BLOCKS;
    entries: array [entry_t] of staged_t;
    drained: written_t;
    draining: boolean;
  end;

  slot_status_t: enum { EMPTY, FILLING, READY, FREED };

  table_entry_t: record
    status: slot_status_t;
    id: id_t;
    start: position_t;
    length: length_t;
    written: written_t;
    bad: boolean;
  end;

  request_t: record
    slot: slot_t;
    read: boolean;
    good: boolean;
    id: id_t;
    free: boolean;
    free_slot: slot_t;
  end;

var
  dma: dma_t;
  overran: boolean;
  ingress: ingress_t;
  staging: array [buffer_t] of staging_t;

  -- top accounting
  credit: array [slice_t] of credit_t;
  resident: array [slice_t] of charge_t;
  accepted: array [slice_t] of count_t;
  next_id: array [slice_t] of id_t;
  free_id: array [slice_t] of id_t;

  -- slice 0
  table: array [slot_t] of table_entry_t;
  store: array [position_t] of id_t;
  filling: boolean;
  fill_slot: slot_t;
  tail_position: tail_t;
  tail_slot: slot_t;
  head_slot: slot_t;
  complete_id: id_t;
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queued: depth_t;


function capacity(slice: slice_t): charge_t;
begin
  if slice = 0 then
    return CAPACITY;
  end;
  return OTHER_CAPACITY;
end;

function charge(length: length_t): charge_t;
begin
  if length < LEAST_CHARGE then
    return LEAST_CHARGE;
  end;
  return length;
end;

-- acceptance order within a slice, oldest live block first
function age(slice: slice_t; id: id_t): id_t;
begin
  return (id + IDS - free_id[slice]) % IDS;
end;

-- a block counts as resident from the start of its drain
function staged_charges(slice: slice_t): sum_t;
var sum: sum_t;
begin
  sum := 0;
  for b: buffer_t do
    for e: entry_t do
      if e < staging[b].count & staging[b].entries[e].slice = slice
         & !(e = 0 & staging[b].draining) then
        sum := sum + charge(staging[b].entries[e].length);
      end;
    end;
  end;
  return sum;
end;

function staged_count(slice: slice_t): count_t;
var sum: count_t;
begin
  sum := 0;
  for b: buffer_t do
    for e: entry_t do
      if e < staging[b].count & staging[b].entries[e].slice = slice
         & !(e = 0 & staging[b].draining) then
        sum := sum + 1;
      end;
    end;
  end;
  return sum;
end;

function staged_beats(b: buffer_t): 0..STAGE_BEATS+MAX_LENGTH+1;
var sum: 0..STAGE_BEATS+MAX_LENGTH+1;
begin
  sum := 0;
  for e: entry_t do
    if e < staging[b].count then
      sum := sum + 1 + staging[b].entries[e].length;
    end;
  end;
  return sum;
end;

function table_charges(): sum_t;
var sum: sum_t;
begin
  sum := 0;
  for slot: slot_t do
    if table[slot].status != EMPTY then
      sum := sum + charge(table[slot].length);
    end;
  end;
  return sum;
end;

function table_blocks(): count_t;
var sum: count_t;
begin
  sum := 0;
  for slot: slot_t do
    if table[slot].status != EMPTY then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

-- buffer holding the youngest staged block of a slice, or -1
function youngest_buffer(slice: slice_t): -1..1;
var found: -1..1;
var best: id_t;
begin
  found := -1;
  best := 0;
  for b: buffer_t do
    for e: entry_t do
      if e < staging[b].count & staging[b].entries[e].slice = slice then
        if found = -1 | age(slice, staging[b].entries[e].id) > best then
          found := b;
          best := age(slice, staging[b].entries[e].id);
        end;
      end;
    end;
  end;
  return found;
end;

-- buffer holding the oldest staged block of a slice, or -1
function oldest_buffer(slice: slice_t): -1..1;
var found: -1..1;
var best: id_t;
begin
  found := -1;
  best := 0;
  for b: buffer_t do
    if staging[b].count > 0 & staging[b].entries[0].slice = slice then
      if found = -1 | age(slice, staging[b].entries[0].id) < best then
        found := b;
        best := age(slice, staging[b].entries[0].id);
      end;
    end;
  end;
  return found;
end;

function has_room(b: buffer_t; length: length_t): boolean;
begin
  return staging[b].count < STAGE_BLOCKS & staged_beats(b) + 1 + length <= STAGE_BEATS;
end;

-- where a good header goes: 0 or 1 a staging buffer, 2 direct, -1 hold
function header_target(slice: slice_t; length: length_t): -1..2;
var youngest: -1..1;
begin
  if accepted[slice] = SLOTS then
    return -1;
  end;
  youngest := youngest_buffer(slice);
  if youngest = -1 & resident[slice] + charge(length) <= capacity(slice) then
    return 2;
  end;
  if youngest != -1 then
    if has_room(youngest, length) then
      return youngest;
    end;
  end;
  for b: buffer_t do
    if staging[b].count = 0 then
      return b;
    end;
  end;
  return -1;
end;


-- slice 0 fill port
procedure close_block(bad: boolean);
begin
  assert table[fill_slot].id = complete_id "blocks complete out of acceptance order";
  table[fill_slot].status := READY;
  table[fill_slot].bad := bad;
  complete_id := (complete_id + 1) % IDS;
  tail_slot := (tail_slot + 1) % SLOTS;
  filling := false;
  undefine fill_slot;
end;

procedure slice_first(id: id_t; length: length_t; last: boolean);
begin
  assert !filling "header while a block is filling";
  assert id % SLOTS = tail_slot "slot differs from the slot given at acceptance";
  assert table[tail_slot].status = EMPTY "table entry written while its block is live";
  table[tail_slot].status := FILLING;
  table[tail_slot].id := id;
  if tail_position < CAPACITY then
    table[tail_slot].start := tail_position;
  end;
  table[tail_slot].length := length;
  table[tail_slot].written := 0;
  table[tail_slot].bad := false;
  filling := true;
  fill_slot := tail_slot;
  if last then
    close_block(true);
  end;
end;

procedure slice_beat(last: boolean; bad: boolean);
begin
  assert filling "payload beat outside a block";
  assert table[fill_slot].written < table[fill_slot].length "beat past the header length";
  assert tail_position < CAPACITY "beat written over the head block";
  assert isundefined(store[tail_position]) "beat written over a live block";
  store[tail_position] := table[fill_slot].id;
  tail_position := tail_position + 1;
  table[fill_slot].written := table[fill_slot].written + 1;
  if last then
    close_block(bad);
  end;
end;

-- a header into staging
procedure stage_header(b: buffer_t; slice: slice_t; id: id_t; length: length_t; last: boolean);
var e: entry_t;
begin
  e := staging[b].count;
  staging[b].entries[e].slice := slice;
  staging[b].entries[e].id := id;
  staging[b].entries[e].length := length;
  staging[b].entries[e].written := 0;
  staging[b].entries[e].closed := last;
  staging[b].entries[e].bad := last;
  staging[b].count := staging[b].count + 1;
end;

procedure remove_oldest(b: buffer_t);
begin
  for e: entry_t do
    if e + 1 < staging[b].count then
      staging[b].entries[e] := staging[b].entries[e + 1];
    end;
  end;
  staging[b].count := staging[b].count - 1;
  undefine staging[b].entries[staging[b].count];
  staging[b].draining := false;
  undefine staging[b].drained;
end;

-- Positions are kept relative to the head block, so every retire moves the
-- store down by the freed beats. This removes the rotation of the ring.
procedure retire_free(slot: slot_t);
var shift: written_t;
begin
  assert slot = head_slot "free retires out of order";
  assert table[slot].status = FREED "retire of a slot that was not freed";
  shift := table[slot].written;
  if shift > 0 then
    assert table[slot].start = 0 "head block does not start at the head";
  end;
  for i: position_t do
    if i + shift < CAPACITY & !isundefined(store[i + shift]) then
      store[i] := store[i + shift];
    else
      undefine store[i];
    end;
  end;
  for other: slot_t do
    if other != slot & table[other].status != EMPTY & !isundefined(table[other].start) then
      table[other].start := table[other].start - shift;
    end;
  end;
  tail_position := tail_position - shift;
  resident[0] := resident[0] - charge(table[slot].length);
  credit[0] := credit[0] + charge(table[slot].length);
  accepted[0] := accepted[0] - 1;
  head_slot := (head_slot + 1) % SLOTS;
  undefine table[slot];
  table[slot].status := EMPTY;
end;

procedure finish_dma();
begin
  undefine dma;
  dma.active := false;
  undefine ingress;
  ingress.mode := IDLE;
end;


-- DMA
ruleset length: length_t; total: 1..MAX_LENGTH+2 do
  rule "DMA sends a block to slice 0"
    !dma.active & total <= length + 2
  ==>
  begin
    if charge(length) > credit[0] then
      overran := true;
    end;
    dma.active := true;
    dma.good := true;
    dma.slice := 0;
    dma.length := length;
    dma.total := total;
    dma.sent := 0;
  end;
end;

rule "DMA sends a block to slice 1"
  !dma.active
==>
begin
  if charge(1) > credit[1] then
    overran := true;
  end;
  dma.active := true;
  dma.good := true;
  dma.slice := 1;
  dma.length := 1;
  dma.total := 2;
  dma.sent := 0;
end;

ruleset total: 1..1 do
  rule "DMA sends a bad header"
    !dma.active
  ==>
  begin
    dma.active := true;
    dma.good := false;
    dma.total := total;
    dma.sent := 0;
  end;
end;


-- ingress header
rule "ingress drops a bad header"
  dma.active & dma.sent = 0 & !dma.good
==>
begin
  if dma.total = 1 then
    finish_dma();
  else
    dma.sent := 1;
    ingress.mode := DISCARD;
  end;
end;

rule "ingress accepts a good header"
  dma.active & dma.sent = 0 & dma.good & header_target(dma.slice, dma.length) != -1
==>
var slice: slice_t;
var target: -1..2;
var id: id_t;
var last: boolean;
begin
  slice := dma.slice;
  target := header_target(slice, dma.length);
  id := next_id[slice];
  last := dma.total = 1;
  next_id[slice] := (id + 1) % IDS;
  accepted[slice] := accepted[slice] + 1;
  credit[slice] := credit[slice] - charge(dma.length);
  dma.sent := 1;

  if target = 2 then
    resident[slice] := resident[slice] + charge(dma.length);
    if slice = 0 then
      slice_first(id, dma.length, last);
    end;
    ingress.mode := DIRECT;
  else
    stage_header(target, slice, id, dma.length, last);
    ingress.mode := STAGE;
    ingress.buffer := target;
  end;
  ingress.slice := slice;
  ingress.length := dma.length;
  ingress.received := 0;

  if last then
    finish_dma();
  end;
end;


-- ingress payload
rule "ingress discards a beat"
  dma.active & dma.sent > 0 & ingress.mode = DISCARD
==>
begin
  if dma.sent + 1 = dma.total then
    finish_dma();
  else
    dma.sent := dma.sent + 1;
  end;
end;

rule "ingress passes a payload beat"
  dma.active & dma.sent > 0 & (ingress.mode = DIRECT | ingress.mode = STAGE)
==>
var tlast: boolean;
var close: boolean;
var bad: boolean;
var b: buffer_t;
var e: entry_t;
begin
  tlast := dma.sent + 1 = dma.total;
  ingress.received := ingress.received + 1;
  close := tlast | ingress.received = ingress.length;
  bad := tlast & ingress.received < ingress.length;

  if ingress.mode = DIRECT then
    if ingress.slice = 0 then
      slice_beat(close, bad);
    end;
  else
    b := ingress.buffer;
    e := staging[b].count - 1;
    assert staging[b].entries[e].slice = ingress.slice "staging write into another block";
    staging[b].entries[e].written := ingress.received;
    staging[b].entries[e].closed := close;
    staging[b].entries[e].bad := bad;
  end;

  if tlast then
    finish_dma();
  elsif close then
    dma.sent := dma.sent + 1;
    undefine ingress;
    ingress.mode := DISCARD;
  else
    dma.sent := dma.sent + 1;
  end;
end;



-- staging drain
ruleset b: buffer_t do
  rule "staging starts a block into slice 0"
    staging[b].count > 0 & !staging[b].draining
    & staging[b].entries[0].slice = 0 & staging[b].entries[0].closed
    & oldest_buffer(0) = b
    & resident[0] + charge(staging[b].entries[0].length) <= CAPACITY
  ==>
  begin
    resident[0] := resident[0] + charge(staging[b].entries[0].length);
    slice_first(staging[b].entries[0].id, staging[b].entries[0].length, staging[b].entries[0].written = 0);
    if staging[b].entries[0].written = 0 then
      remove_oldest(b);
    else
      staging[b].draining := true;
      staging[b].drained := 0;
    end;
  end;

  rule "staging drains a beat into slice 0"
    staging[b].draining
  ==>
  var last: boolean;
  begin
    staging[b].drained := staging[b].drained + 1;
    last := staging[b].drained = staging[b].entries[0].written;
    slice_beat(last, staging[b].entries[0].bad);
    if last then
      remove_oldest(b);
    end;
  end;

  rule "staging moves a block into slice 1"
    staging[b].count > 0 & !staging[b].draining
    & staging[b].entries[0].slice = 1 & staging[b].entries[0].closed
    & oldest_buffer(1) = b
    & resident[1] + charge(staging[b].entries[0].length) <= OTHER_CAPACITY
  ==>
  begin
    resident[1] := resident[1] + charge(staging[b].entries[0].length);
    remove_oldest(b);
  end;
end;


-- requester of slice 0
procedure accept_free(var request: request_t);
var slot: slot_t;
begin
  slot := free_id[0] % SLOTS;
  if table[slot].status = READY then
    table[slot].status := FREED;
    free_id[0] := (free_id[0] + 1) % IDS;
    request.free := true;
    request.free_slot := slot;
  else
    assert complete_id = free_id[0] "free of a complete head block was ignored";
    request.free := false;
  end;
end;

-- A read then free is issued only for the head slot, as on a block's last row.
ruleset slot: slot_t; then_free: boolean do
  rule "requester reads a slot"
    queued < QUEUE_DEPTH & (!then_free | slot = free_id[0] % SLOTS)
  ==>
  var window: id_t;
  var offset: slot_t;
  var request: request_t;
  begin
    window := (complete_id + IDS - free_id[0]) % IDS;
    offset := (slot + SLOTS - free_id[0] % SLOTS) % SLOTS;
    assert (offset < window) = (table[slot].status = READY) "slot state differs from the blocks count";

    request.slot := slot;
    request.read := true;
    request.good := table[slot].status = READY & !table[slot].bad;
    if request.good then
      request.id := (free_id[0] + offset) % IDS;
    end;

    if then_free then
      accept_free(request);
    else
      request.free := false;
    end;
    queue[queued] := request;
    queued := queued + 1;
  end;
end;

rule "requester frees the head block"
  queued < QUEUE_DEPTH
==>
var request: request_t;
begin
  request.read := false;
  request.good := false;
  accept_free(request);
  if request.free then
    queue[queued] := request;
    queued := queued + 1;
  end;
end;

rule "slice retires the oldest request"
  queued > 0
==>
var request: request_t;
var position: position_t;
begin
  request := queue[0];
  if request.read & request.good then
    assert table[request.slot].id = request.id "read finds another block in the table";
    assert table[request.slot].written = table[request.slot].length "good read of a short block";
    position := table[request.slot].start;
    for i: written_t do
      if i < table[request.slot].written then
        assert !isundefined(store[position + i]) "read of freed bytes";
        assert store[position + i] = request.id "read returns another block";
      end;
    end;
  end;
  if request.free then
    retire_free(request.free_slot);
  end;

  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;


-- requester of slice 1
-- Ids of slice 1 count from its oldest live block, which stays id 0.
rule "requester frees a block of slice 1"
  resident[1] > (ingress.mode = DIRECT & ingress.slice = 1 ? charge(1) : 0)
==>
begin
  resident[1] := resident[1] - charge(1);
  credit[1] := credit[1] + charge(1);
  accepted[1] := accepted[1] - 1;
  next_id[1] := next_id[1] - 1;
  for b: buffer_t do
    for e: entry_t do
      if e < staging[b].count & staging[b].entries[e].slice = 1 then
        staging[b].entries[e].id := staging[b].entries[e].id - 1;
      end;
    end;
  end;
end;


startstate
begin
  dma.active := false;
  overran := false;
  ingress.mode := IDLE;
  for b: buffer_t do
    staging[b].count := 0;
    staging[b].draining := false;
  end;
  for s: slice_t do
    credit[s] := capacity(s);
    resident[s] := 0;
    accepted[s] := 0;
    next_id[s] := 0;
    free_id[s] := 0;
  end;
  for slot: slot_t do
    table[slot].status := EMPTY;
  end;
  filling := false;
  tail_position := 0;
  tail_slot := 0;
  head_slot := 0;
  complete_id := 0;
  queued := 0;
end;


-- checks
invariant "credit is capacity less the charges of live blocks"
  forall s: slice_t do
    credit[s] = capacity(s) - resident[s] - staged_charges(s)
  end;

invariant "resident charges match the block table"
  resident[0] = table_charges();

invariant "accepted count matches the live blocks"
  accepted[0] = table_blocks() + staged_count(0)
  & 2 * accepted[1] = resident[1] + 2 * staged_count(1);

invariant "credit never exceeds capacity"
  forall s: slice_t do
    credit[s] <= capacity(s)
  end;

invariant "credit reaches zero no later than the slots run out"
  forall s: slice_t do
    accepted[s] = SLOTS -> credit[s] <= 0
  end;

invariant "staging buffer bound to one slice"
  forall b: buffer_t do
    forall e: entry_t do
      e < staging[b].count -> staging[b].entries[e].slice = staging[b].entries[0].slice
    end
  end;

invariant "compliant DMA never held for slots"
  !overran & dma.active & dma.good & dma.sent = 0 -> accepted[dma.slice] < SLOTS;

invariant "compliant DMA never staged"
  !overran -> staged_count(0) + staged_count(1) = 0;

-- Frees, retires and drains never add a block, so they cannot run forever.
-- A header that waits while none of them can run would wait for good.
invariant "a waiting header can be freed out"
  dma.active & dma.good & dma.sent = 0 & header_target(dma.slice, dma.length) = -1
  ->
  queued > 0
  | table[free_id[0] % SLOTS].status = READY
  | resident[1] > 0
  | exists b: buffer_t do
      staging[b].draining
      | (staging[b].count > 0 & staging[b].entries[0].closed
         & oldest_buffer(staging[b].entries[0].slice) = b
         & resident[staging[b].entries[0].slice] + charge(staging[b].entries[0].length)
           <= capacity(staging[b].entries[0].slice))
    end;

-- reachability of the staging cases
cover "slice 0 block staged"
  staged_count(0) > 0;

cover "both buffers bound to slice 0"
  staging[0].count > 0 & staging[1].count > 0
  & staging[0].entries[0].slice = 0 & staging[1].entries[0].slice = 0;

cover "buffers bound to different slices"
  staging[0].count > 0 & staging[1].count > 0
  & staging[0].entries[0].slice != staging[1].entries[0].slice;

cover "free of an empty slice"
  queued = 0 & complete_id = free_id[0] & !filling;
