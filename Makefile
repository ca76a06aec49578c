# dsplane build

LANES ?= 16
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make test      testbench runs and own checks (what CI runs)"
	@echo "make model     model checks of the metadata protocol and pipeline"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   the whole block to GDS, then sign-off"
	@echo "make eco       release 1.1: the ECO on the routed database of release 1.0"

-include tools/tools.mk
-include mk/model.mk
-include mk/unit.mk
-include mk/unit_leaf.mk
-include mk/sim.mk
-include mk/checks.mk
-include mk/own_checks.mk
-include mk/flow.mk
-include mk/views.mk
-include mk/eco.mk
-include mk/fast.mk
-include mk/ci.mk
