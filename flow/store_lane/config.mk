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
export VERILOG_DEFINES = -DSTORE_TRACKED_OPS=$(TRACKED_OPS)
export FLOW_VARIANT    = ops$(TRACKED_OPS)
endif

# Floorplan
# The core is sized from the routed lane, not from the synthesised area: scan,
# the clock tree and hold repair grow the cells by about a seventh after
# synthesis (runs/r10, r36). The engine's die limit of 307,000 um2 bounds the
# lane, since the engine's outline follows from it: the largest core that
# keeps the engine inside it, at 1.49:1 (within 1.5 +/- 0.02), is 448 rows of
# 0.27 um and 3,341 sites of 0.054 um, 180.41 x 120.96 um. Two rows of margin
# keep the outer rails and their vias inside the die.
CORE_MARGIN_UM  = 0.54
CORE_WIDTH_UM   = 180.414
CORE_HEIGHT_UM  = 120.96
export DIE_AREA    = 0 0 $(shell awk 'BEGIN {print $(CORE_WIDTH_UM) + 2 * $(CORE_MARGIN_UM), $(CORE_HEIGHT_UM) + 2 * $(CORE_MARGIN_UM)}')
export CORE_AREA   = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell awk 'BEGIN {print $(CORE_WIDTH_UM) + $(CORE_MARGIN_UM), $(CORE_HEIGHT_UM) + $(CORE_MARGIN_UM)}')
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(DESIGN_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_LIB)/global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_LIB)/resize.tcl

# Clock tree, with repair after the constraints are read on the built tree.
# The flow's hold estimate read up to 11 ps better than sign-off's at FF on
# the routed lane of run 13, and 6.7 ps better on run 36's, so the lane
# repairs hold to a 10 ps margin. At 15 ps the repair put 3,509 buffers
# (256 um2) on run 36's lane, most of them on scan paths between neighbours.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export PRE_CTS_TCL            = $(FLOW_LIB)/clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_LIB)/clock_post.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Routing: M1 to M6, the bands on M6 kept by their obstructions
export MIN_CLK_ROUTING_LAYER  = M4

# Final, with the ECO on the routed database (flow/common/eco.tcl, named on
# the final stage's command line). Routing moved the clock arrivals enough to
# leave a scan input 12 ps short of hold at FF (runs/r13), which the tree
# stage's repair had met on its estimate.
export ECO_HOLD_MARGIN        = 5
export PRE_FINAL_REPORT_TCL   = $(FLOW_LIB)/final.tcl
