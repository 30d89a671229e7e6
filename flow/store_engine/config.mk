# Engine top level: eight lanes around the spine

export DESIGN_NAME = store_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk
export DESIGN_FLOW_DIR = $(PROJECT_ROOT)/flow/store_engine

# Synthesis
# The lane is a hardened block, read through the views of the placed lane.
export VERILOG_FILES          = $(ENGINE_RTL)
export SDC_FILE               = $(ENGINE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 952
export ADDITIONAL_LEFS       += $(LANE_LEF)
export ADDITIONAL_LIBS       += $(LANE_SLOW_LIB)
export SLOW_BLOCK_LIBS        = $(LANE_SLOW_LIB)
export FAST_BLOCK_LIBS        = $(LANE_FAST_LIB)

# Sizing runs at another TRACKED_OPS go to a flow variant of their own, and
# read the lane's views from the lane variant of the same size
ifneq ($(TRACKED_OPS),)
export VERILOG_DEFINES = -DSTORE_TRACKED_OPS=$(TRACKED_OPS)
export FLOW_VARIANT    = ops$(TRACKED_OPS)
endif

# Floorplan
# Width: the west column, four lanes with three channels between them, and
# the east column. Height: two lane rows around the spine, with a margin of
# port buffer rows north and south. The lane outline is read from its view.
WEST_COLUMN  = 15
LANE_CHANNEL = 8
EAST_COLUMN  = 40
SPINE        = 125
EDGE_MARGIN  = 6
LANE_SIZE   := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LANE_LEF) 2>/dev/null)
CALC         = $(shell awk 'BEGIN {print $(1)}')
DIE_WIDTH    = $(call CALC,$(WEST_COLUMN) + 4 * $(word 1,$(LANE_SIZE)) + 3 * $(LANE_CHANNEL) + $(EAST_COLUMN))
DIE_HEIGHT   = $(call CALC,2 * $(EDGE_MARGIN) + 2 * $(word 2,$(LANE_SIZE)) + $(SPINE))
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.54 0.54 $(call CALC,$(DIE_WIDTH) - 0.54) $(call CALC,$(DIE_HEIGHT) - 0.54)
export FLOORPLAN_WEST_COLUMN  = $(WEST_COLUMN)
export FLOORPLAN_LANE_CHANNEL = $(LANE_CHANNEL)
export FLOORPLAN_SPINE        = $(SPINE)
export FLOORPLAN_EDGE_MARGIN  = $(EDGE_MARGIN)
export MAX_ROUTING_LAYER  = M7
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(DESIGN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(DESIGN_FLOW_DIR)/bumps.tcl
export BUMP_PITCH         = 50
export BUMP_SIZE          = 16

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_FLOW_DIR)/place_post.tcl
export POST_RESIZE_TCL        = $(DESIGN_FLOW_DIR)/resize_post.tcl
# Repair drops some buffers over the lanes; the nearest free row can be half a
# lane away, beyond the legaliser's default reach.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 70}
# The clock tree and global routing stages legalise with the same reach
export LEGALISE_ARGS          = $(DETAIL_PLACEMENT_ARGS)

# Clock tree
# The core clock's trunk and branches are built by hand, with a buffer every
# CLOCK_SEGMENT um, and the tree builder grows the register trees below them.
# The lanes' clock latency (ps, slow and fast) is their port registers' mean
# insertion from the lane's clock report, unless CLOCK_LANE_LATENCY gives it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(DESIGN_FLOW_DIR)/clock.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_SEGMENT          = 90
export CLOCK_LANE_LATENCY    =
export LANE_CLOCK_FIGURES    = $(LANE_VIEWS)/clock
# Hold margin for the routes that follow repair: run 10's routed top missed
# hold by 31.9 ps at FF where placement had met it, and run 14's by 30.5 ps
# where global routing had left -5.7 ps at a margin of 10
export HOLD_SLACK_MARGIN      = 15

# Routing: M7 is the only layer over the lanes, whose abstract blocks M1 to M6
export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_FLOW_DIR)/global_route.tcl
# Repair on the global route's parasitics. With the channels empty of cells
# (runs/r11) it ends in about 30 minutes at four threads (runs/r12).
export SKIP_INCREMENTAL_REPAIR = 0
# Repair aims below the limits: on run 14's routed top 618 pins were over the
# slew limit where repair after global routing had left none, most of them
# by up to 25% on the long spine nets, whose extracted coupling exceeds the
# estimate.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# Final. ECO_HOLD_MARGIN is the hold margin of the ECO that make's ECO=1
# adds to this stage; it times extracted wires, so it is smaller than the
# flow's.
export ECO_HOLD_MARGIN        = 5
export PRE_FINAL_REPORT_TCL   = $(FLOW_LIB)/final.tcl
export POST_FINAL_REPORT_TCL  = $(DESIGN_FLOW_DIR)/final_report.tcl
LANE_GDS = $(wildcard $(LANE_RESULTS)/6_final.gds)
ifneq ($(LANE_GDS),)
export ADDITIONAL_GDS += $(LANE_GDS)
else
export GDS_ALLOW_EMPTY = store_lane
endif
