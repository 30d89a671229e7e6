-- Completion and credit messages of one store lane

const
  SLOTS: 2;
  DEPTH: 2;
  MAX_WRITES: 2;
  MAX_BYTES: 2;
  COUNT_MOD: 8;
  STAGING: 2;
  QUEUE: 4;

type
  slot_t: 0..SLOTS-1;
  bytes_t: 1..MAX_BYTES;
  count_t: 0..COUNT_MOD-1;
  sum_t: 0..MAX_WRITES*MAX_BYTES;
  writes_t: 0..MAX_WRITES;
  credit_t: 0..DEPTH;
  index_t: 0..QUEUE-1;

  tag_t: record
    slot: slot_t;
    bytes: bytes_t;
  end;

  tag_queue_t: record
    count: 0..QUEUE;
    entry: array [index_t] of tag_t;
  end;

  total_t: record
    slot: slot_t;
    bytes: count_t;
  end;

  total_queue_t: record
    count: 0..SLOTS;
    entry: array [slot_t] of total_t;
  end;

  slot_queue_t: record
    count: 0..SLOTS;
    entry: array [slot_t] of slot_t;
  end;

  -- Written and acked are the operation's true byte counts. They are kept
  -- only to check the tracker, which counts modulo COUNT_MOD.
  op_state_t: enum { FREE, QUEUED, WALKED };
  op_t: record
    state: op_state_t;
    malformed: boolean;
    written: sum_t;
    acked: sum_t;
  end;

  track_t: record
    acked: count_t;
    total: count_t;
    total_valid: boolean;
    done: boolean;
  end;

var
  resets_left: 0..1;
  lane_in_reset: boolean;
  tracker_in_reset: boolean;
  l2_in_reset: boolean;

  -- lane
  op: array [slot_t] of op_t;
  walk_queue: slot_queue_t;
  walk_writes: writes_t;
  walk_total: count_t;
  staging: tag_queue_t;
  credits: credit_t;

  -- channels
  write_link: tag_queue_t;
  credit_link: credit_t;
  ack_link: tag_queue_t;
  total_link: total_queue_t;
  completion_link: slot_queue_t;

  -- L2 port
  l2_buffer: tag_queue_t;
  l2_grants: credit_t;

  -- tracker
  track: array [slot_t] of track_t;

-- Queues

procedure push_tag(var queue: tag_queue_t; tag: tag_t);
begin
  assert queue.count < QUEUE "tag queue overflow";
  queue.entry[queue.count] := tag;
  queue.count := queue.count + 1;
end;

