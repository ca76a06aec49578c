# Model checks of the metadata protocol and the metadata controller's pipeline

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := meta_protocol meta_pipeline
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -O2 -mcx16

# Every planted fault (model:FAULT) must make its model fail.
MODEL_FAULTS := meta_protocol:1 meta_protocol:2 meta_protocol:3 meta_protocol:4 \
                meta_pipeline:1 meta_pipeline:2 meta_pipeline:3 meta_pipeline:4

RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-check model-faults model-tool

model: model-check model-faults
	@echo "model: every model passed and every planted fault was caught"

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found (install the Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc)"; exit 1; }
	@test -x /usr/bin/time || { echo "model: /usr/bin/time not found (Debian package time)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Build and run one verifier: $(1) model source, $(2) output stem
define model_run
$(RUMUR) $(RUMUR_FLAGS) --output $(2).c $(1) && \
cc $(MODEL_CFLAGS) -o $(2) $(2).c -lpthread && \
{ /usr/bin/time -f "wall %e s, peak %M kB" timeout $(MODEL_TIME_LIMIT) $(2) > $(2).log 2>&1 \
  && echo 0 > $(2).rc || echo $$? > $(2).rc; }
endef

model-check: model-tool
	@set -e; for name in $(MODEL_NAMES); do \
	  $(call model_run,model/$$name.m,$(MODEL_DIR)/$$name); \
	  rc=$$(cat $(MODEL_DIR)/$$name.rc); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ "$$rc" = 124 ]; then \
	    echo "model: $$name FAILED, ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	  elif [ "$$rc" != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    grep -A2 'following is the error trace' $(MODEL_DIR)/$$name.log || tail -5 $(MODEL_DIR)/$$name.log; \
	    echo "model: $$name FAILED (exit $$rc), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed, $$states $$(tail -1 $(MODEL_DIR)/$$name.log)"; \
	done

# The fault is selected by rewriting the FAULT constant in a copy under
# the build folder. A copy that still reads FAULT : 0 passes and is caught.
model-faults: model-tool
	@set -e; for item in $(MODEL_FAULTS); do \
	  name=$${item%%:*}; fault=$${item##*:}; stem=$(MODEL_DIR)/$$name.fault$$fault; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" model/$$name.m > $$stem.m; \
	  $(call model_run,$$stem.m,$$stem); \
	  rc=$$(cat $$stem.rc); \
	  if [ "$$rc" = 1 ] && grep -q 'error(s) found' $$stem.log; then \
	    echo "model: $$name fault $$fault caught: $$(grep -A3 'following is the error trace' $$stem.log | sed -n 's/^[[:space:]]\{1,\}//p' | head -1)"; \
	  else \
	    echo "model: $$name fault $$fault NOT caught (exit $$rc), see $$stem.log"; exit 1; \
	  fi; \
	done
