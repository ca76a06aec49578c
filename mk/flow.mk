# Floorplan and placement
#
# Each stage starts from the previous stage's database and saves its own
# database and DEF in build/flow. Stages are redone when the content of their
# inputs changes: every stage depends on a stamp that scripts/stamp.py
# rewrites only when the hash of its inputs moves.

FLOW_DIR := $(BUILD)/flow
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_REPORTS := $(FLOW_DIR)/reports

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/dsplane_func.sdc
FLOW_CELL_LIST ?= $(CELL_DIR)/approved.txt
FLOW_MACRO_LIBS ?= $(MACRO_LIBS)
# A grade may give the slow corner its own macro views (mk/fast.mk).
FLOW_SLOW_MACRO_LIBS ?=
# Runs repeat exactly only with the same thread count.
FLOW_THREADS ?= $(THREADS)

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram7_256x34 fakeram_256x128,$(FLOW_PLATFORM)/lef/$(macro).lef)

# A speed grade passes its settings as GRADE_ENV (mk/fast.mk); release 1.0 has none.
GRADE_ENV ?=
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) DESIGN_NETLIST=$(FLOW_NETLIST) \
	DESIGN_SDC=$(FLOW_SDC) CELL_LIST=$(FLOW_CELL_LIST) MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
	PIN_ORDER=$(FLOW_DIR)/pin_order.txt FLOW_HOOKS=$(FLOW_HOOKS) $(GRADE_ENV) \
	$(if $(FLOW_SLOW_MACRO_LIBS),SLOW_MACRO_LIBS="$(FLOW_SLOW_MACRO_LIBS)")

