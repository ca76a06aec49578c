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
# A speed grade names its own list, with the flavours that its plan leaves out.
SYNTH_DONT_USE ?= $(CELL_DIR)/dont_use.txt
# and a file of its settings, so that a new setting synthesizes again
SYNTH_SETTINGS ?=

.PHONY: synth equiv-synth equiv-final

synth: $(SYNTH_NETLIST)

# The netlist is written under another name and takes its own only once it
# holds the approved list and the SLVT cap.
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_FILE_LIST) $(strip $(file < $(SYNTH_FILE_LIST))) \
		constraints/dsplane_common.sdc $(SYNTH_SDC) $(SYNTH_DONT_USE) $(CELL_DIR)/approved.txt \
		$(SYNTH_SETTINGS)
	test -n "$(FLOW_HOME)" && test -d "$(SIGNOFF_HOME)"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/unchecked.v
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
	DONT_USE=$(SYNTH_DONT_USE) $(GRADE_ENV) SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" \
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
# runs in the real folder with reference, netlist and hints one level down.
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_LIBS := $(SS_CELL_LIBS) $(MACRO_LIBS)
EQ_JOB := tools/eqcheck.yaml
EQ_THREADS ?= $(THREADS)

# $(1) folder, $(2) reference options; the folder gets the reference and the job
define eq_reference
	@echo "reference of $(SYNTH_TOP), findings in $(1)/ref/findings.txt"
	@$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(2) \
		$(addprefix -G ,$(SYNTH_PARAMS)) --findings $(1)/ref/findings.txt \
		-o $(1)/ref/$(SYNTH_TOP).v -f $(SYNTH_FILE_LIST)
	@sed -e 's/@TOP@/$(SYNTH_TOP)/g' -e 's/@THREADS@/$(EQ_THREADS)/' $(EQ_JOB) > $(1)/job.yaml
	@echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]" >> $(1)/job.yaml
endef

# $(1) folder; keeps the wall time beside the log
define eq_run
	@cd $$(realpath $(1)) && start=$$(date +%s); $(EQCHECK) --config job.yaml; status=$$?; \
	echo "equivalence exit $$status, wall time $$(( $$(date +%s) - start )) s" | tee run_time.txt; \
	test $$status -eq 0
endef

equiv-synth: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(call eq_reference,$(EQ_DIR))
	cp $(EQ_NETLIST) $(EQ_DIR)/net/$(SYNTH_TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/hints
	$(call eq_run,$(EQ_DIR))

# equivalence of the routed netlist with the RTL
# The views netlist keeps fill, tap and decap cells, which hold no logic, and the
# stitched scan chains, which reach only scan_out while scan_en and scan_mode are
# 0. scan_out is 0 in the RTL, so it leaves both sides: the reference drops it and
# the netlist copy keeps its drivers on an internal wire. The greps after the edit
# stop the rule where the netlist text is laid out otherwise than the edit expects.
EQ_FINAL_DIR ?= $(BUILD)/eq-final
EQ_FINAL_NETLIST ?= $(BUILD)/views/$(SYNTH_TOP).v
EQ_SCAN_OUT := scan_out
EQ_PHYSICAL_CELLS := FILLER|DECAP|TAPCELL

equiv-final: $(EQ_FINAL_NETLIST)
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/ref $(EQ_FINAL_DIR)/net
	$(call eq_reference,$(EQ_FINAL_DIR),--remove-port $(EQ_SCAN_OUT))
	sed -z -E -e 's/,\n *$(EQ_SCAN_OUT)\)/)/' -e 's/\n *$(EQ_SCAN_OUT),\n/\n/' \
		-e 's/\n( *)output (\[[0-9]+:[0-9]+\] )?$(EQ_SCAN_OUT);/\n\1wire \2$(EQ_SCAN_OUT);/' \
		-e 's/\n *($(EQ_PHYSICAL_CELLS))[A-Za-z0-9_]* +[A-Za-z0-9_]+ +\(\);//g' \
		$(EQ_FINAL_NETLIST) > $(EQ_FINAL_DIR)/net/$(SYNTH_TOP).v
	! grep -m 5 -nE '^ *($(EQ_PHYSICAL_CELLS))[A-Za-z0-9_]*( |$$)|(input|output).*\b$(EQ_SCAN_OUT)\b|^ *$(EQ_SCAN_OUT)[,)]' \
		$(EQ_FINAL_DIR)/net/$(SYNTH_TOP).v
	grep -qE '^ *wire (\[[0-9]+:[0-9]+\] )?$(EQ_SCAN_OUT);' $(EQ_FINAL_DIR)/net/$(SYNTH_TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQ_FINAL_DIR)/hints
	$(call eq_run,$(EQ_FINAL_DIR))

-include tools/sim.mk
-include tools/checks_sim.mk
-include tools/pnr.mk
