# KANTELE-CSD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= subcarrier_partition
ifeq ($(LEVEL),kantele_csd)
$(error the top level is built by the top_* targets of flow/top.mk)
endif
include flow/settings.mk
-include flow/$(LEVEL).mk

BUILD    = $(BUILD_ROOT)/$(LEVEL)
LOGS     = $(BUILD)/logs
REPORTS  = $(BUILD)/reports
STAMPS   = $(BUILD)/stamps
SCRIPTS  = flow/scripts
SDC_FUNC = flow/sdc/$(LEVEL).func.sdc
SDC_SHIFT = flow/sdc/$(LEVEL).shift.sdc
DESIGN_JSON = designs/$(LEVEL).json

# RTL as the design description lists it, less the simulation views
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(DESIGN_JSON)'))['files'] if not f.startswith('views/')))" 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/partition/*.v rtl/lib/*.v)
endif

export DESIGN = $(LEVEL)
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(REPORTS)
export RTL_FILES SDC_FUNC SDC_SHIFT THREADS PLATFORM_DIR
export $(SYNTH_SETTINGS) SYNTH_LIBS SYNTH_SEQ_LIB SRAM_NAME SRAM_LIB
export LEFS TIMING_LIBS
export $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS) $(DPLACE_SETTINGS)
export VIEW_PIN_SEGMENT VIEW_INPUT_MAX_TRANSITION_PS FAST_TIMING_LIBS $(CHAINS_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) ROUTE_THREADS $(ROUTE_FIX_SETTINGS) $(FINAL_SETTINGS)

YOSYS    = TMPDIR=/tmp yosys
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Rewrite a stage's checksum only when its inputs' content or settings change
# $(1): input files, $(2): names of settings
define checksum
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: picture_routed picture_spine clock_arrivals check check_place check_top_floorplan four_state vt_share picture all synth floorplan pdn scan place dplace chains cts grt route route_fix final views check_floorplan clean FORCE
all: dplace

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb
dplace: $(BUILD)/3_dplace.odb
chains: $(BUILD)/3_chains.odb
cts: $(BUILD)/4_shift.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
route_fix: $(BUILD)/5_route_fix.odb
final: $(BUILD)/6_final.gds

# Synthesis
$(STAMPS)/synth.sum: $(RTL_FILES) $(SCRIPTS)/synth.tcl FORCE
	$(call checksum,$(RTL_FILES) $(SCRIPTS)/synth.tcl,$(SYNTH_SETTINGS) RTL_FILES)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c $(SCRIPTS)/synth.tcl
	@tail -n 40 $(REPORTS)/synth_stat.txt

# Floorplan, macros, pins, taps
$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/load.tcl FORCE
	$(call checksum,$(BUILD)/1_synth.v $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/load.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Power grid
$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb $(SCRIPTS)/pdn.tcl FORCE
	$(call checksum,$(BUILD)/2_floorplan.odb $(SCRIPTS)/pdn.tcl,$(PDN_SETTINGS))

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

# Scan flops
$(STAMPS)/scan.sum: $(BUILD)/2_pdn.odb $(SCRIPTS)/scan.tcl FORCE
	$(call checksum,$(BUILD)/2_pdn.odb $(SCRIPTS)/scan.tcl,$(SCAN_SETTINGS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) $(SCRIPTS)/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

# Global placement
$(STAMPS)/place.sum: $(BUILD)/2_scan.odb $(SCRIPTS)/place.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/2_scan.odb $(SCRIPTS)/place.tcl $(SDC_FUNC),$(PLACE_SETTINGS))

$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Port buffers, repair and detailed placement
$(STAMPS)/dplace.sum: $(BUILD)/3_place.odb $(SCRIPTS)/dplace.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/3_place.odb $(SCRIPTS)/dplace.tcl $(SDC_FUNC),$(DPLACE_SETTINGS))

$(BUILD)/3_dplace.odb: $(STAMPS)/dplace.sum
	$(OPENROAD) $(SCRIPTS)/dplace.tcl 2>&1 | tee $(LOGS)/3_dplace.log

