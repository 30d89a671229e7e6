-- Staging read, L2 link and completion tracker of one store lane, cycle by cycle

const
  SLOTS: 2;
  DEPTH: 2;
  MAX_WRITES: 2;
  MAX_BYTES: 2;
  COUNT_MOD: 8;
  STAGING: 4;
  SKID: 2;
  SYNC_MIN: 2;
  SYNC_MAX: 3;
  FIRST_CREDIT: 8;

type
  slot_t: 0..SLOTS-1;
  bytes_t: 1..MAX_BYTES;
  count_t: 0..COUNT_MOD-1;
  sum_t: 0..MAX_WRITES*MAX_BYTES;
  writes_t: 0..MAX_WRITES;
  credit_t: 0..DEPTH;
  staging_index_t: 0..STAGING-1;
  buffer_index_t: 0..DEPTH-1;
  bank_t: 0..1;

  tag_t: record
    slot: slot_t;
    bytes: bytes_t;
  end;

  tag_register_t: record
    valid: boolean;
    tag: tag_t;
  end;

  slot_register_t: record
    valid: boolean;
    slot: slot_t;
  end;

  total_register_t: record
    valid: boolean;
    slot: slot_t;
    bytes: count_t;
  end;

  -- Written and acked are the operation's true byte counts, kept only to
  -- check the tracker, which counts modulo COUNT_MOD.
  op_state_t: enum { FREE, QUEUED, WALKED };
  op_t: record
    state: op_state_t;
    written: sum_t;
    acked: sum_t;
  end;

  track_t: record
    acked: count_t;
    total: count_t;
    total_valid: boolean;
    done: boolean;
  end;

  walk_t: enum { STALL, SECTOR, LAST, FINISH };

  registers_t: record
    -- reset release and configuration
    cycles_since_release: 0..FIRST_CREDIT;
    lane_in_reset: boolean;
    top_in_reset: boolean;
    cfg_valid: boolean;

    -- lane: operation table and walker
    cmd_ready: boolean;
    op: array [slot_t] of op_t;
    walk_queue: array [slot_t] of slot_t;
    walk_count: 0..SLOTS;
    walk_writes: writes_t;
    walk_total: count_t;
    total_out: total_register_t;

    -- lane: staging buffer, oldest sector first. The oldest filled entries
    -- hold data, the oldest meta_ready entries have their metadata in the
    -- skid queue.
    staged: array [staging_index_t] of tag_t;
    staged_count: 0..STAGING;
    filled: 0..STAGING;
    meta_ready: 0..STAGING;
    meta_read: boolean;
    head_bank: bank_t;

    -- lane: credits and write pipeline
    credits: credit_t;
    credit_pin: boolean;
    macro_out: tag_register_t;
    read_out: tag_register_t;
    write_out: tag_register_t;

    -- lane: completion
    completion_pin: slot_register_t;
    barrier: slot_register_t;

    -- top
    write_spine: tag_register_t;
    credit_east: boolean;
    ack_east: tag_register_t;
    track: array [slot_t] of track_t;
    completion_out: slot_register_t;

    -- L2 port
    buffer: array [buffer_index_t] of tag_t;
    buffer_count: 0..DEPTH;
    grants: credit_t;
  end;

var
  resets_left: 0..1;
  r: registers_t;

-- Register groups

procedure empty_tag(var register: tag_register_t);
begin
  register.valid := false;
  undefine register.tag;
end;

procedure empty_slot(var register: slot_register_t);
begin
  register.valid := false;
  undefine register.slot;
end;

procedure clear_track(var entry: track_t);
begin
  entry.acked := 0;
  undefine entry.total;
  entry.total_valid := false;
  entry.done := false;
end;

procedure free_op(var entry: op_t);
begin
  entry.state := FREE;
  undefine entry.written;
  undefine entry.acked;
end;

procedure reset_lane(var n: registers_t);
begin
  n.cmd_ready := false;
  for s: slot_t do
    free_op(n.op[s]);
  end;
  undefine n.walk_queue;
  n.walk_count := 0;
  n.walk_writes := 0;
  n.walk_total := 0;
  n.total_out.valid := false;
  undefine n.total_out.slot;
  undefine n.total_out.bytes;

  undefine n.staged;
  n.staged_count := 0;
  n.filled := 0;
  n.meta_ready := 0;
  n.meta_read := false;
  n.head_bank := 0;

  n.credits := 0;
  n.credit_pin := false;
  empty_tag(n.macro_out);
  empty_tag(n.read_out);
  empty_tag(n.write_out);

  empty_slot(n.completion_pin);
  empty_slot(n.barrier);
end;

procedure reset_top(var n: registers_t);
begin
  n.cfg_valid := false;
  empty_tag(n.write_spine);
  n.credit_east := false;
  empty_tag(n.ack_east);
  for s: slot_t do
    clear_track(n.track[s]);
  end;
  empty_slot(n.completion_out);
