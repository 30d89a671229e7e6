# Tensor-tile store engine top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the 14,000-cell estimate
cells = 28000

[limits]
# Top share of the 2.5% static drop per rail; each lane takes 0.6%
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift at 100 MHz on both domains
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# SM side: commands, shared-memory requests and responses, barrier completions
[[timing.port]]
name = "sm*_cmd_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "sm*_req_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "sm*_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "sm*_bar_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# L2 crossbar links: writes out, credits and acks in
[[timing.port]]
name = "l2x*_wr_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l2x*_credit"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "l2x*_ack_*"
modes = ["func"]
input_ns = [0.0, 0.380]

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput and uncontended latency from the engine testbench
[[goal]]
figure = "bench_sectors_per_lane_cycle"
min = 0.99

[[goal]]
figure = "bench_latency_cycles"
max = 8

# Die that follows from the lane outline: a 15 um west column, four lanes of
# 181.7 um and three 8 um channels, a 40 um east column; two lanes of 121.5 um,
# a 125 um spine and two 6.1 um edge margins
[[goal]]
figure = "die_area_um2"
max = 307000
