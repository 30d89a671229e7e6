# Lane partition, hardened once and placed eight times at the top

export DESIGN_NAME = store_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk
export DESIGN_FLOW_DIR = $(PROJECT_ROOT)/flow/store_lane

# Synthesis
export VERILOG_FILES          = $(LANE_RTL)
export SDC_FILE               = $(LANE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 952

# Sizing runs at another TRACKED_OPS go to a flow variant of their own
ifneq ($(TRACKED_OPS),)
export VERILOG_TOP_PARAMS = TRACKED_OPS $(TRACKED_OPS)
export FLOW_VARIANT       = ops$(TRACKED_OPS)
endif

# Floorplan
# The core is sized from the synthesised area, before the scan swap adds flop
# area. At 52% of that, the placed lane came out at 54.8%, so the core is
# sized at 52 x 52 / 54.8 = 49.3% to place at 52%. Long side east-west at
# 1.5:1, and two rows of margin keep the outer rails and their vias inside
# the die.
export CORE_UTILIZATION  = 49.3
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 0.54
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(DESIGN_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_LIB)/global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_LIB)/resize.tcl

# Clock tree, with repair after the constraints are read on the built tree.
# The flow's hold estimate read up to 11 ps better than sign-off's at FF on
# the routed lane, so the lane repairs hold to a 15 ps margin.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export PRE_CTS_TCL            = $(FLOW_LIB)/clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_LIB)/clock_post.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Routing: M1 to M6, the bands on M6 kept by their obstructions
export MIN_CLK_ROUTING_LAYER  = M4

# Final
export PRE_FINAL_REPORT_TCL   = $(FLOW_LIB)/final.tcl