end;

-- Every register clears at the first edge of the reset. The L2 port's credit
-- and ack logic is reset too, so it forgets its buffer and grants its whole
-- depth again.
procedure core_reset();
begin
  r.cycles_since_release := 0;
  r.lane_in_reset := true;
  r.top_in_reset := true;
  reset_lane(r);
  reset_top(r);
  undefine r.buffer;
  r.buffer_count := 0;
  r.grants := DEPTH;
end;

-- One core_clk edge

procedure clock(cmd: boolean; walk: walk_t; bytes: bytes_t; response: boolean;
                grant: boolean; drain: 0..DEPTH;
                lane_release: boolean; top_release: boolean; cfg_arrives: boolean);
var n: registers_t;
    ack: tag_register_t;
    select: slot_register_t;
    equal: boolean;
    s: slot_t;
    tag: tag_t;
    reserve: boolean;
    read_issue: boolean;
    next_meta: 0..STAGING;
    allocated: boolean;
begin
  n := r;

  -- reset release
  if r.cycles_since_release < FIRST_CREDIT then
    n.cycles_since_release := r.cycles_since_release + 1;
  end;
  if lane_release then
    n.lane_in_reset := false;
  end;
  if top_release then
    n.top_in_reset := false;
  end;

  -- L2 port: one credit pulse, one ack and one write per cycle
  if grant then
    n.grants := n.grants - 1;
  end;
  empty_tag(ack);
  if drain > 0 then
    ack.valid := true;
    ack.tag := r.buffer[drain-1];
    for i: buffer_index_t do
      if i >= drain-1 & i < r.buffer_count-1 then
        n.buffer[i] := r.buffer[i+1];
      end;
    end;
    n.buffer_count := r.buffer_count - 1;
    undefine n.buffer[n.buffer_count];
    n.grants := n.grants + 1;
  end;
  if r.write_spine.valid then
    if r.buffer_count = DEPTH then
      error "write without a buffer entry";
    end;
    n.buffer[n.buffer_count] := r.write_spine.tag;
    n.buffer_count := n.buffer_count + 1;
  end;

  -- top
  if r.top_in_reset then
    reset_top(n);
  else
    n.cfg_valid := r.cfg_valid | cfg_arrives;
    n.credit_east := grant;
    n.ack_east := ack;
    n.write_spine := r.write_out;

    -- completion select, lowest done slot first
    empty_slot(select);
    for t: slot_t do
      if !select.valid & r.track[t].done then
        select.valid := true;
        select.slot := t;
      end;
    end;
    n.completion_out := select;
    if select.valid then
      for lower: slot_t do
        if lower < select.slot & r.track[lower].done then
          error "completion overtakes a lower done slot";
        end;
      end;
      if r.op[select.slot].state != WALKED
         | r.op[select.slot].acked != r.op[select.slot].written then
        error "completion before every byte is acked";
      end;
    end;

    -- count and compare
    for t: slot_t do
      equal := false;
      if r.track[t].total_valid then
        equal := r.track[t].acked = r.track[t].total;
      end;
      n.track[t].done := r.track[t].done | equal;
    end;
    if r.ack_east.valid then
      s := r.ack_east.tag.slot;
      if r.op[s].state = FREE then
        error "ack for a free slot";
      end;
      if r.track[s].done then
        error "ack for a slot that is done";
      end;
      if r.op[s].acked + r.ack_east.tag.bytes > r.op[s].written then
        error "more bytes acked than written";
      end;
      n.track[s].acked := (r.track[s].acked + r.ack_east.tag.bytes) % COUNT_MOD;
      n.op[s].acked := r.op[s].acked + r.ack_east.tag.bytes;
    end;
    if r.total_out.valid then
      s := r.total_out.slot;
      if r.track[s].total_valid then
        error "second total for a slot";
      end;
      n.track[s].total := r.total_out.bytes;
      n.track[s].total_valid := true;
    end;

    -- The select clears the slot at the same edge as the compare, which still
    -- sees the old count equal to the old total. The clear must win, or the
    -- slot completes twice.
    if select.valid then
      clear_track(n.track[select.slot]);
    end;
  end;

  -- lane
  if r.lane_in_reset then
    reset_lane(n);
  else
    -- credit reserve at read issue, write out two edges later. The read also
    -- waits for its metadata in the skid queue and for a data write to its
    -- bank.
    read_issue := r.filled > 0 & r.meta_ready > 0 & r.credits > 0
                  & !(response & (r.head_bank + r.filled) % 2 = r.head_bank);
    n.credit_pin := r.credit_east;
    if r.credit_pin then
      if r.credits = DEPTH & !read_issue then
        error "credit counter passes the L2 port's depth";
      end;
      n.credits := n.credits + 1;
    end;
    if read_issue then
      n.credits := n.credits - 1;
      n.macro_out.valid := true;
      n.macro_out.tag := r.staged[0];
    else
      empty_tag(n.macro_out);
    end;
    n.read_out := r.macro_out;
    n.write_out := r.read_out;

    -- metadata stream, stalled by a metadata write to its bank
    reserve := walk = SECTOR | walk = LAST;
    next_meta := r.meta_ready + (r.meta_read ? 1 : 0);
    n.meta_read := next_meta < r.staged_count & next_meta < SKID
                   & !(reserve & (r.head_bank + r.staged_count) % 2
                                 = (r.head_bank + next_meta) % 2);

    -- staging buffer
    if r.meta_read then
      n.meta_ready := n.meta_ready + 1;
    end;
    if response then
      n.filled := n.filled + 1;
    end;
    if read_issue then
      for i: staging_index_t do
        if i < r.staged_count-1 then
          n.staged[i] := r.staged[i+1];
        end;
      end;
      n.staged_count := r.staged_count - 1;
      undefine n.staged[n.staged_count];
      n.filled := n.filled - 1;
      n.meta_ready := n.meta_ready - 1;
      n.head_bank := 1 - r.head_bank;
    end;

    -- walker
    n.total_out.valid := false;
    undefine n.total_out.slot;
    undefine n.total_out.bytes;
    if walk != STALL then
      s := r.walk_queue[0];
      if reserve then
        tag.slot := s;
        tag.bytes := bytes;
        n.staged[n.staged_count] := tag;
        n.staged_count := n.staged_count + 1;
        n.walk_writes := r.walk_writes + 1;
        n.walk_total := (r.walk_total + bytes) % COUNT_MOD;
        n.op[s].written := r.op[s].written + bytes;
      end;
      if walk = LAST | walk = FINISH then
        n.total_out.valid := true;
        n.total_out.slot := s;
        n.total_out.bytes := n.walk_total;
        n.op[s].state := WALKED;
        if r.walk_count = 2 then
          n.walk_queue[0] := r.walk_queue[1];
        end;
        n.walk_count := r.walk_count - 1;
        undefine n.walk_queue[n.walk_count];
        n.walk_writes := 0;
        n.walk_total := 0;
      end;
    end;

    -- completion to the SM, which frees the slot
    n.completion_pin := r.completion_out;
    if r.completion_pin.valid then
      s := r.completion_pin.slot;
      if r.op[s].state != WALKED then
        error "completion for a slot that is not walked";
      end;
      n.barrier := r.completion_pin;
      free_op(n.op[s]);
    else
      empty_slot(n.barrier);
    end;

    -- header into the lowest free entry
    if cmd then
      allocated := false;
      for t: slot_t do
        if !allocated & r.op[t].state = FREE then
          allocated := true;
          n.op[t].state := QUEUED;
          n.op[t].written := 0;
          n.op[t].acked := 0;
          n.walk_queue[n.walk_count] := t;
          n.walk_count := n.walk_count + 1;
        end;
      end;
      if !allocated then
        error "header taken with a full operation table";
      end;
    end;

    -- cmd_ready from the table as it stands after this edge, so that a slot
    -- freed now takes a header in the next cycle
    n.cmd_ready := r.cfg_valid & exists t: slot_t do n.op[t].state = FREE end;
  end;

  r := n;
