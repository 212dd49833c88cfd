# KANTELE-CSD top level
#
# Included by the Makefile, this file only hands its targets to a make of its own, so that the top's settings never
# mix with the partition's. Run as 'make top_dplace' or 'make -f flow/top.mk TOP_FLOW=1 top_dplace'.

TOP_TARGETS = top_synth top_floorplan top_pdn top_scan top_place top_dplace top_chains top_cts top_grt top_route \
              top_eco top_eco_route top_final top_early top_clean

ifndef TOP_FLOW

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	$(MAKE) --no-print-directory -f flow/top.mk TOP_FLOW=1 $@

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

override LEVEL = kantele_csd
include flow/settings.mk
override THREADS := $(TOP_THREADS)
ifdef TOP_SYNTH_VT
SYNTH_VT = $(TOP_SYNTH_VT)
endif
# ABC's delay target for the top, 200 ps inside the clock period. ABC sees neither the spine's wires nor the skew
# between the spine's flop trees, about 95 ps from the deviation registers to their sum in run T28. At the period it
# traded the adders of the deviation sums for area, and run T28's global route left -55.7 ps on them. At 600 or
# 750 ps the netlist is the same size and its sums are about 90 ps faster before placement (SS, no wires: -85 against
# -173 ps on deviation_sum).
TOP_SYNTH_DELAY_PS ?= $(shell echo $$(($(CLK_PERIOD_PS) - 200)))
SYNTH_DELAY_PS = $(TOP_SYNTH_DELAY_PS)
export TOP_SYNTH_DEFINES ?=

# Partition views
PARTITION        = subcarrier_partition
PARTITION_BUILD ?= $(BUILD_ROOT)/$(PARTITION)
PARTITION_LEF   ?= $(PARTITION_BUILD)/$(PARTITION).lef
PARTITION_LIB   ?= $(PARTITION_BUILD)/$(PARTITION)_slow.lib

# Monitor views
MONITOR_LEF      = views/thermal_monitor.lef
MONITOR_LIB      = views/thermal_monitor_ss.lib

BUILD     = $(BUILD_ROOT)/$(LEVEL)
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
# Utilization of the band around the monitor that holds the spine's logic in global placement, or 0 for no band
TOP_PLACE_BAND_UTIL ?= 0
TOP_PLACE_SETTINGS = TOP_PLACE_DENSITY PLACE_TIMING TOP_PLACE_BAND_UTIL TOP_SPINE MONITOR_HALO
# Distance (um) from the median of the pclk registers beyond which a pclk register is moved back to it
TOP_PCLK_REACH ?= 60
# A register feeding this many partitions or more goes to their centre, given this much input slack (ps)
TOP_BROADCAST_PARTITIONS ?= 4
TOP_BROADCAST_SLACK_PS ?= 200

# Longest wire (um) that the top's repairs leave between buffers
# At 80 um a BUFx5 into M3 (36 ohm/um) gives about 20 ps of Elmore delay and keeps the far-end slew near 50 ps.
TOP_MAX_WIRE_LENGTH ?= 80
# Top scan chains
TOP_SCAN_LIMIT    = 1000
TOP_SCAN_STRIPE  ?= 3.0
TOP_CHAINS_SETTINGS = TOP_MAX_WIRE_LENGTH TOP_SCAN_LIMIT TOP_SCAN_STRIPE PORT_BUFFER REPAIR_DONT_USE

