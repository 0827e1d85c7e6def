# Physical flow of pwo_slice and tain_pwo, synthesis to placement

FLOW_THREADS ?= 6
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

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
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
.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-abstract
slice: slice-place slice-abstract
slice-synth: build/pwo_slice/1_synth.v
slice-floorplan: build/pwo_slice/2_floorplan.odb
slice-pdn: build/pwo_slice/3_pdn.odb
slice-place: build/pwo_slice/4_place.odb
slice-abstract: $(SLICE_VIEWS)

build/pwo_slice/.synth.md5: FORCE $(FLOW_LIB_DIR)/.unpacked
	$(call checksum,$(SLICE_RTL) flow/synth.tcl,$(SLICE_RTL) $(FLOW_THREADS))

build/pwo_slice/1_synth.v: build/pwo_slice/.synth.md5
	DESIGN=pwo_slice RTL="$(SLICE_RTL)" BLACKBOX= CLOCK_PS=1176 \
	OUT_DIR=$(@D) REPORTS_DIR=$(@D)/reports $(FLOW_ENV) \
	yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl

build/pwo_slice/.floorplan.md5: build/pwo_slice/1_synth.v FORCE
	$(call checksum,$< $(SLICE_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_swap.tcl flow/slice_floorplan.tcl,$(FLOW_THREADS))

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

# Abstract views of the placed slice, one session a corner
build/pwo_slice/.abstract.md5: build/pwo_slice/4_place.odb FORCE
	$(call checksum,$< constraints/pwo_slice_func.sdc flow/setup.tcl flow/abstract.tcl,$(FLOW_THREADS))

build/pwo_slice/pwo_slice.lef build/pwo_slice/pwo_slice_slow.lib &: build/pwo_slice/.abstract.md5
	CORNER=slow DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/5_abstract_slow.log flow/abstract.tcl

build/pwo_slice/pwo_slice_fast.lib: build/pwo_slice/.abstract.md5
	CORNER=fast DESIGN=pwo_slice FUNC_SDC=constraints/pwo_slice_func.sdc OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/5_abstract_fast.log flow/abstract.tcl

# Top level, with the slice as a macro
.PHONY: top top-synth top-floorplan top-pdn top-place
top: top-place
top-synth: build/tain_pwo/1_synth.v
top-floorplan: build/tain_pwo/2_floorplan.odb
top-pdn: build/tain_pwo/3_pdn.odb
top-place: build/tain_pwo/4_place.odb

build/tain_pwo/.synth.md5: FORCE $(FLOW_LIB_DIR)/.unpacked
	$(call checksum,$(TOP_RTL) flow/synth.tcl,$(TOP_RTL) $(FLOW_THREADS))

build/tain_pwo/1_synth.v: build/tain_pwo/.synth.md5
	DESIGN=tain_pwo RTL="$(TOP_RTL)" BLACKBOX=pwo_slice CLOCK_PS=1176 \
	OUT_DIR=$(@D) REPORTS_DIR=$(@D)/reports $(FLOW_ENV) \
	yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl

build/tain_pwo/.floorplan.md5: build/tain_pwo/1_synth.v $(SLICE_VIEWS) FORCE
	$(call checksum,$< $(SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_swap.tcl flow/top_floorplan.tcl,$(FLOW_THREADS))

build/tain_pwo/2_floorplan.odb: build/tain_pwo/.floorplan.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/2_floorplan.log flow/top_floorplan.tcl

build/tain_pwo/.pdn.md5: build/tain_pwo/2_floorplan.odb FORCE
	$(call checksum,$< $(SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/top_pdn.tcl,$(FLOW_THREADS))

build/tain_pwo/3_pdn.odb: build/tain_pwo/.pdn.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/3_pdn.log flow/top_pdn.tcl

build/tain_pwo/.place.md5: build/tain_pwo/3_pdn.odb FORCE
	$(call checksum,$< $(SLICE_VIEWS) $(TOP_SDC_FILES) flow/setup.tcl flow/report.tcl flow/scan_stitch.tcl flow/place.tcl,$(FLOW_THREADS))

build/tain_pwo/4_place.odb: build/tain_pwo/.place.md5
	DESIGN=tain_pwo SDC=$(TOP_SDC) OUT_DIR=$(@D) $(FLOW_ENV) \
	$(OPENROAD) -log $(@D)/logs/4_place.log flow/place.tcl