end;

-- Cycles

startstate "reset released"
begin
  resets_left := 1;
  core_reset();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- While either synchroniser holds its domain, or the configuration has not
-- arrived, no command is taken and only credits move.
ruleset lane_release: boolean; top_release: boolean; cfg_arrives: boolean;
        grant: boolean do
  rule "release cycle"
    (r.lane_in_reset | r.top_in_reset | !r.cfg_valid)
    & (lane_release -> (r.lane_in_reset & r.cycles_since_release + 1 >= SYNC_MIN))
    & ((r.lane_in_reset & r.cycles_since_release + 1 >= SYNC_MAX) -> lane_release)
    & (top_release -> (r.top_in_reset & r.cycles_since_release + 1 >= SYNC_MIN))
    & ((r.top_in_reset & r.cycles_since_release + 1 >= SYNC_MAX) -> top_release)
    & (cfg_arrives -> (!r.top_in_reset & !r.cfg_valid))
    & (grant -> (r.grants > 0 & r.cycles_since_release >= FIRST_CREDIT))
  ==>
  begin
    clock(false, STALL, 1, false, grant, 0, lane_release, top_release, cfg_arrives);
  end;
end;

ruleset cmd: boolean; walk: walk_t; bytes: bytes_t; response: boolean;
        grant: boolean; drain: 0..DEPTH do
  rule "cycle"
    !r.lane_in_reset & !r.top_in_reset & r.cfg_valid
    & (cmd -> r.cmd_ready)
    & (walk != STALL -> r.walk_count > 0)
    & ((walk = SECTOR | walk = LAST)
       -> (r.walk_writes < MAX_WRITES & r.staged_count < STAGING))
    & ((walk = STALL | walk = FINISH) -> bytes = 1)
    & (response -> r.filled < r.staged_count)
    & (grant -> (r.grants > 0 & r.cycles_since_release >= FIRST_CREDIT))
    & drain <= r.buffer_count
  ==>
  begin
    clock(cmd, walk, bytes, response, grant, drain, false, false, false);
  end;
