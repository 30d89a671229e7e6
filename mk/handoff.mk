# Hand-off views of both levels, from the routed databases as the flow leaves them

HANDOFF         = $(PROJECT_ROOT)/build/handoff
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES   = func shift

handoff_results = $(if $(filter store_lane,$(1)),$(LANE_RESULTS),$(ENGINE_RESULTS))
handoff_logs    = $(if $(filter store_lane,$(1)),$(LANE_LOGS),$(ENGINE_LOGS))
handoff_routed  = $(addprefix $(call handoff_results,$(1))/,6_final.odb 6_final.gds 6_final.v 6_final.spef scan_chains.tsv)
handoff_views   = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
handoff_files   = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_scan_chains.tsv \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

.PHONY: handoff handoff-routed lane-handoff top-handoff
handoff: handoff-routed lane-handoff top-handoff
	@echo "handoff: both levels in $(HANDOFF)"

handoff-routed:
	@status=0; \
	$(call handoff_require,store_lane,lane-final) || status=1; \
	$(call handoff_require,store_engine,top-final) || status=1; \
	exit $$status

# Routed database
# The kit has no layout for its fakeram macros, so the GDS merge leaves them
# empty and says so. Any other cell that it leaves empty, such as a lane
# merged into the top before the lane's GDS existed, stops the hand-off.
handoff_require = ( \
  missing=0; \
  for file in $(call handoff_routed,$(1)) $(call handoff_logs,$(1))/6_1_merge.log; do \
    test -s $$file || { echo "$(1) handoff: no routed database, $$file is missing (make $(2))"; missing=1; }; \
  done; \
  [ $$missing = 0 ] || exit 1; \
  empty=$$(grep -o "LEF Cell '[^']*'" $(call handoff_logs,$(1))/6_1_merge.log | sed "s/^LEF Cell //" | grep -v "^'fakeram_" | sort -u | paste -sd " " -); \
  [ -z "$$empty" ] || { echo "$(1) handoff: the GDS merge left $$empty without layout ($(call handoff_logs,$(1))/6_1_merge.log, make $(2))"; exit 1; } )

# Timing views and abstract
# Each corner is written by flow/common/views.tcl in an openroad run of its
# own, with the work folder moved under build/handoff.
handoff_view = $(call ORFS_MAKE,$(1)) run NUM_CORES=$(HANDOFF_THREADS) \
  WORK_HOME=$(HANDOFF)/$(1)/work RESULTS_DIR=$(HANDOFF)/$(1)/work/results \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2) VIEW_CORNER=$(2) \
  VIEW_ODB=$(call handoff_results,$(1))/6_final.odb VIEW_SPEF=$(call handoff_results,$(1))/6_final.spef

handoff_abstract_check = cd $(PROJECT_ROOT) && \
  env CHECK_DB=$(call handoff_results,$(1))/6_final.odb ABSTRACT_LEF=$(HANDOFF)/$(1)/$(1).lef \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/check_abstract.tcl \
  | tee $(HANDOFF)/$(1)/check_abstract.log

handoff_view_commands = rm -rf $(HANDOFF)/$(1)/work/results/views && \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(corner)) $(2) &&) \
  cp $(HANDOFF)/$(1)/work/results/views/$(1).lef $(HANDOFF)/$(1)/ && \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF)/$(1)/work/results/views/$(1)_$(corner).lib $(HANDOFF)/$(1)/ &&) \
  $(handoff_abstract_check)

handoff_view_inputs = $(addprefix $(call handoff_results,$(1))/6_final.,odb spef)
HANDOFF_VIEW_SCRIPTS = mk/handoff.mk flow/common/views.tcl flow/common/bands.tcl flow/common/setup.tcl \
                       scripts/check_abstract.tcl

# Layout, netlist, parasitics and constraints
# The platform's extraction rules hold a single process model, and the flow
# reads its one extraction at every corner, so each corner's SPEF is a copy
# of 6_final.spef. Each mode's SDC is the committed files that the sign-off
# configuration lists for that mode, after a line that sets the mode as the
# sign-off run does.
handoff_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  print(*next((mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]), []))' \
  $(PROJECT_ROOT)/signoff/$(1).toml $(2))

handoff_file_commands = mkdir -p $(HANDOFF)/$(1) && \
  cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(call handoff_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(call handoff_results,$(1))/scan_chains.tsv $(HANDOFF)/$(1)/$(1)_scan_chains.tsv && \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_file,$(1),$(mode),$(call handoff_mode_sdc,$(1),$(mode))) &&) true

