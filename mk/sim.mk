# Top-level testbench runs in Verilator
#
#   make sim                 every run at LANES (16 unless given), release 1.0's and then release 1.1's
#   make sim TEST=directed   one run, on each release whose bench has it
#   make sim-lanes8          the workload at 8 lanes, and workload_cache_off on release 1.1
#   make bench-sweep         the directed run over clk periods, clean and with a planted fault
#   make bench-reset-ack     core resets after a register write's acknowledge, with and without
#                            release 1.1's register port repair

VERILATOR ?= verilator
TEST ?=
SIM_RUNS := workload directed exceptions backpressure walks reset_core reset_reg reset_both
SIM_NEW_RUNS := cache_off control_write cache_off_resets workload_cache_off reset_after_ack reset_around_ack
SIM_SEED ?= 1
CLK_PERIOD_NS := 0.714

# Sources
# SIM_SRC is the root of rtl/ and tb/, empty for release 1.0. Release 1.1's binary is built
# by a make of its own with SIM_SRC set, because the patched copy's file lists only exist
# once that copy is made. The copy's RTL list already names files in the copy, its bench
# list does not.
SIM_SRC :=
SIM_DIR = $(BUILD)/sim/lanes$(LANES)
SIM_ECO_SRC = $(ECO_SRC)/
SIM_ECO_DIR = $(BUILD)/sim/eco_lanes$(LANES)
SIM_RTL_FILES := $(shell cat $(SIM_SRC)rtl/files.f)
SIM_MODEL_FILES := $(wildcard models/*.v) $(wildcard models/cells/*.v)
SIM_BENCH_FILES := $(addprefix $(SIM_SRC),$(shell cat $(SIM_SRC)tb/files.f))
SIM_CASES := tests/cases/tile_d24s8.hex tests/cases/tile_s8d24.hex

# Flops and memories start from random values, so every run also starts from a random state.
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique --top-module dsplane_tb --build-jobs $(THREADS)

# The bench never overrides a parameter, so another lane count is built from a copy of
# the top with its default changed, and the copy must show exactly one such default.
SIM_TOP_SOURCE := $(SIM_SRC)rtl/dsplane.sv
ifeq ($(LANES),16)
SIM_TOP_FILE := $(SIM_TOP_SOURCE)
else
SIM_TOP_FILE := $(SIM_DIR)/dsplane.sv
endif
SIM_SOURCES = $(filter-out $(SIM_TOP_SOURCE),$(SIM_RTL_FILES)) $(SIM_TOP_FILE) $(SIM_MODEL_FILES) $(SIM_BENCH_FILES)

# Runs of each release
# A new run goes to release 1.1 alone. A name that neither bench has goes to release 1.0,
# whose bench fails it.
SIM_SELECTED = $(if $(TEST),$(filter-out $(SIM_NEW_RUNS),$(TEST)),$(SIM_RUNS))
SIM_ECO_SELECTED = $(if $(TEST),$(filter $(SIM_RUNS) $(SIM_NEW_RUNS),$(TEST)),$(SIM_RUNS) $(SIM_NEW_RUNS))

.PHONY: sim sim-build sim-eco-build sim-lanes8

# $(1) folder of the binary, $(2) runs, $(3) label of a failed run; failed runs are added to $failed
sim_loop = for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(1)/dsplane_tb +test=$$run +seed=$(SIM_SEED) +lanes=$(LANES) \
	    +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 +verilator+quiet \
	    +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-18s pass  %6d ms\n' $$run $$milliseconds; \
	  else \
	    printf '%-18s FAIL  %6d ms  (%s)\n' $$run $$milliseconds $$log; \
	    grep -e 'ERROR' -e 'BENCH FAIL' -e '%Error' $$log | head -n 5; \
	    failed="$$failed $(3)$$run"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done

sim: $(if $(SIM_SELECTED),sim-build) $(if $(SIM_ECO_SELECTED),sim-eco-build)
	@failed=""; \
	$(if $(SIM_SELECTED),$(call sim_loop,$(SIM_DIR),$(SIM_SELECTED));) \
	$(if $(SIM_ECO_SELECTED),echo "release 1.1 on the patched copy"; \
	  $(call sim_loop,$(SIM_ECO_DIR),$(SIM_ECO_SELECTED),1.1/);) \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

# The empty recipe keeps the make of release 1.1 quiet when its binary is up to date.
sim-build: $(SIM_DIR)/dsplane_tb
	@:

sim-eco-build: eco-src
	@$(MAKE) --no-print-directory sim-build SIM_SRC=$(SIM_ECO_SRC) SIM_DIR=$(SIM_ECO_DIR)

$(SIM_DIR)/dsplane_tb: $(SIM_SOURCES) $(SIM_CASES) mk/sim.mk
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj -o $(abspath $@) $(SIM_SOURCES) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

$(SIM_DIR)/dsplane.sv: $(SIM_TOP_SOURCE)
	@mkdir -p $(dir $@)
	sed -E 's/(parameter +int +LANES *= *)16\b/\1$(LANES)/' $< > $@
	test "$$(grep -c -E 'parameter +int +LANES *= *$(LANES)\b' $@)" = 1

sim-lanes8:
	$(MAKE) sim LANES=8 TEST="workload workload_cache_off"

# Directed run over clk periods, on both releases, clean and with the planted fault in
# the register write's hold, 600 to 760 ps in 5 ps steps (not part of CI)
SWEEP_JOBS ?= 8
SWEEP_PERIODS := 600:760:5
SWEEP_FAULT := tests/faults/register_hold_late.patch
SWEEP_FAULT_DIR = $(BUILD)/sim/fault_lanes$(LANES)
SWEEP_DIR = $(BUILD)/sim/sweep
SWEEP_ERROR := register write [0-9]+: pk_cmd taken
SWEEP_PLUSARGS := +test=directed +seed=$(SIM_SEED) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 \
	+verilator+quiet

.PHONY: bench-sweep sweep-fault-build

# The fault goes on release 1.0's rtl/, and release 1.1's patches follow it, as in the
# sign-off's fault runs.
sweep-fault-build:
	@for release in 1.0 1.1; do \
	  src=$(SWEEP_FAULT_DIR)/$$release/src; \
	  rm -rf $$src; mkdir -p $$src; cp -r rtl tb $$src/; \
	  patches="$(SWEEP_FAULT)"; \
	  if [ $$release = 1.1 ]; then patches="$$patches eco/rtl.patch eco/tb.patch eco/reg_ack.patch"; fi; \
	  for patch in $$patches; do \
	    (cd $$src && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch) || exit 1; \
	  done; \
	  sed -i "s|^rtl/|$$src/rtl/|" $$src/rtl/files.f; \
	  $(MAKE) --no-print-directory sim-build SIM_SRC=$$src/ SIM_DIR=$(SWEEP_FAULT_DIR)/$$release || exit 1; \
	done

bench-sweep: sim-build sim-eco-build sweep-fault-build
	python3 scripts/bench_sweep.py --jobs $(SWEEP_JOBS) --out $(SWEEP_DIR) --periods $(SWEEP_PERIODS) \
	  --plusargs "$(SWEEP_PLUSARGS)" \
	  --column 1.0=$(SIM_DIR)/dsplane_tb:pass \
	  --column 1.0-fault=$(SWEEP_FAULT_DIR)/1.0/dsplane_tb:'$(SWEEP_ERROR)' \
	  --column 1.1=$(SIM_ECO_DIR)/dsplane_tb:pass \
	  --column 1.1-fault=$(SWEEP_FAULT_DIR)/1.1/dsplane_tb:'$(SWEEP_ERROR)'

# Core resets just after and around a register write's acknowledge, on release 1.1's
# patched copy and on a copy without eco/reg_ack.patch (not part of CI). The patched copy
# must pass at every period. The other must fail reset_after_ack at every period and
# reset_around_ack at 600 and 625 ps. At 714 ps a master that lowers reg_req one cycle
# after the acknowledge is too fast for the fault, so that run is only shown.
RESET_ACK_DIR = $(BUILD)/sim/reset_ack
RESET_ACK_UNREPAIRED_DIR = $(RESET_ACK_DIR)/unrepaired_lanes$(LANES)
RESET_ACK_UNREPAIRED = $(RESET_ACK_UNREPAIRED_DIR)/dsplane_tb
RESET_ACK_UNREPAIRED_PATCHES := eco/rtl.patch eco/tb.patch
RESET_ACK_PLUSARGS := +seed=$(SIM_SEED) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 +verilator+quiet
RESET_ACK_AFTER_ERROR := core reset after the acknowledge of FORMAT
RESET_ACK_AROUND_ERROR := clk edges from the acknowledge

# $(1) run, $(2) periods, then the columns
reset_ack_sweep = python3 scripts/bench_sweep.py --jobs $(SWEEP_JOBS) --out $(RESET_ACK_DIR)/$(1) --periods $(2) \
	--plusargs "+test=$(1) $(RESET_ACK_PLUSARGS)" --column repaired=$(SIM_ECO_DIR)/dsplane_tb:pass

.PHONY: bench-reset-ack reset-ack-build

reset-ack-build:
	@src=$(RESET_ACK_UNREPAIRED_DIR)/src; \
	rm -rf $$src; mkdir -p $$src; cp -r rtl tb $$src/; \
	for patch in $(RESET_ACK_UNREPAIRED_PATCHES); do \
	  (cd $$src && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch) || exit 1; \
	done; \
	sed -i "s|^rtl/|$$src/rtl/|" $$src/rtl/files.f; \
	$(MAKE) --no-print-directory sim-build SIM_SRC=$$src/ SIM_DIR=$(RESET_ACK_UNREPAIRED_DIR)

bench-reset-ack: sim-eco-build reset-ack-build
	@test -n "$(filter eco/reg_ack.patch,$(ECO_PATCHES))" || \
	  { echo "the patched copy is built without eco/reg_ack.patch"; exit 1; }
	@rm -rf $(RESET_ACK_DIR)/reset_after_ack $(RESET_ACK_DIR)/reset_around_ack
	@status=0; \
	$(call reset_ack_sweep,reset_after_ack,600:625:25) \
	  --column unrepaired=$(RESET_ACK_UNREPAIRED):'$(RESET_ACK_AFTER_ERROR)' || status=1; \
	$(call reset_ack_sweep,reset_after_ack,714:714:1) \
	  --column unrepaired=$(RESET_ACK_UNREPAIRED):'$(RESET_ACK_AFTER_ERROR)' || status=1; \
	$(call reset_ack_sweep,reset_around_ack,600:625:25) \
	  --column unrepaired=$(RESET_ACK_UNREPAIRED):'$(RESET_ACK_AROUND_ERROR)' || status=1; \
	$(call reset_ack_sweep,reset_around_ack,714:714:1) || status=1; \
	$(RESET_ACK_UNREPAIRED) +test=reset_around_ack $(RESET_ACK_PLUSARGS) +period_ns=0.714 \
	  > $(RESET_ACK_DIR)/reset_around_ack/unrepaired/714ps.log 2>&1; \
	echo "resets around the acknowledge:"; \
	for log in $(RESET_ACK_DIR)/reset_around_ack/*/*ps.log; do \
	  count=$$(grep -o '[0-9]* of [0-9]* placements' $$log || echo "no count of"); \
	  echo "  $$(basename $$(dirname $$log)) $$(basename $$log .log): $$count failed"; \
	done; \
	exit $$status
