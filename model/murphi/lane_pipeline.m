-- SIZES

const
  SEQ_SPACE: 8;
  SEQ_HALF: 4;
  BEAT_BYTES: 2;
  BEAT_SPACE: 4;
  WINDOW: 2;            -- rows, so slot and bank are both beat[0]
  MAX_STALLS: 2;
  MAX_DRAIN_WAITS: 2;

  -- Rules under test. Each can be switched off to show its counterexample.
  ROW_AFTER_WRITE: true;  -- row visible to the drain only once its payload write committed
  SECOND_TEST: true;      -- L3 tests the beat again against the head
  NEXT_HEAD: true;        -- that test sees the head as the drain moves it in the same cycle
  FORWARD_WAITS: true;    -- drain does not forward while L4 holds a newer write of the row
  DRAIN_AFTER_WAIT: true; -- L3 gives its bank to a drain that waited in the last cycle

type
  Seq: 0..SEQ_SPACE-1;
  BeatNumber: 0..BEAT_SPACE-1;
  Slot: 0..WINDOW-1;
  Lane: 0..BEAT_BYTES-1;
  Value: 0..1;
  Mask: 1..3;           -- bit 0 byte lane 0, bit 1 byte lane 1
  Bits: array [Lane] of boolean;
  Bytes: array [Lane] of Value;

  Stage: record
    valid: boolean;
    beat: BeatNumber;
    mask: Mask;
    value: Value;
    old: Bits;          -- L2: bitmap read data, L3: row before this beat
  end;

  WriteStage: record
    valid: boolean;
    beat: BeatNumber;
    data: Bytes;
    kept: Bits;
  end;

  Buffer: record
    valid: boolean;
    beat: BeatNumber;
    data: Bytes;
  end;

  Written: record
    valid: boolean;
    beat: BeatNumber;
    present: Bits;
  end;

-- STATE

var
  overwrite: boolean;
  head: Seq;

  -- tables
  row_valid: array [Slot] of boolean;
  owner: array [Slot] of BeatNumber;  -- ghost
  bitmap: array [Slot] of Bits;
  visible: array [Slot] of Bits;      -- summary bit and head-row mask as the drain sees them
  payload: array [Slot] of Bytes;

  -- pipeline
  l2: Stage;
  l3: Stage;
  l4: WriteStage;
  write_buffer: Buffer;
  last_write: Written;                -- bitmap write the L2 bypass still needs

  gold: array [Seq] of Value;         -- ghost: bytes the policy keeps
  stalls: 0..MAX_STALLS;              -- ghost: cycles L3 has waited in a row
  drain_waits: 0..MAX_DRAIN_WAITS;    -- cycles the drain has waited for its bank in a row

-- HELPERS

function has(mask: Mask; lane: Lane): boolean;
begin
  if lane = 0 then
    return mask % 2 = 1;
  else
    return mask >= 2;
  endif;
end;

function behind(seq: Seq; reference: Seq): boolean;
begin
  return (seq - reference + SEQ_SPACE) % SEQ_SPACE >= SEQ_HALF;
end;

function head_beat(): BeatNumber;
begin
  return head / BEAT_BYTES;
end;

procedure retire(slot: Slot);
begin
  row_valid[slot] := false;
  undefine owner[slot];
  undefine bitmap[slot];
  undefine visible[slot];
  undefine payload[slot];
end;

procedure reveal(slot: Slot; bits: Bits);
begin
  for lane: Lane do
    if bits[lane] then
      visible[slot][lane] := true;
    endif;
  endfor;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- CYCLE

procedure cycle(fresh: boolean; offset: 0..1; mask: Mask; value: Value);
var
  l1: Stage;
  previous_write: Written;
  drain: boolean;
  wanted: boolean;
  forward: boolean;
  l3_claim: boolean;
  yield: boolean;
  drain_slot: Slot;
  drain_count: 0..BEAT_BYTES;
  drain_data: Bytes;
  next_head: Seq;
  test_head: Seq;
  l3_slot: Slot;
  kept: Bits;
  any_kept: boolean;
  present: Bits;
  full_new: boolean;
  needs_bank: boolean;
  stall: boolean;
  merged: Bytes;
  seq: Seq;
  next_l3: Stage;