# Top clock trees
# The trunk is a repeated line of BUFx12f at no more than TOP_TRUNK_SPACING, routed at double width and spacing on
# M6 and M7 like every clock net above the leaves. The placement estimate of clock nets uses the RC of those layers.
TOP_TRUNK_BUFFER ?= BUFx12f_ASAP7_75t_SL
TOP_TRUNK_SPACING ?= 130
TOP_TRUNK_LAYERS ?= M6-M7
TOP_CTS_BUFFERS  ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
TOP_CLOCK_WIRE_LAYERS ?= M6 M7
# Leaves of 20 sinks within 30 um gave 60 to 133 ps of clock-pin slew at the typical corner in run T4 (limit 60),
# where the partition's leaves of 10 within 20 um stayed under 68; the leaf split (CTS_LEAF_SLEW_PS) does the rest.
TOP_CTS_CLUSTER_SIZE ?= 10
TOP_CTS_CLUSTER_DIAMETER ?= 20
# Distance (um) from the centre of its loads beyond which a legalized clock buffer is put back beside them
TOP_CLOCK_BUFFER_REACH ?= 15
TOP_SETUP_MARGIN_PS ?= 5
TOP_HOLD_MARGIN_PS ?= 10
# Level the spine's flops later, and give every spine leaf more than 20 ps ahead of the partitions' flops a stage
# The offset is added to the spine's flop groups' arrival when the trees are levelled, so a negative one clocks them
# later. The extracted spine flops come about 25 ps earlier than the tree stage's estimate (run T15, 18 GBd grade).
# With 0 and a lead of 60 ps (one and a half stages of the trunk buffer's 40 ps), flat timing of run T31 read 112.3 ps
# of skew at SS: the earliest sink was a spine flop at 458.7 ps and the latest a partition flop at 571.0 ps.
TOP_CTS_FLOP_OFFSET_PS ?= -20
TOP_CTS_TRIM_LEAD_PS ?= 20
TOP_CTS_SETTINGS = TOP_MAX_WIRE_LENGTH TOP_CLOCK_BUFFER_REACH TOP_TRUNK_BUFFER TOP_TRUNK_SPACING TOP_TRUNK_LAYERS TOP_CTS_BUFFERS TOP_CLOCK_WIRE_LAYERS TOP_CTS_CLUSTER_SIZE \
                   TOP_CTS_CLUSTER_DIAMETER TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS REPAIR_DONT_USE CTS_LEAF_SLEW_PS TOP_CTS_FLOP_OFFSET_PS \
                   TOP_CTS_TRIM_LEAD_PS
MONITOR_FAST_LIB  = views/thermal_monitor_ff.lib
PARTITION_FAST_LIB ?= $(PARTITION_BUILD)/$(PARTITION)_fast.lib

# Top routing
# Share of each layer's tracks that global routing holds back for the detailed router
TOP_ROUTE_ADJUSTMENT ?= M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2
# Percent of slew and capacitance that the repair at global routing keeps in hand for the routed wire
# With 20, two pins of run T5 came out at 323 and 324 ps on the routed top against the 320 ps limit.
TOP_SLEW_MARGIN ?= 30
# Rounds of repair at global routing, each followed by a full pass of the router
TOP_GRT_REPAIR_ROUNDS ?= 2
# Hold margin of the repair at global routing
# In runs T7 and T8 the top's input ports into partitions 4 and 5 lost 11 to 13 ps of hold between global routing
# and extraction.
TOP_GRT_HOLD_MARGIN_PS ?= 20
# Distance (um) from its driver beyond which a partition input pin gets a buffer of its own
TOP_PIN_REACH ?= 20
TOP_PIN_BUFFER ?= BUFx4_ASAP7_75t_R
TOP_GRT_SETTINGS = TOP_MAX_WIRE_LENGTH TOP_SLEW_MARGIN TOP_GRT_REPAIR_ROUNDS TOP_GRT_HOLD_MARGIN_PS TOP_PIN_REACH TOP_PIN_BUFFER TOP_ROUTE_ADJUSTMENT TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_TRUNK_LAYERS TOP_CLOCK_WIRE_LAYERS \
                   TOP_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS REPAIR_DONT_USE
TOP_ROUTE_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER
# Top ECO: rounds of threshold swaps on the routed top's failing setup paths
TOP_ECO_ROUNDS ?= 8
# Hold slack at FF below which a path from an input port gets a slower cell
TOP_ECO_PORT_HOLD_MARGIN_PS ?= 20
TOP_ECO_SETTINGS = TOP_ECO_ROUNDS TOP_ECO_PORT_HOLD_MARGIN_PS
# The routed ECO buffers a net's slew-failing loads beside them when their driver is this far (um, Manhattan)
TOP_ECO_FAR_LOAD_UM ?= 20
TOP_ECO_LOAD_BUFFER ?= BUFx4_ASAP7_75t_R
# The routed ECO delays a path from an input port below the hold margin by this buffer
TOP_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R

