# Physical flow of pwo_slice and tain_pwo

FLOW_THREADS ?= 8
# Last detailed-route pass of a development run; empty for sign-off
ROUTE_END_ITER ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := build/flow/lib

COMMON_RTL := rtl/common/pwo_pkg.sv $(filter-out rtl/common/pwo_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# The flow SDC leaves scan_en free so that shift paths get hold repair. It
# sources the functional one, so both count as inputs of a stage.
flow_sdc = $(firstword $(wildcard constraints/$(1)_flow.sdc) constraints/$(1)_func.sdc)
SLICE_SDC ?= $(call flow_sdc,pwo_slice)
TOP_SDC ?= $(call flow_sdc,tain_pwo)
SLICE_SDC_FILES = $(sort $(SLICE_SDC) constraints/pwo_slice_func.sdc)
TOP_SDC_FILES = $(sort $(TOP_SDC) constraints/tain_pwo_func.sdc)

SLICE_VIEWS := build/pwo_slice/pwo_slice.lef build/pwo_slice/pwo_slice_slow.lib build/pwo_slice/pwo_slice_fast.lib
SLICE_TYPICAL_VIEW := build/pwo_slice/pwo_slice_typical.lib

# The top's stages from floorplan to detailed route read the slice's early
# views, written from its clock-tree stage, so that they run beside the
# slice's routing; its ECO, final stage and views read the routed slice's.
# The abstract's obstructions cover the whole outline on each occupied layer,
# so the early LEF is the routed one's, and the ECO stops if they differ.
# TOP_PLACE_VIEWS = final places the top on the routed slice's views.
TOP_PLACE_VIEWS ?= early
SLICE_EARLY_DIR := build/pwo_slice/early
SLICE_EARLY_VIEWS := $(SLICE_EARLY_DIR)/pwo_slice.lef $(SLICE_EARLY_DIR)/pwo_slice_slow.lib $(SLICE_EARLY_DIR)/pwo_slice_fast.lib
ifeq ($(TOP_PLACE_VIEWS),early)
TOP_PLACE_VIEW_DIR := $(SLICE_EARLY_DIR)
TOP_PLACE_SLICE_VIEWS := $(SLICE_EARLY_VIEWS)
else ifeq ($(TOP_PLACE_VIEWS),final)
TOP_PLACE_VIEW_DIR := build/pwo_slice
TOP_PLACE_SLICE_VIEWS := $(SLICE_VIEWS)
else
$(error TOP_PLACE_VIEWS is early or final, not $(TOP_PLACE_VIEWS))
endif

# Threads: the slice's stages and the top's up to detailed route at
# FLOW_THREADS, side by side; the top's ECO and final stage, which run alone
# but for the slice's sign-off, at TOP_ECO_THREADS. Each stage's count is in
# its checksum, so a run repeats exactly.
TOP_ECO_THREADS ?= 12

OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(FLOW_LIB_DIR) THREADS=$(FLOW_THREADS)

# A stage reruns only when the content of its inputs changes. Each stage keeps
# a checksum of its inputs and settings, rewritten only when it differs.
define checksum
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# Liberty files unpacked once for Yosys and ABC
$(FLOW_LIB_DIR)/.unpacked:
	@mkdir -p $(@D)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	touch $@

# Home slice
.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-final slice-gds slice-abstract
slice: slice-gds slice-abstract
slice-synth: build/pwo_slice/1_synth.v
slice-floorplan: build/pwo_slice/2_floorplan.odb
slice-pdn: build/pwo_slice/3_pdn.odb
slice-place: build/pwo_slice/4_place.odb
slice-cts: build/pwo_slice/5_cts.odb
slice-grt: build/pwo_slice/6_grt.odb
slice-route: build/pwo_slice/6_route.odb
slice-final: build/pwo_slice/6_final.odb
slice-gds: build/pwo_slice/6_final.gds
slice-abstract: $(SLICE_VIEWS) $(SLICE_TYPICAL_VIEW)

build/pwo_slice/.synth.md5: FORCE $(FLOW_LIB_DIR)/.unpacked
	$(call checksum,$(SLICE_RTL) flow/synth.tcl,$(SLICE_RTL))

build/pwo_slice/1_synth.v: build/pwo_slice/.synth.md5
	DESIGN=pwo_slice RTL="$(SLICE_RTL)" BLACKBOX= CLOCK_PS=1176 \
	OUT_DIR=$(@D) REPORTS_DIR=$(@D)/reports $(FLOW_ENV) \
	yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl

build/pwo_slice/.floorplan.md5: build/pwo_slice/1_synth.v FORCE
	$(call checksum,$< $(SLICE_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_swap.tcl flow/slice_pins.tcl flow/slice_floorplan.tcl,$(FLOW_THREADS))

build/pwo_slice/2_floorplan.odb: build/pwo_slice/.floorplan.md5
	DESIGN=pwo_slice SDC=$(SLICE_SDC) OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/2_floorplan.log flow/slice_floorplan.tcl

build/pwo_slice/.pdn.md5: build/pwo_slice/2_floorplan.odb FORCE
	$(call checksum,$< $(SLICE_SDC_FILES) flow/setup.tcl flow/report.tcl flow/slice_pdn.tcl,$(FLOW_THREADS))

build/pwo_slice/3_pdn.odb: build/pwo_slice/.pdn.md5
	DESIGN=pwo_slice SDC=$(SLICE_SDC) OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/3_pdn.log flow/slice_pdn.tcl

build/pwo_slice/.place.md5: build/pwo_slice/3_pdn.odb FORCE
	$(call checksum,$< $(SLICE_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_stitch.tcl flow/place.tcl,$(FLOW_THREADS))

build/pwo_slice/4_place.odb: build/pwo_slice/.place.md5
	DESIGN=pwo_slice SDC=$(SLICE_SDC) OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/4_place.log flow/place.tcl

SLICE_STAGE = DESIGN=pwo_slice SDC=$(SLICE_SDC) OUT_DIR=build/pwo_slice $(FLOW_ENV)

build/pwo_slice/.cts.md5: build/pwo_slice/4_place.odb FORCE
	$(call checksum,$< $(SLICE_SDC_FILES) flow/setup.tcl flow/report.tcl flow/clock_groups.tcl scripts/clock_insertion.tcl flow/slice_cts.tcl,$(FLOW_THREADS))

build/pwo_slice/5_cts.odb: build/pwo_slice/.cts.md5
	$(SLICE_STAGE) $(OPENROAD) -log $(@D)/logs/5_cts.log flow/slice_cts.tcl

# Global route, detailed route, timing ECO and final database, the same
# scripts at both levels
# The ECO's first round routes every net again at both levels. Partial
# routes after a first round's repair held 183 violations at the slice (run
# c19) and 293 at the top (run t23c) between new and kept wires through
# every pass and cleanup, while the whole reroute converges as the route
# stage's. Its second round repairs what the reroute moved and routes only
# the nets it touched.
ECO_FULL_ROUTE_pwo_slice := 1
ECO_FULL_ROUTE_tain_pwo := 1
# Sessions that a stage's session leaves in 6_eco.next, one after another
define next_sessions
	while test -f build/$(1)/6_eco.next; do \
	  read -r log script settings < build/$(1)/6_eco.next; rm build/$(1)/6_eco.next; \
	  echo "next session flow/$$$$script, log $$$$log, $$$$settings"; \
	  env $$$$settings DESIGN=$(1) SDC=$(2) OUT_DIR=build/$(1) $$(FLOW_ENV) \
	  $$(OPENROAD) -log build/$(1)/logs/$$$$log flow/$$$$script || exit 1; \
	done
endef

define later_stages
build/$(1)/.grt.md5: build/$(1)/5_cts.odb $(4) FORCE
	$$(call checksum,$$< $(4) flow/setup.tcl flow/report.tcl flow/grt.tcl,$$(FLOW_THREADS))

build/$(1)/6_grt.odb: build/$(1)/.grt.md5
	DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) $(5) $$(FLOW_ENV) \
	$$(OPENROAD) -log build/$(1)/logs/6_grt.log flow/grt.tcl

build/$(1)/.route.md5: build/$(1)/6_grt.odb FORCE
	$$(call checksum,$$< flow/setup.tcl flow/route.tcl,$$(FLOW_THREADS) $$(ROUTE_END_ITER))

build/$(1)/6_route.odb: build/$(1)/.route.md5
	DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) $(5) ROUTE_END_ITER=$$(ROUTE_END_ITER) $$(FLOW_ENV) \
	$$(OPENROAD) -log build/$(1)/logs/6_route.log flow/route.tcl

build/$(1)/.eco.md5: build/$(1)/6_route.odb $(2) FORCE
	$$(call checksum,$$< $(2) flow/setup.tcl flow/report.tcl flow/extract.tcl flow/eco.tcl flow/eco_procs.tcl flow/eco_retry.tcl,$$(FLOW_THREADS)$$(if $$(ECO_FULL_ROUTE_$(1)), full route))

# A session that leaves the next one to run (a second round, or a retry in a
# session of its own) names it in 6_eco.next: its log, its script and its
# settings.
build/$(1)/6_eco.odb: build/$(1)/.eco.md5
	$$(ECO_PRECHECK_$(1))
	rm -f build/$(1)/6_eco.next
	DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) ECO_FULL_ROUTE=$$(ECO_FULL_ROUTE_$(1)) $$(FLOW_ENV) \
	$$(OPENROAD) -log build/$(1)/logs/6_eco.log flow/eco.tcl
	while test -f build/$(1)/6_eco.next; do \
	  read -r log script settings < build/$(1)/6_eco.next; rm build/$(1)/6_eco.next; \
	  echo "eco: next session flow/$$$$script, log $$$$log, $$$$settings"; \
	  env $$$$settings DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) ECO_FULL_ROUTE=$$(ECO_FULL_ROUTE_$(1)) $$(FLOW_ENV) \
	  $$(OPENROAD) -log build/$(1)/logs/$$$$log flow/$$$$script || exit 1; \
	done
	@test -f $$@ || { echo "eco: openroad ended without writing $$@"; exit 1; }
	@if test -f build/$(1)/reports/6_eco_fallback.txt; then echo "eco: FALLBACK in build/$(1)/6_eco.odb:"; \
	  cat build/$(1)/reports/6_eco_fallback.txt; fi

