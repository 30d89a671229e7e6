`timescale 1ns/1ps

// Shared memory of one SM: in-order responses after a set latency, no back-pressure
module smem_agent #(
    parameter int LANE = 0
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [17:0]  req_addr,
    output logic         rsp_valid,
    output logic [255:0] rsp_data
);

  import store_engine_ref::*;
  import store_engine_bench::*;

  longint     due[$];
  bit [255:0] data[$];
  longint     last_due;
  bit         real_response;
  bit         waiting;
  bit [17:0]  waiting_addr;
  int         epoch_seen;
  int         stall_left;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = '0;
    last_due = 0;
    real_response = 0;
    waiting = 0;
    waiting_addr = 0;
    epoch_seen = 0;
    stall_left = 0;
  end

  always @(posedge core_clk) begin
    lane_record lane;
    lane = lanes[LANE];
    if (lane == null || !core_judged) begin
      rsp_valid <= 0;
      req_ready <= 0;
    end else begin
      // The shared-memory port is reset with the core
      if (epoch_seen != lane.epoch) begin
        due.delete();
        data.delete();
        last_due = 0;
        waiting = 0;
        stall_left = 0;
        epoch_seen = lane.epoch;
      end

      if (core_rst_n) begin
        if (rsp_valid && real_response)
          response_seen(LANE);
        if (waiting && (!req_valid || req_addr != waiting_addr))
          fail($sformatf("lane %0d withdrew or changed shared-memory request %h before it was accepted", LANE, waiting_addr));
        if (req_valid && req_ready) begin
          longint when;
          read_seen(LANE, req_addr);
          if (lane.knobs.req_budget > 0)
            lane.knobs.req_budget--;
          when = core_cycle + longint'(lane.knobs.smem_latency);
          if (when <= last_due)
            when = last_due + 1;
          last_due = when;
          due.push_back(when);
          data.push_back(lane.memory.read_sector(req_addr));
        end
        waiting = req_valid && !req_ready;
        waiting_addr = req_addr;
      end else begin
        waiting = 0;
      end

      if (core_in_reset_next()) begin
        real_response = 0;
        rsp_valid <= lane.knobs.stale_in_reset ? 1'($urandom) : 1'b0;
        rsp_data <= {8{$urandom}};
        req_ready <= 1'($urandom);
      end else begin
        if (due.size() > 0 && due[0] <= core_cycle + 1) begin
          rsp_valid <= 1;
          rsp_data <= data.pop_front();
          void'(due.pop_front());
          real_response = 1;
        end else if (lane.spurious_responses > 0 && due.size() == 0 && lane.outstanding_reads == 0 &&
                     lane.expected_reads.size() == 0) begin
          // A response with no read outstanding, which the lane must ignore
          bit [255:0] noise;
          noise = {8{$urandom}};
          note($sformatf("lane %0d: response with no read outstanding, data %h", LANE, noise));
          rsp_valid <= 1;
          rsp_data <= noise;
          real_response = 0;
          lane.spurious_responses--;
        end else begin
          rsp_valid <= 0;
          real_response = 0;
        end
        // Stalls of several cycles, with a request waiting on the port
        if (stall_left > 0)
          stall_left--;
        else if (lane.knobs.req_stall_percent > 0 && random_range(0, 99) < lane.knobs.req_stall_percent)
          stall_left = random_range(4, lane.knobs.req_stall_max);
        req_ready <= random_range(0, 99) < lane.knobs.req_ready_percent && stall_left == 0 && !lane.knobs.req_hold &&
                     lane.knobs.req_budget != 0;
      end
    end
  end

endmodule
