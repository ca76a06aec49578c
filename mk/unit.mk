# Unit benches of the split and merge paths, at both lane counts

BUILD ?= build
UNIT_BUILD := $(BUILD)/unit
UNIT_JOBS ?= 2
UNIT_SEED ?= 1

UNIT_LANES := 16 8
UNIT_BENCHES := split_path merge_path

UNIT_SOURCES := \
	rtl/dsplane_pkg.sv \
	rtl/dsp_clock_gate.sv \
	$(wildcard models/cells/*.v) \
	rtl/dsp_split_xbar.sv \
	rtl/dsp_compactor.sv \
	rtl/dsp_split_path.sv \
	rtl/dsp_expander.sv \
	rtl/dsp_merge_xbar.sv \
	rtl/dsp_merge_path.sv

UNIT_RUNS := $(foreach bench,$(UNIT_BENCHES),$(foreach lanes,$(UNIT_LANES),unit-$(bench)-$(lanes)))

.PHONY: unit $(UNIT_RUNS)

unit: $(UNIT_RUNS)

# One binary per bench and lane count
define unit_bench
$(UNIT_BUILD)/$(1)_$(2)/$(1)_tb: $(UNIT_SOURCES) tests/unit/$(1)_tb.sv
	mkdir -p $(UNIT_BUILD)/$(1)_$(2)
	verilator --binary --timing --quiet -Wno-fatal -j $(UNIT_JOBS) -GLANES=$(2) \
		--top-module $(1)_tb -Mdir $(UNIT_BUILD)/$(1)_$(2) -o $(1)_tb \
		$(UNIT_SOURCES) tests/unit/$(1)_tb.sv

unit-$(1)-$(2): $(UNIT_BUILD)/$(1)_$(2)/$(1)_tb
	$(UNIT_BUILD)/$(1)_$(2)/$(1)_tb +verilator+seed+$(UNIT_SEED) > $(UNIT_BUILD)/$(1)_$(2)/run.log 2>&1; \
		status=$$$$?; cat $(UNIT_BUILD)/$(1)_$(2)/run.log; \
		test $$$$status -eq 0 && grep -qx 'UNIT PASS' $(UNIT_BUILD)/$(1)_$(2)/run.log
endef

$(foreach bench,$(UNIT_BENCHES),$(foreach lanes,$(UNIT_LANES),$(eval $(call unit_bench,$(bench),$(lanes)))))