# Clock pins over the slew target get their leaf split in two, and a hold
# round of the timing ECO follows a split; both use the ECO's retry sessions
# for a stopped route
build/$(1)/.clock.md5: build/$(1)/6_eco.odb $(2) FORCE
	$$(call checksum,$$< $(2) flow/setup.tcl flow/report.tcl flow/extract.tcl flow/eco.tcl flow/eco_procs.tcl flow/eco_retry.tcl flow/clock_slew_eco.tcl,$$(FLOW_THREADS))

build/$(1)/6_clock.odb: build/$(1)/.clock.md5
	rm -f build/$(1)/6_eco.next build/$(1)/6_clock.split build/$(1)/6_clock_split.odb build/$(1)/reports/6_clock_fallback.txt
	DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) $$(FLOW_ENV) \
	$$(OPENROAD) -log build/$(1)/logs/6_clock.log flow/clock_slew_eco.tcl
	$$(call next_sessions,$(1),$(3))
	@test -f build/$(1)/6_clock_split.odb || { echo "clock_eco: openroad ended without writing build/$(1)/6_clock_split.odb"; exit 1; }
	if test -f build/$(1)/6_clock.split; then \
	  ECO_ROUND=3 ECO_PARTIAL_ONLY=1 ECO_INPUT=build/$(1)/6_clock_split.odb ECO_OUTPUT=$$@ \
	  DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) $$(FLOW_ENV) \
	  $$(OPENROAD) -log build/$(1)/logs/6_clock_hold.log flow/eco.tcl; \
	else cp build/$(1)/6_clock_split.odb $$@; fi
	$$(call next_sessions,$(1),$(3))
	@test -f $$@ || { echo "clock_eco: openroad ended without writing $$@"; exit 1; }
	@if test -f build/$(1)/reports/6_clock_fallback.txt; then echo "clock_eco: FALLBACK:"; \
	  cat build/$(1)/reports/6_clock_fallback.txt; fi

