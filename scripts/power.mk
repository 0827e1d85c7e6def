# Idle and quarter-load standard-cell power of the flat top, against the sustained run

POWER_DIR ?= build/power_ratio
TOP_NETLIST ?= build/tain_pwo/6_final.v
SLICE_NETLIST ?= build/pwo_slice/6_final.v
TOP_SPEF ?= build/tain_pwo/6_final.spef
SLICE_SPEF ?= build/pwo_slice/6_final.spef
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_PERIOD_NS := 1.176
POWER_RUNS := sustained quarter idle
POWER_MIN_ANNOTATED ?= 95
POWER_JOBS ?= 4

# A top netlist that predates the RTL cannot run the bench, so the RTL top can
# stand in for it (POWER_TOP_SOURCE=rtl). The slices stay gate level, and the
# top's cells then take RTL activity by net and register name.
POWER_TOP_SOURCE ?= netlist
POWER_MIN_ANNOTATED_TOP ?= $(POWER_MIN_ANNOTATED)

POWER_TOOLS := scripts/power_ratio
POWER_LIBERTY := $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  OA_$(vt)VT_TT_nldm_211120.lib.gz SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib,$(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
POWER_SRAM_MODELS := sim/fakeram7_64x256.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
POWER_BENCH := tb/pwo_tb_pkg.sv $(filter-out tb/pwo_tb_pkg.sv,$(sort $(wildcard tb/*.sv)))
POWER_SIM := $(POWER_DIR)/sim/Vpower_dump

ifeq ($(POWER_TOP_SOURCE),rtl)
POWER_DESIGN := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(SLICE_NETLIST)
else
POWER_DESIGN := rtl/common/pwo_pkg.sv $(TOP_NETLIST) $(SLICE_NETLIST)
endif

# Wall time of a step, kept beside its output
timed = start=$$(date +%s); $(1); status=$$?; echo "$$(( $$(date +%s) - start ))" > $(2); exit $$status

# Netlists and parasitics are never prerequisites, so that no flow stage is
# started from here. Their checksums decide what is rerun, and a missing file
# stops the run.
define power_stamp
	@mkdir -p $(@D)
	@$(if $(strip $(1)),md5sum $(1),echo none) > $@.new
	@echo '$(2)' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(POWER_DIR)/netlists.md5: FORCE
	$(call power_stamp,$(TOP_NETLIST) $(SLICE_NETLIST),$(POWER_TOP_SOURCE))

$(POWER_DIR)/parasitics.md5: FORCE
	$(call power_stamp,$(TOP_SPEF) $(SLICE_SPEF),)

.PHONY: power-ratio power-negative power-dev-netlists

power-ratio: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/figures.txt)
	python3 $(POWER_TOOLS)/check.py $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_DIR)/$(run)) \
	  --min-annotated $(POWER_MIN_ANNOTATED) $(if $(filter rtl,$(POWER_TOP_SOURCE)),--min-annotated-top $(POWER_MIN_ANNOTATED_TOP)) \
	  | tee $(POWER_DIR)/check.txt; exit $${PIPESTATUS[0]}

# Models of the cells in use, from the typical Liberty
$(POWER_DIR)/cells.v: $(POWER_DIR)/netlists.md5 $(POWER_TOOLS)/cell_models.py
	@mkdir -p $(@D)
	python3 $(POWER_TOOLS)/cell_models.py --liberty $(POWER_LIBERTY) --netlist $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --skip $(basename $(notdir $(POWER_SRAM_MODELS))) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Gate-level bench. Cell internals are not traced, and nets whose names begin
# with an underscore are, because most netlist nets do.
$(POWER_SIM): $(POWER_DIR)/cells.v $(filter-out $(TOP_NETLIST) $(SLICE_NETLIST),$(POWER_DESIGN)) $(POWER_SRAM_MODELS) $(POWER_BENCH) $(POWER_TOOLS)/power_dump.sv
	@mkdir -p $(@D)
	{ echo '/* verilator tracing_off */'; cat $<; } > $(@D)/cells.v
	$(call timed,verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module power_dump --Mdir $(@D)/obj -o ../Vpower_dump -j $(POWER_JOBS) --build-jobs $(POWER_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(@D)/cells.v $(POWER_SRAM_MODELS) $(POWER_DESIGN) $(POWER_BENCH) $(POWER_TOOLS)/power_dump.sv \
	  > $(@D)/build.log 2>&1,$(@D)/build.seconds)

# One bench run, its VCD and the pin activity over its steady window
.PRECIOUS: $(POWER_DIR)/%/bench.log $(POWER_DIR)/%/activity.saif

$(POWER_DIR)/%/bench.log: $(POWER_SIM)
	@mkdir -p $(@D)
	cp $(POWER_DIR)/sim/build.seconds $(@D)/1_simulation_build.seconds
	$(call timed,$(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) +vcd=$(@D)/bench.vcd > $@.new,$(@D)/2_bench.seconds)
	mv $@.new $@

$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/bench.log $(POWER_TOOLS)/activity.py
	$(call timed,python3 $(POWER_TOOLS)/activity.py --vcd $(@D)/bench.vcd --log $< --netlist $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --period-ns $(POWER_PERIOD_NS) --saif $@.new --summary $(@D)/activity.json,$(@D)/3_activity.seconds)
	mv $@.new $@

# Power of the flat top at the typical corner
$(POWER_DIR)/%/figures.txt: $(POWER_DIR)/%/activity.saif $(POWER_DIR)/parasitics.md5 $(POWER_TOOLS)/power.tcl $(POWER_TOOLS)/power.sdc
	$(call timed,PLATFORM_DIR=$(POWER_PLATFORM) POWER_OUT=$(@D) POWER_SAIF=$< \
	  POWER_TOP_NETLIST=$(TOP_NETLIST) POWER_SLICE_NETLIST=$(SLICE_NETLIST) POWER_TOP_SPEF=$(TOP_SPEF) POWER_SLICE_SPEF=$(SLICE_SPEF) \
	  sta -no_init -no_splash -exit $(POWER_TOOLS)/power.tcl > $(@D)/sta.log 2>&1,$(@D)/4_power.seconds)

# The check must reject an idle run whose clock gates all stay open, and a VCD
# that ends before the steady window
power-negative: $(POWER_DIR)/idle/activity.saif $(POWER_DIR)/parasitics.md5
	@mkdir -p $(POWER_DIR)/negative
	cp $(POWER_DIR)/idle/activity.json $(POWER_DIR)/negative/
	PLATFORM_DIR=$(POWER_PLATFORM) POWER_OUT=$(POWER_DIR)/negative POWER_SAIF=$< POWER_ACTIVITY_EDIT=tests/cases/power_idle_gates_open.tcl \
	  POWER_TOP_NETLIST=$(TOP_NETLIST) POWER_SLICE_NETLIST=$(SLICE_NETLIST) POWER_TOP_SPEF=$(TOP_SPEF) POWER_SLICE_SPEF=$(SLICE_SPEF) \
	  sta -no_init -no_splash -exit $(POWER_TOOLS)/power.tcl > $(POWER_DIR)/negative/sta.log 2>&1
	! python3 $(POWER_TOOLS)/check.py --run idle=$(POWER_DIR)/negative --min-annotated $(POWER_MIN_ANNOTATED) \
	  $(if $(filter rtl,$(POWER_TOP_SOURCE)),--min-annotated-top $(POWER_MIN_ANNOTATED_TOP)) > $(POWER_DIR)/negative/check.txt
	grep -q '^FAIL  idle: clock gates open in idle' $(POWER_DIR)/negative/check.txt
	@echo "PASS  an idle run with every clock gate open is rejected"
	! python3 $(POWER_TOOLS)/activity.py --vcd tests/cases/power_short.vcd --log tests/cases/power_short.log \
	  --netlist $(TOP_NETLIST) $(SLICE_NETLIST) --period-ns $(POWER_PERIOD_NS) \
	  --saif $(POWER_DIR)/negative/short.saif --summary $(POWER_DIR)/negative/short.json 2> $(POWER_DIR)/negative/short.txt
	grep -q 'before the window' $(POWER_DIR)/negative/short.txt
	@echo "PASS  a VCD that ends before the steady window is rejected"

# Netlists and placement-estimated parasitics for trials before routing, from
# the placed or clock-tree databases (POWER_DEV_STAGE=5_cts)
POWER_DEV_STAGE ?= 4_place

power-dev-netlists:
	@mkdir -p $(POWER_DIR)/dev
	PLATFORM_DIR=$(POWER_PLATFORM) PLACED_DB=build/pwo_slice/$(POWER_DEV_STAGE).odb OUT_VERILOG=$(POWER_DIR)/dev/pwo_slice.v \
	  OUT_SPEF=$(POWER_DIR)/dev/pwo_slice.spef openroad -no_init -no_splash -exit -threads 1 \
	  $(POWER_TOOLS)/dev_netlist.tcl > $(POWER_DIR)/dev/pwo_slice.log 2>&1
	PLATFORM_DIR=$(POWER_PLATFORM) PLACED_DB=build/tain_pwo/$(POWER_DEV_STAGE).odb SLICE_LIBERTY=build/pwo_slice/pwo_slice_slow.lib \
	  OUT_VERILOG=$(POWER_DIR)/dev/tain_pwo.v OUT_SPEF=$(POWER_DIR)/dev/tain_pwo.spef openroad -no_init -no_splash -exit -threads 1 \
	  $(POWER_TOOLS)/dev_netlist.tcl > $(POWER_DIR)/dev/tain_pwo.log 2>&1

# Reports of the full, quarter and idle loads on the same runs, their check,
# and an excerpt for the integration notes. POWER_RUN_NAME names the physical
# run whose netlists and parasitics were read.
POWER_REPORT_DIR ?= build/power_reports
POWER_RUN_NAME ?= unnamed
POWER_SRAM_COUNT := 32

.PHONY: power-reports power-reports-negative

power-reports: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/figures.txt)
	python3 $(POWER_TOOLS)/report.py --run full=$(POWER_DIR)/sustained --run quarter=$(POWER_DIR)/quarter --run idle=$(POWER_DIR)/idle \
	  --name '$(POWER_RUN_NAME)' --commit $$(git describe --always --dirty --abbrev=7) \
	  --netlists $(POWER_DIR)/netlists.md5 --parasitics $(POWER_DIR)/parasitics.md5 --out $(POWER_REPORT_DIR)
	python3 $(POWER_TOOLS)/check_reports.py --reports $(POWER_REPORT_DIR) --srams $(POWER_SRAM_COUNT) \
	  --min-annotated $(POWER_MIN_ANNOTATED) | tee $(POWER_REPORT_DIR)/check.txt; exit $${PIPESTATUS[0]}

# The SRAM count must match the hand count of a small VCD, and the reports
# must be refused without an SRAM section, without a run's activity, or with
# an SRAM whose enable has no activity. The fixture has one slice of four SRAMs.
POWER_FIXTURE := tests/cases/power_reports
POWER_NEGATIVE_DIR := $(POWER_REPORT_DIR)/negative
power_report_runs = --run full=$(1)/sustained --run quarter=$(1)/quarter --run idle=$(1)/idle --name fixture --commit none

power-reports-negative:
	@rm -rf $(POWER_NEGATIVE_DIR) && mkdir -p $(POWER_NEGATIVE_DIR)
	python3 $(POWER_TOOLS)/activity.py --vcd tests/cases/power_sram.vcd --log tests/cases/power_sram.log \
	  --netlist tests/cases/power_sram.v --period-ns 1.0 --saif $(POWER_NEGATIVE_DIR)/sram.saif \
	  --summary $(POWER_NEGATIVE_DIR)/sram.json > $(POWER_NEGATIVE_DIR)/sram.txt
	python3 -c 'import json, sys; found = json.load(open(sys.argv[1])); expected = json.load(open(sys.argv[2])); \
	  sys.exit(any(found[key] != expected[key] for key in expected))' $(POWER_NEGATIVE_DIR)/sram.json tests/cases/power_sram.json
	@echo "PASS  SRAM cycles of the small VCD match its hand count"
	python3 $(POWER_TOOLS)/report.py $(call power_report_runs,$(POWER_FIXTURE)) --out $(POWER_NEGATIVE_DIR)/good > /dev/null
	python3 $(POWER_TOOLS)/check_reports.py --reports $(POWER_NEGATIVE_DIR)/good --srams 4 > $(POWER_NEGATIVE_DIR)/good.txt
	@echo "PASS  the fixture's reports pass"
	cp -r $(POWER_NEGATIVE_DIR)/good $(POWER_NEGATIVE_DIR)/no_srams
	sed -i -f tests/cases/power_reports_no_srams.sed $(POWER_NEGATIVE_DIR)/no_srams/idle.rpt
	! python3 $(POWER_TOOLS)/check_reports.py --reports $(POWER_NEGATIVE_DIR)/no_srams --srams 4 > $(POWER_NEGATIVE_DIR)/no_srams.txt
	grep -q '^FAIL  idle: idle.rpt has every section and figure; missing \[srams\]' $(POWER_NEGATIVE_DIR)/no_srams.txt
	@echo "PASS  a report without its SRAM section is rejected"
	cp -r $(POWER_FIXTURE) $(POWER_NEGATIVE_DIR)/no_activity
	rm $(POWER_NEGATIVE_DIR)/no_activity/idle/activity.json
	! python3 $(POWER_TOOLS)/report.py $(call power_report_runs,$(POWER_NEGATIVE_DIR)/no_activity) \
	  --out $(POWER_NEGATIVE_DIR)/no_activity/reports 2> $(POWER_NEGATIVE_DIR)/no_activity.txt
	grep -q '^FAIL  idle: activity.json missing in' $(POWER_NEGATIVE_DIR)/no_activity.txt
	@echo "PASS  a run without its activity file is rejected"
	cp -r $(POWER_FIXTURE) $(POWER_NEGATIVE_DIR)/unsampled
	sed -i '0,/"pins_without_activity": \[\]/s//"pins_without_activity": ["ren_in"]/' $(POWER_NEGATIVE_DIR)/unsampled/quarter/activity.json
	! python3 $(POWER_TOOLS)/report.py $(call power_report_runs,$(POWER_NEGATIVE_DIR)/unsampled) \
	  --out $(POWER_NEGATIVE_DIR)/unsampled/reports 2> $(POWER_NEGATIVE_DIR)/unsampled.txt
	grep -q '^FAIL  quarter: SRAM pins without activity' $(POWER_NEGATIVE_DIR)/unsampled.txt
	@echo "PASS  an SRAM whose enable has no activity is rejected"
