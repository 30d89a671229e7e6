`timescale 1ns/1ps

// SM side of one lane: command beats out, barrier completions in
module sm_agent #(
    parameter int LANE = 0
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic         cmd_first,
    output logic         cmd_last,
    output logic [127:0] cmd_data,
    input  logic         bar_valid,
    input  logic [15:0]  bar_id,
    input  logic         bar_error
);

  import store_engine_ref::*;
  import store_engine_bench::*;

  bit     held_first;
  bit     held_last;
  beat_t  held_data;
  longint held_edge;
  int     held_epoch;

  initial begin
    cmd_valid = 0;
    cmd_first = 0;
    cmd_last = 0;
    cmd_data = '0;
  end

  always @(posedge core_clk) begin
    lane_record lane;
    lane = lanes[LANE];
    if (lane != null && core_judged) begin
      if (lane.driver_flush) begin
        lane.driver_flush = 0;
        lane.driver_busy = 0;
      end

      // Completions first, then the beat taken at the previous edge
      if (core_rst_n) begin
        if (bar_valid)
          completion_seen(LANE, bar_id, bar_error);
        if (lane.beat_held && held_epoch == lane.epoch)
          beat_taken(LANE, held_first, held_last, held_data, held_edge);
        lane.beat_held = 0;

        // Beats 1 to 5 of a started command need no free table entry
        if (cmd_valid && !cmd_first && !cmd_ready && lane.framer.open && lane.enable_known && lane.enable_value &&
            !core_reset_active && !fab_reset_active)
          fail($sformatf("lane %0d held back beat %0d of a started command", LANE, lane.framer.current.count));
        if (cmd_valid && cmd_ready && lane.driver_busy) begin
          lane.beats_taken++;
          lane.last_beat_edge = core_cycle;
          if (lane.enable_known && !lane.enable_value)
            fail($sformatf("lane %0d took a command beat while disabled in LANE_ENABLE", LANE));
          held_first = cmd_first;
          held_last = cmd_last;
          held_data = cmd_data;
          held_edge = core_cycle;
          held_epoch = lane.epoch;
          lane.beat_held = 1;
          void'(lane.send_queue.pop_front());
          lane.driver_busy = 0;
        end
      end

      // Next beat; a valid beat stays on the port until it is taken
      if (!lane.driver_busy && lane.send_queue.size() > 0 &&
          !(core_in_reset_next() && !lane.knobs.sm_keeps_beats)) begin
        if (lane.send_queue[0].delay > 0)
          lane.send_queue[0].delay--;
        else
          lane.driver_busy = 1;
      end

      cmd_valid <= lane.driver_busy;
      if (lane.driver_busy) begin
        cmd_first <= lane.send_queue[0].first;
        cmd_last <= lane.send_queue[0].last;
        cmd_data <= lane.send_queue[0].data;
      end else begin
        cmd_first <= 0;
        cmd_last <= 0;
      end
    end
  end

endmodule