# Top final views
TOP_FILL_CELLS    = $(foreach vt,$(PLACE_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
TOP_RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
TOP_FINAL_SETTINGS = TOP_FILL_CELLS TOP_RCX_RULES
TOP_CELL_GDS      = $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS     = $(PARTITION_BUILD)/6_final.gds
KLAYOUT_TEMPLATE  = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_MAPS      = $(wildcard $(PLATFORM_DIR)/*.map)
FLOW_HOME        ?= /opt/orfs/flow

export DESIGN = $(LEVEL)
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(REPORTS)
export TOP_RTL_FILES BLACKBOX_FILES SDC_FUNC SDC_SHIFT THREADS PLATFORM_DIR PARTITION
export $(SYNTH_SETTINGS) SYNTH_LIBS SYNTH_SEQ_LIB SRAM_LIB
export TOP_PCLK_REACH TOP_BROADCAST_PARTITIONS TOP_BROADCAST_SLACK_PS TOP_MAX_WIRE_LENGTH $(TOP_FLOORPLAN_SETTINGS) MONITOR_HALO $(PDN_SETTINGS) $(SCAN_SETTINGS) $(TOP_PLACE_SETTINGS) PORT_BUFFER REPAIR_DONT_USE
export $(TOP_CHAINS_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_GRT_SETTINGS) $(TOP_ECO_SETTINGS) TOP_ECO_FAR_LOAD_UM TOP_ECO_LOAD_BUFFER TOP_ECO_HOLD_BUFFER $(TOP_FINAL_SETTINGS) MONITOR_CLOCK_ZONE PARTITION_LIB
export TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF) $(MONITOR_LEF)
export TOP_FAST_LIBS = $(foreach vt,$(PLACE_VT),$(call corner_libs,$(vt),FF)) $(PARTITION_FAST_LIB) $(MONITOR_FAST_LIB)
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

top_synth: $(BUILD)/1_synth.v
top_floorplan: $(BUILD)/2_floorplan.odb
top_pdn: $(BUILD)/2_pdn.odb
top_scan: $(BUILD)/2_scan.odb
top_place: $(BUILD)/3_place.odb
top_dplace: $(BUILD)/3_dplace.odb
top_chains: $(BUILD)/3_chains.odb
top_cts: $(BUILD)/4_cts.odb
top_grt: $(BUILD)/5_grt.odb
top_route: $(BUILD)/5_route.odb
top_eco: $(BUILD)/5_eco.odb
top_eco_route: $(BUILD)/5_eco_route.odb
top_final: $(BUILD)/6_final.gds

# Synthesis, partitions and monitor as black boxes
$(STAMPS)/synth.sum: $(TOP_RTL_FILES) $(BLACKBOX_FILES) $(SCRIPTS)/top_synth.tcl FORCE
	$(call checksum,$(TOP_RTL_FILES) $(BLACKBOX_FILES) $(SCRIPTS)/top_synth.tcl,$(SYNTH_SETTINGS) TOP_RTL_FILES TOP_SYNTH_DEFINES)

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
	$(call checksum,$(BUILD)/3_place.odb $(SCRIPTS)/top_dplace.tcl $(SDC_FUNC) $(PARTITION_LIB) $(MONITOR_LIB),PORT_BUFFER REPAIR_DONT_USE TOP_PCLK_REACH TOP_BROADCAST_PARTITIONS TOP_BROADCAST_SLACK_PS TOP_MAX_WIRE_LENGTH MONITOR_CLOCK_ZONE)

$(BUILD)/3_dplace.odb: $(STAMPS)/dplace.sum
	$(OPENROAD) $(SCRIPTS)/top_dplace.tcl 2>&1 | tee $(LOGS)/3_dplace.log

# Top scan chains, stitched by location
$(STAMPS)/chains.sum: $(BUILD)/3_dplace.odb $(SCRIPTS)/top_chains.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/3_dplace.odb $(SCRIPTS)/top_chains.tcl $(SDC_FUNC),$(TOP_CHAINS_SETTINGS))

$(BUILD)/3_chains.odb: $(STAMPS)/chains.sum
	$(OPENROAD) $(SCRIPTS)/top_chains.tcl 2>&1 | tee $(LOGS)/3_chains.log

# Clock trunk and trees, repair at both corners
$(STAMPS)/cts.sum: $(BUILD)/3_chains.odb $(SCRIPTS)/top_cts.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/top_load.tcl \
                   $(SDC_FUNC) $(PARTITION_LIB) \
                   $(PARTITION_FAST_LIB) FORCE
	$(call checksum,$(BUILD)/3_chains.odb $(SCRIPTS)/top_cts.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/top_load.tcl \
	  $(SDC_FUNC) $(PARTITION_LIB) \
	  $(PARTITION_FAST_LIB) $(MONITOR_LIB) $(MONITOR_FAST_LIB),$(TOP_CTS_SETTINGS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) $(SCRIPTS)/top_cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Global routing and repair on its parasitics
$(STAMPS)/grt.sum: $(BUILD)/4_cts.odb $(SCRIPTS)/top_grt.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/4_cts.odb $(SCRIPTS)/top_grt.tcl $(SDC_FUNC),$(TOP_GRT_SETTINGS))

$(BUILD)/5_grt.odb: $(STAMPS)/grt.sum
	$(OPENROAD) $(SCRIPTS)/top_grt.tcl 2>&1 | tee $(LOGS)/5_grt.log

# Detailed routing
$(STAMPS)/route.sum: $(BUILD)/5_grt.odb $(SCRIPTS)/top_route.tcl FORCE
	$(call checksum,$(BUILD)/5_grt.odb $(SCRIPTS)/top_route.tcl,$(TOP_ROUTE_SETTINGS))

$(BUILD)/5_route.odb: $(STAMPS)/route.sum
	$(OPENROAD) $(SCRIPTS)/top_route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed database: threshold swaps on the failing setup paths, on the extracted wires
$(STAMPS)/extract.sum: $(BUILD)/5_route.odb $(SCRIPTS)/top_extract.tcl FORCE
	$(call checksum,$(BUILD)/5_route.odb $(SCRIPTS)/top_extract.tcl,TOP_RCX_RULES)
$(BUILD)/5_eco_input.spef: $(STAMPS)/extract.sum
	$(OPENROAD) $(SCRIPTS)/top_extract.tcl 2>&1 | tee $(LOGS)/5_extract.log
$(STAMPS)/eco.sum: $(BUILD)/5_route.odb $(BUILD)/5_eco_input.spef $(SCRIPTS)/top_eco.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/5_route.odb $(BUILD)/5_eco_input.spef $(SCRIPTS)/top_eco.tcl $(SDC_FUNC),$(TOP_ECO_SETTINGS))
$(BUILD)/5_eco.odb: $(STAMPS)/eco.sum
	$(OPENROAD) $(SCRIPTS)/top_eco.tcl 2>&1 | tee $(LOGS)/5_eco.log
# Fill, netlist, DEF and parasitics
# ECO with routing: buffers for what the swaps leave of slew, capacitance and hold misses
TOP_ECO_ROUTE_SETTINGS = TOP_CLOCK_WIRE_LAYERS REPAIR_DONT_USE TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_TRUNK_LAYERS \
                         TOP_ROUTE_ADJUSTMENT TOP_TRUNK_SPACING TOP_ECO_FAR_LOAD_UM TOP_ECO_LOAD_BUFFER \
                         TOP_ECO_PORT_HOLD_MARGIN_PS TOP_ECO_HOLD_BUFFER
$(STAMPS)/eco_route.sum: $(BUILD)/5_eco.odb $(BUILD)/5_eco_input.spef $(SCRIPTS)/top_eco_route.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/5_eco.odb $(BUILD)/5_eco_input.spef $(SCRIPTS)/top_eco_route.tcl $(SDC_FUNC),$(TOP_ECO_ROUTE_SETTINGS))
$(BUILD)/5_eco_route.odb: $(STAMPS)/eco_route.sum
	$(OPENROAD) $(SCRIPTS)/top_eco_route.tcl 2>&1 | tee $(LOGS)/5_eco_route.log
$(STAMPS)/final.sum: $(BUILD)/5_eco_route.odb $(SCRIPTS)/top_final.tcl FORCE
	$(call checksum,$(BUILD)/5_eco_route.odb $(SCRIPTS)/top_final.tcl,$(TOP_FINAL_SETTINGS))

$(BUILD)/6_final.def: $(STAMPS)/final.sum
	$(OPENROAD) $(SCRIPTS)/top_final.tcl 2>&1 | tee $(LOGS)/6_final.log

# Stream out with KLayout
# The technology file's LEF paths count from the DEF's folder, or the vias of the DEF are lost with only a warning.
# The monitor is a black box without layout, and the partition has none until its own back end has streamed it.
# The monitor and the SRAMs inside the partition are black boxes with no layout
GDS_ALLOW_EMPTY = thermal_monitor|$(SRAM_NAME)$(if $(wildcard $(PARTITION_GDS)),,|$(PARTITION))
$(BUILD)/klayout.lyt: $(KLAYOUT_TEMPLATE) $(TOP_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(BUILD) --map-files $(KLAYOUT_MAPS)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt $(TOP_CELL_GDS) $(wildcard $(PARTITION_GDS))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(wildcard $(PARTITION_GDS))" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# Constraints against the limits, on the latest netlist or database
top_early: $(BUILD)/1_synth.v
	signoff run signoff/$(LEVEL)$(GRADE_SUFFIX).toml --early $(lastword $(BUILD)/1_synth.v $(wildcard $(BUILD)/3_dplace.odb)) \
	  --out $(BUILD_ROOT)/signoff_early_top

top_clean:
	rm -rf $(BUILD)

FORCE:

endif
