# Tain-PWO: build, checks and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
-include model/model.mk

SIGNOFF ?= signoff
CI_DIR := build/ci

.PHONY: all ci function early floorplan-check signoff clean

all: slice-place top-place

# Every landing: lock, design, bench and mutants at both levels, the constraints
# of both levels before routing, and the slice placed to its floorplan targets
ci: function early floorplan-check

function:
	$(SIGNOFF) run signoff/tain_pwo.toml --only lock,design,bench,mutants --out $(CI_DIR)/tain_pwo_function
	$(SIGNOFF) run signoff/pwo_slice.toml --only lock,design,bench --out $(CI_DIR)/pwo_slice_function

early: build/pwo_slice/4_place.odb build/tain_pwo/1_synth.v
	$(SIGNOFF) run signoff/pwo_slice.toml --early build/pwo_slice/4_place.odb --out $(CI_DIR)/pwo_slice_early
	$(SIGNOFF) run signoff/tain_pwo.toml --early build/tain_pwo/1_synth.v --out $(CI_DIR)/tain_pwo_early

# The check must also reject a slice whose window RAM has been turned
floorplan-check: build/pwo_slice/4_place.odb
	openroad -no_init -no_splash -exit -threads 4 -db build/pwo_slice/4_place.odb scripts/check_floorplan.tcl
	FLOORPLAN_DB=build/pwo_slice/4_place.odb openroad -no_init -no_splash -exit -threads 4 tests/cases/floorplan_flipped_window.tcl

clean:
	rm -rf build/*
