`timescale 1ns/1ps

// L2 crossbar port of one lane: credits, write drain and acks in random order
module l2_agent #(
    parameter int LANE = 0
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         wr_valid,
    input  logic [48:0]  wr_addr,
    input  logic [255:0] wr_data,
    input  logic [31:0]  wr_strb,
    input  logic [8:0]   wr_tag,
    output logic         credit,
    output logic         ack_valid,
    output logic [8:0]   ack_tag
);

  import store_engine_ref::*;
  import store_engine_bench::*;

  l2_ack    acks[$];
  l2_ack    parked[$];
  longint   drains[$];
  int       owed;
  bit       grant_waiting;
  l2_ack    driven;
  int       epoch_seen;
  bit [8:0] stale_tags[$];

  initial begin
    credit = 0;
    ack_valid = 0;
    ack_tag = 0;
    owed = 0;
    grant_waiting = 0;
    driven = null;
    epoch_seen = 0;
  end

  localparam int ELIGIBLE_ACKS = 64;

  // Acks of an operation wait until its last write has left the engine, and
  // are then due within the usual ack delay
  function automatic void park_ack(l2_ack entry);
    l2_ack kept[$];
    if (entry.op.writes_seen < entry.op.expected_writes()) begin
      parked.push_back(entry);
      return;
    end
    foreach (parked[i])
      if (parked[i].op == entry.op) begin
        parked[i].due = core_cycle + longint'(random_range(lanes[LANE].knobs.ack_min, lanes[LANE].knobs.ack_max));
        acks.push_back(parked[i]);
      end else begin
        kept.push_back(parked[i]);
      end
    parked = kept;
    acks.push_back(entry);
  endfunction

  function automatic bit final_ack_held(operation op);
    longint release_at;
    if (!op.hold_final || op.acks_issued + 1 < op.expected_writes())
      return 0;
    if (op.release_barrier >= 0) begin
      lane_record lane;
      operation reference;
      lane = lanes[LANE];
      if (!lane.by_id.exists(op.release_barrier))
        return 1;
      reference = lane.by_id[op.release_barrier];
      if (reference.header_edge < 0)
        return 1;
      release_at = reference.header_edge + longint'(op.release_offset);
    end else begin
      release_at = op.release_edge;
    end
    return release_at < 0 || core_cycle < release_at;
  endfunction

  always @(posedge core_clk) begin
    lane_record lane;
    lane = lanes[LANE];
    if (lane == null || !core_judged) begin
      credit <= 0;
      ack_valid <= 0;
    end else begin
      // The port's own credit and ack logic is reset with the core
      if (epoch_seen != lane.epoch) begin
        stale_tags.delete();
        foreach (acks[i])
          stale_tags.push_back(acks[i].tag);
        foreach (parked[i])
          stale_tags.push_back(parked[i].tag);
        acks.delete();
        parked.delete();
        drains.delete();
        owed = 0;
        grant_waiting = 0;
        driven = null;
        epoch_seen = lane.epoch;
      end

      if (core_rst_n) begin
        if (credit)
          credit_seen(LANE);
        if (ack_valid && driven != null)
          ack_seen(LANE, driven.op);
        if (wr_valid) begin
          operation op;
          op = write_seen(LANE, wr_addr, wr_data, wr_strb, wr_tag);
          drains.push_back(core_cycle + longint'(random_range(lane.knobs.drain_min, lane.knobs.drain_max)));
          if (op != null) begin
            l2_ack entry;
            entry = new;
            entry.tag = wr_tag;
            entry.op = op;
            entry.due = core_cycle + longint'(random_range(lane.knobs.ack_min, lane.knobs.ack_max));
            if (lane.knobs.ack_plan.size() > 0)
              entry.due = core_cycle + longint'(lane.knobs.ack_plan.pop_front());
            if (op.hold_to_walk_end)
              park_ack(entry);
            else
              acks.push_back(entry);
          end
        end
      end
      driven = null;

      if (core_in_reset_next()) begin
        // Stale traffic that the lane must ignore while it is in reset
        credit <= lane.knobs.stale_in_reset ? 1'($urandom) : 1'b0;
        ack_valid <= lane.knobs.stale_in_reset ? 1'($urandom) : 1'b0;
        if (stale_tags.size() > 0 && $urandom_range(1, 0) == 0)
          ack_tag <= stale_tags[$urandom_range(stale_tags.size() - 1, 0)];
        else
          ack_tag <= {3'($urandom_range(tracked_ops - 1, 0)), 6'($urandom_range(32, 1))};
      end else begin
        longint kept[$];
        int eligible[$];
        kept.delete();
        eligible.delete();

        if (core_release_edge >= 0 && core_cycle == core_release_edge + longint'(lane.knobs.credit_start))
          grant_waiting = 1;
        if (grant_waiting && !lane.knobs.credit_withheld) begin
          owed += lane.knobs.credit_depth;
          grant_waiting = 0;
        end
        if (!lane.knobs.drain_hold) begin
          foreach (drains[i])
            if (drains[i] <= core_cycle + 1)
              owed++;
            else
              kept.push_back(drains[i]);
          drains = kept;
        end
        credit <= owed > 0;
        if (owed > 0)
          owed--;

        // A long backlog of due acks is drawn from its oldest entries
        foreach (acks[i]) begin
          if (acks[i].due <= core_cycle + 1 && !final_ack_held(acks[i].op))
            eligible.push_back(i);
          if (eligible.size() == ELIGIBLE_ACKS)
            break;
        end
        if (eligible.size() > 0) begin
          int pick;
          pick = eligible[$urandom_range(eligible.size() - 1, 0)];
          driven = acks[pick];
          acks.delete(pick);
          driven.op.acks_issued++;
          ack_valid <= 1;
          ack_tag <= driven.tag;
        end else begin
          ack_valid <= 0;
        end
      end
      lane.l2_acks_pending = acks.size() + parked.size() + (driven != null ? 1 : 0) + owed + drains.size() +
                             int'(grant_waiting);
    end
  end

endmodule
