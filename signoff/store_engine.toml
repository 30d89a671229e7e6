include = "signoff/store_engine.limits.toml"
design = "designs/store_engine.json"

# Every tool's time-out six times over: at three times, the constraint audit
# at SS in functional mode was stopped after 60 minutes on run 42's top, with
# the machine loaded, and the four groups that read it could not run
patience = 6

# Another database can be judged with -D results=FOLDER, other lane views with -D lane_views=FOLDER
[vars]
results = "build/store_engine/results/asap7/store_engine/base"
lane_views = "build/store_lane/results/asap7/store_lane/base/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "store_lane"
lef = "$lane_views/store_lane.lef"
gds = "build/store_lane/results/asap7/store_lane/base/6_final.gds"
lib = { slow = "$lane_views/store_lane_slow.lib", typical = "$lane_views/store_lane_typical.lib", fast = "$lane_views/store_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/store_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/store_engine.sdc"]

# Scan ports: budgets of our own, since the chains are the top's business.
# They carry nothing in func mode (scan_en is low).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional ports keep their func delays in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Crossings

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
reason = "each lane releases the raw reset through its own two-stage synchroniser, which the lane's own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_reset_sync*", "u_fab_reset_sync*", "u_core_reset_fab_sync*", "u_fab_reset_core_sync*",
      "u_tracker*u_reset_sync*", "u_l2_retime*u_reset_sync*"]
modes = ["func"]
reason = "raw resets reach only the reset synchronisers, which assert at once and release after two edges; their outputs serve as resets, and the fabric copy of the core reset also stops the error crossing's capture, where an assertion at that edge can only drop events that a core reset may lose"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_running_sync*"]
modes = ["func"]
reason = "level copy of the core reset that qualifies LANE_ENABLE writes and gives CONFIG_STATUS bit 1, so it must change on a fab_clk edge in both directions"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchroniser in shift, so the tester drives the resets straight into the logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc*request", "u_config_cdc*acknowledge", "u_error_cdc*request", "u_error_cdc*acknowledge"]
reason = "request and acknowledge of the four-phase configuration and error handshakes, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*lane_enable", "u_error_cdc*snapshot"]
reason = "held data of the handshakes, stable from before the request rises until the acknowledge falls, and taken on the synchronised request"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties the top's scan outputs low"

# Structure

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]",
         "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]",
         "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has bits above 15, and reserved bits read as zero"

[[allow]]
what = "constant_output"
names = ["l2x0_wr_addr[0]", "l2x0_wr_addr[1]", "l2x0_wr_addr[2]", "l2x0_wr_addr[3]", "l2x0_wr_addr[4]",
         "l2x1_wr_addr[0]", "l2x1_wr_addr[1]", "l2x1_wr_addr[2]", "l2x1_wr_addr[3]", "l2x1_wr_addr[4]",
         "l2x2_wr_addr[0]", "l2x2_wr_addr[1]", "l2x2_wr_addr[2]", "l2x2_wr_addr[3]", "l2x2_wr_addr[4]",
         "l2x3_wr_addr[0]", "l2x3_wr_addr[1]", "l2x3_wr_addr[2]", "l2x3_wr_addr[3]", "l2x3_wr_addr[4]",
         "l2x4_wr_addr[0]", "l2x4_wr_addr[1]", "l2x4_wr_addr[2]", "l2x4_wr_addr[3]", "l2x4_wr_addr[4]",
         "l2x5_wr_addr[0]", "l2x5_wr_addr[1]", "l2x5_wr_addr[2]", "l2x5_wr_addr[3]", "l2x5_wr_addr[4]",
         "l2x6_wr_addr[0]", "l2x6_wr_addr[1]", "l2x6_wr_addr[2]", "l2x6_wr_addr[3]", "l2x6_wr_addr[4]",
         "l2x7_wr_addr[0]", "l2x7_wr_addr[1]", "l2x7_wr_addr[2]", "l2x7_wr_addr[3]", "l2x7_wr_addr[4]"]
reason = "sector addresses are 32-byte aligned, so bits 4:0 are always zero and take no retiming register"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ differ only in htrans[0], and no writable register has bits above 15"
