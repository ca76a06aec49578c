# Place and route: the stage scripts of flow/ run in laypnr, which takes
# OpenROAD's commands and variables.

LAYPNR ?= laypnr
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# Hooks hold the commands that are laypnr's own; a stage script sources the
# hook of its name when there is one.
FLOW_HOOKS := tools/hooks

# $(1) stage script, $(2) log file
pnr_run = $(LAYPNR) -no_splash -exit $(1) > $(2) 2>&1