begin
  previous_write := last_write;

  -- L1 READ BEFORE ANY WRITE OF THIS CYCLE
  if fresh then
    l1.valid := true;
    l1.beat := (head_beat() + offset) % BEAT_SPACE;
    l1.mask := mask;
    l1.value := value;
    for lane: Lane do
      l1.old[lane] := false;
      if row_valid[l1.beat % WINDOW] then
        l1.old[lane] := bitmap[l1.beat % WINDOW][lane];
      endif;
    endfor;
  endif;

  -- DRAIN DECISION
  drain_slot := head_beat() % WINDOW;
  drain := row_valid[drain_slot];
  if drain then
    drain := visible[drain_slot][head % BEAT_BYTES];
  endif;
  forward := drain & write_buffer.valid;
  if forward then
    forward := write_buffer.beat = head_beat();
  endif;
  wanted := drain;
  if drain & l4.valid & l4.beat % WINDOW = drain_slot then
    if (!forward & ROW_AFTER_WRITE) | (forward & FORWARD_WAITS) then
      drain := false;
    endif;
  endif;

  -- BANK BETWEEN L3 AND THE DRAIN
  -- L3 claims the bank by the beat's type, before its second test. It goes
  -- first unless the drain waited in the last cycle, and then it yields.
  yield := DRAIN_AFTER_WAIT & drain_waits > 0;
  l3_claim := false;
  if l3.valid then
    if l3.beat % WINDOW = drain_slot then
      l3_claim := !(write_buffer.valid & write_buffer.beat = l3.beat);
      if has(l3.mask, 0) & has(l3.mask, 1) & !l3.old[0] & !l3.old[1] then
        l3_claim := true;
      endif;
    endif;
  endif;
  if drain & !forward & l3_claim & !yield then
    drain := false;
  endif;

  if wanted & !drain then
    if drain_waits = MAX_DRAIN_WAITS then
      error "drain waited for its bank for too long";
    endif;
    drain_waits := drain_waits + 1;
  else
    drain_waits := 0;
  endif;

  drain_count := 0;
  next_head := head;
  if drain then
    drain_count := 1;
    if head % BEAT_BYTES = 0 & visible[drain_slot][1] then
      drain_count := 2;
    endif;
    next_head := (head + drain_count) % SEQ_SPACE;
    if forward then
      drain_data := write_buffer.data;
    else
      drain_data := payload[drain_slot];
    endif;
  endif;

  -- L3 DECISION
  stall := false;
  any_kept := false;
  if l3.valid then
    l3_slot := l3.beat % WINDOW;
    test_head := NEXT_HEAD ? next_head : head;
    for lane: Lane do
      seq := l3.beat * BEAT_BYTES + lane;
      kept[lane] := has(l3.mask, lane) & (!SECOND_TEST | !behind(seq, test_head));
      any_kept := any_kept | kept[lane];
      present[lane] := l3.old[lane] | kept[lane];
    endfor;

    if any_kept then
      full_new := kept[0] & kept[1] & !l3.old[0] & !l3.old[1];
      needs_bank := full_new;
      if !full_new then
        needs_bank := !(write_buffer.valid & write_buffer.beat = l3.beat);
      endif;
      if needs_bank then
        stall := (l4.valid & l4.beat % WINDOW = l3_slot) | (drain & !forward & drain_slot = l3_slot);
      endif;
      if yield & wanted & drain_slot = l3_slot then
        stall := true;
      endif;
    endif;
  endif;

  -- DRAIN
  if drain then
    for index := 0 to drain_count - 1 do
      seq := (head + index) % SEQ_SPACE;
      if isundefined(gold[seq]) then
        error "drained a byte that was never kept";
      endif;
      if isundefined(drain_data[seq % BEAT_BYTES]) then
        error "drained a byte from an unwritten payload row";
      endif;
      if drain_data[seq % BEAT_BYTES] != gold[seq] then
        error "drained byte differs from the byte the policy keeps";
      endif;
      undefine gold[seq];
    endfor;
    head := next_head;
    if head % BEAT_BYTES = 0 then
      retire(drain_slot);
      if write_buffer.valid & write_buffer.beat % WINDOW = drain_slot then
        undefine write_buffer;
        write_buffer.valid := false;
      endif;
      if last_write.valid & last_write.beat % WINDOW = drain_slot then
        undefine last_write;
        last_write.valid := false;
      endif;
    endif;
  endif;

  -- L4 PAYLOAD WRITE
  if l4.valid then
    assert row_valid[l4.beat % WINDOW] & owner[l4.beat % WINDOW] = l4.beat "row retired under its read-modify-write";
    payload[l4.beat % WINDOW] := l4.data;
    write_buffer.valid := true;
    write_buffer.beat := l4.beat;
    write_buffer.data := l4.data;
    if ROW_AFTER_WRITE then
      reveal(l4.beat % WINDOW, l4.kept);
    endif;
    undefine l4;
    l4.valid := false;
  endif;

  if stall then
    if stalls = MAX_STALLS then
      error "L3 stalled for too long";
    endif;
    stalls := stalls + 1;
    return;
  endif;
  stalls := 0;

  -- L3 BITMAP AND PAYLOAD
  if l3.valid & any_kept then
    l3_slot := l3.beat % WINDOW;
    if row_valid[l3_slot] then
      assert owner[l3_slot] = l3.beat "slot held by another row";
    else
      assert (l3.beat - head_beat() + BEAT_SPACE) % BEAT_SPACE < WINDOW "row written outside the window";
      row_valid[l3_slot] := true;
      owner[l3_slot] := l3.beat;
      for lane: Lane do
        visible[l3_slot][lane] := false;
      endfor;
    endif;
    bitmap[l3_slot] := present;
    last_write.valid := true;
    last_write.beat := l3.beat;
    last_write.present := present;

    -- the reference keeps what the specification keeps, whatever the switches
    for lane: Lane do
      seq := l3.beat * BEAT_BYTES + lane;
      if has(l3.mask, lane) & !behind(seq, next_head) & (isundefined(gold[seq]) | overwrite) then
        gold[seq] := l3.value;
      endif;
    endfor;

    if full_new then
      for lane: Lane do
        payload[l3_slot][lane] := l3.value;
      endfor;
      write_buffer.valid := true;
      write_buffer.beat := l3.beat;
      write_buffer.data := payload[l3_slot];
      reveal(l3_slot, kept);
    else
      if write_buffer.valid & write_buffer.beat = l3.beat then
        merged := write_buffer.data;
      else
        merged := payload[l3_slot];
      endif;
      for lane: Lane do
        if kept[lane] & (!l3.old[lane] | overwrite) then
          merged[lane] := l3.value;
        endif;
      endfor;
      l4.valid := true;
      l4.beat := l3.beat;
      l4.data := merged;
      l4.kept := kept;
      if !ROW_AFTER_WRITE then
        reveal(l3_slot, kept);
      endif;
    endif;
  endif;

  -- L2 MERGE WITH BYPASS
  clear_stage(next_l3);
  if l2.valid then
    next_l3 := l2;
    if l3.valid & any_kept & l3.beat = l2.beat then
      next_l3.old := present;
    elsif previous_write.valid & previous_write.beat = l2.beat then
      next_l3.old := previous_write.present;
    elsif !row_valid[l2.beat % WINDOW] then
      for lane: Lane do
        next_l3.old[lane] := false;
      endfor;
    endif;
  endif;
  l3 := next_l3;

  -- L1 WINDOW TEST AND BITMAP READ
  -- The beat chosen for this cycle is the one in L1, so L1 needs no state.
  clear_stage(l2);
  if fresh then
    l2 := l1;
  endif;

  -- the bypass entry only matters to the beat now in L2
  if last_write.valid & !(l2.valid & last_write.beat = l2.beat) then
    undefine last_write;
    last_write.valid := false;
  endif;
