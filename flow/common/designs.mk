# Sources, constraints and work folders of both levels. Read by the root
# Makefile and by each config.mk, so it exports nothing.

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FLOW_HOME    ?= /opt/orfs/flow
KIT_DIR       = $(FLOW_HOME)/platforms/asap7

# Macro views
# Every fakeram view of the kit except the withdrawn 256x128 shape, so that an
# instance of that shape has no view and stops the build at link.
MACRO_LEFS := $(filter-out %/fakeram_256x128.lef,$(sort $(wildcard $(KIT_DIR)/lef/fakeram*.lef)))
MACRO_LIBS := $(filter-out %/fakeram_256x128.lib,$(sort $(wildcard $(KIT_DIR)/lib/NLDM/fakeram*.lib)))
MACRO_GDS  := $(filter-out %/fakeram_256x128.gds,$(sort $(wildcard $(KIT_DIR)/gds/fakeram*.gds)))

# Both levels of a TRACKED_OPS=N build go to the flow variant opsN
VARIANT = $(if $(TRACKED_OPS),ops$(TRACKED_OPS),base)

# Lane partition
LANE_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,store_lane.v staging_ram.v clock_gate.v reset_sync.v sync_2ff.v) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.v))
LANE_WORK    = $(PROJECT_ROOT)/build/store_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/store_lane/$(VARIANT)
LANE_REPORTS = $(LANE_WORK)/reports/asap7/store_lane/$(VARIANT)
LANE_LOGS    = $(LANE_WORK)/logs/asap7/store_lane/$(VARIANT)

# Until the constraints land in the repository, the flow reads a provisional
# SDC kept in the build folder.
LANE_SDC = $(firstword $(wildcard $(PROJECT_ROOT)/constraints/store_lane.sdc) \
                       $(LANE_WORK)/provisional/store_lane.sdc)

# Engine top level, with the lane as a hardened block
# The lane enters through its views, so its RTL stays out: read alongside a
# Liberty view, its default parameter ends up on the black box and fails to link.
ENGINE_RTL = $(filter-out $(PROJECT_ROOT)/rtl/store_lane.v $(PROJECT_ROOT)/rtl/lane_%.v, \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
ENGINE_WORK    = $(PROJECT_ROOT)/build/store_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/store_engine/$(VARIANT)
ENGINE_REPORTS = $(ENGINE_WORK)/reports/asap7/store_engine/$(VARIANT)
ENGINE_LOGS    = $(ENGINE_WORK)/logs/asap7/store_engine/$(VARIANT)
ENGINE_SDC = $(firstword $(wildcard $(PROJECT_ROOT)/constraints/store_engine.sdc) \
                         $(ENGINE_WORK)/provisional/store_engine.sdc)

# Lane views read by the top
LANE_VIEWS     = $(LANE_RESULTS)/views
LANE_LEF       = $(LANE_VIEWS)/store_lane.lef
LANE_SLOW_LIB  = $(LANE_VIEWS)/store_lane_slow.lib
LANE_FAST_LIB  = $(LANE_VIEWS)/store_lane_fast.lib
