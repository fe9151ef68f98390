# Tabor-PBA build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD ?= build
RTL_FILES ?= rtl/pba_config.sv $(filter-out rtl/pba_config.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(wildcard rtl/*.svh)
PLATFORM_INPUTS := flow/asap7.tcl /opt/signoff/sdc.tcl
STAGES := synth floorplan power_grid place

PARTITION := $(BUILD)/pba_partition
TOP := $(BUILD)/tabor_pba

.PHONY: all partition top ci test clean floorplan-check floorplan-check-partition floorplan-check-bad FORCE
all: top-place

# Stage rule: $(1) level, $(2) stage, $(3) inputs, $(4) output, $(5) command.
# A stamp holds the hash of the stage's inputs, and the stage runs again only
# when that hash changes or its output is missing.
define stage
$(BUILD)/$(1)/$(2).stamp: FORCE $(3)
	@mkdir -p $(BUILD)/$(1)
	@hash=$$$$(cat $(3) | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$$$(cat $$@ 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2): running, log in $(BUILD)/$(1)/$(2).log"; \
	  rm -f $$@; start=$$$$(date +%s); \
	  if $(5) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	    grep -E '^($(2)|place|floorplan|image): |worst slack|tns max|Design area' $(BUILD)/$(1)/$(2).log || true; \
	    echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	    echo "$$$$hash" > $$@; \
	  else \
	    tail -n 20 $(BUILD)/$(1)/$(2).log; echo "$(1) $(2): FAILED"; exit 1; \
	  fi; \
	fi
endef

# Hash of the RTL file list itself, so that a changed list reruns synthesis
$(BUILD)/rtl_files.txt: FORCE
	@mkdir -p $(BUILD)
	@echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@

yosys_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_FILES)" BLACK_BOXES="$(2)" yosys -c flow/synth.tcl
openroad_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PARTITION_DIR=$(PARTITION) THREADS=$(THREADS) \
  openroad -exit -no_init -threads $(THREADS) flow/$(2).tcl
image_run = $(PYTHON_EXE) flow/image.py $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.png $(2)

# Partition stages
$(eval $(call stage,pba_partition,synth,flow/synth.tcl flow/asap7.tcl $(BUILD)/rtl_files.txt $(RTL_FILES) \
  $(RTL_INCLUDES),$(PARTITION)/synth.v,$(call yosys_run,pba_partition,)))
$(eval $(call stage,pba_partition,floorplan,flow/floorplan.tcl flow/pba_partition_floorplan.tcl \
  flow/pba_partition.tcl $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc $(PARTITION)/synth.stamp,\
  $(PARTITION)/floorplan.odb,$(call openroad_run,pba_partition,floorplan)))
$(eval $(call stage,pba_partition,power_grid,flow/power_grid.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) \
  $(PARTITION)/floorplan.stamp,$(PARTITION)/power_grid.odb,$(call openroad_run,pba_partition,power_grid)))
$(eval $(call stage,pba_partition,place,flow/place.tcl flow/scan_swap.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) \
  constraints/pba_partition_func.sdc $(PARTITION)/power_grid.stamp,$(PARTITION)/place.odb,\
  $(call openroad_run,pba_partition,place)))
$(eval $(call stage,pba_partition,image,flow/image.py $(PARTITION)/place.stamp,$(PARTITION)/place.png,\
  $(call image_run,pba_partition)))
$(eval $(call stage,pba_partition,abstract,flow/abstract.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) \
  constraints/pba_partition_func.sdc $(PARTITION)/place.stamp,$(PARTITION)/pba_partition.lib,\
  $(call openroad_run,pba_partition,abstract)))

# Top stages, on the abstract of the placed partition
$(eval $(call stage,tabor_pba,synth,flow/synth.tcl flow/asap7.tcl $(BUILD)/rtl_files.txt $(RTL_FILES) \
  $(RTL_INCLUDES),$(TOP)/synth.v,$(call yosys_run,tabor_pba,pba_partition)))
$(eval $(call stage,tabor_pba,floorplan,flow/floorplan.tcl flow/tabor_pba_floorplan.tcl flow/tabor_pba.tcl \
  $(PLATFORM_INPUTS) constraints/tabor_pba_func.sdc $(TOP)/synth.stamp $(PARTITION)/abstract.stamp,\
  $(TOP)/floorplan.odb,$(call openroad_run,tabor_pba,floorplan)))
$(eval $(call stage,tabor_pba,power_grid,flow/power_grid.tcl flow/tabor_pba.tcl $(PLATFORM_INPUTS) \
  $(TOP)/floorplan.stamp,$(TOP)/power_grid.odb,$(call openroad_run,tabor_pba,power_grid)))
$(eval $(call stage,tabor_pba,place,flow/place.tcl flow/scan_swap.tcl flow/tabor_pba.tcl $(PLATFORM_INPUTS) \
  constraints/tabor_pba_func.sdc $(TOP)/power_grid.stamp,$(TOP)/place.odb,$(call openroad_run,tabor_pba,place)))
$(eval $(call stage,tabor_pba,image,flow/image.py $(TOP)/place.stamp,$(TOP)/place.png,\
  $(call image_run,tabor_pba,$(PARTITION)/pba_partition.lef)))

# Named targets: LEVEL-STAGE, with STAGE-LEVEL as the same thing
partition-synth: $(PARTITION)/synth.stamp
partition-floorplan: $(PARTITION)/floorplan.stamp
partition-power_grid: $(PARTITION)/power_grid.stamp
partition-place: $(PARTITION)/place.stamp $(PARTITION)/image.stamp
partition-abstract: $(PARTITION)/abstract.stamp
top-synth: $(TOP)/synth.stamp
top-floorplan: $(TOP)/floorplan.stamp
top-power_grid: $(TOP)/power_grid.stamp
top-place: $(TOP)/place.stamp $(TOP)/image.stamp
$(foreach level,partition top,$(foreach step,$(STAGES) abstract,$(eval $(step)-$(level): $(level)-$(step))))
partition: partition-place partition-abstract
top: top-place
.PHONY: $(foreach level,partition top,$(foreach step,$(STAGES) abstract,$(level)-$(step) $(step)-$(level)))

# Floorplan checks of the placed levels, and of a bad case that must fail
check_run = openroad -python -exit checks/floorplan_check.py
floorplan-check: $(PARTITION)/place.stamp $(TOP)/place.stamp
	$(check_run) --level pba_partition --odb $(PARTITION)/place.odb --hierarchy $(PARTITION)/hierarchy.txt
	$(check_run) --level tabor_pba --odb $(TOP)/place.odb --hierarchy $(TOP)/hierarchy.txt

floorplan-check-partition: $(PARTITION)/place.stamp
	$(check_run) --level pba_partition --odb $(PARTITION)/place.odb --hierarchy $(PARTITION)/hierarchy.txt

floorplan-check-bad:
	@if $(check_run) --level pba_partition --def tests/cases/floorplan_bad/floorplan.def \
	    --hierarchy tests/cases/floorplan_bad/hierarchy.txt; then \
	  echo "floorplan-check-bad: the bad case passed"; exit 1; \
	else \
	  echo "floorplan-check-bad: the bad case was rejected"; \
	fi

# CI: partition from synthesis through placement on 8 threads, then its
# floorplan check and the check's own bad case
ci:
	$(MAKE) THREADS=8 partition-place floorplan-check-partition floorplan-check-bad

clean:
	rm -rf $(PARTITION) $(TOP) $(BUILD)/rtl_files.txt

# Project tests: model, numeric units, function sign-off at both levels,
# the partition flow through placement, floorplan checks and early sign-off
test:
	bash tests/run_all.sh
