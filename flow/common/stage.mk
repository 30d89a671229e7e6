# Stage wrapper around ORFS. A stage runs when the content of its inputs
# (sources, constraints, scripts, settings and the previous database) has
# changed; otherwise its outputs are touched and kept. The hash is stored
# beside the outputs.

ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
            DONT_USE_CELLS='$(DONT_USE_LIST)' NUM_CORES=$(NUM_CORES) \
            $(if $(TRACKED_OPS),TRACKED_OPS=$(TRACKED_OPS))

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_LIST = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
NUM_CORES ?= 6

TOOL_VERSIONS = $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# $(call stage,DESIGN,NAME,INPUTS,COMMANDS,OUTPUTS)
define stage
	@set -e; \
	for file in $(3); do \
	  test -f "$$file" || { echo "$(1) $(2): missing input $$file"; exit 1; }; \
	done; \
	hash=$$( { sha256sum $(3) | sed 's|  $(PROJECT_ROOT)/|  |'; \
	           echo "$(1) $(DONT_USE_LIST) $(TRACKED_OPS) $(TOOL_VERSIONS)"; } \
	         | sha256sum | cut -d' ' -f1 ); \
	stamp=$(dir $(firstword $(5)))$(2).hash; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(5) >/dev/null 2>&1; then \
	  touch $(5); \
	  echo "$(1) $(2): inputs unchanged, outputs kept"; \
	else \
	  rm -f "$$stamp" $(5); \
	  echo "$(1) $(2): running"; \
	  if ! ( $(4) ); then echo "$(1) $(2): failed"; exit 1; fi; \
	  ls $(5) >/dev/null; \
	  echo "$$hash" > "$$stamp"; \
	fi
endef
