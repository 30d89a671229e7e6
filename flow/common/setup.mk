# Settings that both levels share. A design's config.mk includes this file
# first and adds its own settings below, arranged by stage.

include $(dir $(lastword $(MAKEFILE_LIST)))designs.mk

export PROJECT_ROOT
export FLOW_LIB = $(PROJECT_ROOT)/flow/common

export PLATFORM   = asap7
export NUM_CORES ?= 6
export WORK_HOME  = $(PROJECT_ROOT)/build/$(DESIGN_NAME)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export ADDITIONAL_GDS  += $(MACRO_GDS)

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export ABC_AREA                = 0
export POST_SYNTH_TCL          = $(FLOW_LIB)/synth.tcl

# Timing corners for every stage after synthesis
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_BLOCK_LIBS)

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN     ?= 10

# Reports come from the project's own scripts
export SKIP_REPORT_METRICS = 1