build/$(1)/.final.md5: build/$(1)/6_clock.odb $(2) FORCE
	$$(call checksum,$$< $(2) flow/setup.tcl flow/report.tcl flow/final.tcl,$$(FLOW_THREADS))

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: build/$(1)/.final.md5
	DESIGN=$(1) SDC=$(3) OUT_DIR=build/$(1) $$(FLOW_ENV) \
	$$(OPENROAD) -log build/$(1)/logs/6_final.log flow/final.tcl
endef

# Arguments: level, the files that the ECO and final stage read, the flow
# SDC, the files that global route reads, and the settings of global and
# detailed route
$(eval $(call later_stages,pwo_slice,$(SLICE_SDC_FILES),$(SLICE_SDC),$(SLICE_SDC_FILES),))
$(eval $(call later_stages,tain_pwo,$(TOP_SDC_FILES) $(SLICE_VIEWS),$(TOP_SDC),$(TOP_SDC_FILES) $(TOP_PLACE_SLICE_VIEWS),SLICE_VIEW_DIR=$(TOP_PLACE_VIEW_DIR)))

# The top's ECO starts only on the LEF that the top was placed on
ECO_PRECHECK_tain_pwo = cmp $(TOP_PLACE_VIEW_DIR)/pwo_slice.lef build/pwo_slice/pwo_slice.lef || \
  { echo "eco: the slice LEF that the top was placed on differs from the routed slice's"; exit 1; }

