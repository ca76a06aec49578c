# Release 1.2: the 1.60 GHz speed grade
#
# The grade is release 1.1's function (the RTL with eco/rtl.patch applied),
# synthesized and laid out afresh at 625 ps in a folder of its own, in release
# 1.0's outline, pins and pin order. The flow's scripts are release 1.0's, and
# the grade's plan below reaches them through the environment. The
# specification derives each figure (Timing budget at 1.60 GHz). Release
# 1.2.1 adds eco/reg_ack.patch as an ECO on that routed database, with the
# ECO rules of mk/eco.mk in $(FAST_ECO_DIR).

# Grade plan
FAST_PERIOD_PS := 625

# Threshold voltage: LVT is the base flavour of logic and flops, and SLVT goes
# where synthesis and repair need it, under the 32% cap. Synthesis leaves RVT
# out. The tie cells stay RVT, and repair, the tree and hold repair draw from
# the whole approved list as in release 1.0.
FAST_LEFT_OUT_FLAVOUR := R

# The macros' clock pins arrive early by this much at SS, in the windows
# given for each corner. At 40 ps the macro inputs, short with the estimated
# views below, gave time to the macro outputs, which keep over 170 ps (run M2).
# At FF the tree builds less than half the offset, so a pin may come level
# with the registers' mean there. Hold repair covers it.
FAST_MACRO_CLOCK_OFFSET_PS := 20
FAST_MACRO_CLOCK_WINDOWS := ss {-45 -5} ff {-30 5}
FAST_MACRO_MEAN_WINDOWS := clk:ss=-35:-10 clk:ff=-20:0

# Repair times the slow corner with estimated SS views of the macros (the
# kit's typical views scaled like the kit's flop, record M1), and the fast
# corner with the kit's views, whose hold is the longer.
FAST_MACRO_VIEW_DIR := $(BUILD)/fast/macro_views_ss
FAST_SLOW_MACRO_LIBS := $(addprefix $(FAST_MACRO_VIEW_DIR)/,$(notdir $(MACRO_LIBS)))

# Core M5 straps, in um from the core's west edge. Release 1.0's 1.35 puts the
# VDD strap nearest the west band's row ends 4.9 um short of them, inside the
# banks' pin channel, so those row ends hang on thin rails fed from one side,
# and the grade's drop reached 3.11% of VDD there (run F2). At 0.42 a VDD strap
# stands 0.47 um inside the row ends.
FAST_CORE_STRAP_OFFSET := 0.42

# Repair margins, in ps
FAST_SETUP_MARGIN_PS := 0
# Placement repair keeps 10 ps in hand for the cells that detailed placement
# moves behind it (run M2).
FAST_PLACE_SETUP_MARGIN_PS := 10
FAST_HOLD_MARGIN_PS := 5

# The derived skew budget of the grade's tree at SS and FF
FAST_SKEW_BUDGETS := ss=51.5 ff=34.5

# The grade's flow runs beside release 1.0's, which keeps its 8 threads.
FAST_THREADS := 6

FAST_DIR := $(BUILD)/fast
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_SYNTH_DIR := $(FAST_DIR)/synth
# The layout's RTL: rtl/ with eco/rtl.patch alone
FAST_BASE_SRC := $(FAST_DIR)/base
# The ECO's folder, and the patched copy's RTL synthesized with the grade's
# settings, which the proofs and the sign-off command read
FAST_ECO_DIR := $(FAST_DIR)/eco
FAST_ECO_FLOW_DIR := $(FAST_ECO_DIR)/flow
FAST_ECO_SYNTH_DIR := $(FAST_ECO_DIR)/synth
FAST_VIEW_DIR := $(FAST_DIR)/views
FAST_OWN_DIR := $(FAST_DIR)/own_checks
FAST_SIGNOFF_CONFIG := signoff/dsplane_fast.toml
FAST_GRADE_ENV := CORE_PERIOD=$(FAST_PERIOD_PS) MACRO_CLOCK_OFFSET=$(FAST_MACRO_CLOCK_OFFSET_PS) \
	MACRO_CLOCK_WINDOWS='$(FAST_MACRO_CLOCK_WINDOWS)' SETUP_MARGIN=$(FAST_SETUP_MARGIN_PS) \
	PLACE_SETUP_MARGIN=$(FAST_PLACE_SETUP_MARGIN_PS) HOLD_MARGIN=$(FAST_HOLD_MARGIN_PS) CORE_STRAP_OFFSET=$(FAST_CORE_STRAP_OFFSET)

