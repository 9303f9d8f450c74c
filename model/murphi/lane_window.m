-- SIZES

const
  SEQ_SPACE: 12;
  SEQ_HALF: 6;
  BEAT_BYTES: 2;
  BEAT_SPACE: 6;
  WINDOW: 2;
  EPOCHS: 2;
  FLOWS: 2;

  -- Rules under test. Each can be switched off to show its counterexample.
  EPOCH_CHECK: true;    -- lane drops beats of another epoch
  ACK_AFTER_BOTH: true; -- response only after aligner and lane acknowledged
  EPOCH_IN_ORDER: true; -- aligner raises the epoch only behind the beats already accepted
  OPEN_AFTER_RUN: true; -- lane takes an open only when no drained run is in progress

type
  Seq: 0..SEQ_SPACE-1;
  BeatNumber: 0..BEAT_SPACE-1;
  Slot: 0..WINDOW-1;
  Lane: 0..BEAT_BYTES-1;
  Value: 0..1;
  Epoch: 0..EPOCHS-1;
  Flow: 0..FLOWS-1;
  Mask: 1..3;           -- bit 0 byte lane 0, bit 1 byte lane 1
  Length: 0..WINDOW*BEAT_BYTES;

  InBeat: record
    beat: BeatNumber;
    mask: Mask;
    value: Value;
    epoch: Epoch;
    flow: Flow;         -- ghost: classifier flow that sent the beat
  end;

  Row: record
    valid: boolean;
    owner: BeatNumber;  -- ghost: the row the slot stands for
    present: array [Lane] of boolean;
    data: array [Lane] of Value;
  end;

-- STATE

var
  overwrite: boolean;

  -- classifier
  waiting: boolean;
  sender_flow: Flow;

  -- pins to aligner, aligner to lane
  ingress: InBeat;
  ingress_full: boolean;
  lane_in: InBeat;
  lane_in_full: boolean;

  -- ring and register master
  open_request: boolean;
  open_head: Seq;
  opening: boolean;
  responded: boolean;
  to_aligner: boolean;
  to_lane: boolean;
  lane_head_write: Seq;
  aligner_ack: boolean;
  lane_ack: boolean;
  aligner_done: boolean;
  lane_done: boolean;
  response: boolean;

  -- aligner
  aligner_epoch: Epoch;

  -- lane
  head: Seq;
  lane_epoch: Epoch;
  lane_flow: Flow;      -- ghost: flow of the lane's current state
  rows: array [Slot] of Row;
  run_left: Length;
  running: boolean;
  gold: array [Seq] of Value; -- ghost: stored bytes by sequence number

-- HELPERS

function has(mask: Mask; lane: Lane): boolean;
begin
  if lane = 0 then
    return mask % 2 = 1;
  else
    return mask >= 2;
  endif;
end;

function behind(seq: Seq): boolean;
begin
  return (seq - head + SEQ_SPACE) % SEQ_SPACE >= SEQ_HALF;
end;

-- new head of a re-open: just behind, at, just after or far past the old one
function head_step(choice: 0..3): -1..6;
begin
  switch choice
    case 0: return -1;
    case 1: return 0;
    case 2: return 1;
  else
    return 6;
  endswitch;
end;

function head_beat(): BeatNumber;
begin
  return head / BEAT_BYTES;
end;

function window_left(): Length;
begin
  return WINDOW * BEAT_BYTES - head % BEAT_BYTES;
end;

function stored(seq: Seq): boolean;
var slot: Slot;
begin
  slot := (seq / BEAT_BYTES) % WINDOW;
  return rows[slot].valid & rows[slot].owner = seq / BEAT_BYTES & rows[slot].present[seq % BEAT_BYTES];
end;

procedure clear_row(slot: Slot);
begin
  rows[slot].valid := false;
  undefine rows[slot].owner;
  undefine rows[slot].present;
  undefine rows[slot].data;
end;

-- STORE

procedure store(entry: InBeat);
var slot: Slot;
    seq: Seq;
begin
  assert entry.flow = lane_flow "beat of an old flow stored";
  slot := entry.beat % WINDOW;

  if rows[slot].valid then
    assert rows[slot].owner = entry.beat "slot held by another row";
  else
    rows[slot].valid := true;
    rows[slot].owner := entry.beat;
    for lane: Lane do
      rows[slot].present[lane] := false;
    endfor;
  endif;

  for lane: Lane do
    seq := entry.beat * BEAT_BYTES + lane;
    if has(entry.mask, lane) & !behind(seq) then
      if !rows[slot].present[lane] | overwrite then
        rows[slot].present[lane] := true;
        rows[slot].data[lane] := entry.value;
        gold[seq] := entry.value;
      endif;
    endif;
  endfor;
end;

procedure classify(entry: InBeat);
var delta: 0..BEAT_SPACE-1;
begin
  if EPOCH_CHECK & entry.epoch != lane_epoch then
    -- Beats sent before an OPEN that is still pending may be dropped.
    assert entry.flow != sender_flow | waiting "beat of the current flow dropped as stale";
    return;
  endif;

  -- behind and spilled beats leave no state in the lane
  delta := (entry.beat - head_beat() + BEAT_SPACE) % BEAT_SPACE;
  if delta < WINDOW then
    store(entry);
  endif;
end;

-- CLASSIFIER

-- The classifier picks beats and heads relative to the lane head to keep
-- the state count down. Beats still in flight see every other relation.
ruleset offset: 0..3; mask: Mask; value: Value do
  rule "send beat"
    !waiting & !ingress_full
  ==>
  begin
    ingress.beat := (head_beat() + offset + BEAT_SPACE - 1) % BEAT_SPACE;
    ingress.mask := mask;
    ingress.value := value;
    ingress.flow := sender_flow;
    ingress_full := true;
  end;