end;

-- Properties

function holds_slot(s: slot_t): boolean;
begin
  return (exists i: staging_index_t do
            i < r.staged_count & r.staged[i].slot = s
          end)
       | (exists i: buffer_index_t do
            i < r.buffer_count & r.buffer[i].slot = s
          end)
       | (exists i: slot_t do
            i < r.walk_count & r.walk_queue[i] = s
          end)
       | (r.macro_out.valid & r.macro_out.tag.slot = s)
       | (r.read_out.valid & r.read_out.tag.slot = s)
       | (r.write_out.valid & r.write_out.tag.slot = s)
       | (r.write_spine.valid & r.write_spine.tag.slot = s)
       | (r.ack_east.valid & r.ack_east.tag.slot = s)
       | (r.total_out.valid & r.total_out.slot = s)
       | (r.completion_out.valid & r.completion_out.slot = s)
       | (r.completion_pin.valid & r.completion_pin.slot = s)
       | r.track[s].acked != 0 | r.track[s].total_valid | r.track[s].done;
end;

function completing(s: slot_t): boolean;
begin
  return (r.completion_out.valid & r.completion_out.slot = s)
       | (r.completion_pin.valid & r.completion_pin.slot = s);
end;

invariant "a free slot has nothing in flight"
  forall s: slot_t do
    r.op[s].state = FREE -> !holds_slot(s)
  end;

invariant "tracker count is the acked bytes"
  forall s: slot_t do
    (r.op[s].state != FREE & !completing(s) & !r.top_in_reset)
      -> r.track[s].acked = r.op[s].acked % COUNT_MOD
  end;

invariant "acked bytes never pass written bytes"
  forall s: slot_t do
    r.op[s].state != FREE -> r.op[s].acked <= r.op[s].written
  end;

invariant "every credit is held once"
  r.credits + (r.credit_pin ? 1 : 0) + (r.credit_east ? 1 : 0)
  + (r.macro_out.valid ? 1 : 0) + (r.read_out.valid ? 1 : 0)
  + (r.write_out.valid ? 1 : 0) + (r.write_spine.valid ? 1 : 0)
  + r.buffer_count + r.grants = DEPTH;

invariant "writes in flight stay within credits granted"
  (r.macro_out.valid ? 1 : 0) + (r.read_out.valid ? 1 : 0)
  + (r.write_out.valid ? 1 : 0) + (r.write_spine.valid ? 1 : 0)
  + r.buffer_count
  <= DEPTH - r.grants - r.credits
     - (r.credit_pin ? 1 : 0) - (r.credit_east ? 1 : 0);

liveness "every operation completes"
  resets_left = 0 & forall s: slot_t do r.op[s].state = FREE end;

-- Cases that must be reached

cover "both slots done in one cycle"
  forall s: slot_t do r.track[s].done end;

cover "completion waits behind a lower slot"
  r.completion_out.valid & r.completion_out.slot = 0 & r.track[1].done;

cover "slot freed with the table full takes a header in the next cycle"
  r.barrier.valid & r.cmd_ready
  & forall t: slot_t do t != r.barrier.slot -> r.op[t].state != FREE end;

cover "ack counted while the total is on its way"
  r.total_out.valid & r.ack_east.valid & r.total_out.slot = r.ack_east.tag.slot;

cover "zero-byte operation done"
  exists s: slot_t do r.track[s].done & r.op[s].written = 0 end;

cover "staging read held by a write to its bank"
  r.filled > 0 & r.meta_ready > 0 & r.credits > 0 & r.filled % 2 = 0
  & r.filled < r.staged_count;

cover "staging read held for its metadata"
  r.filled > 0 & r.meta_ready = 0 & r.credits > 0;

cover "metadata read held by the skid queue"
  r.meta_ready + (r.meta_read ? 1 : 0) = SKID & r.staged_count > SKID;

cover "credit returned while the counter is full and a read issues"
  r.credit_pin & r.credits = DEPTH - 1 & r.buffer_count = 0;

cover "synchronisers release one cycle apart"
  r.lane_in_reset != r.top_in_reset;

cover "reset can strike with a write and an ack in flight"
  resets_left > 0 & r.write_spine.valid & r.ack_east.valid;