# The grade's make: the flow's, synthesis's, the views' and the own checks'
# rules, on the grade's folders and the layout's RTL. FAST_ECO_MAKE is the
# same make on the patched copy's RTL and its synthesis. It keeps the
# layout's netlist as the flow's, or the flow's rules would lay out the
# patched netlist in the grade's folder.
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_FLOW_DIR) SYNTH_DIR=$(FAST_SYNTH_DIR) \
	SYNTH_FILE_LIST=$(FAST_BASE_SRC)/rtl/files.f SYNTH_DONT_USE=$(FAST_DIR)/dont_use.txt \
	SYNTH_SETTINGS=$(FAST_DIR)/grade.env GRADE_ENV="$(FAST_GRADE_ENV)" \
	THREADS=$(FAST_THREADS) FLOW_THREADS=$(FAST_THREADS) FLOW_SLOW_MACRO_LIBS="$(FAST_SLOW_MACRO_LIBS)" \
	VIEW_DIR=$(FAST_VIEW_DIR) \
	VIEW_FLOW_DIR=$(FAST_ECO_FLOW_DIR) VIEW_PERIOD=$(FAST_PERIOD_PS) \
	ECO_DIR=$(FAST_ECO_DIR) ECO_EDITS=reg_ack
FAST_ECO_MAKE = $(FAST_MAKE) SYNTH_DIR=$(FAST_ECO_SYNTH_DIR) SYNTH_FILE_LIST=$(ECO_SRC)/rtl/files.f \
	FLOW_NETLIST=$(FAST_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: fast fast-prepare fast-synth fast-eco-synth fast-place fast-final fast-eco fast-gds fast-picture \
	fast-gates fast-early fast-pin-order fast-equiv fast-own-checks fast-macro-estimate fast-views \
	fast-check-views fast-function fast-signoff

fast: fast-eco

# Settings and inputs
# Both files are rewritten only when their content changes, so that make
# synthesizes again exactly when the plan does.
$(FAST_DIR)/grade.env: FORCE
	@mkdir -p $(FAST_DIR)
	@echo "$(FAST_GRADE_ENV)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_DIR)/dont_use.txt: $(CELL_DIR)/dont_use.txt $(CELL_DIR)/approved.txt FORCE
	@mkdir -p $(FAST_DIR)
	@{ cat $(CELL_DIR)/dont_use.txt; \
		grep -E '_ASAP7_75t_$(FAST_LEFT_OUT_FLAVOUR)$$' $(CELL_DIR)/approved.txt | \
		grep -vE '^(TIEHI|TIELO|TAPCELL|FILLER|DECAP)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release 1.1's design description with the grade's clock period
$(FAST_DIR)/design.json: $(ECO_SRC)/design.json
	@mkdir -p $(FAST_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		clock = next(clock for clock in design["clocks"] if clock["port"] == "clk"); \
		clock["period_ns"] = clock["target_ns"] = $(FAST_PERIOD_PS) / 1000; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# The copies are rewritten only when their content changes, as above.
$(FAST_MACRO_VIEW_DIR)/ratios.txt: scripts/macro_estimate.py $(MACRO_LIBS) FORCE
	@mkdir -p $(FAST_DIR)/macro_views_new
	@python3 scripts/macro_estimate.py views --kit-dir $(ASAP7_LIB_DIR) --corner ss \
		--library-suffix _ss_estimate --out $(FAST_DIR)/macro_views_new $(MACRO_LIBS) > /dev/null
	@mkdir -p $(FAST_MACRO_VIEW_DIR)
	@for file in ratios.txt $(notdir $(MACRO_LIBS)); do \
		cmp -s $(FAST_DIR)/macro_views_new/$$file $(FAST_MACRO_VIEW_DIR)/$$file || \
			cp $(FAST_DIR)/macro_views_new/$$file $(FAST_MACRO_VIEW_DIR)/$$file; \
	done
	@rm -rf $(FAST_DIR)/macro_views_new

# The layout's RTL copy, rewritten only when its content changes, so that
# synthesis runs again exactly when the RTL does
$(FAST_DIR)/base.sha: FORCE
	@mkdir -p $(FAST_DIR)
	@$(STAMP) $@ eco/rtl.patch $(shell cat rtl/files.f) rtl/files.f scripts/stamp.py

$(FAST_BASE_SRC)/rtl/files.f: $(FAST_DIR)/base.sha
	rm -rf $(FAST_BASE_SRC)
	mkdir -p $(FAST_BASE_SRC)
	cp -r rtl $(FAST_BASE_SRC)/
	cd $(FAST_BASE_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/rtl.patch
	sed 's|^rtl/|$(FAST_BASE_SRC)/rtl/|' rtl/files.f > $@

fast-prepare: $(ECO_SRC)/design.json $(FAST_BASE_SRC)/rtl/files.f $(FAST_DIR)/grade.env $(FAST_DIR)/dont_use.txt \
	$(FAST_DIR)/design.json $(FAST_MACRO_VIEW_DIR)/ratios.txt

# Stages
fast-synth: fast-prepare
	$(FAST_MAKE) synth

fast-eco-synth: fast-prepare
	$(FAST_ECO_MAKE) synth

fast-place: fast-prepare
	$(FAST_MAKE) place

fast-final: fast-prepare
	$(FAST_MAKE) final

# The ECO on the routed database, to GDS
fast-eco: fast-prepare
	$(FAST_MAKE) eco-final eco-gds

fast-gds: fast-prepare
	$(FAST_MAKE) gds

# The README's picture of the grade. The flow's rules must always run on the
# grade's folder through this make, since a make without the grade's settings
# would rebuild it at release 1.0's.
fast-picture: fast-prepare
	$(FAST_MAKE) floorplan-picture

# Gates: each stage's figures against tb/pending under the grade's stage
# names, the cell list at every stage, the SLVT cap, and the floorplan and
# scan targets
FAST_GATES := 3_place:fast_place 4_cts:fast_cts:hold 5_hold:fast_hold 6_1_global_route:fast_global_route \
	6_2_route:fast_route 6_final:fast_final

fast-gates: fast-place fast-final fast-eco
	$(FAST_MAKE) check-floorplan check-stages eco-check-stages
	python3 scripts/flow_gate.py $(FAST_ECO_FLOW_DIR)/reports/7_eco.rpt --stage fast_eco
	python3 scripts/flow_gate.py $(FAST_ECO_FLOW_DIR)/reports/6_2_route.rpt --stage fast_route
	python3 scripts/flow_gate.py $(FAST_ECO_FLOW_DIR)/reports/6_final.rpt --stage fast_final
	python3 scripts/check_cells.py $(FAST_SYNTH_DIR)/$(SYNTH_TOP).v --approved $(CELL_DIR)/approved.txt
	python3 scripts/check_cells.py $(FAST_FLOW_DIR)/3_place.def --approved $(CELL_DIR)/approved.txt \
		--planned-size $(PLANNED_SIZE) --size-tolerance $(PLANNED_SIZE_TOLERANCE)
	@for gate in $(FAST_GATES); do \
		report=$$(echo $$gate | cut -d: -f1); stage=$$(echo $$gate | cut -d: -f2); \
		skip=$$(echo $$gate | cut -d: -f3); \
		python3 scripts/flow_gate.py $(FAST_FLOW_DIR)/reports/$$report.rpt --stage $$stage \
			$${skip:+--skip $$skip} || exit 1; \
	done

# The grade takes release 1.0's pin order. Both files are the flow's own
# output, so this runs once both flows have made them. Their first line names
# the netlist that each was written from.
fast-pin-order:
	grep -v '^#' $(FLOW_DIR)/pin_order.txt > $(FAST_DIR)/pin_order_1_0.txt
	test -s $(FAST_DIR)/pin_order_1_0.txt
	grep -v '^#' $(FAST_FLOW_DIR)/pin_order.txt | cmp - $(FAST_DIR)/pin_order_1_0.txt

# The early sign-off run on the placed block, and the function checks
fast-early: fast-place
	CORE_PERIOD=$(FAST_PERIOD_PS) signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_FLOW_DIR)/3_place.def \
		--out $(BUILD)/signoff/ci-fast/early -j $(FAST_THREADS)

FAST_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

fast-function: fast-prepare
	signoff run $(FAST_SIGNOFF_CONFIG) --only $(FAST_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-fast/function \
		-j $(FAST_THREADS)

# Equivalence of the grade's final netlist with the patched copy's RTL,
# through the stages of that RTL's synthesis with the grade's settings
fast-equiv: fast-eco fast-eco-synth
	$(FAST_ECO_MAKE) equiv-final EQ_FINAL_NETLIST=$(FAST_VIEW_DIR)/$(SYNTH_TOP).v EQ_FINAL_DIR=$(FAST_DIR)/eq-final

# Own checks: scan shift through every chain, the reset check on the patched
# RTL and its netlist, and the clocks at the grade's budgets
fast-own-checks: fast-eco fast-eco-synth
	$(FAST_ECO_MAKE) own-checks OWN_FLOW_DIR=$(FAST_ECO_FLOW_DIR) OWN_DIR=$(FAST_OWN_DIR) \
		RESET_NETLIST=$(FAST_ECO_SYNTH_DIR)/$(SYNTH_TOP).v CLOCK_SKEW_BUDGETS="$(FAST_SKEW_BUDGETS)" \
		CLOCK_MACRO_WINDOWS="$(FAST_MACRO_MEAN_WINDOWS)"

fast-macro-estimate: fast-eco
	$(FAST_MAKE) own-macro-estimate OWN_FLOW_DIR=$(FAST_ECO_FLOW_DIR) OWN_DIR=$(FAST_OWN_DIR)

# Hand-off views and their checks
# 'make views' builds the grade's views beside release 1.0's and 1.1's. The
# grade's own make names its VIEW_DIR.
ifeq ($(VIEW_DIR),$(BUILD)/views)
views: fast-views
endif

fast-views: fast-eco
	$(FAST_MAKE) views

fast-check-views: fast-views
	$(FAST_MAKE) check-views

# The whole sign-off of the grade: the command on its configuration, the own
# checks, the macro estimate and the view checks, each run even when one
# before it fails
fast-signoff: fast-eco fast-views fast-eco-synth
	@status=0; \
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dsplane_fast -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	$(MAKE) --no-print-directory fast-macro-estimate || status=1; \
	$(MAKE) --no-print-directory fast-check-views || status=1; \
	exit $$status
