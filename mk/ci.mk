# What CI runs on every landing: the own tests, the function checks on the RTL,
# the flow at full size through detailed routing with its gates, the early
# sign-off run on the placed block, equivalence of the synthesized and the
# final netlist with the RTL, and the release 1.1 ECO on the routed database
# that the flow built, with its function checks, gates and equivalence proof.
# The 1.60 GHz grade runs beside all of that (mk/fast.mk).

SIGNOFF_CONFIG := signoff/dsplane.toml
CI_OUT := $(BUILD)/signoff/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# The specification plans about 78,000 logic instances as placed. The locked
# cells limit is twice that, a ceiling for synthesis, so the planned size is
# held here, at placement, without taps and fillers.
PLANNED_SIZE := 78000
PLANNED_SIZE_TOLERANCE := 10
# report:stage[:bar not yet held]; the tree's report comes before hold repair
FLOW_GATES := 3_place:place 4_cts:cts:hold 5_hold:hold 6_1_global_route:global_route 6_2_route:route 6_final:final

.PHONY: test test-prepare test-release test-fast test-scripts test-function test-flow test-gates \
	test-early test-equiv test-own

# Two makes side by side, release 1.0 with the 1.1 ECO on 8 threads and the
# grade on its own 6, once the inputs that both read are in place. The
# grade's log is shown when both have ended.
CI_FAST_LOG := $(BUILD)/ci/test-fast.log

test:
	$(MAKE) --no-print-directory test-prepare
	@mkdir -p $(dir $(CI_FAST_LOG))
	@$(MAKE) --no-print-directory test-fast > $(CI_FAST_LOG) 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory test-release; release=$$?; \
	wait $$fast; fast_status=$$?; \
	echo "== the 1.60 GHz grade, exit $$fast_status (log $(CI_FAST_LOG))"; cat $(CI_FAST_LOG); \
	test $$release -eq 0 && test $$fast_status -eq 0
	$(MAKE) --no-print-directory fast-pin-order

test-prepare: $(CELL_DIR)/approved.txt $(CELL_DIR)/dont_use.txt eco-src

test-release: test-scripts test-function test-gates test-early test-equiv test-own test-eco

# The grade's flow through detailed routing with its gates, its ECO with its
# gates, its early sign-off run and its final netlist proven equal to the
# patched copy's RTL
test-fast: fast-gates fast-early fast-equiv

test-scripts: test-checks test-floorplan-check test-own-checks test-view-checks
	python3 tests/test_ref.py
	python3 tests/test_flow_gate.py
	python3 tests/test_pin_order.py
	python3 tests/test_eco_chains.py
	python3 tests/test_gds_digest.py
	python3 tests/test_macro_estimate.py
	python3 tests/test_worst_fanout.py
	python3 tests/test_signoff_notes.py
	python3 tests/test_drc_windows.py

test-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function -j $(THREADS)

test-flow: place final gds

# Each stage's slack, overflow and router figures against tb/pending, then
# the cell list at every stage, the SLVT cap and the floorplan targets.
test-gates: test-flow check-floorplan check-stages
	@for gate in $(FLOW_GATES); do \
		report=$$(echo $$gate | cut -d: -f1); stage=$$(echo $$gate | cut -d: -f2); \
		skip=$$(echo $$gate | cut -d: -f3); \
		python3 scripts/flow_gate.py $(FLOW_REPORTS)/$$report.rpt --stage $$stage \
			$${skip:+--skip $$skip} || exit 1; \
	done
	python3 scripts/check_cells.py $(SYNTH_NETLIST) --approved $(CELL_DIR)/approved.txt
	python3 scripts/check_cells.py $(FLOW_DIR)/3_place.def --approved $(CELL_DIR)/approved.txt \
		--planned-size $(PLANNED_SIZE) --size-tolerance $(PLANNED_SIZE_TOLERANCE)

test-early: test-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CI_OUT)/early -j $(THREADS)

test-equiv: equiv-synth equiv-final

# The scan shift, the reset check and the clock check on the flow's result
test-own: test-flow
	$(MAKE) --no-print-directory own-scan-shift
	$(MAKE) --no-print-directory own-reset-check
	$(MAKE) --no-print-directory own-reset-check-netlist
	$(MAKE) --no-print-directory own-clock-check

