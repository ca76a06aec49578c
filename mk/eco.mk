# Release 1.1: the CONTROL.CACHE_OFF ECO on the routed database of release 1.0,
# with the register port's repair of eco/reg_ack.patch since release 1.1.1
#
# rtl/, tb/ and the reference model stay as release 1.0 has them, so that the
# flow still rebuilds that database. The patches in eco/ are applied to a copy
# in $(ECO_SRC), which is synthesized on its own for the equivalence proofs.
# flow/eco.tcl edits the routed database, and the flow's route, fill and final
# stages carry the result on in $(ECO_FLOW_DIR).

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_FLOW_DIR)/logs
ECO_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_OWN_DIR := $(ECO_DIR)/own_checks
ECO_SIGNOFF_CONFIG := signoff/dsplane_eco.toml

ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch eco/reg_ack.patch
ECO_COPIED := $(shell cat $(SYNTH_FILE_LIST)) $(SYNTH_FILE_LIST) $(wildcard tb/*.sv) \
	model/dsplane_ref.py tests/test_ref.py $(wildcard tests/cases/*) design.json

.PHONY: eco eco-src eco-synth eco-edit eco-route eco-fill eco-final eco-gds eco-views \
	eco-check-views eco-own-checks eco-gates eco-check-stages eco-equiv eco-equiv-unpatched \
	eco-ref eco-function eco-signoff

eco: eco-final eco-gds

# Patched copy
# Paths in the copy's file list and design description point into the copy.
$(ECO_STAMPS)/src.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_COPIED) scripts/stamp.py

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/test_ref.py tests/cases $(ECO_SRC)/tests/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(SYNTH_FILE_LIST) > $(ECO_SRC)/rtl/files.f
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' \
		-e 's|"model/|"$(ECO_SRC)/model/|' $(ECO_SRC)/design.json
	! grep -nE '"(rtl|tb|model)/' $(ECO_SRC)/design.json

eco-src: $(ECO_SRC)/design.json

# The patched RTL, synthesized as release 1.0 was. The synthesis rule itself
# decides, in a make of its own, whether the netlist is up to date.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILE_LIST=$(ECO_SRC)/rtl/files.f

# The reference model's own tests, patched
eco-ref: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 tests/test_ref.py

# Stages
# Release 1.1 makes both edits on release 1.0's database. The grade makes the
# register port's alone on its own, through this make with its settings
# (mk/fast.mk).
ECO_EDITS ?= cache_off reg_ack
ECO_EDIT_SCRIPTS = $(foreach edit,$(ECO_EDITS),flow/eco_$(edit).tcl)
ECO_FLOW_ENV = FLOW_DIR=$(ECO_FLOW_DIR) ECO_START_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) \
	DESIGN_NETLIST=$(FLOW_NETLIST) DESIGN_SDC=$(FLOW_SDC) SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	CELL_LIST=$(FLOW_CELL_LIST) MACRO_LIBS="$(FLOW_MACRO_LIBS)" FLOW_HOOKS=$(FLOW_HOOKS) \
	ECO_CHAIN_FLOPS=$(ECO_FLOW_DIR)/chain_flops.txt ECO_EDITS="$(ECO_EDITS)" $(GRADE_ENV) \
	$(if $(FLOW_SLOW_MACRO_LIBS),SLOW_MACRO_LIBS="$(FLOW_SLOW_MACRO_LIBS)")

# $(1) stage, $(2) script
eco_stage = echo "stage eco $(1)"; mkdir -p $(ECO_LOGS) $(ECO_REPORTS); start=$$(date +%s); \
	$(ECO_FLOW_ENV) $(call pnr_run,flow/$(2).tcl,$(ECO_LOGS)/$(1).log); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/$(1).time; \
	test $$status -eq 0 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit $$status; }

# The edit, placement and repair, saved under the flow's global-route name.
# The new register's place in its chain goes into the ECO's chain list.
$(ECO_STAMPS)/edit.sha: $(FLOW_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) flow/route_checks.tcl flow/eco.tcl $(ECO_EDIT_SCRIPTS) \
		scripts/eco_chains.py $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.json $(STAMP_SETTINGS) \
		--text "edits=$(ECO_EDITS)"

$(ECO_FLOW_DIR)/6_1_global_route.odb: $(ECO_STAMPS)/edit.sha
	@mkdir -p $(ECO_FLOW_DIR)
	@rm -f $(ECO_FLOW_DIR)/eco_chain.txt $(ECO_FLOW_DIR)/scan_chains.json
	@python3 scripts/eco_chains.py flops --chains $(FLOW_DIR)/scan_chains.json -o $(ECO_FLOW_DIR)/chain_flops.txt
	@$(call eco_stage,7_eco,eco)
ifneq ($(filter cache_off,$(ECO_EDITS)),)
	python3 scripts/eco_chains.py insert --chains $(FLOW_DIR)/scan_chains.json \
		--record $(ECO_FLOW_DIR)/eco_chain.txt -o $(ECO_FLOW_DIR)/scan_chains.json
else
	cp $(FLOW_DIR)/scan_chains.json $(ECO_FLOW_DIR)/scan_chains.json
endif
	cp $(FLOW_DIR)/pin_order.txt $(ECO_FLOW_DIR)/pin_order.txt

eco-edit: $(ECO_FLOW_DIR)/6_1_global_route.odb

# route, fill and final database with the flow's own scripts
$(ECO_STAMPS)/route.sha: $(ECO_FLOW_DIR)/6_1_global_route.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) flow/route_checks.tcl $(ECO_FLOW_DIR)/6_1_global_route.odb \
		flow/route.tcl $(STAMP_SETTINGS)

$(ECO_FLOW_DIR)/6_2_route.odb: $(ECO_STAMPS)/route.sha
	@$(call eco_stage,6_2_route,route)

$(ECO_STAMPS)/fill.sha: $(ECO_FLOW_DIR)/6_2_route.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/route_checks.tcl $(ECO_FLOW_DIR)/6_2_route.odb flow/fill.tcl $(STAMP_SETTINGS)

$(ECO_FLOW_DIR)/6_3_fill.odb: $(ECO_STAMPS)/fill.sha
	@$(call eco_stage,6_3_fill,fill)

$(ECO_STAMPS)/final.sha: $(ECO_FLOW_DIR)/6_3_fill.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) $(ECO_FLOW_DIR)/6_3_fill.odb flow/final.tcl $(STAMP_SETTINGS)

$(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.spef &: $(ECO_STAMPS)/final.sha
	@$(call eco_stage,6_final,final)

eco-route: $(ECO_FLOW_DIR)/6_2_route.odb
eco-fill: $(ECO_FLOW_DIR)/6_3_fill.odb
eco-final: $(ECO_FLOW_DIR)/6_final.odb

# GDS and the layout pictures
$(ECO_STAMPS)/gds.sha: $(ECO_FLOW_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(ECO_FLOW_DIR)/6_final.def flow/gds.py $(FLOW_LEFS) $(FLOW_CELL_GDS) \
		--text "empty=$(FLOW_EMPTY_CELLS)"

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_STAMPS)/gds.sha
	@echo "stage eco 6_final_gds"
	@mkdir -p $(ECO_LOGS)
	@python3 flow/gds.py --def $(ECO_FLOW_DIR)/6_final.def --top dsplane \
		--technology $(FLOW_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
		$(addprefix --gds ,$(FLOW_CELL_GDS)) --allow-empty '$(FLOW_EMPTY_CELLS)' \
		--out $@.partial > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_final_gds.log; exit 1; }
	@mv $@.partial $@

eco-gds: $(ECO_FLOW_DIR)/6_final.gds

# Gates: the edit, route and final figures against tb/pending, the cell
# list at every stage and the floorplan and scan targets
ECO_GATES := 6_2_route:route 6_final:final
ECO_CHECKED_STAGES := 6_1_global_route 6_2_route 6_3_fill 6_final

eco-check-stages: $(ECO_FLOW_DIR)/6_final.odb $(CELL_DIR)/approved.txt
	@for stage in $(ECO_CHECKED_STAGES); do \
		echo "cell list: eco $$stage"; \
		python3 scripts/check_cells.py $(ECO_FLOW_DIR)/$$stage.def --approved $(CELL_DIR)/approved.txt || exit 1; \
	done
	python3 scripts/slvt_share.py $(ECO_FLOW_DIR)/6_final.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan-def $(FLOW_DIR)/1_floorplan.def --placed-def $(ECO_FLOW_DIR)/6_final.def \
		--pin-order $(ECO_FLOW_DIR)/pin_order.txt --chains $(ECO_FLOW_DIR)/scan_chains.json \
		$(addprefix --lef ,$(FLOW_LEFS))

eco-gates: eco-final eco-check-stages
	python3 scripts/flow_gate.py $(ECO_REPORTS)/7_eco.rpt --stage eco
	@for gate in $(ECO_GATES); do \
		report=$$(echo $$gate | cut -d: -f1); stage=$$(echo $$gate | cut -d: -f2); \
		python3 scripts/flow_gate.py $(ECO_REPORTS)/$$report.rpt --stage $$stage || exit 1; \
	done

# Hand-off views of the ECO database, and their checks
# Release 1.1 is the one handed off, so 'make views' builds its views as well
# as release 1.0's. The views make of the ECO names its own VIEW_DIR.
ifeq ($(VIEW_DIR),$(BUILD)/views)
views: eco-views
endif

eco-views: eco-final eco-gds
	$(MAKE) --no-print-directory views VIEW_DIR=$(ECO_VIEW_DIR) VIEW_FLOW_DIR=$(ECO_FLOW_DIR)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views VIEW_DIR=$(ECO_VIEW_DIR) VIEW_FLOW_DIR=$(ECO_FLOW_DIR)

# Own checks on the ECO database: scan shift through the chains with the new
# register, the reset check on the patched RTL and its netlist, the clocks
eco-own-checks: eco-final eco-synth
	$(MAKE) --no-print-directory own-checks OWN_FLOW_DIR=$(ECO_FLOW_DIR) OWN_DIR=$(ECO_OWN_DIR) \
		SYNTH_FILE_LIST=$(ECO_SRC)/rtl/files.f RESET_NETLIST=$(ECO_SYNTH_NETLIST)

# Equivalence of the ECO's final netlist with the patched RTL
# The proof steps through the patched synthesis's stages. With release 1.0's
# stages, whose first step is the old RTL, it ended undecided after 14 minutes.
eco-equiv: eco-views eco-synth
	$(MAKE) --no-print-directory equiv-final SYNTH_FILE_LIST=$(ECO_SRC)/rtl/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQ_FINAL_NETLIST=$(ECO_VIEW_DIR)/$(SYNTH_TOP).v EQ_FINAL_DIR=$(ECO_DIR)/eq-final

# The same proof on release 1.0's final netlist must fail: it shows that the
# proof sees the change. The netlist is proven from a copy, because in a make
# that reads the patched synthesis's folder the flow's own rules would take the
# patched netlist for release 1.0's and build the flow again.
eco-equiv-unpatched: eco-synth views
	@mkdir -p $(ECO_DIR)/unpatched
	cp $(VIEW_DIR)/$(SYNTH_TOP).v $(ECO_DIR)/unpatched/$(SYNTH_TOP).v
	@if $(MAKE) --no-print-directory equiv-final SYNTH_FILE_LIST=$(ECO_SRC)/rtl/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQ_FINAL_NETLIST=$(ECO_DIR)/unpatched/$(SYNTH_TOP).v EQ_FINAL_DIR=$(ECO_DIR)/eq-unpatched \
		> $(ECO_DIR)/eq-unpatched.log 2>&1; then \
		echo "the release 1.0 netlist was proven equal to the patched RTL"; exit 1; \
	fi
	@grep -E "equivalence exit [0-9]+" $(ECO_DIR)/eq-unpatched.log || \
		{ tail -n 20 $(ECO_DIR)/eq-unpatched.log; echo "the proof did not run"; exit 1; }
	@! grep -q "equivalence exit 0" $(ECO_DIR)/eq-unpatched.log
	@echo "the release 1.0 netlist is not equal to the patched RTL, as expected"

# Function checks of the ECO configuration on the patched copy
ECO_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-eco/function \
		-j $(THREADS)

# The whole sign-off of the ECO: the command on its configuration, the own
# checks and the view checks, each run even when one before it fails
eco-signoff: eco-final eco-gds eco-views eco-synth
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dsplane_eco -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	exit $$status