build/tain_pwo/.eco.md5 build/tain_pwo/6_eco.odb build/tain_pwo/.clock.md5 build/tain_pwo/6_clock.odb build/tain_pwo/.final.md5 build/tain_pwo/6_final.odb \
  build/tain_pwo/6_final.def build/tain_pwo/6_final.v build/tain_pwo/6_final.spef: private FLOW_THREADS = $(TOP_ECO_THREADS)

# Stream out
# The layer map comes with the platform's KLayout technology, which is given
# absolute LEF paths so that vias survive whatever the DEF's folder. The fake
# SRAMs have no layout and stay empty cells. The top takes the slice's GDS.
CELL_GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram7_64x256 fakeregfile_64x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(master).lef)

build/pwo_slice/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEF_FILES) --reference-dir $(@D)

build/tain_pwo/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt build/pwo_slice/pwo_slice.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEF_FILES) $(abspath build/pwo_slice/pwo_slice.lef) --reference-dir $(@D)

define stream_out
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$< \
	  -rd in_files="$(2)" -rd seal_file="" -rd out_file=$@.tmp.gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/6_gds.log 2>&1
	mv $@.tmp.gds $@
endef

build/pwo_slice/6_final.gds: build/pwo_slice/6_final.def build/pwo_slice/klayout.lyt
	$(call stream_out,pwo_slice,$(CELL_GDS_FILES))

build/tain_pwo/6_final.gds: build/tain_pwo/6_final.def build/tain_pwo/klayout.lyt build/pwo_slice/6_final.gds
	$(call stream_out,tain_pwo,$(CELL_GDS_FILES) build/pwo_slice/6_final.gds)

