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
# Cells and macros of the first synthesis over the core at 52%, long side
# east-west at 1.5:1. Two rows of margin keep the outer rails, and their vias,
# inside the die.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 0.54
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(DESIGN_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_LIB)/global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_LIB)/resize.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_FLOW_DIR)/clock.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)