# Scan chains stitched by location
$(STAMPS)/chains.sum: $(BUILD)/3_dplace.odb $(SCRIPTS)/chains.tcl FORCE
	$(call checksum,$(BUILD)/3_dplace.odb $(SCRIPTS)/chains.tcl,$(CHAINS_SETTINGS))

$(BUILD)/3_chains.odb: $(STAMPS)/chains.sum
	$(OPENROAD) $(SCRIPTS)/chains.tcl 2>&1 | tee $(LOGS)/3_chains.log

# Clock tree, setup and hold repair, then hold of the shift paths
$(STAMPS)/cts.sum: $(BUILD)/3_chains.odb $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/gate_enables.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/3_chains.odb $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/gate_enables.tcl $(SDC_FUNC),$(CTS_SETTINGS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(STAMPS)/shift_hold.sum: $(BUILD)/4_cts.odb $(SCRIPTS)/shift_hold.tcl $(SDC_SHIFT) FORCE
	$(call checksum,$(BUILD)/4_cts.odb $(SCRIPTS)/shift_hold.tcl $(SDC_SHIFT),HOLD_MARGIN_PS REPAIR_DONT_USE HOLD_CELLS)

$(BUILD)/4_shift.odb: $(STAMPS)/shift_hold.sum
	$(OPENROAD) $(SCRIPTS)/shift_hold.tcl 2>&1 | tee $(LOGS)/4_shift.log

# Global routing and repair
$(STAMPS)/grt.sum: $(BUILD)/4_shift.odb $(SCRIPTS)/grt.tcl $(SCRIPTS)/gate_enables.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/4_shift.odb $(SCRIPTS)/grt.tcl $(SCRIPTS)/gate_enables.tcl $(SDC_FUNC),$(GRT_SETTINGS))

$(BUILD)/5_grt.odb: $(STAMPS)/grt.sum
	$(OPENROAD) $(SCRIPTS)/grt.tcl 2>&1 | tee $(LOGS)/5_grt.log

# Detailed routing
$(STAMPS)/route.sum: $(BUILD)/5_grt.odb $(SCRIPTS)/route.tcl FORCE
	$(call checksum,$(BUILD)/5_grt.odb $(SCRIPTS)/route.tcl,$(ROUTE_SETTINGS))

$(BUILD)/5_route.odb: $(STAMPS)/route.sum
	$(OPENROAD) $(SCRIPTS)/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Violations that the detailed router left, routed again
$(STAMPS)/route_fix.sum: $(BUILD)/5_route.odb $(SCRIPTS)/route_fix.tcl FORCE
	$(call checksum,$(BUILD)/5_route.odb $(REPORTS)/route.txt $(wildcard $(REPORTS)/route_drc.rpt) $(SCRIPTS)/route_fix.tcl,$(ROUTE_FIX_SETTINGS))

$(BUILD)/5_route_fix.odb: $(STAMPS)/route_fix.sum
	$(OPENROAD) $(SCRIPTS)/route_fix.tcl 2>&1 | tee $(LOGS)/5_route_fix.log

# Fill, netlist, DEF, parasitics and GDS
$(STAMPS)/final.sum: $(BUILD)/5_route_fix.odb $(SCRIPTS)/final.tcl $(SCRIPTS)/stream.sh FORCE
	$(call checksum,$(BUILD)/5_route_fix.odb $(SCRIPTS)/final.tcl $(SCRIPTS)/stream.sh,$(FINAL_SETTINGS))

$(BUILD)/6_final.odb: $(STAMPS)/final.sum
	$(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(SCRIPTS)/stream.sh $(BUILD)/6_final.def $@ "$(LEFS)" "$(CELL_GDS)" "$(SRAM_NAME)" 2>&1 | tee $(LOGS)/6_stream.log

# Abstract and timing views of the routed level, each corner in a session of its own
corner_view_libs = $(foreach vt,$(PLACE_VT),$(call corner_libs,$(vt),$(1))) $(SRAM_LIB)
VIEWS = $(BUILD)/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD)/$(LEVEL)_$(corner).lib)