endruleset;

ruleset offset: 0..3 do
  rule "write OPEN"
    !waiting
  ==>
  begin
    waiting := true;
    open_request := true;
    open_head := (head + SEQ_SPACE + head_step(offset)) % SEQ_SPACE;
  end;
endruleset;

rule "OPEN response"
  response
==>
begin
  if !waiting then
    error "response without a request";
  endif;
  response := false;
  waiting := false;
  sender_flow := (sender_flow + 1) % FLOWS;
end;

-- REGISTER MASTER

-- A re-open waits until no beat of an older flow is in flight. This stands
-- for the 16 epochs of the real engine and keeps the ghost flow one bit wide.
rule "start OPEN"
  open_request & !opening
  & (!ingress_full | ingress.flow = sender_flow)
  & (!lane_in_full | lane_in.flow = sender_flow)
==>
begin
  open_request := false;
  opening := true;
  to_aligner := true;
  to_lane := true;
  lane_head_write := open_head;
  undefine open_head;
end;

rule "aligner acknowledge"
  aligner_ack
==>
begin
  if !opening | aligner_done then
    error "unexpected aligner acknowledge";
  endif;
  aligner_ack := false;
  aligner_done := true;
end;

rule "lane acknowledge"
  lane_ack
==>
begin
  if !opening | lane_done then
    error "unexpected lane acknowledge";
  endif;
  lane_ack := false;
  lane_done := true;
end;

rule "send response"
  opening & !responded & lane_done & (aligner_done | !ACK_AFTER_BOTH)
==>
begin
  response := true;
  responded := true;
end;

rule "end OPEN"
  opening & responded & lane_done & aligner_done
==>
begin
  opening := false;
  responded := false;
  lane_done := false;
  aligner_done := false;
end;

-- ALIGNER

rule "tag beat"
  ingress_full & !lane_in_full
==>
begin
  lane_in := ingress;
  lane_in.epoch := aligner_epoch;
  lane_in_full := true;
  undefine ingress;
  ingress_full := false;
end;

rule "raise epoch"
  to_aligner & !aligner_ack & (!ingress_full | !EPOCH_IN_ORDER)
==>
begin
  to_aligner := false;
  aligner_epoch := (aligner_epoch + 1) % EPOCHS;
  aligner_ack := true;
end;

-- LANE

rule "lane takes beat"
  lane_in_full
==>
begin
  classify(lane_in);
  undefine lane_in;
  lane_in_full := false;
end;

rule "lane takes open"
  to_lane & !lane_ack & (!running | !OPEN_AFTER_RUN)
==>
begin
  if running then
    error "drained run cut by a re-open";
  endif;
  to_lane := false;
  lane_epoch := (lane_epoch + 1) % EPOCHS;
  lane_flow := (lane_flow + 1) % FLOWS;
  head := lane_head_write;
  undefine lane_head_write;
  for slot: Slot do
    clear_row(slot);
  endfor;
  undefine gold;
  lane_ack := true;
end;

rule "start drained run"
  !running & stored(head)
==>
begin
  running := true;
  run_left := 0;
  while run_left < window_left() & stored((head + run_left) % SEQ_SPACE) do
    run_left := run_left + 1;
  endwhile;
end;

-- Egress is not modelled as a queue. Its beats leave in the order the
-- drain sends them, so only the drain itself is checked.
rule "drain beat"
  running
==>
var count: 1..BEAT_BYTES;
    slot: Slot;
    seq: Seq;
begin
  count := BEAT_BYTES - head % BEAT_BYTES;
  if run_left < count then
    count := run_left;
  endif;
  slot := head_beat() % WINDOW;

  for index := 0 to count-1 do
    seq := (head + index) % SEQ_SPACE;
    if !stored(seq) then
      error "drained byte not held";
    endif;
    if rows[slot].data[seq % BEAT_BYTES] != gold[seq] then
      error "drained byte differs from the byte the policy keeps";
    endif;
    undefine gold[seq];
    undefine rows[slot].data[seq % BEAT_BYTES];
  endfor;

  head := (head + count) % SEQ_SPACE;
  run_left := run_left - count;
  if head % BEAT_BYTES = 0 then
    clear_row(slot);
  endif;
  if run_left = 0 then
    running := false;
    undefine run_left;
  endif;
end;

-- START

ruleset policy: boolean do
  startstate "open at 0"
  begin
    undefine ingress;
    undefine lane_in;
    undefine open_head;
    undefine lane_head_write;
    undefine run_left;
    undefine gold;

    overwrite := policy;
    waiting := false;
    sender_flow := 0;
    ingress_full := false;
    lane_in_full := false;
    open_request := false;
    opening := false;
    responded := false;
    to_aligner := false;
    to_lane := false;
    aligner_ack := false;
    lane_ack := false;
    aligner_done := false;
    lane_done := false;
    response := false;
    aligner_epoch := 0;
    head := 0;
    lane_epoch := 0;
    lane_flow := 0;
    for slot: Slot do
      clear_row(slot);
    endfor;
    running := false;
  end;
endruleset;

-- PROPERTIES

invariant "one row a slot"
  forall slot: Slot do
    rows[slot].valid ->
      ((rows[slot].owner - head_beat() + BEAT_SPACE) % BEAT_SPACE < WINDOW
       & rows[slot].owner % WINDOW = slot)
  endforall;

invariant "held bytes lie in the window"
  forall seq: Seq do
    !isundefined(gold[seq]) -> (seq - head + SEQ_SPACE) % SEQ_SPACE < window_left()
  endforall;
