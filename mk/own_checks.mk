# Own checks of the routed block that the sign-off command does not make
#
#   make own-checks                       every check on the current flow folder
#   make own-checks OWN_FLOW_DIR=DIR      on another one
#   make own-reset-check-netlist          the reset check on the synthesized netlist

OWN_FLOW_DIR ?= $(FLOW_DIR)
OWN_DIR ?= $(BUILD)/own_checks
OWN_THREADS ?= $(THREADS)
OWN_CHAINS ?= $(OWN_FLOW_DIR)/scan_chains.json
OWN_NETLIST := $(OWN_DIR)/netlist/$(SYNTH_TOP).v

$(if $(own_sim),,$(error own_sim is not defined: tools/checks_sim.mk was not read))

# $(1) log; prints the wall time of the command before it
own_time = echo "wall time $$(( $$(date +%s) - start )) s" | tee -a $(1)

.PHONY: own-checks own-netlist own-scan-shift own-reset-check own-reset-check-netlist \
	own-clock-check test-own-checks

# Every check runs even when one before it fails.
OWN_CHECKS := own-scan-shift own-reset-check own-reset-check-netlist own-clock-check

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Final netlist
# Written again on every run from the flow folder's final database, so that it
# always matches the chain list beside it. The database is no prerequisite, since
# make would then try to bring the flow up to date.
own-netlist:
	@test -f $(OWN_FLOW_DIR)/6_final.odb || { echo "no $(OWN_FLOW_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(dir $(OWN_NETLIST))
	@rm -f $(OWN_NETLIST)
	@echo "netlist of $(OWN_FLOW_DIR)/6_final.odb"
	@FLOW_DIR=$(OWN_FLOW_DIR) THREADS=$(OWN_THREADS) MACRO_LIBS="$(MACRO_LIBS)" \
		VIEW_DIR=$(dir $(OWN_NETLIST)) VIEW=layout \
		$(call pnr_run,flow/views.tcl,$(dir $(OWN_NETLIST))views.log) || \
		{ tail -n 20 $(dir $(OWN_NETLIST))views.log; exit 1; }
	@test -s $(OWN_NETLIST)

# Scan shift
# Every chain shifts a pseudo-random sequence of twice its length from X, with
# both clocks at the shift period and both resets held inactive.
SCAN_NETLIST ?= $(OWN_NETLIST)
SCAN_CHAINS ?= $(OWN_CHAINS)
SCAN_DIR ?= $(OWN_DIR)/scan_shift

own-scan-shift: $(if $(filter $(OWN_NETLIST),$(SCAN_NETLIST)),own-netlist)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/shift.log
	python3 scripts/cell_models.py $(SCAN_NETLIST) -o $(SCAN_DIR)/cells.v
	@{ echo $(SCAN_DIR)/cells.v; ls models/*.v; echo $(SCAN_NETLIST); echo tests/sim/scan_shift_tb.sv; } \
		> $(SCAN_DIR)/files.f
	@cycles=$$(python3 scripts/scan_shift.py cycles --chains $(SCAN_CHAINS)) || exit 2; \
	echo "scan shift of $(SCAN_NETLIST), $$cycles cycles"; start=$$(date +%s); \
	$(call own_sim_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/shift.log,+cycles=$$cycles); \
	status=$$?; $(call own_time,$(SCAN_DIR)/shift.log); \
	if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_DIR)/shift.log; echo "the shift did not run"; exit 2; fi
	python3 scripts/scan_shift.py check --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--log $(SCAN_DIR)/shift.log

# Control outputs after reset
# The design starts from X, both resets are held for their minimum lengths, and
# every control output must be 0 or 1 from the reset on.
RESET_DIR ?= $(OWN_DIR)/reset
RESET_FILES ?= $(shell cat $(SYNTH_FILE_LIST)) $(wildcard models/*.v) $(wildcard models/cells/*.v)
RESET_NETLIST ?= $(SYNTH_NETLIST)

# $(1) folder with files.f, $(2) simulator call
define reset_run
	@rm -f $(1)/run.log
	@start=$$(date +%s); \
	$(call $(2),$(1)/files.f,reset_state_tb,$(1)/run.log,); status=$$?; \
	$(call own_time,$(1)/run.log); \
	grep '^RESET CHECK' $(1)/run.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(1)/run.log; echo "the simulation failed"; exit 1; fi; \
	test "$$(grep '^RESET CHECK' $(1)/run.log | tail -n 1)" = "RESET CHECK PASS"
endef

own-reset-check:
	@mkdir -p $(RESET_DIR)/rtl
	@for file in $(RESET_FILES) tests/sim/reset_state_tb.sv; do echo $$file; done > $(RESET_DIR)/rtl/files.f
	$(call reset_run,$(RESET_DIR)/rtl,own_sim)

own-reset-check-netlist:
	@test -f $(RESET_NETLIST) || { echo "no $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_DIR)/netlist
	python3 scripts/cell_models.py $(RESET_NETLIST) -o $(RESET_DIR)/netlist/cells.v
	@{ echo $(RESET_DIR)/netlist/cells.v; ls models/*.v; echo $(RESET_NETLIST); \
		echo tests/sim/reset_state_tb.sv; } > $(RESET_DIR)/netlist/files.f
	$(call reset_run,$(RESET_DIR)/netlist,own_sim_netlist)

# Clock skew, latency and port registers
# One router session a corner, on the final database with its extracted
# parasitics and the functional constraints.
CLOCK_DIR ?= $(OWN_DIR)/clocks
CLOCK_CORNERS := ss ff
CLOCK_NAMES := clk reg_clk
# The skew budget derived from the planned tree in the specification (Timing
# budget): the derate past the common point and the planned arrival spread, at
# SS and at FF. The port registers keep their own 30 ps.
CLOCK_SKEW_BUDGETS ?= ss=52.5 ff=35
CLOCK_PORT_BUDGET_PS := 30
# The macros are clocked early on purpose: the planned window of their mean
# offset from the registers, at each corner
CLOCK_MACRO_WINDOWS := clk:ss=-55:-25 clk:ff=-35:-10
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/clock_$(corner).rpt)

own-clock-check: $(CLOCK_REPORTS)
	python3 scripts/check_clocks.py $(foreach corner,$(CLOCK_CORNERS),--report $(corner)=$(CLOCK_DIR)/clock_$(corner).rpt) \
		--clocks $(CLOCK_NAMES) $(addprefix --skew-budget ,$(CLOCK_SKEW_BUDGETS)) --port-budget $(CLOCK_PORT_BUDGET_PS) \
		$(addprefix --macro-offset ,$(CLOCK_MACRO_WINDOWS))

$(CLOCK_DIR)/clock_%.rpt: FORCE
	@test -f $(OWN_FLOW_DIR)/6_final.odb && test -f $(OWN_FLOW_DIR)/6_final.spef || \
		{ echo "no final database and parasitics in $(OWN_FLOW_DIR)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	@echo "clock report $*"
	@start=$$(date +%s); \
	FLOW_DIR=$(OWN_FLOW_DIR) THREADS=$(OWN_THREADS) MACRO_LIBS="$(MACRO_LIBS)" DESIGN_SDC=$(FLOW_SDC) \
		CLOCK_CORNER=$* CLOCK_REPORT=$@ $(GRADE_ENV) $(call pnr_run,flow/clock_report.tcl,$(CLOCK_DIR)/clock_$*.log); \
	status=$$?; $(call own_time,$(CLOCK_DIR)/clock_$*.log); \
	if [ $$status -ne 0 ]; then tail -n 20 $(CLOCK_DIR)/clock_$*.log; exit 1; fi

test-own-checks:
	python3 tests/test_own_checks.py

# Macro paths under estimated corner views
# The kit has only typical macro views, which sign-off derates by 10%. This
# estimate scales them to SS and FF like the kit's own flop, and times the
# macro paths of the final layout with both. Only the scaled views with the
# cells' 5% derate are judged. The figures are estimates.
ESTIMATE_DIR ?= $(OWN_DIR)/macro_estimate
ESTIMATE_CORNERS := ss ff
ESTIMATE_REPORTS := $(foreach corner,$(ESTIMATE_CORNERS),$(foreach view,typical estimate,$(ESTIMATE_DIR)/$(corner)_$(view).txt))

.PHONY: own-macro-estimate
own-macro-estimate: $(ESTIMATE_REPORTS)
	python3 scripts/macro_estimate.py check $(addprefix --report ,$(ESTIMATE_REPORTS)) \
		--out $(ESTIMATE_DIR)/summary.txt

$(ESTIMATE_DIR)/views_%/ratios.txt: scripts/macro_estimate.py $(MACRO_LIBS)
	python3 scripts/macro_estimate.py views --kit-dir $(ASAP7_LIB_DIR) --corner $* \
		--out $(dir $@) $(MACRO_LIBS)

$(ESTIMATE_DIR)/%.txt: FORCE $(foreach corner,$(ESTIMATE_CORNERS),$(ESTIMATE_DIR)/views_$(corner)/ratios.txt)
	@test -f $(OWN_FLOW_DIR)/6_final.odb && test -f $(OWN_FLOW_DIR)/6_final.spef || \
		{ echo "no final database and parasitics in $(OWN_FLOW_DIR)"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@rm -f $@
	@corner=$(word 1,$(subst _, ,$*)); view=$(word 2,$(subst _, ,$*)); \
	echo "macro paths $$corner $$view"; start=$$(date +%s); \
	FLOW_DIR=$(OWN_FLOW_DIR) THREADS=$(OWN_THREADS) MACRO_LIBS="$(MACRO_LIBS)" DESIGN_SDC=$(FLOW_SDC) \
		ESTIMATE_CORNER=$$corner ESTIMATE_VIEW=$$view ESTIMATE_REPORT=$@ \
		ESTIMATE_MACRO_LIBS="$$(if [ $$view = typical ]; then echo $(MACRO_LIBS); \
			else for lib in $(notdir $(MACRO_LIBS)); do echo $(ESTIMATE_DIR)/views_$$corner/$$lib; done; fi)" \
		$(GRADE_ENV) $(call pnr_run,flow/macro_estimate.tcl,$(ESTIMATE_DIR)/$*.log); \
	status=$$?; $(call own_time,$(ESTIMATE_DIR)/$*.log); \
	if [ $$status -ne 0 ]; then tail -n 20 $(ESTIMATE_DIR)/$*.log; exit 1; fi

# Worst fanout of each release's routed DEF
# Neither Liberty nor the constraints set a fanout limit, so this is a figure,
# not a check. The DEFs are no prerequisites, since make would then try to
# bring the flows up to date.
FANOUT_DEFS = $(FLOW_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.def $(FAST_ECO_FLOW_DIR)/6_final.def

.PHONY: worst-fanout
worst-fanout:
	python3 scripts/worst_fanout.py $(FANOUT_DEFS)
