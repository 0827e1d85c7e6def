# Tain-PWO: build, checks and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
-include model/model.mk
-include $(sort $(wildcard scripts/*.mk))

SIGNOFF ?= signoff
CI_DIR := build/ci

.PHONY: all ci function early floorplan-check signoff clean

all: slice-place top-place

# Every landing: lock, design, bench and mutants at both levels, the constraints
# of both levels before routing, and the slice placed to its floorplan targets
ci: function early floorplan-check

function:
	$(SIGNOFF) run signoff/tain_pwo.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tain_pwo_function
	$(SIGNOFF) run signoff/pwo_slice.toml --only lock,design,bench,coverage --out $(CI_DIR)/pwo_slice_function
	tests/cases/tb_window_faults.sh $(CI_DIR)/tb_window_faults

early: build/pwo_slice/4_place.odb build/tain_pwo/1_synth.v
	$(SIGNOFF) run signoff/pwo_slice.toml --early build/pwo_slice/4_place.odb --out $(CI_DIR)/pwo_slice_early
	$(SIGNOFF) run signoff/tain_pwo.toml --early build/tain_pwo/1_synth.v --out $(CI_DIR)/tain_pwo_early

# The check must also reject a slice whose window RAM has been turned
# Starting utilization is judged on the floorplan's report, the rest on the
# placed slice, whose repair buffers sit on top of the 54%.
floorplan-check: build/pwo_slice/4_place.odb
	awk '$$1 == "utilization" {value = $$2} END {if (value == "" || value < 51 || value > 57) {print "FAIL  starting utilization " value; exit 1}; print "PASS  starting utilization " value " %"}' build/pwo_slice/reports/2_floorplan_area.txt
	CHECK_UTILIZATION=0 openroad -no_init -no_splash -exit -threads 4 -db build/pwo_slice/4_place.odb scripts/check_floorplan.tcl
	FLOORPLAN_DB=build/pwo_slice/4_place.odb openroad -no_init -no_splash -exit -threads 4 tests/cases/floorplan_flipped_window.tcl

clean:
	rm -rf build/*