# Release 1.1: the patched reference model's tests, the function checks of the
# ECO configuration, the ECO on this flow's routed database with its gates, the
# scan shift through its chains, and its final netlist proven equal to the
# patched RTL, after the same proof has failed on the release 1.0 netlist
.PHONY: test-eco
test-eco: test-flow
	$(MAKE) --no-print-directory eco-ref
	$(MAKE) --no-print-directory eco-function
	$(MAKE) --no-print-directory eco-gates
	$(MAKE) --no-print-directory own-scan-shift OWN_FLOW_DIR=$(ECO_FLOW_DIR) OWN_DIR=$(ECO_OWN_DIR)
	$(MAKE) --no-print-directory eco-equiv-unpatched
	$(MAKE) --no-print-directory eco-equiv

# Every release from the RTL to GDS and its views, then for each every sign-off
# check, the own checks and the view checks, each of which runs even when one
# before it fails: release 1.0, then the 1.1 ECO (mk/eco.mk), then the 1.60 GHz
# grade (mk/fast.mk). The three sign-off runs go one after another: two side by
# side passed 47 GB on this block, and the grade's was killed for memory (record
# R4). SIGNOFF_FLAGS passes --record or --release to all three sign-off runs.
SIGNOFF_FLAGS ?=
# Each run gets THREADS cores, at most all but one, which its single-threaded
# timing audit keeps busy meanwhile.
CORES := $(shell nproc)
SIGNOFF_JOBS ?= $(shell t=$(THREADS); c=$$(( $(CORES) - 1 )); \
	if [ $$t -gt $$c ]; then t=$$c; fi; if [ $$t -lt 1 ]; then t=1; fi; echo $$t)
.PHONY: signoff
signoff: final gds views eco-final eco-gds eco-synth fast-final fast-gds fast-synth fast-eco fast-eco-synth
	@status=0; \
	$(MAKE) --no-print-directory check-release-digests || status=1; \
	echo "== release 1.0"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dsplane -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	echo "== release 1.1, the ECO"; \
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	echo "== release 1.2, the 1.60 GHz grade"; \
	$(MAKE) --no-print-directory fast-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	exit $$status

# Release databases
# Each release's build (1.0, the 1.1 ECO and the 1.2 grade) must come out byte
# for byte as it was released. A GDS carries the date when it was written, so
# it is hashed with its dates zeroed (scripts/gds_digest.py), and every other
# file as it stands.
# runs/release_digests.sha256 is written by 'make release-digests' from a
# build of the release commits, and 'make check-release-digests' compares a
# new build with it.
RELEASE_DIGESTS := runs/release_digests.sha256
RELEASE_FILES := $(SYNTH_NETLIST) $(foreach suffix,odb def spef,$(FLOW_DIR)/6_final.$(suffix)) \
	$(foreach suffix,odb def spef,$(ECO_FLOW_DIR)/6_final.$(suffix)) \
	$(FAST_SYNTH_DIR)/$(SYNTH_TOP).v $(foreach suffix,odb def spef,$(FAST_FLOW_DIR)/6_final.$(suffix)) \
	$(foreach suffix,odb def spef,$(FAST_ECO_FLOW_DIR)/6_final.$(suffix))
RELEASE_GDS := $(FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/6_final.gds $(FAST_FLOW_DIR)/6_final.gds \
	$(FAST_ECO_FLOW_DIR)/6_final.gds

.PHONY: release-digests check-release-digests
release-digests:
	@{ echo "# sha256 of the release databases, written by make release-digests; GDS with dates zeroed"; \
		sha256sum $(RELEASE_FILES); } > $(RELEASE_DIGESTS)
	python3 scripts/gds_digest.py $(RELEASE_GDS) >> $(RELEASE_DIGESTS)
	@cat $(RELEASE_DIGESTS)

check-release-digests:
	@mkdir -p $(BUILD)
	sha256sum $(RELEASE_FILES) > $(BUILD)/release_digests.now
	python3 scripts/gds_digest.py $(RELEASE_GDS) >> $(BUILD)/release_digests.now
	grep -v '^#' $(RELEASE_DIGESTS) | diff - $(BUILD)/release_digests.now
	@echo "release databases unchanged"