$(STAMPS)/views.sum: $(BUILD)/6_final.odb $(SCRIPTS)/views.tcl $(SDC_FUNC) FORCE
	$(call checksum,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SCRIPTS)/views.tcl $(SDC_FUNC),PLACE_VT VIEW_PIN_SEGMENT VIEW_INPUT_MAX_TRANSITION_PS)

$(VIEWS) &: $(STAMPS)/views.sum
	VIEW_CORNER=slow VIEW_LIBS="$(call corner_view_libs,SS)" $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(LOGS)/views_slow.log
	VIEW_CORNER=typical VIEW_LIBS="$(call corner_view_libs,TT)" $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(LOGS)/views_typical.log
	VIEW_CORNER=fast VIEW_LIBS="$(call corner_view_libs,FF)" $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(LOGS)/views_fast.log

views: $(VIEWS)

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN_DB ?= 3_dplace.odb
check_floorplan: $(BUILD)/$(CHECK_FLOORPLAN_DB)
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD)/$(CHECK_FLOORPLAN_DB)

# Constraints, macros and supplies on the globally placed design
check_place: $(BUILD)/3_place.odb
	CHECK_DB=3_place.odb $(OPENROAD) $(SCRIPTS)/check_place.tcl 2>&1 | tee $(LOGS)/check_place.log
	scripts/check_place_log.sh $(LOGS)/check_place.log

# Layout picture of the placed level for the documents
PICTURE_LEVEL ?= $(LEVEL)
PICTURE_LEFS ?= $(LEFS) $(wildcard $(BUILD_ROOT)/subcarrier_partition/subcarrier_partition.lef views/thermal_monitor.lef)
picture:
	PICTURE_DB=$(BUILD_ROOT)/$(PICTURE_LEVEL)/3_dplace.odb PICTURE_DEF=$(BUILD_ROOT)/$(PICTURE_LEVEL)/3_dplace.def \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_ROOT)/$(PICTURE_LEVEL)/3_dplace.def doc/images/$(PICTURE_LEVEL)_placed.png $(PICTURE_LEFS)

# Layout picture of the routed level
# The top's M8 and M9 carry only the supply straps, which would cover the rest of the picture.
PICTURE_HIDDEN ?= $(if $(filter kantele_csd,$(PICTURE_LEVEL)),M8 V8 M9,)
picture_routed:
	PICTURE_HIDDEN="$(PICTURE_HIDDEN)" $(PYTHON_EXE) scripts/layout_picture.py $(BUILD_ROOT)/$(PICTURE_LEVEL)/6_final.def doc/images/$(PICTURE_LEVEL)_routed.png $(PICTURE_LEFS)

# Layout picture of the spine around the monitor, with its halo, its clock-buffer zone, the clock-tree cells and M7
picture_spine:
	PICTURE_HIDDEN="M8 V8 M9" PICTURE_EMPHASIS=M7 PICTURE_MONITOR=thermal_monitor PICTURE_HALO=6.0 \
	  PICTURE_CLOCK_ZONE=20.0 PICTURE_CLOCK_TREE=1 PICTURE_WINDOW="50 292 132 384" \
	  $(PYTHON_EXE) scripts/layout_picture.py $(BUILD_ROOT)/kantele_csd/6_final.def doc/images/kantele_csd_spine.png $(PICTURE_LEFS)

# SLVT share of the placed cells of both levels
vt_share:
	VT_DB=$(BUILD_ROOT)/subcarrier_partition/3_dplace.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl
	VT_DB=$(BUILD_ROOT)/kantele_csd/3_dplace.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl

# Earliest and latest clock pins of the extracted partition at SS
clock_arrivals:
	DB=$(BUILD_ROOT)/subcarrier_partition/6_final.odb SPEF=$(BUILD_ROOT)/subcarrier_partition/6_final.spef \
	  SDC_FUNC=flow/sdc/subcarrier_partition.func.sdc VIEW_LIBS="$(call corner_view_libs,SS)" \
	  openroad -no_init -no_splash -exit -threads 2 scripts/clock_arrivals.tcl