# Abstract views, one session a corner
# They come from the routed slice; the early views for the top's placement
# come from its clock-tree stage.
SLICE_ABSTRACT_SOURCE ?= 6_final

$(SLICE_EARLY_DIR)/.abstract.md5: build/pwo_slice/5_cts.odb FORCE
	$(call checksum,$< constraints/pwo_slice_func.sdc flow/setup.tcl flow/abstract.tcl,5_cts $(FLOW_THREADS))

$(SLICE_EARLY_DIR)/pwo_slice.lef $(SLICE_EARLY_DIR)/pwo_slice_slow.lib &: $(SLICE_EARLY_DIR)/.abstract.md5
	CORNER=slow ABSTRACT_SOURCE=5_cts VIEW_DIR=$(@D) DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=build/pwo_slice $(FLOW_ENV) \
	$(OPENROAD) -log build/pwo_slice/logs/7_abstract_early_slow.log flow/abstract.tcl

$(SLICE_EARLY_DIR)/pwo_slice_fast.lib: $(SLICE_EARLY_DIR)/.abstract.md5
	CORNER=fast ABSTRACT_SOURCE=5_cts VIEW_DIR=$(@D) DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=build/pwo_slice $(FLOW_ENV) \
	$(OPENROAD) -log build/pwo_slice/logs/7_abstract_early_fast.log flow/abstract.tcl

build/pwo_slice/.abstract.md5: build/pwo_slice/$(SLICE_ABSTRACT_SOURCE).odb FORCE
	$(call checksum,$< constraints/pwo_slice_func.sdc flow/setup.tcl flow/abstract.tcl,$(SLICE_ABSTRACT_SOURCE) $(FLOW_THREADS))

build/pwo_slice/pwo_slice.lef build/pwo_slice/pwo_slice_slow.lib &: build/pwo_slice/.abstract.md5
	CORNER=slow ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/7_abstract_slow.log flow/abstract.tcl

