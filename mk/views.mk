# Hand-off views and the partition's checks of them

VIEW_DIR ?= $(BUILD)/views
# Views of another routed block are made with VIEW_FLOW_DIR=DIR. A folder other
# than the flow's is no target of the flow's rules, so make takes its database
# as it stands instead of bringing the flow up to date into it.
VIEW_FLOW_DIR ?= $(FLOW_DIR)
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_CHECK_DIR := $(VIEW_DIR)/checks
VIEW_SDCS := $(VIEW_DIR)/dsplane_func.sdc $(VIEW_DIR)/dsplane_shift.sdc $(VIEW_DIR)/dsplane_common.sdc
VIEW_MODEL_SDC := $(VIEW_DIR)/model/dsplane_func.sdc
VIEW_MODEL_SDCS := $(VIEW_MODEL_SDC) $(VIEW_DIR)/model/dsplane_common.sdc
VIEW_CORNERS := ss ff
VIEW_THREADS ?= $(FLOW_THREADS)

# $(1) log name, $(2) script; the caller exports the session's own variables.
# Keeps the log and the wall time, and shows the end of the log on a failure.
view_run = echo "view session $(1)"; mkdir -p $(VIEW_LOGS); start=$$(date +%s); \
	FLOW_DIR=$(VIEW_FLOW_DIR) THREADS=$(VIEW_THREADS) MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
	VIEW_DIR=$(VIEW_DIR) $(GRADE_ENV) $(call pnr_run,flow/$(2).tcl,$(VIEW_LOGS)/$(1).log); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(VIEW_LOGS)/$(1).time; \
	test $$status -eq 0 || { tail -n 30 $(VIEW_LOGS)/$(1).log; exit $$status; }

.PHONY: views check-views check-view-lef check-view-liberty check-view-parasitics test-view-checks

views: $(VIEW_DIR)/dsplane.gds $(VIEW_DIR)/dsplane.lef $(VIEW_DIR)/dsplane.v $(VIEW_DIR)/dsplane.spef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/dsplane_$(corner).lib) $(VIEW_SDCS)

# constraints
# A speed grade's copies take its core period (VIEW_PERIOD, in ps) as their
# default, so that the partition reads them without the grade's environment.
VIEW_PERIOD ?=
view_period = $(if $(VIEW_PERIOD),sed -i 's/^  set func_period 714$$/  set func_period $(VIEW_PERIOD)/' $(1); \
	! grep -n '^  set func_period 714$$' $(1))

$(VIEW_SDCS): $(VIEW_DIR)/%: constraints/%
	@mkdir -p $(VIEW_DIR)
	cp $< $@
	$(call view_period,$@)

# The models are written from a copy without driving cells, which would
# otherwise be counted into every arc.
$(VIEW_DIR)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_DIR)/model
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@
	$(call view_period,$@)

# layout and parasitics
$(VIEW_DIR)/dsplane.gds: $(VIEW_FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/dsplane.spef: $(VIEW_FLOW_DIR)/6_final.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# abstract and netlist
$(VIEW_DIR)/dsplane.lef $(VIEW_DIR)/dsplane.v &: $(VIEW_FLOW_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	@export VIEW=layout; $(call view_run,views_layout,views)

# timing models, each corner in a session of its own
$(VIEW_DIR)/dsplane_%.lib: $(VIEW_FLOW_DIR)/6_final.odb $(VIEW_FLOW_DIR)/6_final.spef flow/views.tcl \
		$(FLOW_LATE) $(VIEW_MODEL_SDCS)
	@mkdir -p $(VIEW_DIR)
	@export VIEW=$* VIEW_SDC=$(VIEW_MODEL_SDC); $(call view_run,views_$*,views)

# Checks
# Every check runs even when one before it fails. Each writes its figures to
# the checks folder and ends on a line with its verdict.
VIEW_CHECKS := check-view-lef check-view-liberty check-view-parasitics

check-views:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks pass"

# abstract against the database's outline and the pin order
check-view-lef: $(VIEW_DIR)/dsplane.lef
	@mkdir -p $(VIEW_CHECK_DIR)
	@python3 scripts/check_lef.py $(VIEW_DIR)/dsplane.lef --def $(VIEW_FLOW_DIR)/6_final.def \
		--pin-order $(VIEW_FLOW_DIR)/pin_order.txt --out $(VIEW_CHECK_DIR)/lef.txt

# Timing models against the flat block
# Each corner takes two sessions: the flat block first, then the model under
# the flat session's clocks, loads and derates. The model is looked up at the
# flat block's own slews and loads, so interpolation alone parts the two, less
# than 1 ps on the routed block. The tolerance stays under the 8 ps hold
# uncertainty, which a worse model would eat into at the partition.
VIEW_TOLERANCE_PS := 5
VIEW_FLAT_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/timing_$(corner)_flat.txt)
VIEW_MODEL_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/timing_$(corner)_model.txt)

$(VIEW_CHECK_DIR)/timing_%_flat.txt: $(VIEW_FLOW_DIR)/6_final.odb $(VIEW_FLOW_DIR)/6_final.spef \
		flow/view_timing.tcl $(FLOW_LATE) $(VIEW_MODEL_SDCS)
	@rm -f $@
	@export VIEW_SESSION=flat VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR); \
		$(call view_run,timing_$*_flat,view_timing)

$(VIEW_CHECK_DIR)/timing_%_model.txt: $(VIEW_DIR)/dsplane_%.lib $(VIEW_CHECK_DIR)/timing_%_flat.txt \
		flow/view_timing.tcl
	@rm -f $@
	@export VIEW_SESSION=model VIEW_CORNER=$* VIEW_CHECK_DIR=$(VIEW_CHECK_DIR); \
		$(call view_run,timing_$*_model,view_timing)

check-view-liberty: $(VIEW_FLAT_FIGURES) $(VIEW_MODEL_FIGURES)
	@python3 scripts/check_liberty.py \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEW_CHECK_DIR)/timing_$(corner)_flat.txt,$(VIEW_CHECK_DIR)/timing_$(corner)_model.txt) \
		--tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_CHECK_DIR)/liberty.txt

# netlist and parasitics, read together
VIEW_ANNOTATION := $(VIEW_CHECK_DIR)/annotation.rpt $(VIEW_CHECK_DIR)/annotation_single.txt

$(VIEW_ANNOTATION) &: $(VIEW_DIR)/dsplane.v $(VIEW_DIR)/dsplane.spef flow/view_timing.tcl
	@rm -f $(VIEW_ANNOTATION)
	@export VIEW_SESSION=netlist VIEW_CHECK_DIR=$(VIEW_CHECK_DIR); \
		$(call view_run,annotation,view_timing)

check-view-parasitics: $(VIEW_ANNOTATION)
	@python3 scripts/check_annotation.py $(VIEW_CHECK_DIR)/annotation.rpt \
		--single-pin $(VIEW_CHECK_DIR)/annotation_single.txt --out $(VIEW_CHECK_DIR)/annotation.txt

test-view-checks:
	python3 tests/test_view_checks.py
