// Shared state of the engine testbench: knobs, scoreboard and register models
package store_engine_bench;

  import store_engine_ref::*;

  localparam int LANES = 8;
  localparam int READ_CAP = 32;
  localparam int LATENCY_CYCLES = 7;
  localparam int LATENCY_LIMIT = 8;
  localparam int MAX_ERRORS = 20;

  // Edge counters, advanced by non-blocking assignment so that every process
  // at an edge reads that edge's own number
  longint core_cycle;
  longint fab_cycle;
  real    core_period_ns = 0.952;

  // Reset bookkeeping, kept by the reset tasks of the bench top
  bit     core_judged;
  bit     fab_judged;
  bit     core_reset_active;
  bit     fab_reset_active;
  longint core_release_edge = -1;
  longint fab_release_edge = -1;
  longint fab_assert_edge = -1;

  int errors;
  int tracked_ops = 2;
  int error_window_cycles = 40;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [core cycle %0d] %s", core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[core cycle %0d] %s", core_cycle, message);
  endfunction

  // Reset held during the cycle that starts at this edge
  function automatic bit core_in_reset_next();
    return core_reset_active && core_cycle != core_release_edge;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // Per-lane behaviour of the SM, the shared memory and the L2 port
  class lane_knobs;
    int smem_latency = 4;
    int req_ready_percent = 100;
    int req_stall_percent;
    int req_stall_max = 30;
    bit req_hold;
    int req_budget = -1;
    int credit_depth = 16;
    int credit_start = 8;
    int drain_min = 1;
    int drain_max = 1;
    bit drain_hold;
    int ack_min = 1;
    int ack_max = 16;
    bit stale_in_reset;
    bit sm_keeps_beats;
    bit hold_final_acks;
    bit hold_acks_to_walk_end;
    bit credit_withheld;
    int beat_idle_percent;
    int ack_plan[$];
  endclass

  // Sticky error bits as the AHB side should show them
  class error_event;
    int     bit_index;
    longint raised;
    longint deadline;
    bit     lossy;
  endclass

  class error_status_model;
    bit         certain [16];
    bit         value [16];
    error_event events[$];
    longint     last_raised = -1000;

    function new();
      for (int b = 0; b < 16; b++) begin
        certain[b] = 0;
        value[b] = 0;
      end
    endfunction

    // A second event while the crossing is busy may wait for a whole handshake
    function error_event raise(int bit_index, bit deadline_known);
      error_event e;
      e = new;
      e.bit_index = bit_index;
      e.raised = core_cycle;
      if (!deadline_known)
        e.deadline = 64'h7fff_ffff_ffff_ffff;
      else if (core_cycle - last_raised < error_window_cycles)
        e.deadline = core_cycle + 3 * error_window_cycles;
      else
        e.deadline = core_cycle + error_window_cycles;
      last_raised = core_cycle;
      events.push_back(e);
      return e;
    endfunction

    function void start_deadline(error_event e);
      if (e == null)
        return;
      if (core_cycle - last_raised < error_window_cycles)
        e.deadline = core_cycle + 3 * error_window_cycles;
      else
        e.deadline = core_cycle + error_window_cycles;
    endfunction

    function void promote(longint now);
      error_event kept[$];
      foreach (events[i]) begin
        error_event e;
        e = events[i];
        if (!e.lossy && e.deadline <= now) begin
          certain[e.bit_index] = 1;
          value[e.bit_index] = 1;
        end else if (e.lossy && e.deadline != 64'h7fff_ffff_ffff_ffff && e.deadline + 2 * error_window_cycles <= now) begin
          if (!(certain[e.bit_index] && value[e.bit_index]))
            certain[e.bit_index] = 0;
        end else begin
          kept.push_back(e);
        end
      end
      events = kept;
    endfunction

    // An event framed after a fabric reset began, from a beat taken before it
    function void lose(error_event e);
      e.lossy = 1;
      if (e.deadline == 64'h7fff_ffff_ffff_ffff)
        e.deadline = core_cycle + error_window_cycles;
    endfunction

    function void make_lossy(bit [15:0] mask);
      foreach (events[i])
        if (mask[events[i].bit_index]) begin
          events[i].lossy = 1;
          if (events[i].deadline == 64'h7fff_ffff_ffff_ffff)
            events[i].deadline = core_cycle + error_window_cycles;
        end
    endfunction

    function void clear(bit [15:0] mask);
      promote(core_cycle);
      make_lossy(mask);
      for (int b = 0; b < 16; b++)
        if (mask[b]) begin
          certain[b] = 1;
          value[b] = 0;
        end
    endfunction

    function void fab_reset();
      promote(core_cycle);
      make_lossy(16'hffff);
      for (int b = 0; b < 16; b++) begin
        certain[b] = 1;
        value[b] = 0;
      end
    endfunction

    function void core_reset();
      promote(core_cycle);
      make_lossy(16'hffff);
    endfunction

    function bit in_flight(int bit_index, longint limit);
      foreach (events[i])
        if (events[i].bit_index == bit_index && events[i].raised <= limit)
          return 1;
      return 0;
    endfunction

    function void check(bit [31:0] data, longint address_edge, longint data_edge);
      promote(address_edge);
      if (data[31:16] != 0)
        fail($sformatf("ERROR_STATUS reserved bits read %h", data));
      for (int b = 0; b < 16; b++) begin
        if (in_flight(b, data_edge))
          continue;
        if (certain[b] && data[b] != value[b])
          fail($sformatf("ERROR_STATUS bit %0d (%s error, lane %0d) reads %0d, expected %0d",
                         b, b < 8 ? "descriptor" : "framing", b % 8, data[b], value[b]));
        certain[b] = 1;
        value[b] = data[b];
      end
    endfunction
  endclass

  error_status_model error_status;
  bit [7:0] lane_enable_register = 8'hff;

  // One command as the bench tracks it, from its header to its completion
  class operation;
    int             lane;
    int             epoch;
    bit [15:0]      barrier_id;
    command_outcome outcome;
    longint         header_edge = -1;
    longint         close_edge = -1;
    longint         last_ack_edge = -1;
    longint         completion_edge = -1;
    int             writes_seen;
    int             acks_issued;
    int             acks_seen;
    int             slot = -1;
    bit             completed;
    bit             lost;
    bit             discarded;
    bit             hold_final;
    bit             hold_to_walk_end;
    longint         release_edge = -1;
    int             release_barrier = -1;
    int             release_offset;
    error_event     descriptor_event;

    function int expected_writes();
      return outcome == null ? -1 : outcome.sectors.size();
    endfunction

    function string describe();
      return $sformatf("lane %0d barrier %h", lane, barrier_id);
    endfunction
  endclass

  class beat_item;
    bit    first;
    bit    last;
    beat_t data;
    int    delay;
  endclass

  class l2_ack;
    bit [8:0] tag;
    operation op;
    longint   due;
  endclass

  class lane_record;
    int            index;
    lane_knobs     knobs;
    shared_memory  memory;
    command_framer framer;
    int            epoch;

    // Command driver
    beat_item      send_queue[$];
    bit            driver_busy;
    bit            driver_flush;
    bit            beat_held;

    // Scoreboard
    operation      open_op;
    operation      live[$];
    operation      by_id[int];
    sector_t       expected_reads[$];
    sector_t       expected_writes[$];
    operation      write_owner[$];
    longint        response_edges[$];
    int            outstanding_reads;
    int            max_outstanding_reads;
    longint        credits_granted;
    longint        writes_since_reset;
    int            l2_acks_pending;
    int            spurious_responses;
    bit            enable_known = 1;
    bit            enable_value = 1;

    // Statistics
    longint        beats_taken;
    longint        last_beat_edge = -1;
    longint        reads_total;
    longint        writes_total;
    longint        first_write_edge = -1;
    longint        last_write_edge = -1;
    bit            measure_latency;
    int            latency_max = -1;
    int            latency_min = 1000000;
    int            latency_samples;

    // Writes whose data read met a free credit and no earlier read waiting
    longint        credit_edges[$];
    longint        credits_usable;
    longint        previous_write_edge = -1;
    longint        responses_since_reset;
    longint        uncontended_writes;
    longint        uncontended_late;
    int            uncontended_worst = -1;
    int            completions;
    int            error_completions;
    int            bar_pulses;

    // Shared-memory space and barrier ids
    int            smem_next;
    int            next_barrier;

    function new(int lane_index);
      index = lane_index;
      knobs = new;
      memory = new;
      framer = new;
      next_barrier = lane_index * 4096 + 1;
    endfunction

    function void clear_statistics();
      writes_total = 0;
      first_write_edge = -1;
      last_write_edge = -1;
      latency_max = -1;
      latency_min = 1000000;
      latency_samples = 0;
      max_outstanding_reads = 0;
    endfunction

    function real write_rate();
      if (writes_total == 0)
        return 0.0;
      return real'(writes_total) / real'(last_write_edge - first_write_edge + 1);
    endfunction
  endclass

  lane_record lanes[LANES];

  function automatic void create_lanes();
    for (int i = 0; i < LANES; i++)
      lanes[i] = new(i);
    error_status = new;
  endfunction

  function automatic bit lane_idle(int lane);
    lane_record l;
    l = lanes[lane];
    return l.send_queue.size() == 0 && !l.driver_busy && !l.beat_held && l.live.size() == 0 &&
           l.expected_writes.size() == 0 && l.expected_reads.size() == 0 &&
           l.l2_acks_pending == 0 && !l.framer.open;
  endfunction

  function automatic string lane_summary(int lane);
    lane_record l;
    string text;
    l = lanes[lane];
    text = $sformatf("lane %0d: %0d beats queued, %0d live operations, %0d reads and %0d writes expected, %0d acks pending, %0d reads outstanding, credits %0d writes %0d",
                     lane, l.send_queue.size(), l.live.size(), l.expected_reads.size(), l.expected_writes.size(),
                     l.l2_acks_pending, l.outstanding_reads, l.credits_granted, l.writes_since_reset);
    foreach (l.live[i])
      text = {text, $sformatf("\n    %s: header at %0d, closed at %0d, writes %0d of %0d, acks %0d",
                              l.live[i].describe(), l.live[i].header_edge, l.live[i].close_edge,
                              l.live[i].writes_seen, l.live[i].expected_writes(), l.live[i].acks_seen)};
    return text;
  endfunction

  // Command channel. The bench frames a beat one edge after its transfer, as
  // the lane's pin register does, so that an entry freed with the completion
  // seen at that edge counts as free.
  function automatic void beat_taken(int lane, bit first, bit last, beat_t data, longint taken_edge);
    lane_record l;
    framed_command previous;
    operation opened;
    int framing_events;
    bit no_entry;
    bit fab_overlap;
    l = lanes[lane];
    fab_overlap = fab_reset_active || fab_assert_edge >= taken_edge;

    previous = l.framer.open ? l.framer.current : null;
    opened = null;
    no_entry = 0;
    if (first) begin
      opened = new;
      opened.lane = lane;
      opened.epoch = l.epoch;
      opened.barrier_id = decode_header(data).barrier_id;
      opened.header_edge = taken_edge;
      opened.hold_final = l.knobs.hold_final_acks;
      opened.hold_to_walk_end = l.knobs.hold_acks_to_walk_end;
      if (l.by_id.exists(int'(opened.barrier_id)) && !l.by_id[int'(opened.barrier_id)].completed &&
          !l.by_id[int'(opened.barrier_id)].lost && !l.by_id[int'(opened.barrier_id)].discarded)
        fail($sformatf("bench reused barrier id %h on lane %0d", opened.barrier_id, lane));
      l.by_id[int'(opened.barrier_id)] = opened;

      // Only a header that cuts an open command can meet a full table, since
      // the open command's beats are taken without waiting. Any other header
      // must wait with cmd_ready low, also right after a one-beat command or
      // a discarded header.
      no_entry = l.live.size() >= tracked_ops;
      if (no_entry) begin
        if (!l.framer.open)
          fail($sformatf("lane %0d took header %h with all %0d operation-table entries in use and no command open",
                         lane, opened.barrier_id, tracked_ops));
        note($sformatf("lane %0d: header of barrier %h found the table full and is discarded", lane, opened.barrier_id));
        opened.discarded = 1;
      end else begin
        l.live.push_back(opened);
      end
    end

    l.framer.take(first, last, data, no_entry);
    framing_events = l.framer.discarded;
    foreach (l.framer.closed[i]) begin
      framed_command command;
      operation op;
      command = l.framer.closed[i];
      op = (command == previous) ? l.open_op : opened;
      if (op == null) begin
        fail($sformatf("bench lost track of a command on lane %0d", lane));
        continue;
      end
      op.outcome = predict(command, l.memory);
      op.close_edge = taken_edge;
      if (op.outcome.framing_error)
        framing_events++;
      if (op.outcome.descriptor_error) begin
        op.descriptor_event = error_status.raise(lane, 0);
        if (fab_overlap)
          error_status.lose(op.descriptor_event);
      end
      foreach (op.outcome.sectors[k]) begin
        l.expected_reads.push_back(op.outcome.sectors[k]);
        l.expected_writes.push_back(op.outcome.sectors[k]);
        l.write_owner.push_back(op);
      end
    end
    if (!l.framer.open)
      l.open_op = null;
    else if (l.framer.current != previous)
      l.open_op = opened;
    if (framing_events > 0) begin
      error_event e;
      e = error_status.raise(8 + lane, 1);
      if (fab_overlap)
        error_status.lose(e);
    end
  endfunction

  // Barrier completions
  function automatic void completion_seen(int lane, bit [15:0] id, bit error);
    lane_record l;
    operation op;
    int position;
    l = lanes[lane];
    l.bar_pulses++;
    if (!l.by_id.exists(int'(id))) begin
      fail($sformatf("lane %0d completed barrier %h, which it was never sent", lane, id));
      return;
    end
    op = l.by_id[int'(id)];
    if (op.discarded) begin
      fail($sformatf("lane %0d completed barrier %h, whose header was discarded", lane, id));
      return;
    end
    if (op.lost) begin
      fail($sformatf("lane %0d completed barrier %h, which a core reset discarded", lane, id));
      return;
    end
    if (op.completed) begin
      fail($sformatf("lane %0d completed barrier %h twice (first at %0d)", lane, id, op.completion_edge));
      return;
    end
    if (op.outcome == null) begin
      fail($sformatf("lane %0d completed barrier %h before its command closed", lane, id));
      return;
    end
    if (error != op.outcome.error)
      fail($sformatf("lane %0d barrier %h completed with error %0d, expected %0d", lane, id, error, op.outcome.error));
    if (op.writes_seen != op.expected_writes() || op.acks_seen != op.expected_writes())
      fail($sformatf("lane %0d barrier %h completed after %0d of %0d writes and %0d acks",
                     lane, id, op.writes_seen, op.expected_writes(), op.acks_seen));
    else if (op.expected_writes() > 0 && op.last_ack_edge >= core_cycle)
      fail($sformatf("lane %0d barrier %h completed in the cycle of its last ack", lane, id));
    op.completed = 1;
    op.completion_edge = core_cycle;
    l.completions++;
    if (error)
      l.error_completions++;
    if (op.descriptor_event != null)
      error_status.start_deadline(op.descriptor_event);
    position = -1;
    foreach (l.live[i])
      if (l.live[i] == op)
        position = i;
    if (position >= 0)
      l.live.delete(position);
  endfunction

  // Shared-memory port
  function automatic void read_seen(int lane, bit [17:0] addr);
    lane_record l;
    sector_t expected;
    l = lanes[lane];
    l.reads_total++;
    l.outstanding_reads++;
    if (l.outstanding_reads > l.max_outstanding_reads)
      l.max_outstanding_reads = l.outstanding_reads;
    if (l.outstanding_reads > READ_CAP)
      fail($sformatf("lane %0d has %0d shared-memory reads outstanding", lane, l.outstanding_reads));
    if (l.expected_reads.size() == 0) begin
      fail($sformatf("lane %0d read shared memory at %h with no sector due", lane, addr));
      return;
    end
    expected = l.expected_reads.pop_front();
    if (addr != expected.read_addr)
      fail($sformatf("lane %0d read shared memory at %h, expected physical sector %h", lane, addr, expected.read_addr));
  endfunction

  function automatic void response_seen(int lane);
    lane_record l;
    l = lanes[lane];
    l.outstanding_reads--;
    l.responses_since_reset++;
    l.response_edges.push_back(core_cycle);
  endfunction

  // L2 credit pulses as the engine port samples them. A pulse in the first
  // cycles after a core reset may be lost, so it is not counted for latency.
  localparam int FIRST_CREDIT_CYCLES = 8;

  function automatic void credit_seen(int lane);
    lane_record l;
    l = lanes[lane];
    l.credits_granted++;
    if (core_cycle >= core_release_edge + FIRST_CREDIT_CYCLES)
      l.credit_edges.push_back(core_cycle);
  endfunction

  // The latency bound holds for a write whose data read was due, three edges
  // after its response was sampled, while no earlier read of the lane was
  // still waiting and a credit was in the counter. A pulse sampled at the
  // port can be taken by a read three edges later, and every earlier write
  // has taken one. The read of a write is four edges before the write.
  function automatic void judge_latency(int lane, longint response_edge, int latency);
    lane_record l;
    bit queued;
    bit credit_free;
    l = lanes[lane];
    while (l.credit_edges.size() > 0 && l.credit_edges[0] <= response_edge) begin
      void'(l.credit_edges.pop_front());
      l.credits_usable++;
    end
    queued = l.previous_write_edge >= 0 && l.previous_write_edge - 4 >= response_edge + 3;
    credit_free = l.credits_usable >= l.writes_since_reset;
    l.previous_write_edge = core_cycle;
    if (queued || !credit_free)
      return;
    l.uncontended_writes++;
    if (latency > l.uncontended_worst)
      l.uncontended_worst = latency;
    if (latency > LATENCY_LIMIT) begin
      if (l.uncontended_late == 0)
        fail($sformatf("lane %0d: write %0d left %0d cycles after its response at %0d, with a credit free and no read waiting (at most %0d)",
                       lane, l.writes_since_reset, latency, response_edge, LATENCY_LIMIT));
      l.uncontended_late++;
    end
  endfunction

  function automatic int worst_uncontended_latency();
    int worst;
    worst = -1;
    for (int i = 0; i < LANES; i++)
      if (lanes[i].uncontended_worst > worst)
        worst = lanes[i].uncontended_worst;
    return worst;
  endfunction

  function automatic void report_uncontended_latency();
    for (int i = 0; i < LANES; i++)
      if (lanes[i].uncontended_writes > 0)
        note($sformatf("lane %0d: %0d uncontended writes, worst latency %0d, %0d over %0d cycles",
                       i, lanes[i].uncontended_writes, lanes[i].uncontended_worst, lanes[i].uncontended_late,
                       LATENCY_LIMIT));
  endfunction

  // L2 write link
  function automatic operation write_seen(int lane, bit [48:0] addr, bit [255:0] data, bit [31:0] strobe, bit [8:0] tag);
    lane_record l;
    sector_t expected;
    operation op;
    bit [255:0] mask;
    int slot;
    l = lanes[lane];
    l.writes_since_reset++;
    l.writes_total++;
    if (l.first_write_edge < 0)
      l.first_write_edge = core_cycle;
    l.last_write_edge = core_cycle;
    if (l.writes_since_reset > l.credits_granted)
      fail($sformatf("lane %0d issued write %0d with only %0d credits granted since reset",
                     lane, l.writes_since_reset, l.credits_granted));
    if (l.response_edges.size() > 0) begin
      int latency;
      longint response_edge;
      response_edge = l.response_edges.pop_front();
      latency = int'(core_cycle - response_edge);
      judge_latency(lane, response_edge, latency);
      if (l.measure_latency) begin
        l.latency_samples++;
        if (latency > l.latency_max)
          l.latency_max = latency;
        if (latency < l.latency_min)
          l.latency_min = latency;
      end
    end
    if (l.expected_writes.size() == 0) begin
      fail($sformatf("lane %0d wrote %h with no sector due", lane, addr));
      return null;
    end
    expected = l.expected_writes.pop_front();
    op = l.write_owner.pop_front();
    for (int b = 0; b < 32; b++)
      mask[8*b +: 8] = {8{expected.strobe[b]}};
    if (addr != expected.addr)
      fail($sformatf("%s write %0d: address %h, expected %h", op.describe(), op.writes_seen, addr, expected.addr));
    if (strobe != expected.strobe)
      fail($sformatf("%s write %0d to %h: strobe %h, expected %h", op.describe(), op.writes_seen, addr, strobe, expected.strobe));
    if ((data & mask) != (expected.data & mask))
      fail($sformatf("%s write %0d to %h: data %h, expected %h under strobe %h",
                     op.describe(), op.writes_seen, addr, data & mask, expected.data & mask, expected.strobe));
    if (tag[5:0] != expected.count)
      fail($sformatf("%s write %0d to %h: tag count %0d, expected %0d", op.describe(), op.writes_seen, addr, tag[5:0], expected.count));
    slot = int'(tag[8:6]);
    if (slot >= tracked_ops)
      fail($sformatf("%s write to %h: tag slot %0d beyond TRACKED_OPS %0d", op.describe(), addr, slot, tracked_ops));
    if (op.slot < 0) begin
      foreach (l.live[i])
        if (l.live[i] != op && l.live[i].slot == slot)
          fail($sformatf("%s write to %h: tag slot %0d belongs to live %s", op.describe(), addr, slot, l.live[i].describe()));
      op.slot = slot;
    end else if (op.slot != slot) begin
      fail($sformatf("%s write to %h: tag slot %0d, earlier writes used %0d", op.describe(), addr, slot, op.slot));
    end
    op.writes_seen++;
    return op;
  endfunction

  function automatic void ack_seen(int lane, operation op);
    op.acks_seen++;
    op.last_ack_edge = core_cycle;
  endfunction

  // A core reset ends every operation of the epoch without a completion
  function automatic void core_reset_asserted();
    for (int i = 0; i < LANES; i++) begin
      lane_record l;
      l = lanes[i];
      l.epoch++;
      foreach (l.live[k])
        l.live[k].lost = 1;
      l.live.delete();
      l.open_op = null;
      l.beat_held = 0;
      l.framer.reset();
      l.expected_reads.delete();
      l.expected_writes.delete();
      l.write_owner.delete();
      l.response_edges.delete();
      l.outstanding_reads = 0;
      l.responses_since_reset = 0;
      l.credit_edges.delete();
      l.credits_usable = 0;
      l.previous_write_edge = -1;
      l.credits_granted = 0;
      l.writes_since_reset = 0;
      l.l2_acks_pending = 0;
      l.enable_known = 0;
      if (!l.knobs.sm_keeps_beats) begin
        l.send_queue.delete();
        l.driver_flush = 1;
      end
    end
    error_status.core_reset();
  endfunction

  function automatic void fab_reset_asserted();
    fab_assert_edge = core_cycle;
    lane_enable_register = 8'hff;
    for (int i = 0; i < LANES; i++)
      lanes[i].enable_known = 0;
    error_status.fab_reset();
  endfunction

  // Bench copy of the swizzle, written as the SM's store would compute it
  function automatic bit [17:0] stored_address(bit [17:0] logical, bit [1:0] mode);
    bit [2:0] row_mask;
    bit [2:0] chunk;
    row_mask = 3'((1 << mode) - 1);
    chunk = logical[6:4] ^ (logical[9:7] & row_mask);
    return {logical[17:7], chunk, logical[3:0]};
  endfunction

  // A box and the tensor around it
  class tile;
    bit [48:0] global_base;
    bit [17:0] smem_base;
    bit [15:0] barrier_id;
    bit [2:0]  elem_log2;
    bit [2:0]  dims = 1;
    bit [1:0]  swizzle;
    bit [31:0] size [5];
    bit [39:0] stride [5];
    bit [31:0] origin [5];
    int        box [5];

    function new();
      for (int k = 0; k < 5; k++) begin
        size[k] = 1;
        stride[k] = 0;
        origin[k] = 0;
        box[k] = 1;
      end
    endfunction

    // Reserved bits carry noise, which the lane must ignore
    function beat_t beat(int k);
      beat_t b;
      b = {$urandom, $urandom, $urandom, $urandom};
      if (k == 0) begin
        b[48:0] = global_base;
        b[66:49] = smem_base;
        b[82:67] = barrier_id;
        b[85:83] = elem_log2;
        b[88:86] = dims;
        b[90:89] = swizzle;
      end else begin
        b[31:0] = size[k - 1];
        b[71:32] = stride[k - 1];
        b[103:72] = origin[k - 1];
        b[111:104] = 8'(box[k - 1] - 1);
      end
      return b;
    endfunction

    function int box_bytes();
      int bytes;
      bytes = box[0] << elem_log2;
      for (int k = 1; k < 5; k++)
        if (k < dims)
          bytes = bytes * box[k];
      return bytes;
    endfunction

    function int elements_per_sector();
      return 32 >> elem_log2;
    endfunction
  endclass

  // Shared-memory space is handed out in 128-byte blocks, inside which the swizzle stays
  function automatic int allocate_smem(int lane, int bytes, int align);
    lane_record l;
    int base;
    l = lanes[lane];
    base = (l.smem_next + align - 1) / align * align;
    if (base + bytes + 128 > SMEM_BYTES)
      base = 0;
    l.smem_next = (base + bytes + 127) / 128 * 128;
    return base;
  endfunction

  typedef enum int {FILL_RANDOM, FILL_ONES, FILL_SPARSE} fill_t;

  function automatic void fill_box(int lane, tile t, fill_t pattern);
    lane_record l;
    int bytes;
    l = lanes[lane];
    bytes = t.box_bytes();
    for (int a = 0; a < bytes; a++) begin
      bit [7:0] value;
      case (pattern)
        FILL_ONES: value = 8'hff;
        FILL_SPARSE: value = ($urandom_range(15, 0) == 0) ? 8'(1 << $urandom_range(7, 0)) : 8'h00;
        default: value = 8'($urandom);
      endcase
      l.memory.bytes[stored_address(t.smem_base + 18'(a), t.swizzle)] = value;
    end
  endfunction

  function automatic bit [15:0] next_barrier_id(int lane);
    lane_record l;
    l = lanes[lane];
    l.next_barrier++;
    return 16'(l.next_barrier);
  endfunction

  // A box fully inside its tensor; shared memory is placed separately
  function automatic tile tensor_tile(int lane, int elem_log2, int dims, int box0, int box1, int box2,
                                      int box3, int box4, int swizzle);
    tile t;
    int per_sector;
    longint row_bytes;
    t = new;
    t.elem_log2 = 3'(elem_log2);
    t.dims = 3'(dims);
    t.swizzle = 2'(swizzle);
    t.box[0] = box0;
    t.box[1] = dims > 1 ? box1 : 1;
    t.box[2] = dims > 2 ? box2 : 1;
    t.box[3] = dims > 3 ? box3 : 1;
    t.box[4] = dims > 4 ? box4 : 1;
    per_sector = t.elements_per_sector();
    t.origin[0] = 32'(per_sector * random_range(0, 6));
    t.size[0] = 32'(int'(t.origin[0]) + box0 + random_range(0, 40));
    for (int k = 1; k < dims; k++) begin
      t.origin[k] = 32'(random_range(0, 9));
      t.size[k] = 32'(int'(t.origin[k]) + t.box[k] + random_range(0, 5));
    end
    row_bytes = ((longint'(t.size[0]) << elem_log2) + 31) / 32 * 32 + 32 * random_range(0, 3);
    t.stride[0] = 40'($urandom);
    if (dims > 1)
      t.stride[1] = 40'(row_bytes);
    for (int k = 2; k < dims; k++)
      t.stride[k] = 40'(t.stride[k - 1] * t.size[k - 1]);
    t.global_base = {$urandom, $urandom} & 49'h1_ffff_ffff_ffe0;
    t.barrier_id = next_barrier_id(lane);
    return t;
  endfunction

  function automatic void place_tile(int lane, tile t, int align, int offset, fill_t pattern);
    t.smem_base = 18'(allocate_smem(lane, t.box_bytes() + offset, align) + offset);
    fill_box(lane, t, pattern);
  endfunction

  function automatic tile inside_tile(int lane, int elem_log2, int dims, int box0, int box1, int box2,
                                      int box3, int box4, int swizzle, fill_t pattern);
    tile t;
    t = tensor_tile(lane, elem_log2, dims, box0, box1, box2, box3, box4, swizzle);
    place_tile(lane, t, 128, 0, pattern);
    return t;
  endfunction

  // Command queueing
  function automatic void send_beat(int lane, bit first, bit last, beat_t data, int delay);
    beat_item item;
    item = new;
    item.first = first;
    item.last = last;
    item.data = data;
    item.delay = delay;
    if (lanes[lane].knobs.beat_idle_percent > 0 && random_range(0, 99) < lanes[lane].knobs.beat_idle_percent)
      item.delay++;
    lanes[lane].send_queue.push_back(item);
  endfunction

  function automatic void send_tile(int lane, tile t, int delay, int beat_gap);
    for (int k = 0; k < 6; k++)
      send_beat(lane, k == 0, k == 5, t.beat(k), k == 0 ? delay : random_range(0, beat_gap));
  endfunction

  // AHB-Lite transfer record
  class ahb_transfer;
    bit        write;
    bit [7:0]  addr;
    bit [2:0]  size = 3'd2;
    bit [1:0]  trans = 2'd2;
    bit        select = 1;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    int        waits;
    bit        done;
    bit        aborted;
    longint    address_edge = -1;
    longint    data_edge = -1;
  endclass

endpackage
