-- Staging read, L2 link and completion tracker of one store lane, cycle by cycle

const
  SLOTS: 2;
  DEPTH: 2;
  MAX_WRITES: 3;
  MAX_BYTES: 1;
  STAGING: 4;
  SKID: 2;
  SYNC_MIN: 2;
  SYNC_MAX: 3;
  FIRST_CREDIT: 8;

type
  slot_t: 0..SLOTS-1;
  bytes_t: 1..MAX_BYTES;
  sum_t: 0..MAX_WRITES*MAX_BYTES;
  writes_t: 0..MAX_WRITES;
  credit_t: 0..DEPTH;
  staging_index_t: 0..STAGING-1;
  staging_count_t: 0..STAGING;
  skid_index_t: 0..SKID-1;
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
    bytes: sum_t;
  end;

  -- Written and acked are the operation's true byte counts, kept to check
  -- the tracker's own count.
  op_state_t: enum { FREE, QUEUED, WALKED };
  op_t: record
    state: op_state_t;
    written: sum_t;
    acked: sum_t;
  end;

  track_t: record
    acked: sum_t;
    total: sum_t;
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
    walk_total: sum_t;
    total_out: total_register_t;

    -- lane: staging buffer. Slots and counts are relative to the data read
    -- pointer, whose slot is in bank head % 2 and skid entry head. Staged
    -- holds the tags of the reserved slots, and the macros hold what has
    -- actually been written to each slot and not yet read.
    staged: array [staging_index_t] of tag_t;
    staged_count: staging_count_t;
    data_arrived: staging_count_t;
    data_stored: staging_count_t;
    data_held: tag_register_t;
    data_macro: array [staging_index_t] of tag_register_t;
    meta_stored: staging_count_t;
    meta_lead: 0..SKID;
    meta_held: tag_register_t;
    meta_macro: array [staging_index_t] of tag_register_t;
    meta_fill: tag_register_t;
    skid: array [skid_index_t] of tag_register_t;
    head: skid_index_t;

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
  n.data_arrived := 0;
  n.data_stored := 0;
  empty_tag(n.data_held);
  n.meta_stored := 0;
  n.meta_lead := 0;
  empty_tag(n.meta_held);
  for i: staging_index_t do
    empty_tag(n.data_macro[i]);
    empty_tag(n.meta_macro[i]);
  end;
  empty_tag(n.meta_fill);
  for e: skid_index_t do
    empty_tag(n.skid[e]);
  end;
  n.head := 0;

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

-- Staging slot i counted from the data read pointer. SKID is even, so the
-- skid entry also gives the bank.
function bank(i: 0..STAGING): bank_t;
begin
  return (r.head + i) % 2;
end;

function entry(i: 0..STAGING+2*SKID): skid_index_t;
begin
  return (r.head + i) % SKID;
end;