end;

-- RULES

rule "idle cycle"
begin
  cycle(false, 0, 1, 0);
end;

ruleset offset: 0..1; mask: Mask; value: Value do
  rule "cycle with beat"
  begin
    cycle(true, offset, mask, value);
  end;
endruleset;

-- START

ruleset policy: boolean do
  startstate "open at 0"
  begin
    overwrite := policy;
    head := 0;
    for slot: Slot do
      retire(slot);
    endfor;
    clear_stage(l2);
    clear_stage(l3);
    undefine l4;
    l4.valid := false;
    undefine write_buffer;
    write_buffer.valid := false;
    undefine last_write;
    last_write.valid := false;
    undefine gold;
    stalls := 0;
    drain_waits := 0;
  end;
endruleset;

-- PROPERTIES

invariant "one row a slot"
  forall slot: Slot do
    row_valid[slot] ->
      ((owner[slot] - head_beat() + BEAT_SPACE) % BEAT_SPACE < WINDOW & owner[slot] % WINDOW = slot)
  endforall;

invariant "kept bytes lie in the window"
  forall seq: Seq do
    !isundefined(gold[seq]) -> (seq - head + SEQ_SPACE) % SEQ_SPACE < WINDOW * BEAT_BYTES - head % BEAT_BYTES
  endforall;
