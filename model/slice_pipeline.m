-- Slice read pipeline, fill and free, one rule per clock cycle

const
  SLOTS: 2;
  WORDS: 2;
  QUEUE_DEPTH: 2;
  GUARD: 2;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..SLOTS*WORDS-1;
  bank_t: 0..WORDS-1;
  generation_t: 0..1;
  age_t: 0..GUARD+1;
  live_t: 0..SLOTS;
  request_kind_t: enum { NONE, READ, READ_FREE, FREE };
  source_phase_t: enum { IDLE, HEADER_SENT, FIRST_WORD_SENT };

  -- request register and lookup register
  stage_t: record
    valid: boolean;
    read: boolean;
    slot: slot_t;
    good: boolean;
    expected: generation_t;
    used: generation_t;
    free: boolean;
    free_slot: slot_t;
  end;

  queued_word_t: record
    word: word_t;
    generation: generation_t;
  end;

var
  -- slot valid bits in flops
  valid: array [slot_t] of boolean;
  head_slot: slot_t;

  -- block table and row-offset table, one port
  table: array [slot_t] of generation_t;
  kept_valid: boolean;
  kept_slot: slot_t;
  kept: generation_t;

  -- pending table write
  table_pending: boolean;
  table_slot: slot_t;
  table_generation: generation_t;
  table_age: age_t;

  -- data banks and write queue
  store: array [word_t] of generation_t;
  queue: array [0..QUEUE_DEPTH-1] of queued_word_t;
  queued: 0..QUEUE_DEPTH;
  queue_age: age_t;

  -- block being filled
  filling: boolean;
  tail_slot: slot_t;
  words_written: 0..WORDS;
  table_done: boolean;
  live: live_t;
  source: source_phase_t;

  -- pipeline
  request_stage: stage_t;
  lookup_stage: stage_t;

  -- generation of the block last given each slot
  block: array [slot_t] of generation_t;


procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure check_read(stage: stage_t);
begin
  if stage.read & stage.good then
    assert !isundefined(stage.used) & stage.used = stage.expected "read used a stale table output";
    for i: bank_t do
      assert !isundefined(store[stage.slot * WORDS + i])
             & store[stage.slot * WORDS + i] = stage.expected "read returned another or a partial block";
    end;
  end;
end;

procedure retire_free(stage: stage_t; behind: stage_t);
begin
  if behind.valid & behind.read & behind.good then
    assert behind.slot != stage.free_slot "free retired ahead of a read of its block";
  end;
  live := live - 1;
end;


ruleset kind: request_kind_t; slot: slot_t; offer: boolean do
  rule "clock"
    (kind = NONE | kind = FREE) -> slot = 0
  ==>
  var stall: boolean;
  var table_busy: boolean;
  var banks_busy: boolean;
  var fill_ready: boolean;
  var header_ready: boolean;
  var incoming: stage_t;
  var head: slot_t;
  begin
    -- age guards hold the read pipeline for one cycle
    stall := (queued > 0 & queue_age >= GUARD) | (table_pending & table_age >= GUARD);
    table_busy := !stall & request_stage.valid & request_stage.read
                  & !(kept_valid & kept_slot = request_stage.slot);
    banks_busy := !stall & lookup_stage.valid & lookup_stage.read;
    fill_ready := queued < QUEUE_DEPTH;
    header_ready := fill_ready & !table_pending & !filling;

    if !stall then

      -- store read and retire
      if lookup_stage.valid then
        check_read(lookup_stage);
        if lookup_stage.free then
          retire_free(lookup_stage, request_stage);
        end;
      end;

      -- lookup with the kept table outputs
      lookup_stage := request_stage;
      if request_stage.valid & request_stage.read then
        if table_busy then
          kept_valid := true;
          kept_slot := request_stage.slot;
          if isundefined(table[request_stage.slot]) then
            undefine kept;
          else
            kept := table[request_stage.slot];
          end;
        end;
        if isundefined(kept) then
          undefine lookup_stage.used;
        else
          lookup_stage.used := kept;
        end;
      end;

      -- request accepted at this edge
      clear_stage(incoming);
      if kind != NONE then
        incoming.valid := true;
        incoming.read := kind = READ | kind = READ_FREE;
        incoming.free := false;
        if incoming.read then
          incoming.slot := slot;
          incoming.good := valid[slot];
          if valid[slot] then
            incoming.expected := block[slot];
          end;
        end;
        if kind = READ_FREE | kind = FREE then
          head := head_slot;
          if valid[head] then
            valid[head] := false;
            head_slot := (head + 1) % SLOTS;
            incoming.free := true;
            incoming.free_slot := head;
          end;
        end;
        if !incoming.read & !incoming.free then
          clear_stage(incoming);
        end;
      end;
      request_stage := incoming;
    end;

    -- table write in a cycle the lookup leaves free
    if table_pending then
      if !table_busy then
        table[table_slot] := table_generation;
        if kept_valid & kept_slot = table_slot then
          kept_valid := false;
          undefine kept;
          undefine kept_slot;
        end;
        table_pending := false;
        undefine table_slot;
        undefine table_generation;
        undefine table_age;
        table_done := true;
      else
        table_age := table_age + 1;
      end;
    end;

    -- oldest queued word into a bank the read leaves free
    if queued > 0 then
      if !banks_busy then
        store[queue[0].word] := queue[0].generation;
        for i: 0..QUEUE_DEPTH-2 do
          queue[i] := queue[i + 1];
        end;
        undefine queue[QUEUE_DEPTH - 1];
        queued := queued - 1;
        words_written := words_written + 1;
        if queued > 0 then
          queue_age := 0;
        else
          undefine queue_age;
        end;
      else
        queue_age := queue_age + 1;
      end;
    end;

    -- block complete with its last word and table entry
    if filling & table_done & words_written = WORDS then
      valid[tail_slot] := true;
      tail_slot := (tail_slot + 1) % SLOTS;
      filling := false;
      table_done := false;
      words_written := 0;
    end;

    -- fill beat offered by the top
    if offer then
      if source = IDLE & live < SLOTS & header_ready then
        live := live + 1;
        block[tail_slot] := 1 - block[tail_slot];
        table_pending := true;
        table_slot := tail_slot;
        table_generation := block[tail_slot];
        table_age := 0;
        filling := true;
        table_done := false;
        words_written := 0;
        source := HEADER_SENT;
      elsif source != IDLE & fill_ready then
        queue[queued].word := tail_slot * WORDS + (source = HEADER_SENT ? 0 : 1);
        queue[queued].generation := block[tail_slot];
        if queued = 0 then
          queue_age := 0;
        end;
        queued := queued + 1;
        if source = HEADER_SENT then
          source := FIRST_WORD_SENT;
        else
          source := IDLE;
        end;
      end;
    end;
  end;
end;


startstate
begin
  for s: slot_t do
    valid[s] := false;
    block[s] := 0;
  end;
  head_slot := 0;
  kept_valid := false;
  table_pending := false;
  queued := 0;
  filling := false;
  tail_slot := 0;
  words_written := 0;
  table_done := false;
  live := 0;
  source := IDLE;
  request_stage.valid := false;
  lookup_stage.valid := false;
end;


-- checks
invariant "fill word waits a bounded time"
  queued > 0 -> queue_age <= GUARD;

invariant "table write waits a bounded time"
  table_pending -> table_age <= GUARD;

invariant "write queue never overflows"
  queued <= QUEUE_DEPTH;

invariant "valid only for a complete block"
  forall s: slot_t do
    valid[s] -> (!filling | tail_slot != s)
  end;

liveness "every block completes"
  !filling;