# Top floorplan rules on the placed top: pairs, channels, monitor halo and clock-buffer zone, routing layers
check_top_floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_top_floorplan.py $(BUILD_ROOT)/kantele_csd/3_dplace.odb

# Four-state reset simulation of the top in Icarus
four_state:
	DESIGN_JSON=designs/kantele_csd$(GRADE_SUFFIX).json BUILD_DIR=$(BUILD_ROOT) tests/reset/run_four_state.sh

# Own checks of the routed levels, for what the sign-off command does not measure
FINAL_PARTITION = $(BUILD_ROOT)/subcarrier_partition/6_final.odb
FINAL_TOP = $(BUILD_ROOT)/kantele_csd/6_final.odb
OWN_CHECKS = final_floorplan final_top_floorplan final_vt_share scan_shift flat_timing monitor_ir four_state
.PHONY: own_checks signoff signoff_grade bumps top_ir_estimate $(OWN_CHECKS)

final_floorplan:
	UTILIZATION_DB=$(BUILD_ROOT)/subcarrier_partition/3_dplace.odb openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(FINAL_PARTITION)

final_top_floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_top_floorplan.py $(FINAL_TOP)

final_vt_share:
	VT_DB=$(FINAL_PARTITION) openroad -no_init -no_splash -exit scripts/vt_share.tcl
	VT_DB=$(FINAL_TOP) openroad -no_init -no_splash -exit scripts/vt_share.tcl

scan_shift:
	BUILD_DIR=$(BUILD_ROOT) python3 tests/scan/scan_shift.py subcarrier_partition
	BUILD_DIR=$(BUILD_ROOT) python3 tests/scan/scan_shift.py kantele_csd

FLAT_THREADS ?= 2
flat_timing:
	THREADS=$(FLAT_THREADS) FLAT_OUT_ROOT=$(BUILD_ROOT)/flat_timing \
	  FLAT_TOP_NETLIST=$(BUILD_ROOT)/kantele_csd/6_final.v FLAT_TOP_SPEF=$(BUILD_ROOT)/kantele_csd/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD_ROOT)/subcarrier_partition/6_final.v \
	  FLAT_PARTITION_SPEF=$(BUILD_ROOT)/subcarrier_partition/6_final.spef scripts/flat_timing.sh slow typical fast

# Bump model of the top for the sign-off's IR analysis, made again whenever the top's M9 straps move
bumps:
	openroad -no_init -no_splash -exit -python scripts/bump_sources.py $(BUILD_ROOT)/kantele_csd/2_pdn.odb \
	  signoff/kantele_csd.bumps.toml

# Static drop estimate of the top's grid, with the partitions and the monitor as loads and the bump model as feed
# IR_IDEAL_LAYERS lists layers to take as ideal, to find what each layer adds.
IR_IDEAL_LAYERS ?=
top_ir_estimate:
	mkdir -p $(BUILD_ROOT)/kantele_csd/reports/ir_estimate
	IR_DB=$(BUILD_ROOT)/kantele_csd/2_pdn.odb IR_BUMPS=signoff/kantele_csd.bumps.toml IR_OUT=$(BUILD_ROOT)/kantele_csd/reports/ir_estimate \
	  IR_SUPPLY_V=0.7 IR_PARTITION_MW=62.8 IR_MONITOR_MW=0.84 IR_IDEAL_LAYERS="$(IR_IDEAL_LAYERS)" \
	  openroad -no_init -no_splash -exit -threads 2 flow/scripts/top_ir_estimate.tcl \
	  2>&1 | tee $(BUILD_ROOT)/kantele_csd/reports/ir_estimate/ir_estimate.log | grep -E "IR estimate|Percentage|Error"

monitor_ir:
	python3 scripts/monitor_ir.py build/signoff/kantele_csd$(GRADE_SUFFIX)/ir

# Every own check, each run even when an earlier one fails
own_checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; echo "Own checks passed"

