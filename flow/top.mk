# KANTELE-CSD top level and the partition's abstract
#
# Included by the Makefile, this file only hands its targets to a make of its own, so that the top's settings never
# mix with the partition's. Run as 'make top_dplace' or 'make -f flow/top.mk TOP_FLOW=1 top_dplace'.

TOP_TARGETS = abstract top_synth top_floorplan top_pdn top_scan top_place top_dplace top_early top_clean

ifndef TOP_FLOW

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	$(MAKE) --no-print-directory -f flow/top.mk TOP_FLOW=1 $@

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

override LEVEL = kantele_csd
include flow/settings.mk

# Partition views
PARTITION        = subcarrier_partition
PARTITION_BUILD  = build/$(PARTITION)
PARTITION_STAGES = 2_floorplan 2_pdn 2_scan 3_place 3_dplace
PARTITION_DB    ?= $(lastword $(wildcard $(foreach stage,$(PARTITION_STAGES),$(PARTITION_BUILD)/$(stage).odb)))
PARTITION_LEF   ?= $(PARTITION_BUILD)/$(PARTITION).lef
PARTITION_LIB   ?= $(PARTITION_BUILD)/$(PARTITION)_slow.lib
PARTITION_VIEWS  = $(PARTITION_BUILD)/$(PARTITION).lef $(foreach corner,slow typical fast,$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
ABSTRACT_SDC     = flow/sdc/$(PARTITION).func.sdc

# Monitor views
MONITOR_LEF      = views/thermal_monitor.lef
MONITOR_LIB      = views/thermal_monitor_ss.lib

# Liberty of one corner, for the abstract (SS, TT or FF)
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
SLOW_LIBS        = $(foreach vt,$(PLACE_VT),$(call corner_libs,$(vt),SS)) $(SRAM_LIB)
TYPICAL_LIBS     = $(foreach vt,$(PLACE_VT),$(call corner_libs,$(vt),TT)) $(SRAM_LIB)
FAST_LIBS        = $(foreach vt,$(PLACE_VT),$(call corner_libs,$(vt),FF)) $(SRAM_LIB)

BUILD     = build/$(LEVEL)
LOGS      = $(BUILD)/logs
REPORTS   = $(BUILD)/reports
STAMPS    = $(BUILD)/stamps
SCRIPTS   = flow/scripts
SDC_FUNC  = flow/sdc/$(LEVEL).func.sdc
SDC_SHIFT = flow/sdc/$(LEVEL).shift.sdc

# Top RTL as the design description lists it, with the partition read for its ports alone
TOP_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/$(LEVEL).json'))['files'] if not f.startswith(('views/', 'rtl/partition/'))))")
BLACKBOX_FILES = rtl/partition/$(PARTITION).v

# Top floorplan
TOP_STRIP        ?= 4.0
TOP_SPINE        ?= 44.0
TOP_CHANNEL      ?= 10.0
TOP_CHANNEL_MAX   = 12.0
TOP_PARTITION_HALO ?= 0.5
MONITOR_HALO      = 6.0
MONITOR_CLOCK_ZONE = 20.0
TOP_CLOCK_PIN_X  ?= 2.0
TOP_MIN_ROUTING_LAYER = M2
TOP_MAX_ROUTING_LAYER = M7
TOP_FLOORPLAN_SETTINGS = TOP_STRIP TOP_SPINE TOP_CHANNEL TOP_CHANNEL_MAX TOP_PARTITION_HALO MONITOR_HALO \
                         MONITOR_CLOCK_ZONE TOP_CLOCK_PIN_X TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TAP_CELL \
                         TAP_DISTANCE SYMBOL_PIN_PITCH PIN_LAYER SITE PLACE_VT

# Top power grid
TOP_PDN_SETTINGS = PDN_RAIL_WIDTH

# Top placement
TOP_PLACE_DENSITY ?= 0.60
TOP_PLACE_SETTINGS = TOP_PLACE_DENSITY PLACE_TIMING

export DESIGN = $(LEVEL)
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(REPORTS)
export TOP_RTL_FILES BLACKBOX_FILES SDC_FUNC SDC_SHIFT THREADS PLATFORM_DIR PARTITION PARTITION_DB ABSTRACT_SDC
export $(SYNTH_SETTINGS) SYNTH_LIBS SYNTH_SEQ_LIB SRAM_LIB
export $(TOP_FLOORPLAN_SETTINGS) MONITOR_HALO $(PDN_SETTINGS) $(SCAN_SETTINGS) $(TOP_PLACE_SETTINGS) PORT_BUFFER REPAIR_DONT_USE
export TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF) $(MONITOR_LEF)
export TOP_TIMING_LIBS = $(foreach vt,$(PLACE_VT),$(call slow_libs,$(vt))) $(PARTITION_LIB) $(MONITOR_LIB)
export PARTITION_LEFS = $(LEFS)