FLOW_COMMON := flow/settings.tcl $(FLOW_SDC) $(wildcard constraints/dsplane_common.sdc) \
	$(FLOW_CELL_LIST) $(FLOW_MACRO_LIBS) $(FLOW_SLOW_MACRO_LIBS) $(wildcard tools/pnr.mk tools/hooks/*.tcl)
# The command that runs a stage comes from tools/pnr.mk.
$(if $(pnr_run),,$(error pnr_run is not defined: tools/pnr.mk was not read))

STAMP = python3 scripts/stamp.py
STAMP_SETTINGS = --text "threads=$(FLOW_THREADS)" --text "pnr=$(PNR_VERSION)" \
	$(if $(GRADE_ENV),--text "grade=$(GRADE_ENV)")

# $(1) stage, $(2) script; keeps the log and the wall time, and shows the end of
# the log when the stage fails.
run_stage = echo "stage $(1)"; mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS); start=$$(date +%s); \
	$(FLOW_ENV) $(call pnr_run,flow/$(2).tcl,$(FLOW_LOGS)/$(1).log); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_LOGS)/$(1).time; \
	test $$status -eq 0 || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit $$status; }

.PHONY: floorplan scan-swap global-place place place-reports check-floorplan test-floorplan-check FORCE
FORCE:

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan-swap: $(FLOW_DIR)/2_scan_swap.odb
global-place: $(FLOW_DIR)/3_global.odb
place: $(FLOW_DIR)/3_place.odb place-reports
place-reports: $(FLOW_REPORTS)/3_place.rpt $(FLOW_REPORTS)/3_place.png $(FLOW_REPORTS)/3_place_small.png

# pin order
$(FLOW_STAMPS)/pin_order.sha: $(FLOW_NETLIST) FORCE
	@$(STAMP) $@ $(FLOW_NETLIST) scripts/pin_order.py

$(FLOW_DIR)/pin_order.txt: $(FLOW_STAMPS)/pin_order.sha
	python3 scripts/pin_order.py $(FLOW_NETLIST) -o $@

# floorplan
$(FLOW_STAMPS)/1_floorplan.sha: $(FLOW_NETLIST) $(FLOW_DIR)/pin_order.txt FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_DIR)/pin_order.txt flow/floorplan.tcl \
		flow/macro_place.tcl flow/pin_place.tcl flow/power_grid.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_STAMPS)/1_floorplan.sha
	@$(call run_stage,1_floorplan,floorplan)

# scan swap
$(FLOW_STAMPS)/2_scan_swap.sha: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_STAMPS)/2_scan_swap.sha
	@$(call run_stage,2_scan_swap,scan_swap)

# global placement and scan stitching
$(FLOW_STAMPS)/3_global.sha: $(FLOW_DIR)/2_scan_swap.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/2_scan_swap.odb flow/global_place.tcl \
		flow/scan_stitch.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/3_global.odb: $(FLOW_STAMPS)/3_global.sha
	@$(call run_stage,3_global,global_place)

# placement repair and detailed placement
$(FLOW_STAMPS)/3_place.sha: $(FLOW_DIR)/3_global.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/3_global.odb flow/place.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/3_place.sha
	@$(call run_stage,3_place,place)

# reports
$(FLOW_STAMPS)/3_place_report.sha: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_DIR)/3_place.odb flow/report.tcl $(STAMP_SETTINGS)

$(FLOW_REPORTS)/3_place.rpt: $(FLOW_STAMPS)/3_place_report.sha
	@export REPORT_STAGE=3_place; $(call run_stage,3_place_report,report)

# pictures
$(FLOW_STAMPS)/3_place_picture.sha: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/3_place.def flow/picture.tcl flow/settings.tcl

$(FLOW_REPORTS)/3_place.png $(FLOW_REPORTS)/3_place_small.png &: $(FLOW_STAMPS)/3_place_picture.sha
	@echo "pictures 3_place"
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def \
		PICTURE_PNG=$(FLOW_REPORTS)/3_place.png PICTURE_WIDTH=1200 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/3_place_picture.log 2>&1
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def \
		PICTURE_PNG=$(FLOW_REPORTS)/3_place_small.png PICTURE_WIDTH=300 \
		openroad -no_init -no_splash -exit flow/picture.tcl >> $(FLOW_LOGS)/3_place_picture.log 2>&1

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan-def $(FLOW_DIR)/1_floorplan.def --placed-def $(FLOW_DIR)/3_place.def \
		--pin-order $(FLOW_DIR)/pin_order.txt --chains $(FLOW_DIR)/scan_chains.json \
		$(addprefix --lef ,$(FLOW_LEFS))

test-floorplan-check:
	python3 tests/test_floorplan_check.py

# Clock tree to GDS
#
# Behind the tree every stage times the slow and fast corners together
# (flow/corners.tcl) and reads the constraints with the tree built.

FLOW_SHIFT_SDC ?= constraints/dsplane_shift.sdc
FLOW_LATE := flow/corners.tcl $(FLOW_SHIFT_SDC)
late_stage = export SHIFT_SDC=$(FLOW_SHIFT_SDC); $(call run_stage,$(1),$(2))

.PHONY: cts hold global-route route fill final gds layout-pictures check-stages

cts: $(FLOW_DIR)/4_cts.odb
hold: $(FLOW_DIR)/5_hold.odb
global-route: $(FLOW_DIR)/6_1_global_route.odb
route: $(FLOW_DIR)/6_2_route.odb
fill: $(FLOW_DIR)/6_3_fill.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds layout-pictures
layout-pictures: $(FLOW_REPORTS)/6_final.png $(FLOW_REPORTS)/6_final_small.png

# clock tree
$(FLOW_STAMPS)/4_cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_DIR)/3_place.odb flow/cts.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/4_cts.odb: $(FLOW_STAMPS)/4_cts.sha
	@$(call late_stage,4_cts,cts)

# hold repair
$(FLOW_STAMPS)/5_hold.sha: $(FLOW_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_DIR)/4_cts.odb flow/hold.tcl flow/hold_classes.tcl \
		$(FLOW_DIR)/scan_chains.json $(STAMP_SETTINGS)

$(FLOW_DIR)/5_hold.odb: $(FLOW_STAMPS)/5_hold.sha
	@$(call late_stage,5_hold,hold)

# global route
$(FLOW_STAMPS)/6_1_global_route.sha: $(FLOW_DIR)/5_hold.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) flow/route_checks.tcl $(FLOW_DIR)/5_hold.odb \
		flow/global_route.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/6_1_global_route.odb: $(FLOW_STAMPS)/6_1_global_route.sha
	@$(call late_stage,6_1_global_route,global_route)

# detailed route
$(FLOW_STAMPS)/6_2_route.sha: $(FLOW_DIR)/6_1_global_route.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) flow/route_checks.tcl $(FLOW_DIR)/6_1_global_route.odb \
		flow/route.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/6_2_route.odb: $(FLOW_STAMPS)/6_2_route.sha
	@$(call late_stage,6_2_route,route)

# filler and decap cells
$(FLOW_STAMPS)/6_3_fill.sha: $(FLOW_DIR)/6_2_route.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) flow/route_checks.tcl $(FLOW_DIR)/6_2_route.odb flow/fill.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/6_3_fill.odb: $(FLOW_STAMPS)/6_3_fill.sha
	@$(call run_stage,6_3_fill,fill)

# final database, DEF and parasitics
$(FLOW_STAMPS)/6_final.sha: $(FLOW_DIR)/6_3_fill.odb FORCE
	@$(STAMP) $@ $(FLOW_COMMON) $(FLOW_LATE) $(FLOW_DIR)/6_3_fill.odb flow/final.tcl $(STAMP_SETTINGS)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef &: $(FLOW_STAMPS)/6_final.sha
	@$(call late_stage,6_final,final)

# GDS
# The kit has no layout of the SRAM macros, so their cells stay empty in the
# GDS and the checks take them from their LEF.
FLOW_CELL_GDS := $(foreach flavour,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
FLOW_EMPTY_CELLS := fake.*

$(FLOW_STAMPS)/6_final_gds.sha: $(FLOW_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(FLOW_DIR)/6_final.def flow/gds.py $(FLOW_LEFS) $(FLOW_CELL_GDS) \
		--text "empty=$(FLOW_EMPTY_CELLS)"

$(FLOW_DIR)/6_final.gds: $(FLOW_STAMPS)/6_final_gds.sha
	@echo "stage 6_final_gds"
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	python3 flow/gds.py --def $(FLOW_DIR)/6_final.def --top dsplane \
		--technology $(FLOW_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
		$(addprefix --gds ,$(FLOW_CELL_GDS)) --allow-empty '$(FLOW_EMPTY_CELLS)' \
		--out $@.partial > $(FLOW_LOGS)/6_final_gds.log 2>&1; status=$$?; \
	echo "6_final_gds $$(( $$(date +%s) - start )) s" > $(FLOW_LOGS)/6_final_gds.time; \
	cat $(FLOW_LOGS)/6_final_gds.log; test $$status -eq 0
	@mv $@.partial $@

# pictures of the routed block
$(FLOW_STAMPS)/6_final_picture.sha: $(FLOW_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(FLOW_DIR)/6_final.def flow/picture.tcl flow/settings.tcl

$(FLOW_REPORTS)/6_final.png $(FLOW_REPORTS)/6_final_small.png &: $(FLOW_STAMPS)/6_final_picture.sha
	@echo "pictures 6_final"
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def \
		PICTURE_PNG=$(FLOW_REPORTS)/6_final.png PICTURE_WIDTH=1200 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/6_final_picture.log 2>&1
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def \
		PICTURE_PNG=$(FLOW_REPORTS)/6_final_small.png PICTURE_WIDTH=600 \
		openroad -no_init -no_splash -exit flow/picture.tcl >> $(FLOW_LOGS)/6_final_picture.log 2>&1

# The floorplan as placed and routed, without wires, for the README. It is
# drawn large enough for the viewer to show the cells and then scaled down.
.PHONY: floorplan-picture
floorplan-picture: $(FLOW_DIR)/6_final.def flow/picture.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_WIRES=0 \
		PICTURE_PNG=$(FLOW_REPORTS)/6_final_floorplan_large.png PICTURE_WIDTH=700 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/6_final_floorplan.log 2>&1
	magick $(FLOW_REPORTS)/6_final_floorplan_large.png -resize 300x -colors 32 \
		$(FLOW_REPORTS)/6_final_floorplan.png

# Every stage's layout against the approved list, the SLVT cap on the final
# one, and the floorplan and scan targets on the routed block
FLOW_CHECKED_STAGES := 4_cts 5_hold 6_2_route 6_3_fill 6_final

check-stages: $(foreach stage,$(FLOW_CHECKED_STAGES),$(FLOW_DIR)/$(stage).odb) $(CELL_DIR)/approved.txt
	@for stage in $(FLOW_CHECKED_STAGES); do \
		echo "cell list: $$stage"; \
		python3 scripts/check_cells.py $(FLOW_DIR)/$$stage.def --approved $(CELL_DIR)/approved.txt || exit 1; \
	done
	python3 scripts/slvt_share.py $(FLOW_DIR)/6_final.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan-def $(FLOW_DIR)/1_floorplan.def --placed-def $(FLOW_DIR)/6_final.def \
		--pin-order $(FLOW_DIR)/pin_order.txt --chains $(FLOW_DIR)/scan_chains.json \
		$(addprefix --lef ,$(FLOW_LEFS))