# Both levels of one grade from a clean checkout to GDS, the sign-off of each and the own checks
# A level whose sign-off is open or failing does not stop the rest, so one run shows all the remaining work. The
# partition's sign-off runs while the top is built on its views; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Sign-off runs of all grades take turns on one lock, since a top's run takes about 15 GB and every run with
# --record rewrites the same table.
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_RUN = mkdir -p build && flock $(SIGNOFF_LOCK) signoff run
PARTITION_CONFIG = signoff/subcarrier_partition$(GRADE_SUFFIX).toml
TOP_CONFIG = signoff/kantele_csd$(GRADE_SUFFIX).toml
signoff_grade:
	@failed=""; \
	$(MAKE) --no-print-directory LEVEL=subcarrier_partition final views || exit 1; \
	mkdir -p $(BUILD_ROOT)/logs; \
	$(SIGNOFF_RUN) $(PARTITION_CONFIG) $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/logs/signoff_partition.log 2>&1 & \
	partition_run=$$!; \
	$(MAKE) --no-print-directory top_final || { wait $$partition_run; exit 1; }; \
	wait $$partition_run || failed="$$failed subcarrier_partition"; \
	cat $(BUILD_ROOT)/logs/signoff_partition.log; \
	$(SIGNOFF_RUN) $(TOP_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed kantele_csd"; \
	$(MAKE) --no-print-directory own_checks || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: $(GRADE) failed:$$failed"; exit 1; fi; echo "make signoff: $(GRADE) done"

# The grades side by side, each line of output marked with its grade
# The 18 GBd grade is not signed off, so by default only the released grade is built: GRADES="g17 g18" runs both.
# Each grade's make starts from the caller's environment: the variables that this make defines are taken out of it
# first. Left in, the ones it exports would stand in for the other grade's ?= settings, so that the 18 GBd grade was
# built with the released grade's SRAM clocking and synthesis delay target.
GRADES ?= g17
GRADE_ENVIRONMENT = for variable in $(filter-out MAKE% SHELL,$(foreach v,$(.VARIABLES),$(if $(filter file,$(origin $(v))),$(v)))); do \
	  case $$variable in *[!A-Za-z0-9_]*) ;; *) unset $$variable ;; esac; \
	done
signoff:
	@mkdir -p build/logs; runs=""; \
	$(GRADE_ENVIRONMENT); \
	for grade in $(GRADES); do \
	  { $(MAKE) --no-print-directory GRADE=$$grade signoff_grade 2>&1; echo $$? > build/logs/signoff_$$grade.status; } \
	    | sed -u "s/^/[$$grade] /" | tee build/logs/signoff_$$grade.log & \
	  runs="$$runs $$!"; \
	done; \
	wait $$runs; failed=""; \
	for grade in $(GRADES); do \
	  [ "$$(cat build/logs/signoff_$$grade.status 2>/dev/null)" = 0 ] || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every grade done"

# Murphi models, outside CI
include murphi/model.mk
include tests/formal/formal.mk

# Continuous integration: models and views, function at both levels, the partition through detailed placement,
# the early sign-off of both levels and the floorplan targets
# The floorplan check reads the legalized placement, since legalization moves clock gates out of the keep-outs.
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
check:
	python3 tests/model/test_model.py
	python3 tests/views/check_monitor_views.py
	$(PYTHON_EXE) tests/handoff/test_check_handoff.py
	tests/reset/run_four_state.sh
	tests/tree/run_tree.sh
	signoff lock
	signoff run signoff/subcarrier_partition.toml --only $(SIGNOFF_FUNCTION) --out build/ci/partition_function
	signoff run signoff/kantele_csd.toml --only $(SIGNOFF_FUNCTION) --out build/ci/top_function
	$(MAKE) LEVEL=subcarrier_partition place check_place
	$(MAKE) LEVEL=subcarrier_partition dplace check_floorplan
	signoff run signoff/subcarrier_partition.toml --early $(BUILD_ROOT)/subcarrier_partition/3_place.odb --out build/ci/partition_early
	$(MAKE) top_synth
	signoff run signoff/kantele_csd.toml --early $(BUILD_ROOT)/kantele_csd/1_synth.v --out build/ci/top_early

clean:
	rm -rf $(BUILD)

FORCE:
include flow/top.mk
include flow/handoff.mk
