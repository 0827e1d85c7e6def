# Own gate-level checks: scan shift through every chain, and four-state reset

GATESIM_DIR ?= build/gatesim
SLICE_NETLIST ?= build/pwo_slice/6_final.v
TOP_NETLIST ?= build/tain_pwo/6_final.v
GATESIM_ENV = SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) CELL_DIR=$(PLATFORM_DIR)/verilog/stdcell

.PHONY: scan-shift scan-shift-slice scan-shift-top gatesim-place-netlists
.PHONY: reset-xsim reset-xsim-rtl reset-xsim-slice reset-xsim-top gatesim-negative

# Netlists of the placed databases, for runs before the final stage exists
# (SLICE_NETLIST=$(GATESIM_DIR)/pwo_slice_place.v and so on)
gatesim-place-netlists:
	@mkdir -p $(GATESIM_DIR)
	NETLIST_DB=build/pwo_slice/4_place.odb NETLIST_OUT=$(GATESIM_DIR)/pwo_slice_place.v \
	  openroad -no_init -no_splash -exit -threads 4 scripts/scan_shift/write_netlist.tcl
	NETLIST_DB=build/tain_pwo/4_place.odb NETLIST_OUT=$(GATESIM_DIR)/tain_pwo_place.v \
	  openroad -no_init -no_splash -exit -threads 4 scripts/scan_shift/write_netlist.tcl

# Scan shift
# The slice runs in Icarus, four-state, so that an X on a chain is seen. The
# top with its eight slices runs in Verilator, two-state, because Icarus needs
# about 7 minutes for one slice and the top has 8 times the flops and cycles.
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(GATESIM_ENV) scripts/scan_shift/run.sh slice $(GATESIM_DIR)/scan_slice icarus

scan-shift-top:
	$(GATESIM_ENV) scripts/scan_shift/run.sh top $(GATESIM_DIR)/scan_top verilator

# Four-state reset, RTL first
reset-xsim: reset-xsim-rtl reset-xsim-slice reset-xsim-top

reset-xsim-rtl:
	RTL_FILES="$(SLICE_RTL)" scripts/reset_xsim/run.sh rtl slice $(GATESIM_DIR)/reset_rtl_slice
	RTL_FILES="$(TOP_RTL)" scripts/reset_xsim/run.sh rtl top $(GATESIM_DIR)/reset_rtl_top

reset-xsim-slice: reset-xsim-rtl
	$(GATESIM_ENV) scripts/reset_xsim/run.sh netlist slice $(GATESIM_DIR)/reset_slice

reset-xsim-top: reset-xsim-rtl
	$(GATESIM_ENV) scripts/reset_xsim/run.sh netlist top $(GATESIM_DIR)/reset_top

# Bad inputs
# Each case passes only when its check fails with the expected message.
GATESIM_NEGATIVE = $(GATESIM_DIR)/negative

define gatesim_expect_failure
	@echo "case $(strip $(1))"
	@if $(strip $(2)) > $(GATESIM_NEGATIVE)/$(strip $(1)).log 2>&1; then \
	  cat $(GATESIM_NEGATIVE)/$(strip $(1)).log; echo "FAIL  $(strip $(1)): the check passed"; exit 1; fi
	@grep -Eq -- '$(strip $(3))' $(GATESIM_NEGATIVE)/$(strip $(1)).log || { \
	  cat $(GATESIM_NEGATIVE)/$(strip $(1)).log; echo "FAIL  $(strip $(1)): failed, but not with '$(strip $(3))'"; exit 1; }
	@echo "PASS  $(strip $(1)): rejected with '$(strip $(3))'"
endef

# The edited copy must differ, or the case would test the real design
define gatesim_edited_copy
	@mkdir -p $(dir $(3))
	sed -f $(1) $(2) > $(3)
	@! cmp -s $(2) $(3) || { echo "FAIL  $(1) changed nothing in $(2)"; exit 1; }
endef

gatesim-negative:
	@rm -rf $(GATESIM_NEGATIVE)
	@mkdir -p $(GATESIM_NEGATIVE)
	$(call gatesim_expect_failure,scan_missing_netlist,\
	  SLICE_NETLIST=$(GATESIM_NEGATIVE)/none.v scripts/scan_shift/run.sh slice $(GATESIM_NEGATIVE)/scan_missing_netlist,\
	  missing netlist)
	$(call gatesim_expect_failure,scan_unbalanced,\
	  SLICE_NETLIST=tests/cases/scan_unbalanced.v scripts/scan_shift/run.sh slice $(GATESIM_NEGATIVE)/scan_unbalanced,\
	  chains of 2 to 4 flops)
	$(call gatesim_expect_failure,scan_stuck_flops,\
	  SLICE_NETLIST=tests/cases/scan_stuck_flops.v scripts/scan_shift/run.sh slice $(GATESIM_NEGATIVE)/scan_stuck_flops,\
	  ^FAIL +scan shift: 2 of 8 chains wrong)
	@grep -Eq '^chain 3: .* [1-9][0-9]* wrong, 0 unknown' $(GATESIM_NEGATIVE)/scan_stuck_flops.log \
	  || { echo "FAIL  scan_stuck_flops: chain 3 not wrong"; exit 1; }
	@grep -Eq '^chain 5: .* [1-9][0-9]* unknown' $(GATESIM_NEGATIVE)/scan_stuck_flops.log \
	  || { echo "FAIL  scan_stuck_flops: chain 5 not unknown"; exit 1; }
	$(call gatesim_expect_failure,scan_stuck_flops_verilator,\
	  SLICE_NETLIST=tests/cases/scan_stuck_flops.v scripts/scan_shift/run.sh slice $(GATESIM_NEGATIVE)/scan_stuck_flops_verilator verilator,\
	  ^FAIL +scan shift: 2 of 8 chains wrong)
	$(call gatesim_edited_copy,tests/cases/scan_swapped_ends.sed,$(SLICE_NETLIST),$(GATESIM_NEGATIVE)/scan_swapped_ends.v)
	$(call gatesim_expect_failure,scan_swapped_ends,\
	  SLICE_NETLIST=$(GATESIM_NEGATIVE)/scan_swapped_ends.v scripts/scan_shift/run.sh slice $(GATESIM_NEGATIVE)/scan_swapped_ends,\
	  chain 2 ends at scan_out\[5\])
	$(call gatesim_expect_failure,reset_missing_netlist,\
	  SLICE_NETLIST=$(GATESIM_NEGATIVE)/none.v scripts/reset_xsim/run.sh netlist slice $(GATESIM_NEGATIVE)/reset_missing_netlist,\
	  missing netlist)
	$(call gatesim_edited_copy,tests/cases/reset_unreset_request.sed,rtl/slice/pwo_slice_request.sv,$(GATESIM_NEGATIVE)/rtl/pwo_slice_request.sv)
	$(call gatesim_expect_failure,reset_unreset_request,\
	  RTL_FILES="$(patsubst rtl/slice/pwo_slice_request.sv,$(GATESIM_NEGATIVE)/rtl/pwo_slice_request.sv,$(SLICE_RTL))" \
	  scripts/reset_xsim/run.sh rtl slice $(GATESIM_NEGATIVE)/reset_unreset_request,\
	  llc_req_valid is x)
