# Unit benches of the leaf modules and the register port

BUILD ?= build
VERILATOR ?= verilator
UNIT_LEAF_DIR := $(BUILD)/unit-leaf
UNIT_LEAF_SEEDS ?= 1 2 3

UNIT_LEAF_RTL := \
	rtl/dsplane_pkg.sv \
	rtl/dsp_reset_sync.sv \
	rtl/dsp_sync.sv \
	rtl/dsp_clock_gate.sv \
	rtl/dsp_fifo.sv \
	rtl/dsp_stage_ram.sv \
	rtl/dsp_depth_table.sv \
	rtl/dsp_stencil_table.sv \
	rtl/dsp_reg_port.sv \
	models/fakeregfile_128x64.v \
	models/fakeram7_256x34.v \
	models/fakeram_256x128.v \
	$(wildcard models/cells/*.v)

# Registers start from random values, so every run also starts from a random state.
UNIT_LEAF_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique -j 2

UNIT_LEAF_BENCHES := leaf_tb reg_port_tb

.PHONY: unit-leaf
unit-leaf: $(foreach bench,$(UNIT_LEAF_BENCHES),$(UNIT_LEAF_DIR)/$(bench)/simulation)
	@set -e; for bench in $(UNIT_LEAF_BENCHES); do \
	  for seed in $(UNIT_LEAF_SEEDS); do \
	    log=$(UNIT_LEAF_DIR)/$$bench/seed_$$seed.log; \
	    if ! $(UNIT_LEAF_DIR)/$$bench/simulation +seed=$$seed +verilator+seed+$$seed \
	        +verilator+rand+reset+2 > $$log 2>&1; then \
	      tail -n 30 $$log; echo "$$bench seed $$seed failed"; exit 1; \
	    fi; \
	    if ! grep -q "^$$bench PASS" $$log; then \
	      tail -n 30 $$log; echo "$$bench seed $$seed ended without a verdict"; exit 1; \
	    fi; \
	    grep -v "^- " $$log | tail -n 5; \
	  done; \
	done

$(UNIT_LEAF_DIR)/%/simulation: tests/unit/%.sv $(UNIT_LEAF_RTL) mk/unit_leaf.mk
	@mkdir -p $(UNIT_LEAF_DIR)/$*
	$(VERILATOR) $(UNIT_LEAF_FLAGS) --top-module $* -Mdir $(UNIT_LEAF_DIR)/$* -o simulation \
	  $(UNIT_LEAF_RTL) tests/unit/$*.sv > $(UNIT_LEAF_DIR)/$*/build.log 2>&1 \
	  || { tail -n 40 $(UNIT_LEAF_DIR)/$*/build.log; exit 1; }
