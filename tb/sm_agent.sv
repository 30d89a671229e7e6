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

      // Completions first, so that a freed entry may take a header in the same cycle
      if (core_rst_n) begin
        if (bar_valid)
          completion_seen(LANE, bar_id, bar_error);
        if (cmd_valid && cmd_ready && lane.driver_busy) begin
          beat_taken(LANE, cmd_first, cmd_last, cmd_data);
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
