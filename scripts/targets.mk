# Physical targets that sign-off does not measure

TARGETS_DIR ?= build/targets
TARGETS_THREADS ?= 4

SLICE_NETLIST ?= build/pwo_slice/6_final.v
SLICE_SPEF ?= build/pwo_slice/6_final.spef
TOP_NETLIST ?= build/tain_pwo/6_final.v
TOP_SPEF ?= build/tain_pwo/6_final.spef
SLVT_DATABASES ?= build/pwo_slice/6_final.odb build/tain_pwo/6_final.odb
SHAPE_DATABASE ?= build/pwo_slice/2_floorplan.odb
CHANNELS_DATABASE ?= build/tain_pwo/2_floorplan.odb

TARGET_STA := timeout 3600 sta -no_init -no_splash -exit -threads $(TARGETS_THREADS)
TARGET_OPENROAD := timeout 600 openroad -no_init -no_splash -exit -threads $(TARGETS_THREADS)
FLAT_ENV = CLOCK_TREE_BUILT=1 SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) LIB_DIR=$(FLOW_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR)

# $(call target_check,NAME,COMMAND) runs a check with its log in TARGETS_DIR and its
# result lines on the console and in NAME.txt. A run that ends without a result
# line, times out or crashes fails.
define target_check
	@mkdir -p $(TARGETS_DIR)
	@start=$$(date +%s); status=0; \
	$(2) > $(TARGETS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $(TARGETS_DIR)/$(1).log > $(TARGETS_DIR)/$(1).txt; \
	if [ $$status -eq 124 ]; then echo "FAIL  $(1): timed out" >> $(TARGETS_DIR)/$(1).txt; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(TARGETS_DIR)/$(1).txt; then \
	  echo "FAIL  $(1): exit $$status with no failed item, see $(TARGETS_DIR)/$(1).log" >> $(TARGETS_DIR)/$(1).txt; fi; \
	if [ $$status -eq 0 ] && grep -q '^FAIL ' $(TARGETS_DIR)/$(1).txt; then status=1; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(TARGETS_DIR)/$(1).txt; then \
	  echo "FAIL  $(1): no result, see $(TARGETS_DIR)/$(1).log" >> $(TARGETS_DIR)/$(1).txt; status=1; fi; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" >> $(TARGETS_DIR)/$(1).txt; \
	grep -E '^(PASS|FAIL|INFO) ' $(TARGETS_DIR)/$(1).txt; \
	exit $$status
endef

# $(call target_reject,NAME,COMMAND,LINE) passes only when the check fails with a
# result line that starts with LINE, so a missing input does not count.
define target_reject
	@mkdir -p $(TARGETS_NEGATIVE)
	@status=0; $(2) > $(TARGETS_NEGATIVE)/$(1).log 2>&1 || status=$$?; \
	found=$$(grep -m1 '^$(3)' $(TARGETS_NEGATIVE)/$(1).log); \
	if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
	  echo "PASS  $(1) rejected: $$found" | tee $(TARGETS_NEGATIVE)/$(1).txt; \
	else \
	  echo "FAIL  $(1) not rejected with '$(3)' (exit $$status), see $(TARGETS_NEGATIVE)/$(1).log" \
	    | tee $(TARGETS_NEGATIVE)/$(1).txt; exit 1; \
	fi
endef

.PHONY: targets flat-timing clock-insertion slvt-share slice-shape channels
.PHONY: targets-negative targets-negative-timing targets-negative-clock targets-negative-slvt
.PHONY: targets-negative-shape targets-negative-channels

# Every check runs even after one has failed, and the target fails at the end
targets:
	@status=0; for target in flat-timing clock-insertion slvt-share slice-shape channels; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# One sta session for each corner and mode
FLAT_SESSIONS := slow-func slow-shift slow-capture fast-func fast-shift fast-capture

flat-timing:
	@status=0; for session in $(FLAT_SESSIONS); do \
	  $(MAKE) --no-print-directory flat-timing-$$session || status=1; done; \
	cat $(foreach session,$(FLAT_SESSIONS),$(TARGETS_DIR)/flat_timing_$(subst -,_,$(session)).txt) \
	  > $(TARGETS_DIR)/flat_timing.txt; \
	exit $$status

flat-timing-%:
	$(call target_check,flat_timing_$(subst -,_,$*),CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  PATHS_REPORT=$(TARGETS_DIR)/flat_timing_$(subst -,_,$*)_paths.txt $(FLAT_ENV) $(TARGET_STA) scripts/flat_timing.tcl)

clock-insertion:
	$(call target_check,clock_insertion,SINKS_REPORT=$(TARGETS_DIR)/clock_insertion_sinks.txt $(FLAT_ENV) $(TARGET_STA) scripts/clock_insertion.tcl)

slvt-share:
	$(call target_check,slvt_share,SLVT_DATABASES="$(SLVT_DATABASES)" $(TARGET_OPENROAD) scripts/slvt_share.tcl)

slice-shape:
	$(call target_check,slice_shape,SHAPE_DATABASE=$(SHAPE_DATABASE) $(TARGET_OPENROAD) scripts/slice_shape.tcl)

channels:
	$(call target_check,channels,CHANNELS_DATABASE=$(CHANNELS_DATABASE) $(TARGET_OPENROAD) scripts/channels.tcl)

# Each check must reject its bad input from tests/cases
TARGETS_NEGATIVE = $(TARGETS_DIR)/negative

targets-negative:
	@status=0; for target in timing clock slvt shape channels; do \
	  $(MAKE) --no-print-directory targets-negative-$$target || status=1; done; exit $$status

TIGHT_PERIOD_RUN = CORNER=slow MODE=func TIMING_SDC=tests/cases/targets_tight_period.sdc \
  PATHS_REPORT=$(TARGETS_NEGATIVE)/tight_period_paths.txt $(FLAT_ENV) $(TARGET_STA) scripts/flat_timing.tcl

targets-negative-timing:
	$(call target_reject,tight_period,$(TIGHT_PERIOD_RUN),FAIL  slow func setup)

SLOW_SLICE_CLOCK_RUN = TIMING_SDC=tests/cases/targets_slow_slice_clock.sdc \
  SINKS_REPORT=$(TARGETS_NEGATIVE)/slow_slice_clock_sinks.txt $(FLAT_ENV) $(TARGET_STA) scripts/clock_insertion.tcl

targets-negative-clock:
	$(call target_reject,slow_slice_clock,$(SLOW_SLICE_CLOCK_RUN),FAIL  insertion)
	tclsh tests/cases/tree_report_missing_section.tcl

targets-negative-slvt:
	@mkdir -p $(TARGETS_NEGATIVE)
	SLVT_SOURCE=$(firstword $(SLVT_DATABASES)) SLVT_COPY=$(TARGETS_NEGATIVE)/slvt_swap.odb \
	  $(TARGET_OPENROAD) tests/cases/targets_slvt_swap.tcl > $(TARGETS_NEGATIVE)/slvt_swap_copy.log 2>&1
	$(call target_reject,slvt_swap,SLVT_DATABASES=$(TARGETS_NEGATIVE)/slvt_swap.odb $(TARGET_OPENROAD) scripts/slvt_share.tcl,FAIL  pwo_slice slvt_share)

targets-negative-shape:
	@mkdir -p $(TARGETS_NEGATIVE)
	SHAPE_SOURCE=$(SHAPE_DATABASE) SHAPE_COPY=$(TARGETS_NEGATIVE)/narrow_slice.odb \
	  $(TARGET_OPENROAD) tests/cases/targets_narrow_slice.tcl > $(TARGETS_NEGATIVE)/narrow_slice_copy.log 2>&1
	$(call target_reject,narrow_slice,SHAPE_DATABASE=$(TARGETS_NEGATIVE)/narrow_slice.odb $(TARGET_OPENROAD) scripts/slice_shape.tcl,FAIL  aspect)

targets-negative-channels:
	@mkdir -p $(TARGETS_NEGATIVE)
	CHANNELS_SOURCE=$(CHANNELS_DATABASE) CHANNELS_COPY=$(TARGETS_NEGATIVE)/moved_slice.odb \
	  $(TARGET_OPENROAD) tests/cases/targets_moved_slice.tcl > $(TARGETS_NEGATIVE)/moved_slice_copy.log 2>&1
	$(call target_reject,moved_slice,CHANNELS_DATABASE=$(TARGETS_NEGATIVE)/moved_slice.odb $(TARGET_OPENROAD) scripts/channels.tcl,FAIL  channel u_slice1-u_slice2)

# The functional SDC cuts setup into the slices' scan inputs on this result;
# the negative case holds scan_en high and must fail
.PHONY: scan-input-proof scan-input-proof-negative
scan-input-proof: build/pwo_slice/6_final.odb
	PROOF_DB=$< LIB_DIR=$(FLOW_LIB_DIR) $(TARGET_OPENROAD) scripts/scan_input_proof.tcl

scan-input-proof-negative: build/pwo_slice/6_final.odb
	! PROOF_DB=$< LIB_DIR=$(FLOW_LIB_DIR) SCAN_EN_VALUE=1 $(TARGET_OPENROAD) scripts/scan_input_proof.tcl
	@echo "PASS  the proof fails with scan_en held high"
