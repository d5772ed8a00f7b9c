# COMMON
SHELL := /bin/bash
.DEFAULT_GOAL := place-tile
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Each level adds its own goals to these lists.
EARLY_TARGETS :=
CHECK_TARGETS :=
SIGNOFF_TARGETS :=

# TOOLS
include tools/tools.mk

# LEVELS
include flow/tile/tile.mk

ifneq ($(wildcard flow/lane/lane.mk),)
include flow/lane/lane.mk
else
synth-lane place-lane:
	@echo "$@: flow/lane/lane.mk is not there yet" >&2; exit 1
endif

include flow/checks.mk
include flow/handoff.mk
include flow/scan_view.mk
include flow/power.mk

# GOALS OVER ALL LEVELS
ci:
	scripts/run_ci.sh
early: $(EARLY_TARGETS)
checks: $(CHECK_TARGETS)
signoff: $(SIGNOFF_TARGETS)

.PHONY: ci early checks signoff synth-lane place-lane