procedure take_tag(var queue: tag_queue_t; index: index_t; var tag: tag_t);
begin
  tag := queue.entry[index];
  for i: index_t do
    if i >= index & i < queue.count - 1 then
      queue.entry[i] := queue.entry[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure empty_tags(var queue: tag_queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure push_slot(var queue: slot_queue_t; slot: slot_t);
begin
  assert queue.count < SLOTS "slot queue overflow";
  queue.entry[queue.count] := slot;
  queue.count := queue.count + 1;
end;

procedure take_slot(var queue: slot_queue_t; var slot: slot_t);
begin
  slot := queue.entry[0];
  for i: slot_t do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure empty_slots(var queue: slot_queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

-- Tracker

procedure clear_track(s: slot_t);
begin
  track[s].acked := 0;
  undefine track[s].total;
  track[s].total_valid := false;
  track[s].done := false;
end;

procedure compare(s: slot_t);
begin
  if track[s].total_valid then
    if track[s].acked = track[s].total then
      track[s].done := true;
    end;
  end;
end;

function lowest_done(): slot_t;
begin
  for s: slot_t do
    if track[s].done then
      return s;
    end;
  end;
  error "no slot is done";
end;

-- Lane

procedure free_op(s: slot_t);
begin
  op[s].state := FREE;
  undefine op[s].malformed;
  undefine op[s].written;
  undefine op[s].acked;
end;

-- Core reset

-- The reset reaches every process at once and clears every channel, because
-- the SM port and the L2 port's credit and ack logic are reset with the lane.
procedure assert_reset();
begin
  lane_in_reset := true;
  tracker_in_reset := true;
  l2_in_reset := true;

  for s: slot_t do
    free_op(s);
    clear_track(s);
  end;
  empty_slots(walk_queue);
  walk_writes := 0;
  walk_total := 0;
  empty_tags(staging);
  credits := 0;

  empty_tags(write_link);
  credit_link := 0;
  empty_tags(ack_link);
  total_link.count := 0;
  undefine total_link.entry;
  empty_slots(completion_link);

  empty_tags(l2_buffer);
  l2_grants := DEPTH;
end;

startstate "reset"
begin
  resets_left := 1;
  assert_reset();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_reset();
end;

rule "lane leaves reset"
  lane_in_reset
==>
begin
  lane_in_reset := false;
end;

rule "tracker leaves reset"
  tracker_in_reset
==>
begin
  tracker_in_reset := false;
end;

rule "L2 port leaves reset"
  l2_in_reset
==>
begin
  l2_in_reset := false;
end;

-- Lane: command intake and walker

-- cfg_valid comes from the top, so a header is taken only once the tracker is
-- out of reset and a total can never reach a tracker in reset.
ruleset s: slot_t; malformed: boolean do
  rule "header"
    !lane_in_reset & !tracker_in_reset & op[s].state = FREE
  ==>
  begin
    op[s].state := QUEUED;
    op[s].malformed := malformed;
    op[s].written := 0;
    op[s].acked := 0;
    push_slot(walk_queue, s);
  end;
end;

ruleset bytes: bytes_t do
  rule "walker issues a sector"
    !lane_in_reset & walk_queue.count > 0 & !op[walk_queue.entry[0]].malformed
    & walk_writes < MAX_WRITES & staging.count < STAGING
  ==>
  var s: slot_t;
      tag: tag_t;
  begin
    s := walk_queue.entry[0];
    tag.slot := s;
    tag.bytes := bytes;
    push_tag(staging, tag);
    walk_writes := walk_writes + 1;
    walk_total := (walk_total + bytes) % COUNT_MOD;
    op[s].written := op[s].written + bytes;
  end;
end;

rule "walker finishes"
  !lane_in_reset & walk_queue.count > 0
==>
var s: slot_t;
begin
  take_slot(walk_queue, s);
  assert total_link.count < SLOTS "total link overflow";
  total_link.entry[total_link.count].slot := s;
  total_link.entry[total_link.count].bytes := walk_total;
  total_link.count := total_link.count + 1;
  op[s].state := WALKED;
  walk_writes := 0;
  walk_total := 0;
end;

-- Lane: formatter

rule "staging read"
  !lane_in_reset & staging.count > 0 & credits > 0
==>
var tag: tag_t;
begin
  credits := credits - 1;
  take_tag(staging, 0, tag);
  if write_link.count >= DEPTH then
    error "more writes in flight than credits";
  end;
  push_tag(write_link, tag);
end;

rule "lane takes credit"
  credit_link > 0
==>
begin
  credit_link := credit_link - 1;
  if !lane_in_reset then
    if credits = DEPTH then
      error "credit counter passes the L2 port's depth";
    end;
    credits := credits + 1;
  end;
end;

rule "lane takes completion"
  completion_link.count > 0
==>
var s: slot_t;
begin
  take_slot(completion_link, s);
  if !lane_in_reset then
    if op[s].state != WALKED then
      error "completion for a slot that is not walked";
    end;
    free_op(s);
  end;
end;

-- L2 port

rule "L2 port takes write"
  write_link.count > 0
==>
var tag: tag_t;
begin
  take_tag(write_link, 0, tag);
  if l2_in_reset then
    error "write reaches the L2 port in reset";
  end;
  if l2_buffer.count >= DEPTH then
    error "write without a buffer entry";
  end;
  push_tag(l2_buffer, tag);
end;

ruleset i: index_t do
  rule "L2 port commits write"
    !l2_in_reset & i < l2_buffer.count
  ==>
  var tag: tag_t;
  begin
    take_tag(l2_buffer, i, tag);
    push_tag(ack_link, tag);
    l2_grants := l2_grants + 1;
  end;
end;

-- The first pulse comes 8 cycles after release, when both synchronisers
-- have released.
rule "L2 port grants credit"
  !l2_in_reset & !lane_in_reset & !tracker_in_reset & l2_grants > 0
==>
begin
  l2_grants := l2_grants - 1;
  credit_link := credit_link + 1;
end;

-- Tracker

rule "tracker takes ack"
  ack_link.count > 0
==>
var tag: tag_t;
    s: slot_t;
begin
  take_tag(ack_link, 0, tag);
  s := tag.slot;
  if !tracker_in_reset then
    if op[s].state = FREE then
      error "ack for a free slot";
    end;
    if track[s].done then
      error "ack for a slot that is done";
    end;
    if op[s].acked + tag.bytes > op[s].written then
      error "more bytes acked than written";
    end;
    op[s].acked := op[s].acked + tag.bytes;
    track[s].acked := (track[s].acked + tag.bytes) % COUNT_MOD;
    compare(s);
  end;
end;

rule "tracker takes total"
  total_link.count > 0
==>
var message: total_t;
begin
  message := total_link.entry[0];
  total_link.entry[0] := total_link.entry[1];
  undefine total_link.entry[1];
  total_link.count := total_link.count - 1;
  if !tracker_in_reset then
    if track[message.slot].total_valid then
      error "second total for a slot";
    end;
    track[message.slot].total := message.bytes;
    track[message.slot].total_valid := true;
    compare(message.slot);
  end;
end;

rule "tracker sends completion"
  !tracker_in_reset & exists s: slot_t do track[s].done end
==>
var s: slot_t;
begin
  s := lowest_done();
  for lower: slot_t do
    if lower < s & track[lower].done then
      error "completion overtakes a lower done slot";
    end;
  end;
  if op[s].state != WALKED | op[s].acked != op[s].written then
    error "completion before every byte is acked";
  end;
  push_slot(completion_link, s);
  clear_track(s);
end;

-- Properties

function completion_sent(s: slot_t): boolean;
begin
  return exists j: slot_t do
           j < completion_link.count & completion_link.entry[j] = s
         end;
end;

function in_flight(s: slot_t): boolean;
begin
  return exists i: index_t do
           (i < staging.count & staging.entry[i].slot = s)
         | (i < write_link.count & write_link.entry[i].slot = s)
         | (i < l2_buffer.count & l2_buffer.entry[i].slot = s)
         | (i < ack_link.count & ack_link.entry[i].slot = s)
         end
       | exists j: slot_t do
           (j < total_link.count & total_link.entry[j].slot = s)
         | (j < walk_queue.count & walk_queue.entry[j] = s)
         end;
end;

invariant "a free slot has nothing in flight"
  forall s: slot_t do
    op[s].state = FREE ->
      (!in_flight(s) & !completion_sent(s)
       & track[s].acked = 0 & !track[s].total_valid & !track[s].done)
  end;

invariant "tracker count is the acked bytes"
  forall s: slot_t do
    (op[s].state != FREE & !completion_sent(s))
      -> track[s].acked = op[s].acked % COUNT_MOD
  end;

invariant "acked bytes never pass written bytes"
  forall s: slot_t do
    op[s].state != FREE -> op[s].acked <= op[s].written
  end;

invariant "every credit is held once"
  credits + credit_link + write_link.count + l2_buffer.count + l2_grants = DEPTH;

invariant "writes in flight stay within credits granted"
  write_link.count + l2_buffer.count <= DEPTH - l2_grants - credit_link - credits;

liveness "every operation completes"
  resets_left = 0 & forall s: slot_t do op[s].state = FREE end;

-- Cases that must be reached

cover "ack reaches the tracker before the total"
  exists s: slot_t do op[s].state = QUEUED & track[s].acked != 0 end;

cover "both slots done together"
  forall s: slot_t do track[s].done end;

cover "zero-byte operation done"
  exists s: slot_t do track[s].done & track[s].total = 0 & !op[s].malformed end;

cover "malformed operation done"
  exists s: slot_t do track[s].done & op[s].malformed end;

cover "reset can strike with a write, a credit and an ack in flight"
  resets_left > 0 & write_link.count > 0 & credit_link > 0 & ack_link.count > 0;
