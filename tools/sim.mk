# The testbench runs in Poppy, four-state, so that an unknown control output after
# reset fails the bench's own check
#
#   make sim-poppy                 every run, release 1.0's and then release 1.1's
#   make sim-poppy TEST=directed   one run, on each release whose bench has it

POPPY_SIM_DIR = $(BUILD)/sim/poppy
POPPY_SIM_ECO_SRC = $(ECO_SRC)
POPPY_SIM_ECO_DIR = $(BUILD)/sim/poppy_eco
POPPY_SIM_RUNS ?= workload directed exceptions backpressure walks reset_core reset_reg reset_both
POPPY_SIM_NEW_RUNS ?= cache_off control_write cache_off_resets workload_cache_off reset_after_ack reset_around_ack
POPPY_SIM_SEED ?= 1

# A new run goes to release 1.1 alone, a name that neither bench has to release 1.0.
POPPY_SIM_SELECTED = $(if $(TEST),$(filter-out $(POPPY_SIM_NEW_RUNS),$(TEST)),$(POPPY_SIM_RUNS))
POPPY_SIM_ECO_SELECTED = $(if $(TEST),$(filter $(POPPY_SIM_RUNS) $(POPPY_SIM_NEW_RUNS),$(TEST)),\
	$(POPPY_SIM_RUNS) $(POPPY_SIM_NEW_RUNS))

.PHONY: sim-poppy

$(POPPY_SIM_DIR)/files.f: rtl/files.f tb/files.f
	@mkdir -p $(dir $@)
	{ cat rtl/files.f; ls models/*.v models/cells/*.v; cat tb/files.f; } > $@

# The patched copy's RTL list names files in the copy, its bench list does not. The list
# is replaced only when it changes, so that the simulator's cache keeps its work.
$(POPPY_SIM_ECO_DIR)/files.f: eco-src
	@mkdir -p $(dir $@)
	{ cat $(POPPY_SIM_ECO_SRC)/rtl/files.f; ls models/*.v models/cells/*.v; \
	  sed 's|^|$(POPPY_SIM_ECO_SRC)/|' $(POPPY_SIM_ECO_SRC)/tb/files.f; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# $(1) folder, $(2) runs, $(3) label of a failed run; failed runs are added to $failed
poppy_sim_loop = for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s); \
	  $(POPPY) sim -f $(1)/files.f --top dsplane_tb --timescale 1ns/1ps \
	    --seed $(POPPY_SIM_SEED) --cache $(1)/cache --threads $(THREADS) \
	    +test=$$run +seed=$(POPPY_SIM_SEED) +lanes=16 +period_ns=0.714 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run: pass ($$seconds s)"; \
	  else \
	    echo "$$run: FAIL ($$seconds s, $$log)"; \
	    grep -e 'ERROR' -e 'BENCH FAIL' -e 'rror' $$log | head -n 5; \
	    failed="$$failed $(3)$$run"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done

sim-poppy: $(if $(POPPY_SIM_SELECTED),$(POPPY_SIM_DIR)/files.f) \
		$(if $(POPPY_SIM_ECO_SELECTED),$(POPPY_SIM_ECO_DIR)/files.f)
	@failed=""; \
	$(if $(POPPY_SIM_SELECTED),$(call poppy_sim_loop,$(POPPY_SIM_DIR),$(POPPY_SIM_SELECTED));) \
	$(if $(POPPY_SIM_ECO_SELECTED),echo "release 1.1 on the patched copy"; \
	  $(call poppy_sim_loop,$(POPPY_SIM_ECO_DIR),$(POPPY_SIM_ECO_SELECTED),1.1/);) \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi
