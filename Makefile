# Tain-PWO: build, checks and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
-include model/model.mk
-include $(sort $(wildcard scripts/*.mk))

SIGNOFF ?= signoff
CI_DIR := build/ci

.PHONY: all ci function early floorplan-check signoff signoff-runs own-checks handoff handoff-check bumps clean

# Both levels to GDS, and the hand-off views
all: handoff

# Every landing: lock, design, bench and mutants at both levels, the constraints
# of both levels before routing, and the slice placed to its floorplan targets
ci: function early floorplan-check

function:
	$(SIGNOFF) run signoff/tain_pwo.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tain_pwo_function
	$(SIGNOFF) run signoff/pwo_slice.toml --only lock,design,bench,coverage --out $(CI_DIR)/pwo_slice_function
	tests/cases/tb_window_faults.sh $(CI_DIR)/tb_window_faults
	tests/cases/tb_window_depth.sh $(CI_DIR)/tb_window_depth
	tests/cases/tb_revision_faults.sh $(CI_DIR)/tb_revision_faults
	tests/cases/tb_mutant_faults.sh $(CI_DIR)/tb_mutant_faults

early: build/pwo_slice/4_place.odb build/tain_pwo/1_synth.v
	$(SIGNOFF) run signoff/pwo_slice.toml --early build/pwo_slice/4_place.odb --out $(CI_DIR)/pwo_slice_early
	$(SIGNOFF) run signoff/tain_pwo.toml --early build/tain_pwo/1_synth.v --out $(CI_DIR)/tain_pwo_early

# Starting utilization is judged on the floorplan's report, the rest on the
# placed slice, whose repair buffers sit on top of the 54%. The check must
# also reject a slice whose window RAM has been turned or whose pin has moved.
floorplan-check: build/pwo_slice/4_place.odb
	awk '$$1 == "utilization" {value = $$2} END {if (value == "" || value < 51 || value > 57) {print "FAIL  starting utilization " value; exit 1}; print "PASS  starting utilization " value " %"}' build/pwo_slice/reports/2_floorplan_area.txt
	CHECK_UTILIZATION=0 openroad -no_init -no_splash -exit -threads 4 -db build/pwo_slice/4_place.odb scripts/check_floorplan.tcl
	FLOORPLAN_DB=build/pwo_slice/4_place.odb openroad -no_init -no_splash -exit -threads 4 tests/cases/floorplan_flipped_window.tcl
	FLOORPLAN_DB=build/pwo_slice/4_place.odb openroad -no_init -no_splash -exit -threads 4 tests/cases/floorplan_moved_pin.tcl

# Full sign-off from a clean checkout: both levels to GDS, the command at
# both levels, and our own checks. Every part runs, and the target fails at
# the end if any part failed.
# The slice's run starts once the slice is streamed and its views written, so
# it runs beside the top's flow; the top's run and the own checks that need
# no sign-off result run side by side once both levels are built. The top's
# run waits for the slice's, whose report its macro entry reads, but runs
# whatever that verdict. The drop maps read both runs' voltage files, so they
# come last. Each run's exit status is kept, and the target fails at the end
# if any part failed.
SIGNOFF_DIR := build/signoff_runs
SIGNOFF_JOBS ?= 3
OWN_CHECKS_BUILT := targets targets-negative scan-input-proof scan-input-proof-negative scan-shift reset-xsim gatesim-negative power-ratio power-negative \
  power-reports power-reports-negative handoff-check
OWN_CHECKS_RUNS := ir-map ir-map-negative
.PHONY: signoff-slice-run signoff-top-run own-checks-built

# Tools and Python modules that the run needs, checked before its five hours
# start: the clean run at 2d4e809 built both levels and then stopped its drop
# maps on a missing matplotlib. PREFLIGHT_MODULES and PREFLIGHT_TOOLS can be
# given a name that is missing, to see the check fail.
PREFLIGHT_MODULES ?= matplotlib
PREFLIGHT_TOOLS ?= yosys openroad sta klayout iverilog verilator $(SIGNOFF)
.PHONY: signoff-preflight
signoff-preflight:
	@status=0; \
	for module in $(PREFLIGHT_MODULES); do \
	  python3 -c "import $$module" 2>/dev/null || { echo "FAIL  preflight: Python module $$module is missing"; status=1; }; \
	done; \
	for tool in $(PREFLIGHT_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "FAIL  preflight: tool $$tool is missing"; status=1; }; \
	done; \
	test $$status = 0 && echo "PASS  preflight: $(PREFLIGHT_MODULES) and $(PREFLIGHT_TOOLS) found"; exit $$status

signoff: signoff-preflight
	@rm -f $(SIGNOFF_DIR)/*.status
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-top-run own-checks-built || status=1; \
	for target in $(OWN_CHECKS_RUNS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	for part in pwo_slice tain_pwo own_checks; do \
	  test "$$(cat $(SIGNOFF_DIR)/$$part.status 2>/dev/null)" = 0 || { echo "FAIL  $$part (status $$(cat $(SIGNOFF_DIR)/$$part.status 2>/dev/null || echo missing))"; status=1; }; \
	done; \
	exit $$status

signoff-slice-run: build/pwo_slice/6_final.gds $(SLICE_VIEWS) $(SLICE_TYPICAL_VIEW)
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/pwo_slice.toml --out $(SIGNOFF_DIR)/pwo_slice; echo $$? > $(SIGNOFF_DIR)/pwo_slice.status

signoff-top-run: all signoff-slice-run
	$(SIGNOFF) run signoff/tain_pwo.toml --out $(SIGNOFF_DIR)/tain_pwo; echo $$? > $(SIGNOFF_DIR)/tain_pwo.status

own-checks-built: all
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; for target in $(OWN_CHECKS_BUILT); do \
	  $(MAKE) --no-print-directory -j1 $$target || status=1; done; echo $$status > $(SIGNOFF_DIR)/own_checks.status

# Both runs of the command one after the other, on what is built
signoff-runs:
	@status=0; \
	$(SIGNOFF) run signoff/pwo_slice.toml --out $(SIGNOFF_DIR)/pwo_slice || status=1; \
	$(SIGNOFF) run signoff/tain_pwo.toml --out $(SIGNOFF_DIR)/tain_pwo || status=1; \
	exit $$status

own-checks:
	@status=0; for target in $(OWN_CHECKS_BUILT) $(OWN_CHECKS_RUNS); do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist,
# SPEF and the constraints of each mode
# The kit has one extraction model, so the SPEF of each corner is the same
# extraction under the corner's name.
HANDOFF_DIR := build/handoff

handoff: build/pwo_slice/6_final.gds build/tain_pwo/6_final.gds $(SLICE_VIEWS) $(SLICE_TYPICAL_VIEW) $(TOP_VIEWS)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/pwo_slice $(HANDOFF_DIR)/tain_pwo
	for level in pwo_slice tain_pwo; do \
	  cp build/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp build/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  for corner in slow typical fast; do \
	    cp build/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef; \
	    cp build/$$level/$${level}_$$corner.lib $(HANDOFF_DIR)/$$level/; \
	  done; \
	  cp build/$$level/$$level.lef $(HANDOFF_DIR)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/$${level}_capture.sdc $(HANDOFF_DIR)/$$level/; \
	done
	ls -l $(HANDOFF_DIR)/*

# Hand-off views read back: the slice's LEF and Liberty must be the files
# that the top's timing ECO read, and flat timing runs on the handed-off
# netlists and SPEF
HANDOFF_CHECK_DIR := build/handoff_check

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	test -s build/tain_pwo/.eco.md5 || { echo "FAIL  no top ECO checksum"; exit 1; }; \
	for view in pwo_slice.lef pwo_slice_slow.lib pwo_slice_fast.lib; do \
	  test -s $(HANDOFF_DIR)/pwo_slice/$$view || { echo "FAIL  $$view missing from the hand-off"; status=1; continue; }; \
	  sum=$$(md5sum < $(HANDOFF_DIR)/pwo_slice/$$view | cut -d' ' -f1); \
	  if grep -q "^$$sum  build/pwo_slice/$$view$$" build/tain_pwo/.eco.md5; then \
	    echo "PASS  $$view is the view that the top's ECO read"; \
	  else echo "FAIL  $$view differs from the view that the top's ECO read"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory flat-timing TARGETS_DIR=$(HANDOFF_CHECK_DIR) \
	  SLICE_NETLIST=$(HANDOFF_DIR)/pwo_slice/pwo_slice.v SLICE_SPEF=$(HANDOFF_DIR)/pwo_slice/pwo_slice_slow.spef \
	  TOP_NETLIST=$(HANDOFF_DIR)/tain_pwo/tain_pwo.v TOP_SPEF=$(HANDOFF_DIR)/tain_pwo/tain_pwo_slow.spef || status=1; \
	exit $$status

# Bump feed points for the drop analysis, generated from the top's grid and
# committed with this rule
bumps: build/tain_pwo/3_pdn.odb
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=build/tain_pwo $(FLOW_ENV) \
	  openroad -no_init -no_splash -exit -threads 4 flow/bump_sources_run.tcl > build/tain_pwo/bumps.out
	sed -n '/^# Generated/,$$p' build/tain_pwo/bumps.out > signoff/tain_pwo_bumps.toml

clean:
	rm -rf build/*
