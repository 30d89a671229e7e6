include = "signoff/store_lane.limits.toml"
design = "designs/store_lane.json"

# Another database can be judged with -D results=FOLDER
[vars]
results = "build/store_lane/results/asap7/store_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/store_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/store_lane.sdc"]

# Port budgets, from the engine's budgets and the top's wires and registers

[[timing.port]]
name = ["sm_cmd_*", "sm_req_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "sm_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "sm_bar_*"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["l2_wr_*", "trk_total_*", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["l2_credit", "trk_cpl_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

# Scan ports carry nothing in func mode (scan_en is low)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their func delays in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw reset, asserted asynchronously and released through the lane's two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser in shift, so the tester drives the reset straight into the logic"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties the scan outputs low"

# Structure

[[allow]]
what = "constant_output"
names = ["sm_req_addr[0]", "sm_req_addr[1]", "sm_req_addr[2]", "sm_req_addr[3]", "sm_req_addr[4]",
         "l2_wr_addr[0]", "l2_wr_addr[1]", "l2_wr_addr[2]", "l2_wr_addr[3]", "l2_wr_addr[4]"]
reason = "sector addresses are 32-byte aligned, so bits 4:0 are always zero"

[[allow]]
what = "unread_input"
names = ["sm_cmd_data[112]", "sm_cmd_data[113]", "sm_cmd_data[114]", "sm_cmd_data[115]", "sm_cmd_data[116]",
         "sm_cmd_data[117]", "sm_cmd_data[118]", "sm_cmd_data[119]", "sm_cmd_data[120]", "sm_cmd_data[121]",
         "sm_cmd_data[122]", "sm_cmd_data[123]", "sm_cmd_data[124]", "sm_cmd_data[125]", "sm_cmd_data[126]",
         "sm_cmd_data[127]"]
reason = "bits 127:112 are reserved in the header and in every dimension beat"

# The memory release withdrew the 256x128 shape: an instance of it must stop
# the build at link.
[[fault]]
patch = "tests/cases/withdrawn_macro.patch"
command = "make lane-synth-check"
says = "unknown module 'fakeram_256x128'"
