# KANTELE-CSD hand-off views
#
# Included by the Makefile, this file hands its targets to a make of its own that knows none of the flow's rules, so
# the final files of 'make signoff' are plain inputs here and no stage can be started from it.

HANDOFF_TARGETS = handoff check_handoff
PYTHON_EXE ?= /opt/eda/bin/python3

ifndef HANDOFF_FLOW

.PHONY: $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS):
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_FLOW=1 $@

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk

TOP       = kantele_csd
PARTITION = subcarrier_partition
MONITOR   = thermal_monitor
TOP_BUILD = $(BUILD_ROOT)/$(TOP)
PARTITION_BUILD = $(BUILD_ROOT)/$(PARTITION)
SCRIPTS   = flow/scripts

HANDOFF   ?= $(BUILD_ROOT)/handoff
TOP_OUT    = $(HANDOFF)/$(TOP)
PARTITION_OUT = $(HANDOFF)/$(PARTITION)
MONITOR_OUT = $(HANDOFF)/$(MONITOR)
HANDOFF_LOGS = $(HANDOFF)/logs

HANDOFF_THREADS = 2
OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
export HANDOFF_THREADS

# Final files of both levels
TOP_FINAL = $(addprefix $(TOP_BUILD)/6_final.,gds odb spef)
PARTITION_FINAL = $(addprefix $(PARTITION_BUILD)/6_final.,gds odb spef) $(PARTITION_BUILD)/$(PARTITION).lef \
                  $(foreach corner,slow typical fast,$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(foreach file,$(TOP_FINAL) $(PARTITION_FINAL),$(if $(wildcard $(file)),,$(error $(file) is missing; make signoff writes it)))
endif

# Timing views of each corner for the constraint sessions
process_slow = SS
process_typical = TT
process_fast = FF
monitor_slow = ss
monitor_typical = tt
monitor_fast = ff
cell_corner_libs = $(foreach vt,$(PLACE_VT),$(call corner_libs,$(vt),$(process_$(1))))
top_corner_libs = $(call cell_corner_libs,$(1)) $(PARTITION_BUILD)/$(PARTITION)_$(1).lib views/$(MONITOR)_$(monitor_$(1)).lib

# Cells that carry no logic, left out of the logical netlist
PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# Flat timing summary, made from the corners' results when the flat timing run did not write it
FLAT_TIMING ?= $(BUILD_ROOT)/flat_timing
FLAT_SUMMARY ?= $(FLAT_TIMING)/summary.txt
FLAT_RESULTS = $(wildcard $(FLAT_TIMING)/*/result.txt)

TOP_FILES = $(addprefix $(TOP_OUT)/$(TOP),.gds .v .physical.v .spef .func.sdc .shift.sdc)
PARTITION_FILES = $(addprefix $(PARTITION_OUT)/$(PARTITION),.gds .lef _slow.lib _typical.lib _fast.lib .v .physical.v \
                    .spef .func.sdc .shift.sdc .budgets.txt)
MONITOR_FILES = $(addprefix $(MONITOR_OUT)/$(MONITOR),.lef _ss.lib _tt.lib _ff.lib _model.v)
HANDOFF_FILES = $(TOP_FILES) $(PARTITION_FILES) $(MONITOR_FILES) $(HANDOFF)/flat_timing/summary.txt

.PHONY: $(HANDOFF_TARGETS) FORCE

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) views and the manifest under $(HANDOFF)"

# Copy a file that the flow or the monitor's views already give
# $(1): hand-off file, $(2): source
define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Top level
$(eval $(call copy_rule,$(TOP_OUT)/$(TOP).gds,$(TOP_BUILD)/6_final.gds))
$(eval $(call copy_rule,$(TOP_OUT)/$(TOP).spef,$(TOP_BUILD)/6_final.spef))

# Partition
$(eval $(call copy_rule,$(PARTITION_OUT)/$(PARTITION).gds,$(PARTITION_BUILD)/6_final.gds))
$(eval $(call copy_rule,$(PARTITION_OUT)/$(PARTITION).spef,$(PARTITION_BUILD)/6_final.spef))
$(eval $(call copy_rule,$(PARTITION_OUT)/$(PARTITION).lef,$(PARTITION_BUILD)/$(PARTITION).lef))
$(foreach corner,slow typical fast,$(eval $(call copy_rule,$(PARTITION_OUT)/$(PARTITION)_$(corner).lib,$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)))

# Monitor
$(foreach view,.lef _ss.lib _tt.lib _ff.lib _model.v,$(eval $(call copy_rule,$(MONITOR_OUT)/$(MONITOR)$(view),views/$(MONITOR)$(view))))

# Flat timing summary
$(eval $(call copy_rule,$(HANDOFF)/flat_timing/summary.txt,$(FLAT_SUMMARY)))

$(FLAT_SUMMARY): $(FLAT_RESULTS) scripts/flat_timing_summary.py
	python3 scripts/flat_timing_summary.py $(FLAT_TIMING) $@

# Netlists with and without the physical cells
# $(1): level, $(2): its build folder, $(3): its hand-off folder
define netlist_rule
$(3)/$(1).v $(3)/$(1).physical.v &: $(2)/6_final.odb $(SCRIPTS)/handoff_netlist.tcl
	@mkdir -p $(3) $(HANDOFF_LOGS)
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' HANDOFF_LOGICAL=$(3)/$(1).v \
	  HANDOFF_PHYSICAL=$(3)/$(1).physical.v $(OPENROAD) $(SCRIPTS)/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_netlist.log
endef
$(eval $(call netlist_rule,$(TOP),$(TOP_BUILD),$(TOP_OUT)))
$(eval $(call netlist_rule,$(PARTITION),$(PARTITION_BUILD),$(PARTITION_OUT)))

# Constraints of each mode, with the mean clock arrival resolved on the routed level
# $(1): level, $(2): its build folder, $(3): its hand-off folder, $(4): function giving a corner's Liberty files,
# $(5): Liberty files of one corner only, read for all
define sdc_rule
$(3)/$(1).%.sdc: flow/sdc/$(1).%.sdc $(2)/6_final.odb $(2)/6_final.spef $(SCRIPTS)/handoff_sdc.tcl \
                 $(call $(4),slow) $(call $(4),typical) $(call $(4),fast) $(5)
	@mkdir -p $(3) $(HANDOFF_LOGS)
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  HANDOFF_SLOW_LIBS="$(call $(4),slow)" HANDOFF_TYPICAL_LIBS="$(call $(4),typical)" \
	  HANDOFF_FAST_LIBS="$(call $(4),fast)" HANDOFF_COMMON_LIBS="$(5)" \
	  $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_$$*_sdc.log
endef
$(eval $(call sdc_rule,$(TOP),$(TOP_BUILD),$(TOP_OUT),top_corner_libs,))
$(eval $(call sdc_rule,$(PARTITION),$(PARTITION_BUILD),$(PARTITION_OUT),cell_corner_libs,$(SRAM_LIB)))

# Partition port budgets by mode
$(PARTITION_OUT)/$(PARTITION).budgets.txt: $(PARTITION_OUT)/$(PARTITION).func.sdc $(PARTITION_OUT)/$(PARTITION).shift.sdc \
                                          $(PARTITION_OUT)/$(PARTITION).v scripts/handoff_budgets.py
	python3 scripts/handoff_budgets.py --netlist $(PARTITION_OUT)/$(PARTITION).v --design $(PARTITION) \
	  --sdc func=$(PARTITION_OUT)/$(PARTITION).func.sdc --sdc shift=$(PARTITION_OUT)/$(PARTITION).shift.sdc --out $@

# Manifest, written again on every run since the checkout's state is one of its inputs
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF)

# Read every view back
check_handoff:
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF) --budgets signoff/$(PARTITION).toml

FORCE:

endif
