# Murphi models of the completion and credit protocol (make model, outside CI)

MODEL_SOURCES ?= model/murphi/completion.m model/murphi/pipeline.m
MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_TARGETS := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

# The checker exits non-zero on an error, an unreached cover, a failed
# liveness property or a deadlock. Its last lines must also report no error,
# so that a checker that dies without a summary fails too.
$(MODEL_TARGETS): model-%:
	@test -f "$(filter %/$*.m,$(MODEL_SOURCES))" || { echo "model $*: no source"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $(filter %/$*.m,$(MODEL_SOURCES))
	$(MODEL_CC) -O2 -mcx16 -std=c11 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_TIMEOUT) s (log in $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 -E "error trace for|not hit|violated" $(MODEL_BUILD)/$*.log | head -n 20; \
	  echo "model $*: FAIL, exit status $$status (log in $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: pass, $$(grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
