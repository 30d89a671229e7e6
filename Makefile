# Store engine implementation: lane partition and engine top on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.NOTPARALLEL:
.DEFAULT_GOAL := lane-place

include flow/common/designs.mk
include flow/common/stage.mk
-include mk/model.mk
-include mk/handoff.mk

LANE_MAKE   = $(call ORFS_MAKE,store_lane)
ENGINE_MAKE = $(call ORFS_MAKE,store_engine)

COMMON_SETTINGS = flow/common/designs.mk flow/common/setup.mk flow/common/stage.mk
COMMON_TCL      = $(addprefix flow/common/,setup.tcl bands.tcl macros.tcl pins.tcl scan.tcl checks.tcl check.tcl)

.PHONY: build-folder
build-folder:
	@mkdir -p $(PROJECT_ROOT)/build
	@test -f $(LANE_SDC) || { echo "no lane constraints: $(LANE_SDC)"; exit 1; }

# The top's route stage repair and check: where detailed routing ended with
# violations, the nets of its markers are routed again in sessions of their
# own (flow/common/route_repair.tcl); scripts/route_check.sh then reads the
# last count, from the route step's log or the repair's last session. The
# ORFS run target does not pass on a script's failure, so the repair leaves
# a mark of its end. The lane's route stage has no repair: its check stops
# it on any marker. $(call route_repair,ORFS_MAKE,RESULTS,LOGS)
ROUTE_REPAIR_TCL = flow/common/route_repair.tcl flow/common/reroute_sessions.tcl flow/common/reroute.tcl
route_repair = rm -f $(2)/5_2_route_repair.done && \
  $(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair && \
  test -f $(2)/5_2_route_repair.done && \
  scripts/route_check.sh $(3)/5_2_route.log $$(ls $(3)/5_2_route_repair_*.log 2>/dev/null)

# Lane
# ------------------------------------------------------------------------------

LANE_SETTINGS = flow/store_lane/config.mk $(COMMON_SETTINGS)
LANE_TCL      = $(COMMON_TCL) flow/store_lane/setup.tcl

.PHONY: lane-synth
lane-synth: build-folder
	$(call stage,store_lane,synth,$(LANE_RTL) $(LANE_SDC) $(LANE_SETTINGS) flow/common/synth.tcl \
	  $(MACRO_LEFS) $(MACRO_LIBS), \
	  $(LANE_MAKE) do-yosys-canonicalize do-yosys do-1_synth, \
	  $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc)
	@grep -E "Chip area|cells$$" $(LANE_REPORTS)/synth_stat.txt | tail -2

# Links the lane's RTL against the kit's cells and the macro list alone, so an
# instance of a withdrawn macro fails here. LANE_RTL can be given on the command
# line to try another set of sources.
.PHONY: lane-synth-check
lane-synth-check:
	@mkdir -p $(PROJECT_ROOT)/build
	@yosys -q -l $(PROJECT_ROOT)/build/lane_link.log -p " \
	  $(foreach lib,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_*.lib*) $(MACRO_LIBS),read_liberty -lib $(lib);) \
	  read_slang --top store_lane $(if $(TRACKED_OPS),-DSTORE_TRACKED_OPS=$(TRACKED_OPS)) $(LANE_RTL); \
	  hierarchy -check -top store_lane" \
	  || { grep -E "error:" $(PROJECT_ROOT)/build/lane_link.log; exit 1; }
	@echo "store_lane links against $(words $(MACRO_LIBS)) macro views"

.PHONY: lane-floorplan
lane-floorplan: lane-synth
	$(call stage,store_lane,floorplan,$(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc \
	  $(LANE_SETTINGS) $(LANE_TCL) flow/store_lane/floorplan.tcl flow/store_lane/pdn.tcl, \
	  $(LANE_MAKE) do-2_1_floorplan && \
	  cp $(LANE_RESULTS)/2_1_floorplan.odb $(LANE_RESULTS)/2_2_floorplan_macro.odb && \
	  $(LANE_MAKE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	  $(MAKE) --no-print-directory lane-check CHECK_STAGE=floorplan, \
	  $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc)

# Pins are placed with the floorplan, so the pin placer's step and the
# placement before it are copies. The stage checks run inside their stage, so
# a stage whose checks failed leaves no hash and runs again.
.PHONY: lane-gpl
lane-gpl: lane-floorplan
	$(call stage,store_lane,gpl,$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
	  $(LANE_SETTINGS) $(LANE_TCL) flow/common/global_place.tcl, \
	  cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/3_1_place_gp_skip_io.odb && \
	  cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/3_2_place_iop.odb && \
	  $(LANE_MAKE) do-3_3_place_gp && \
	  $(MAKE) --no-print-directory lane-check CHECK_STAGE=gpl, \
	  $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/scan_chains.tsv)

.PHONY: lane-place
lane-place: lane-gpl
	$(call stage,store_lane,place,$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc \
	  $(LANE_SETTINGS) flow/common/resize.tcl, \
	  $(LANE_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc, \
	  $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc)
	$(call stage,store_lane,report,$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
	  $(LANE_SDC) $(LANE_SETTINGS) flow/common/report.tcl, \
	  $(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_report, \
	  $(LANE_REPORTS)/placed.rpt)
	@sed -n '/^Summary/,$$p' $(LANE_REPORTS)/placed.rpt

# The platform has no typical list for the flow, so the typical view is named here
LANE_TYPICAL_LIB = $(LANE_VIEWS)/store_lane_typical.lib

# Views come from the routed lane. LANE_VIEW_STAGE=place takes them from the
# placed lane instead, without a clock tree, so that the top can be
# synthesised early (CI does).
LANE_VIEW_STAGE ?= final
ifeq ($(LANE_VIEW_STAGE),place)
LANE_VIEW_ODB  = $(LANE_RESULTS)/3_place.odb
LANE_VIEW_SPEF =
# A placed lane has no clock tree, so its port registers take no insertion
LANE_FIGURES   = mkdir -p $(LANE_CLOCK_FIGURES) $(foreach corner,slow fast,&& \
                   printf 'registers 0\ninsertion_mean 0\ninsertion_min 0\ninsertion_max 0\n' \
                   >$(LANE_CLOCK_FIGURES)/store_lane_$(corner).figures)
else
LANE_VIEW_ODB  = $(LANE_RESULTS)/6_final.odb
LANE_VIEW_SPEF = $(LANE_RESULTS)/6_final.spef
# The clock report writes the port registers' insertion after the lane's
# clock pin at each corner; its pass or fail is judged by make signoff, so
# here only its figures must come out
LANE_FIGURES   = { env CLOCK_DB=$(LANE_VIEW_ODB) CLOCK_SPEF=$(LANE_VIEW_SPEF) CLOCK_OUT=$(LANE_CLOCK_FIGURES) \
                   CLOCK_CORNERS='slow fast' openroad -no_init -no_splash -exit -threads 4 \
                   $(PROJECT_ROOT)/scripts/clock_report.tcl >$(LANE_LOGS)/views_clock.log 2>&1 || true; } && \
                 test -s $(LANE_SLOW_FIGURES) && test -s $(LANE_FAST_FIGURES)
endif

.PHONY: lane-views
lane-views: lane-$(LANE_VIEW_STAGE)
	$(call stage,store_lane,views,$(LANE_VIEW_ODB) $(LANE_VIEW_SPEF) $(LANE_SDC) \
	  $(LANE_SETTINGS) flow/common/views.tcl flow/common/bands.tcl scripts/clock_report.tcl, \
	  $(foreach corner,slow fast typical,$(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) LANE_VIEWS=1 \
	    VIEW_ODB=$(LANE_VIEW_ODB) VIEW_SPEF=$(LANE_VIEW_SPEF) &&) $(LANE_FIGURES), \
	  $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) $(LANE_TYPICAL_LIB) $(LANE_SLOW_FIGURES) $(LANE_FAST_FIGURES))

# Stage checks; CHECK_ODB and CHECK_SDC may name other files to try them
CHECK_STAGE ?= gpl
.PHONY: lane-check
lane-check:
	$(LANE_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check.tcl \
	  RUN_LOG_NAME_STEM=check_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) \
	  CHECK_ODB=$(or $(CHECK_ODB),$(LANE_RESULTS)/$(if $(filter floorplan,$(CHECK_STAGE)),2_floorplan,3_3_place_gp).odb) \
	  CHECK_SDC=$(or $(CHECK_SDC),$(LANE_SDC))

# The picture needs the GUI, drawn without a display
PICTURE = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit \
          $(PROJECT_ROOT)/flow/common/picture.tcl

.PHONY: lane-picture
lane-picture: lane-place
	PICTURE_ODB=$(LANE_RESULTS)/3_place.odb PICTURE_FILE=$(LANE_REPORTS)/store_lane_placed.png $(PICTURE)
	@test -s $(LANE_REPORTS)/store_lane_placed.png

# Engine top
# ------------------------------------------------------------------------------

ENGINE_SETTINGS = flow/store_engine/config.mk $(COMMON_SETTINGS)
ENGINE_TCL      = $(COMMON_TCL) flow/store_engine/setup.tcl
# The lane's port-register insertion by corner, from its clock report, which
# the top balances its lane branches with (flow/store_engine/config.mk names
# the same folder)
LANE_CLOCK_FIGURES = $(LANE_VIEWS)/clock
LANE_SLOW_FIGURES  = $(LANE_CLOCK_FIGURES)/store_lane_slow.figures
LANE_FAST_FIGURES  = $(LANE_CLOCK_FIGURES)/store_lane_fast.figures
ENGINE_VIEWS    = $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) $(LANE_SLOW_FIGURES) $(LANE_FAST_FIGURES)

# The top reads the lane's views and does not build them: make lane-views first
.PHONY: top-synth
top-synth: build-folder
	@test -f $(ENGINE_SDC) || { echo "no engine constraints: $(ENGINE_SDC)"; exit 1; }
	$(call stage,store_engine,synth,$(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_SETTINGS) $(ENGINE_VIEWS) \
	  flow/common/synth.tcl $(MACRO_LEFS) $(MACRO_LIBS), \
	  $(ENGINE_MAKE) do-yosys-canonicalize do-yosys do-1_synth, \
	  $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc)
	@grep -E "Chip area|cells$$" $(ENGINE_REPORTS)/synth_stat.txt | tail -2

.PHONY: top-floorplan
top-floorplan: top-synth
	$(call stage,store_engine,floorplan,$(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc \
	  $(ENGINE_SETTINGS) $(ENGINE_TCL) flow/store_engine/floorplan.tcl flow/store_engine/pdn.tcl \
	  flow/store_engine/bumps.tcl, \
	  $(ENGINE_MAKE) do-2_1_floorplan && \
	  cp $(ENGINE_RESULTS)/2_1_floorplan.odb $(ENGINE_RESULTS)/2_2_floorplan_macro.odb && \
	  $(ENGINE_MAKE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	  $(MAKE) --no-print-directory top-check CHECK_STAGE=floorplan, \
	  $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc)

# The top's placement checks run in top-gpl; placement goes on from the stage alone
.PHONY: top-gpl top-gpl-stage
top-gpl: top-gpl-stage
	$(MAKE) --no-print-directory top-check CHECK_STAGE=gpl

top-gpl-stage: top-floorplan
	$(call stage,store_engine,gpl,$(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc \
	  $(ENGINE_SETTINGS) $(ENGINE_TCL) flow/common/global_place.tcl \
	  flow/store_engine/place_post.tcl, \
	  cp $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/3_1_place_gp_skip_io.odb && \
	  cp $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/3_2_place_iop.odb && \
	  $(ENGINE_MAKE) do-3_3_place_gp, \
	  $(ENGINE_RESULTS)/3_3_place_gp.odb $(ENGINE_RESULTS)/scan_chains.tsv)

.PHONY: top-place
top-place: top-gpl-stage
	$(call stage,store_engine,place,$(ENGINE_RESULTS)/3_3_place_gp.odb $(ENGINE_RESULTS)/2_floorplan.sdc \
	  $(ENGINE_SETTINGS) flow/common/resize.tcl flow/store_engine/resize_post.tcl flow/store_engine/regions.tcl, \
	  $(ENGINE_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc, \
	  $(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc)
	$(call stage,store_engine,report,$(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc \
	  $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/common/report.tcl, \
	  $(ENGINE_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_report, \
	  $(ENGINE_REPORTS)/placed.rpt)
	@sed -n '/^Summary/,$$p' $(ENGINE_REPORTS)/placed.rpt

.PHONY: top-check
top-check:
	$(ENGINE_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check.tcl \
	  RUN_LOG_NAME_STEM=check_$(CHECK_STAGE) CHECK_STAGE=$(CHECK_STAGE) \
	  CHECK_ODB=$(or $(CHECK_ODB),$(ENGINE_RESULTS)/$(if $(filter floorplan,$(CHECK_STAGE)),2_floorplan,3_3_place_gp).odb) \
	  CHECK_SDC=$(or $(CHECK_SDC),$(ENGINE_SDC))

.PHONY: top-picture
top-picture: top-place
	PICTURE_ODB=$(ENGINE_RESULTS)/3_place.odb PICTURE_FILE=$(ENGINE_REPORTS)/store_engine_placed.png $(PICTURE)
	@test -s $(ENGINE_REPORTS)/store_engine_placed.png

# The core clock's trunk and branches are built around the tree builder, and
# its balance reads the lane's latency from the views.
ENGINE_CTS_TCL = flow/common/clocks.tcl \
                 $(addprefix flow/store_engine/,clock_pre.tcl clock.tcl clock_tree.tcl regions.tcl reports.tcl)

.PHONY: top-cts
top-cts: top-place
	$(call stage,store_engine,cts,$(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_SDC) \
	  $(ENGINE_SETTINGS) $(ENGINE_TCL) $(ENGINE_CTS_TCL) $(ENGINE_VIEWS), \
	  $(ENGINE_MAKE) do-4_1_cts do-4_cts, \
	  $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_RESULTS)/4_cts.sdc $(ENGINE_REPORTS)/clock_tree.rpt)
	@cat $(ENGINE_REPORTS)/clock_tree.rpt

.PHONY: top-grt
top-grt: top-cts
	$(call stage,store_engine,grt,$(ENGINE_RESULTS)/4_cts.odb $(ENGINE_RESULTS)/4_cts.sdc \
	  $(ENGINE_SETTINGS) $(ENGINE_TCL) flow/common/clocks.tcl $(ENGINE_VIEWS) \
	  $(addprefix flow/store_engine/,global_route_pre.tcl global_route.tcl reports.tcl regions.tcl clock_tree.tcl), \
	  $(ENGINE_MAKE) do-5_1_grt, \
	  $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_RESULTS)/5_1_grt.sdc $(ENGINE_REPORTS)/global_route.rpt \
	  $(ENGINE_REPORTS)/global_route_clock.rpt)
	@sed -n '/Final congestion report/,/^Total/p' $(ENGINE_LOGS)/5_1_grt.log | tail -14
	@cat $(ENGINE_REPORTS)/global_route.rpt
	@sed -n '/^Top registers/,+3p' $(ENGINE_REPORTS)/global_route_clock.rpt

.PHONY: top-route
top-route: top-grt
	$(call stage,store_engine,route,$(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_RESULTS)/5_1_grt.sdc \
	  $(ENGINE_SETTINGS) $(ENGINE_TCL) flow/store_engine/route_pre.tcl scripts/route_check.sh $(ROUTE_REPAIR_TCL), \
	  $(ENGINE_MAKE) do-5_2_route PRE_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/flow/store_engine/route_pre.tcl && \
	  $(call route_repair,$(ENGINE_MAKE),$(ENGINE_RESULTS),$(ENGINE_LOGS)) && \
	  $(ENGINE_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc, \
	  $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route.sdc)
	@grep -E "Number of violations|violations after" $(ENGINE_LOGS)/5_2_route.log | tail -1
	@grep -E "ANT-000[12]" $(ENGINE_LOGS)/5_2_route.log | tail -2

# The top's final stage runs an ECO on the routed database after the clock
# trim (TOP_ECO = 1; flow/common/eco.tcl through flow/store_engine/fill_post.tcl):
# setup and hold repair on extracted parasitics, slew repair on wire-load
# models (runs/r17, r19), and an incremental route. On run 16's
# routed top it added or resized 101 cells, and its detailed route took 40
# minutes at seven threads; in run 17's final stage 1,960 cells and three
# router iterations at fourteen threads (runs/r17).
# The lane's final stage runs the same ECO (LANE_ECO = 1), its staging
# macros' inputs padded to the same margin as the rest: on run 39's routed
# lane, built with hold repaired to 10 ps at the clock tree, two of those
# inputs missed hold at FF by up to 1.1 ps. The lane's wires are repaired
# without slew or capacitance margins, as in its earlier stages.
LANE_ECO  ?= 1
ECO_INPUTS = $(if $(filter 1,$(LANE_ECO)),$(ENGINE_TCL) flow/common/eco.tcl flow/common/eco_post.tcl flow/common/eco_slew.tcl flow/common/reroute_sessions.tcl flow/common/reroute.tcl flow/common/eco_extract.tcl flow/common/clocks.tcl)
ECO_HOOK   = $(if $(filter 1,$(LANE_ECO)),POST_DENSITY_FILL_TCL=$(PROJECT_ROOT)/flow/common/eco.tcl ECO_DONT_USE='$(DONT_USE_LIST)' \
               ECO_BLOCK_HOLD_MARGIN=5 SLEW_MARGIN=0 CAP_MARGIN=0)
TOP_ECO   ?= 1
TOP_ECO_INPUTS = $(if $(filter 1,$(TOP_ECO)),$(ENGINE_TCL) flow/common/eco.tcl flow/common/eco_post.tcl flow/common/eco_slew.tcl flow/common/reroute_sessions.tcl flow/common/reroute.tcl flow/common/clocks.tcl \
                   flow/store_engine/eco_level.tcl flow/store_engine/regions.tcl)

# Until the lane is routed it has no layout, and its cell stays empty in the
# GDS (flow/store_engine/config.mk). The final stage needs the lane's layout,
# and stops without it: run 20's build folder had lost the lane's final files,
# and its top GDS went out with the lane's cell empty (runs/r22).
# The top's own step before the final report (final_pre.tcl, which sources the
# common one) goes on the command line, so that only this stage depends on it.
.PHONY: top-final
top-final: top-route
	@test -f $(LANE_RESULTS)/6_final.gds || { echo "top-final: no lane layout $(LANE_RESULTS)/6_final.gds (make lane-final)"; exit 1; }
	$(call stage,store_engine,final,$(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route.sdc \
	  $(ENGINE_SETTINGS) flow/common/final.tcl flow/common/eco_extract.tcl $(TOP_ECO_INPUTS) \
	  $(addprefix flow/store_engine/,final_pre.tcl fill_post.tcl names.tcl final_report.tcl clock_tree.tcl clock_trim.tcl reports.tcl) \
	  $(ENGINE_VIEWS) $(wildcard $(LANE_RESULTS)/6_final.gds), \
	  $(ENGINE_MAKE) do-finish PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/store_engine/final_pre.tcl \
	    POST_DENSITY_FILL_TCL=$(PROJECT_ROOT)/flow/store_engine/fill_post.tcl ECO=$(TOP_ECO) \
	    ECO_DONT_USE='$(DONT_USE_LIST)' ECO_BLOCK_HOLD_MARGIN=15 && $(ENGINE_MAKE) do-gds, \
	  $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds $(ENGINE_RESULTS)/6_final.v $(ENGINE_REPORTS)/final.rpt)
	@cat $(ENGINE_REPORTS)/final.rpt

# Clock tree, routing and the final database
# ------------------------------------------------------------------------------
# Each stage restarts from the database of the stage before it.

LANE_CTS_TCL = flow/common/clocks.tcl flow/common/clock_pre.tcl flow/common/clock_post.tcl

.PHONY: lane-cts
lane-cts: lane-place
	$(call stage,store_lane,cts,$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc $(LANE_SDC) \
	  $(LANE_SETTINGS) $(LANE_TCL) $(LANE_CTS_TCL), \
	  $(LANE_MAKE) do-4_1_cts do-4_cts, \
	  $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc)

.PHONY: lane-grt
lane-grt: lane-cts
	$(call stage,store_lane,grt,$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc \
	  $(LANE_SETTINGS) $(LANE_TCL), \
	  $(LANE_MAKE) do-5_1_grt, \
	  $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc)

.PHONY: lane-route
lane-route: lane-grt
	$(call stage,store_lane,route,$(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc \
	  $(LANE_SETTINGS) scripts/route_check.sh, \
	  $(LANE_MAKE) do-5_2_route && scripts/route_check.sh $(LANE_LOGS)/5_2_route.log && \
	  $(LANE_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc, \
	  $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc)

.PHONY: lane-final
lane-final: lane-route
	$(call stage,store_lane,final,$(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc \
	  $(LANE_SETTINGS) flow/common/final.tcl $(ECO_INPUTS), \
	  $(LANE_MAKE) do-finish $(ECO_HOOK) && $(LANE_MAKE) do-gds, \
	  $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v)

# Sign-off
# ------------------------------------------------------------------------------
# Both levels from whatever build/ holds (nothing, on a clean checkout) to GDS,
# then the sign-off command and the project's own checks on both.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci
ci:
	bash scripts/ci.sh