# The typical view comes from a fast session on TT Liberty filed under the FF
# names, since the common setup maps only the slow and fast corners
build/flow/lib_typical/.linked: $(FLOW_LIB_DIR)/.unpacked
	@mkdir -p $(@D)
	for lib in $(FLOW_LIB_DIR)/*_TT_*.lib; do \
	  name=$$(basename $$lib | sed 's/_TT_/_FF_/'); ln -sf $(abspath $$lib) $(@D)/$$name; \
	done
	touch $@

build/pwo_slice/pwo_slice_typical.lib: build/pwo_slice/.abstract.md5 build/flow/lib_typical/.linked
	CORNER=fast VIEW_CORNER=typical ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=build/flow/lib_typical THREADS=$(FLOW_THREADS) \
	$(OPENROAD) -log $(@D)/logs/7_abstract_typical.log flow/abstract.tcl

build/pwo_slice/pwo_slice_%.lib: build/pwo_slice/.abstract.md5
	CORNER=$* ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/7_abstract_$*.log flow/abstract.tcl

# Top views for hand-off, from the routed top
TOP_VIEWS := build/tain_pwo/tain_pwo.lef build/tain_pwo/tain_pwo_slow.lib build/tain_pwo/tain_pwo_fast.lib \
  build/tain_pwo/tain_pwo_typical.lib

build/tain_pwo/.abstract.md5: build/tain_pwo/6_final.odb FORCE
	$(call checksum,$< build/tain_pwo/6_final.spef constraints/tain_pwo_func.sdc flow/setup.tcl flow/abstract.tcl,$(FLOW_THREADS))

build/tain_pwo/tain_pwo.lef build/tain_pwo/tain_pwo_slow.lib &: build/tain_pwo/.abstract.md5
	CORNER=slow ABSTRACT_SOURCE=6_final DESIGN=tain_pwo FUNC_SDC=constraints/tain_pwo_func.sdc OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/7_abstract_slow.log flow/abstract.tcl

build/tain_pwo/tain_pwo_fast.lib: build/tain_pwo/.abstract.md5
	CORNER=fast ABSTRACT_SOURCE=6_final DESIGN=tain_pwo FUNC_SDC=constraints/tain_pwo_func.sdc OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/7_abstract_fast.log flow/abstract.tcl

build/tain_pwo/tain_pwo_typical.lib: build/tain_pwo/.abstract.md5 build/flow/lib_typical/.linked
	CORNER=fast VIEW_CORNER=typical ABSTRACT_SOURCE=6_final DESIGN=tain_pwo FUNC_SDC=constraints/tain_pwo_func.sdc OUT_DIR=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=build/flow/lib_typical THREADS=$(FLOW_THREADS) \
	$(OPENROAD) -log $(@D)/logs/7_abstract_typical.log flow/abstract.tcl

# Top level, with the slice as a macro
.PHONY: top top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-gds
top: top-gds
top-synth: build/tain_pwo/1_synth.v
top-floorplan: build/tain_pwo/2_floorplan.odb
top-pdn: build/tain_pwo/3_pdn.odb
top-place: build/tain_pwo/4_place.odb
top-cts: build/tain_pwo/5_cts.odb
top-grt: build/tain_pwo/6_grt.odb
top-route: build/tain_pwo/6_route.odb
top-final: build/tain_pwo/6_final.odb
top-gds: build/tain_pwo/6_final.gds

build/tain_pwo/.synth.md5: FORCE $(FLOW_LIB_DIR)/.unpacked
	$(call checksum,$(TOP_RTL) flow/synth.tcl,$(TOP_RTL))

build/tain_pwo/1_synth.v: build/tain_pwo/.synth.md5
	DESIGN=tain_pwo RTL="$(TOP_RTL)" BLACKBOX=pwo_slice CLOCK_PS=1176 \
	OUT_DIR=$(@D) REPORTS_DIR=$(@D)/reports $(FLOW_ENV) \
	yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl

build/tain_pwo/.floorplan.md5: build/tain_pwo/1_synth.v $(TOP_PLACE_SLICE_VIEWS) FORCE
	$(call checksum,$< $(TOP_PLACE_SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_swap.tcl flow/top_floorplan.tcl,$(FLOW_THREADS))

build/tain_pwo/2_floorplan.odb: build/tain_pwo/.floorplan.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) SLICE_VIEW_DIR=$(TOP_PLACE_VIEW_DIR) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/2_floorplan.log flow/top_floorplan.tcl

build/tain_pwo/.pdn.md5: build/tain_pwo/2_floorplan.odb FORCE
	$(call checksum,$< $(TOP_PLACE_SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/top_pdn.tcl,$(FLOW_THREADS))

build/tain_pwo/3_pdn.odb: build/tain_pwo/.pdn.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) SLICE_VIEW_DIR=$(TOP_PLACE_VIEW_DIR) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/3_pdn.log flow/top_pdn.tcl

build/tain_pwo/.place.md5: build/tain_pwo/3_pdn.odb FORCE
	$(call checksum,$< $(TOP_PLACE_SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_stitch.tcl flow/place.tcl,$(FLOW_THREADS))

build/tain_pwo/4_place.odb: build/tain_pwo/.place.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) SLICE_VIEW_DIR=$(TOP_PLACE_VIEW_DIR) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/4_place.log flow/place.tcl

build/tain_pwo/.cts.md5: build/tain_pwo/4_place.odb FORCE
	$(call checksum,$< $(TOP_PLACE_SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/clock_groups.tcl scripts/clock_insertion.tcl flow/top_cts.tcl,$(FLOW_THREADS))

build/tain_pwo/5_cts.odb: build/tain_pwo/.cts.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) SLICE_VIEW_DIR=$(TOP_PLACE_VIEW_DIR) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/5_cts.log flow/top_cts.tcl