YOSYS    = TMPDIR=/tmp yosys
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Rewrite a stage's checksum only when its inputs' content or settings change
# $(1): input files, $(2): names of settings
define checksum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: $(TOP_TARGETS) FORCE

abstract: $(PARTITION_VIEWS)
top_synth: $(BUILD)/1_synth.v
top_floorplan: $(BUILD)/2_floorplan.odb
top_pdn: $(BUILD)/2_pdn.odb
top_scan: $(BUILD)/2_scan.odb
top_place: $(BUILD)/3_place.odb
top_dplace: $(BUILD)/3_dplace.odb

# Partition abstract: LEF and one Liberty view a corner, each corner in a session of its own
$(PARTITION_BUILD)/stamps/abstract.sum: $(PARTITION_DB) $(SCRIPTS)/top_abstract.tcl $(ABSTRACT_SDC) FORCE
	$(call checksum,$(PARTITION_DB) $(SCRIPTS)/top_abstract.tcl $(ABSTRACT_SDC),PLACE_VT)

$(PARTITION_VIEWS) &: $(PARTITION_BUILD)/stamps/abstract.sum
	@test -n "$(PARTITION_DB)" || { echo "abstract: no placed partition database in $(PARTITION_BUILD)"; exit 1; }
	@mkdir -p $(PARTITION_BUILD)/logs
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  ABSTRACT_CORNER=$$corner ABSTRACT_LIBS="$$libs" RESULTS_DIR=$(PARTITION_BUILD) DESIGN=$(PARTITION) \
	    $(OPENROAD) $(SCRIPTS)/top_abstract.tcl 2>&1 | tee $(PARTITION_BUILD)/logs/abstract_$$corner.log || exit 1; \
	done

# Synthesis, partitions and monitor as black boxes
$(STAMPS)/synth.sum: $(TOP_RTL_FILES) $(BLACKBOX_FILES) $(SCRIPTS)/top_synth.tcl FORCE
	$(call checksum,$(TOP_RTL_FILES) $(BLACKBOX_FILES) $(SCRIPTS)/top_synth.tcl,$(SYNTH_SETTINGS) TOP_RTL_FILES)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c $(SCRIPTS)/top_synth.tcl
	@tail -n 40 $(REPORTS)/synth_stat.txt

# Floorplan: die, partitions, monitor, rows, taps, pins
$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v $(SCRIPTS)/top_floorplan.tcl $(SCRIPTS)/top_load.tcl $(PARTITION_LEF) FORCE
	$(call checksum,$(BUILD)/1_synth.v $(SCRIPTS)/top_floorplan.tcl $(SCRIPTS)/top_load.tcl $(PARTITION_LEF),$(TOP_FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) $(SCRIPTS)/top_floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Power grid
$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb $(SCRIPTS)/top_pdn.tcl FORCE
	$(call checksum,$(BUILD)/2_floorplan.odb $(SCRIPTS)/top_pdn.tcl,$(TOP_PDN_SETTINGS))

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) $(SCRIPTS)/top_pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

# Scan flops
$(STAMPS)/scan.sum: $(BUILD)/2_pdn.odb $(SCRIPTS)/top_scan.tcl FORCE
	$(call checksum,$(BUILD)/2_pdn.odb $(SCRIPTS)/top_scan.tcl,$(SCAN_SETTINGS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) $(SCRIPTS)/top_scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

# Global placement
$(STAMPS)/place.sum: $(BUILD)/2_scan.odb $(SCRIPTS)/top_place.tcl $(SDC_FUNC) $(PARTITION_LIB) FORCE
	$(call checksum,$(BUILD)/2_scan.odb $(SCRIPTS)/top_place.tcl $(SDC_FUNC) $(PARTITION_LIB) $(MONITOR_LIB),$(TOP_PLACE_SETTINGS))

$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(OPENROAD) $(SCRIPTS)/top_place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Port buffers, repair, detailed placement and timing
$(STAMPS)/dplace.sum: $(BUILD)/3_place.odb $(SCRIPTS)/top_dplace.tcl $(SDC_FUNC) $(PARTITION_LIB) FORCE
	$(call checksum,$(BUILD)/3_place.odb $(SCRIPTS)/top_dplace.tcl $(SDC_FUNC) $(PARTITION_LIB) $(MONITOR_LIB),PORT_BUFFER REPAIR_DONT_USE)

$(BUILD)/3_dplace.odb: $(STAMPS)/dplace.sum
	$(OPENROAD) $(SCRIPTS)/top_dplace.tcl 2>&1 | tee $(LOGS)/3_dplace.log

# Constraints against the limits, on the latest netlist or database
top_early: $(BUILD)/1_synth.v
	signoff run signoff/$(LEVEL).toml --early $(lastword $(BUILD)/1_synth.v $(wildcard $(BUILD)/3_dplace.odb)) \
	  --out build/signoff_early_top

top_clean:
	rm -rf $(BUILD)

FORCE:

endif