handoff_mode_file = $(if $(3), \
  { echo "set ::env(SIGNOFF_MODE) $(2)"; cat $(addprefix $(PROJECT_ROOT)/,$(3)); } > $(HANDOFF)/$(1)/$(1)_$(2).sdc, \
  { echo "$(1) handoff: signoff/$(1).toml lists no constraints for mode $(2)"; false; })

handoff_file_inputs = $(call handoff_routed,$(1)) mk/handoff.mk $(PROJECT_ROOT)/signoff/$(1).toml \
  $(addprefix $(PROJECT_ROOT)/,$(sort $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(1),$(mode)))))

# Every output present and not empty
handoff_present = for file in $(2); do \
  test -s $$file || { echo "$(1) handoff: missing output $$file"; exit 1; }; \
  done

# Lane
# ------------------------------------------------------------------------------

.PHONY: lane-handoff-views
lane-handoff-views:
	@$(call handoff_require,store_lane,lane-final)
	@mkdir -p $(HANDOFF)/store_lane
	$(call stage,store_lane,handoff_views,$(call handoff_view_inputs,store_lane) $(LANE_SDC) $(LANE_SETTINGS) \
	  $(HANDOFF_VIEW_SCRIPTS), \
	  $(call handoff_view_commands,store_lane,LANE_VIEWS=1) && \
	  $(call handoff_present,store_lane,$(call handoff_views,store_lane)), \
	  $(call handoff_views,store_lane))

lane-handoff: lane-handoff-views
	$(call stage,store_lane,handoff_files,$(call handoff_file_inputs,store_lane), \
	  $(call handoff_file_commands,store_lane) && \
	  $(call handoff_present,store_lane,$(call handoff_files,store_lane)), \
	  $(call handoff_files,store_lane))
	@echo "store_lane handoff: $(words $(call handoff_views,store_lane) $(call handoff_files,store_lane)) files in $(HANDOFF)/store_lane"

# Engine top
# ------------------------------------------------------------------------------
# The engine's views are timed on the lane's views from this hand-off. Its
# constraints give the clock ports a driving cell, so they are read through
# scripts/view_constraints.tcl, which leaves the clock ports undriven as the
# lane's constraints do under LANE_VIEWS=1.

HANDOFF_LANE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/store_lane/store_lane_$(corner).lib)

.PHONY: top-handoff-views
top-handoff-views: lane-handoff-views
	@$(call handoff_require,store_engine,top-final)
	@mkdir -p $(HANDOFF)/store_engine
	$(call stage,store_engine,handoff_views,$(call handoff_view_inputs,store_engine) $(ENGINE_SDC) $(ENGINE_SETTINGS) \
	  $(HANDOFF_VIEW_SCRIPTS) scripts/view_constraints.tcl $(HANDOFF_LANE_LIBS), \
	  $(call handoff_view_commands,store_engine, \
	    SDC_FILE=$(PROJECT_ROOT)/scripts/view_constraints.tcl VIEW_SDC=$(ENGINE_SDC) \
	    SLOW_BLOCK_LIBS=$(HANDOFF)/store_lane/store_lane_slow.lib \
	    FAST_BLOCK_LIBS=$(HANDOFF)/store_lane/store_lane_fast.lib \
	    ADDITIONAL_LIBS='$(MACRO_LIBS) $(HANDOFF)/store_lane/store_lane_typical.lib') && \
	  $(call handoff_present,store_engine,$(call handoff_views,store_engine)), \
	  $(call handoff_views,store_engine))

top-handoff: top-handoff-views
	$(call stage,store_engine,handoff_files,$(call handoff_file_inputs,store_engine), \
	  $(call handoff_file_commands,store_engine) && \
	  $(call handoff_present,store_engine,$(call handoff_files,store_engine)), \
	  $(call handoff_files,store_engine))
	@echo "store_engine handoff: $(words $(call handoff_views,store_engine) $(call handoff_files,store_engine)) files in $(HANDOFF)/store_engine"

# Floorplan check of the routed top, beside the one that CI runs on the placed
# lane; the engine's abstract is checked for open M6 bands with its views.
.PHONY: top-final-floorplan
top-final-floorplan: top-handoff-views
	cd $(PROJECT_ROOT) && env CHECK_DB=$(ENGINE_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/check_floorplan.tcl \
	  | tee $(HANDOFF)/store_engine/check_floorplan.log
	@tail -n 1 $(HANDOFF)/store_engine/check_abstract.log
