# Tool settings and the synthesis and equivalence rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The sign-off command's SDC procedures live beside it, and synthesis may only read
# an SDC's sources from folders that it is given.
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

empty :=
space := $(empty) $(empty)
comma := ,

# kit views
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
ss_cell_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SS_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call ss_cell_libs,$(vt)))
MACRO_NAMES := fakeregfile_128x64 fakeram7_256x34 fakeram_256x128
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach suffix,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(suffix)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)

# synthesis
SYNTH_TOP ?= dsplane
SYNTH_FILE_LIST ?= rtl/files.f
SYNTH_SDC ?= constraints/dsplane_func.sdc
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
# Price of the leakiest flavour relative to its twins; it steers SLVT under its cap.
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_PARAMS ?= LANES=$(LANES)
CELL_DIR ?= $(BUILD)/cells

.PHONY: synth eqcheck-synth

synth: $(SYNTH_NETLIST)

# The netlist is written under another name and takes its own only once it
# holds the approved list and the SLVT cap.
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_FILE_LIST) $(strip $(file < $(SYNTH_FILE_LIST))) \
		constraints/dsplane_common.sdc $(SYNTH_SDC) $(CELL_DIR)/dont_use.txt $(CELL_DIR)/approved.txt
	test -n "$(FLOW_HOME)" && test -d "$(SIGNOFF_HOME)"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/unchecked.v
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
	DONT_USE=$(CELL_DIR)/dont_use.txt SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_FILES=$(SYNTH_FILE_LIST) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$(SYNTH_DIR)/unchecked.v \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; echo "wall time $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log; \
	grep -E "FLOW-040|PROOF-001|ERROR|wall time" $(SYNTH_DIR)/synth.log; \
	test $$status -eq 0
	python3 scripts/check_cells.py $(SYNTH_DIR)/unchecked.v --approved $(CELL_DIR)/approved.txt
	python3 scripts/slvt_share.py $(SYNTH_DIR)/unchecked.v | tee $(SYNTH_DIR)/slvt.txt
	mv $(SYNTH_DIR)/unchecked.v $@

# equivalence of the synthesized netlist with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with reference, netlist and stages one level down.
EQ_DIR := $(SYNTH_DIR)/eqcheck
EQ_LIBS := $(SS_CELL_LIBS) $(MACRO_LIBS)

eqcheck-synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	@echo "reference of $(SYNTH_TOP), findings in $(EQ_DIR)/ref/findings.txt"
	@$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
		$(addprefix -G ,$(SYNTH_PARAMS)) --findings $(EQ_DIR)/ref/findings.txt \
		-o $(EQ_DIR)/ref/$(SYNTH_TOP).v -f $(SYNTH_FILE_LIST)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/net/$(SYNTH_TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/hints
	@sed -e 's/@TOP@/$(SYNTH_TOP)/g' -e 's/@THREADS@/$(THREADS)/' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]" >> $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

-include tools/sim.mk
-include tools/pnr.mk