function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return a.slot = b.slot & a.bytes = b.bytes;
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
    data_read: boolean;
    data_hold: boolean;
    meta_read: boolean;
    meta_hold: boolean;
    read_here: boolean;
    held_here: boolean;
    new_here: boolean;
    write_here: boolean;
    address: staging_index_t;
    word: tag_t;
    fill_entry: skid_index_t;
    pop_entry: skid_index_t;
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
      n.track[s].acked := r.track[s].acked + r.ack_east.tag.bytes;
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
    -- read streams
    reserve := walk = SECTOR | walk = LAST;
    if reserve then
      tag.slot := r.walk_queue[0];
      tag.bytes := bytes;
    else
      undefine tag;
    end;
    meta_read := r.meta_stored > r.meta_lead & r.meta_lead < SKID;
    data_read := r.data_stored > 0 & (r.meta_lead > 0 | meta_read) & r.credits > 0;
    data_hold := response & data_read & bank(r.data_arrived) = bank(0);
    meta_hold := reserve & meta_read & bank(r.staged_count) = bank(r.meta_lead);

    -- credit reserve at read issue, write out three edges later
    n.credit_pin := r.credit_east;
    if r.credit_pin then
      if r.credits = DEPTH & !data_read then
        error "credit counter passes the L2 port's depth";
      end;
      n.credits := n.credits + 1;
    end;
    if data_read then
      n.credits := n.credits - 1;
    end;

    -- data banks, read first
    for b: bank_t do
      read_here := data_read & bank(0) = b;
      held_here := r.data_held.valid & bank(r.data_stored) = b;
      new_here := response & bank(r.data_arrived) = b;
      write_here := !read_here & (held_here | new_here);
      if held_here & !write_here then
        error "held data write not written in the next cycle";
      end;
      if new_here & !(write_here & !held_here) & !data_hold then
        error "data write neither written nor held";
      end;
      if write_here then
        if held_here then
          address := r.data_stored;
          word := r.data_held.tag;
        else
          address := r.data_arrived;
          word := r.staged[r.data_arrived];
        end;
        if r.data_macro[address].valid then
          error "data slot written before its read";
        end;
        n.data_macro[address].valid := true;
        n.data_macro[address].tag := word;
      end;
    end;
    cover "data write held behind a read" data_hold;
    cover "held data write beside a new one" r.data_held.valid & response & !data_hold;
    cover "data write held in turn" r.data_held.valid & data_hold;
    if data_hold then
      n.data_held.valid := true;
      n.data_held.tag := r.staged[r.data_arrived];
    else
      empty_tag(n.data_held);
    end;
    if response then
      n.data_arrived := r.data_arrived + 1;
    end;
    n.data_stored := data_hold ? r.data_arrived : n.data_arrived;

    if data_read then
      if !r.data_macro[0].valid then
        error "slot read before its data is in the macros";
      end;
      n.macro_out := r.data_macro[0];
      empty_tag(n.data_macro[0]);
    else
      empty_tag(n.macro_out);
    end;
    n.read_out := r.macro_out;

    -- metadata banks, read first
    for b: bank_t do
      read_here := meta_read & bank(r.meta_lead) = b;
      held_here := r.meta_held.valid & bank(r.meta_stored) = b;
      new_here := reserve & bank(r.staged_count) = b;
      write_here := !read_here & (held_here | new_here);
      if held_here & !write_here then
        error "held metadata write not written in the next cycle";
      end;
      if new_here & !(write_here & !held_here) & !meta_hold then
        error "metadata write neither written nor held";
      end;
      if write_here then
        if held_here then
          address := r.meta_stored;
          word := r.meta_held.tag;
        else
          address := r.staged_count;
          word := tag;
        end;
        if r.meta_macro[address].valid then
          error "metadata slot written before its read";
        end;
        n.meta_macro[address].valid := true;
        n.meta_macro[address].tag := word;
      end;
    end;
    cover "metadata write held behind a read" meta_hold;
    cover "metadata write held in turn" r.meta_held.valid & meta_hold;
    if meta_hold then
      n.meta_held.valid := true;
      n.meta_held.tag := tag;
    else
      empty_tag(n.meta_held);
    end;
    n.meta_stored := meta_hold ? r.staged_count : r.staged_count + (reserve ? 1 : 0);

    if meta_read then
      if !r.meta_macro[r.meta_lead].valid then
        error "slot read before its metadata is in the macros";
      end;
      n.meta_fill := r.meta_macro[r.meta_lead];
      empty_tag(n.meta_macro[r.meta_lead]);
      n.meta_lead := r.meta_lead + 1;
    else
      empty_tag(n.meta_fill);
    end;

    -- The formatter pairs the read register with the skid queue's head,
    -- which is the slot read one or two reads before the pointer.
    pop_entry := entry(2*SKID - 1 - (r.macro_out.valid ? 1 : 0));
    if r.read_out.valid then
      if !r.skid[pop_entry].valid then
        error "formatter takes an empty skid entry";
      end;
      if !same_tag(r.skid[pop_entry].tag, r.read_out.tag) then
        error "write pairs data and metadata of different sectors";
      end;
      n.write_out.valid := true;
      n.write_out.tag := r.skid[pop_entry].tag;
      empty_tag(n.skid[pop_entry]);
    else
      empty_tag(n.write_out);
    end;

    -- An entry may be refilled at the edge at which the formatter takes it.
    if r.meta_fill.valid then
      fill_entry := entry(SKID + r.meta_lead - 1);
      if r.skid[fill_entry].valid & !(r.read_out.valid & pop_entry = fill_entry) then
        error "skid entry refilled before the formatter took it";
      end;
      cover "skid entry refilled as the formatter takes it"
        r.read_out.valid & pop_entry = fill_entry;
      n.skid[fill_entry] := r.meta_fill;
    end;

    -- walker
    n.total_out.valid := false;
    undefine n.total_out.slot;
    undefine n.total_out.bytes;
    if walk != STALL then
      s := r.walk_queue[0];
      if reserve then
        n.staged[r.staged_count] := tag;
        n.staged_count := r.staged_count + 1;
        n.walk_writes := r.walk_writes + 1;
        n.walk_total := r.walk_total + bytes;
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

    -- the data read frees the oldest slot
    if data_read then
      for i: staging_index_t do
        if i < STAGING-1 then
          n.staged[i] := n.staged[i+1];
          n.data_macro[i] := n.data_macro[i+1];
          n.meta_macro[i] := n.meta_macro[i+1];
        end;
      end;
      undefine n.staged[STAGING-1];
      empty_tag(n.data_macro[STAGING-1]);
      empty_tag(n.meta_macro[STAGING-1]);
      n.staged_count := n.staged_count - 1;
      n.data_arrived := n.data_arrived - 1;
      n.data_stored := n.data_stored - 1;
      n.meta_stored := n.meta_stored - 1;
      n.meta_lead := n.meta_lead - 1;
      n.head := (r.head + 1) % SKID;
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
    & (response -> r.data_arrived < r.staged_count)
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
       | (r.data_held.valid & r.data_held.tag.slot = s)
       | (r.meta_held.valid & r.meta_held.tag.slot = s)
       | (r.meta_fill.valid & r.meta_fill.tag.slot = s)
       | (exists e: skid_index_t do
            r.skid[e].valid & r.skid[e].tag.slot = s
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
      -> r.track[s].acked = r.op[s].acked
  end;

invariant "acked bytes never pass written bytes"
  forall s: slot_t do
    r.op[s].state != FREE -> r.op[s].acked <= r.op[s].written
  end;

invariant "stored pointers count the slots in the macros"
  forall i: staging_index_t do
    r.data_macro[i].valid = (i < r.data_stored)
    & r.meta_macro[i].valid = (r.meta_lead <= i & i < r.meta_stored)
  end;

invariant "a held write is the slot after the stored ones"
  r.data_arrived = r.data_stored + (r.data_held.valid ? 1 : 0)
  & r.staged_count = r.meta_stored + (r.meta_held.valid ? 1 : 0);

invariant "macros hold the tags of their slots"
  forall i: staging_index_t do
    (r.data_macro[i].valid -> same_tag(r.data_macro[i].tag, r.staged[i]))
    & (r.meta_macro[i].valid -> same_tag(r.meta_macro[i].tag, r.staged[i]))
  end;

invariant "metadata reaches the macros no later than data"
  r.data_stored <= r.meta_stored;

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

cover "metadata stream a full skid queue ahead"
  r.meta_lead = SKID & r.meta_stored > SKID;

cover "credit returned while the counter is full and a read issues"
  r.credit_pin & r.credits = DEPTH - 1 & r.buffer_count = 0;

cover "synchronisers release one cycle apart"
  r.lane_in_reset != r.top_in_reset;

cover "reset can strike with a write and an ack in flight"
  resets_left > 0 & r.write_spine.valid & r.ack_east.valid;
