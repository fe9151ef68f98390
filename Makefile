# Tabor-PBA build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD ?= build
RTL_FILES ?= rtl/pba_config.sv $(filter-out rtl/pba_config.sv,$(sort $(wildcard rtl/*.sv)))
# The partition's sources are the design file's list, so a change to the top's
# RTL leaves the partition's stages up to date
PARTITION_RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/pba_partition.json'))['files']))")
RTL_INCLUDES := $(wildcard rtl/*.svh)
PLATFORM_INPUTS := flow/asap7.tcl /opt/signoff/sdc.tcl
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(ASAP7)/lef/$(ram).lef)
KIT_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STAGES := synth floorplan power_grid place

PARTITION := $(BUILD)/pba_partition
TOP := $(BUILD)/tabor_pba

.PHONY: all partition top ci test clean netsim netsim-bad signoff-checks-bad signoff floorplan-check floorplan-check-partition floorplan-check-bad bump-sources FORCE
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

# Hash of each level's RTL file list itself, so that a changed list reruns synthesis
$(BUILD)/rtl_files.txt: FORCE
	@mkdir -p $(BUILD)
	@echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@

$(BUILD)/partition_rtl_files.txt: FORCE
	@mkdir -p $(BUILD)
	@test -n "$(PARTITION_RTL_FILES)" || { echo "no partition file list in designs/pba_partition.json"; exit 1; }
	@echo "$(PARTITION_RTL_FILES)" | cmp -s - $@ || echo "$(PARTITION_RTL_FILES)" > $@

yosys_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$(2)" BLACK_BOXES="$(3)" yosys -c flow/synth.tcl
openroad_run = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PARTITION_DIR=$(PARTITION) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  THREADS=$(THREADS) \
  openroad -exit -no_init -threads $(THREADS) flow/$(2).tcl
corner_run = for corner in ss tt ff; do CORNER=$$$$corner $(3) $(call openroad_run,$(1),$(2)) || exit 1; done
gds_run = $(PYTHON_EXE) flow/gds.py --design $(1) --def $(BUILD)/$(1)/final.def \
  --lef $(KIT_LEFS) $(2) --gds $(KIT_GDS) $(3) --allow-empty 'fakeram.*' --out $(BUILD)/$(1)/final.gds
image_run = $(PYTHON_EXE) flow/image.py $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.png $(2)

# Partition stages
$(eval $(call stage,pba_partition,synth,flow/synth.tcl flow/asap7.tcl $(BUILD)/partition_rtl_files.txt \
  $(PARTITION_RTL_FILES) $(RTL_INCLUDES),$(PARTITION)/synth.v,$(call yosys_run,pba_partition,$(PARTITION_RTL_FILES),)))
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
  constraints/pba_partition_func.sdc $(PARTITION)/place.stamp,$(PARTITION)/pba_partition_placed_ff.lib,\
  $(call corner_run,pba_partition,abstract)))

$(eval $(call stage,pba_partition,cts,flow/cts.tcl flow/cts_gates.tcl flow/cts_ports.tcl flow/corners.tcl flow/scan_stitch.tcl \
  flow/pba_partition_backend.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc \
  $(PARTITION)/place.stamp,$(PARTITION)/cts.odb,$(call openroad_run,pba_partition,cts)))

$(eval $(call stage,pba_partition,global_route,flow/global_route.tcl flow/corners.tcl \
  flow/pba_partition_backend.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc \
  $(PARTITION)/cts.stamp,$(PARTITION)/global_route.odb,$(call openroad_run,pba_partition,global_route)))
$(eval $(call stage,pba_partition,detail_route,flow/detail_route.tcl flow/fill.tcl flow/pba_partition_backend.tcl \
  flow/pba_partition.tcl $(PLATFORM_INPUTS) $(PARTITION)/global_route.stamp,$(PARTITION)/route.odb,\
  $(call openroad_run,pba_partition,detail_route)))
$(eval $(call stage,pba_partition,eco,flow/eco.tcl flow/pba_partition_eco.tcl flow/fill.tcl flow/corners.tcl \
  flow/pba_partition_backend.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc $(PARTITION)/detail_route.stamp,\
  $(PARTITION)/eco.odb,$(call openroad_run,pba_partition,eco)))
$(eval $(call stage,pba_partition,swap,flow/swap.tcl $(wildcard flow/pba_partition_swap.tcl) flow/corners.tcl \
  flow/pba_partition_backend.tcl flow/pba_partition.tcl $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc $(PARTITION)/eco.stamp,\
  $(PARTITION)/swap.odb,$(call openroad_run,pba_partition,swap)))
$(eval $(call stage,pba_partition,final,flow/final.tcl flow/corners.tcl flow/pba_partition_backend.tcl \
  flow/pba_partition.tcl $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc $(PARTITION)/swap.stamp,\
  $(PARTITION)/final.spef,$(call openroad_run,pba_partition,final)))
$(eval $(call stage,pba_partition,gds,flow/gds.py $(PARTITION)/final.stamp,$(PARTITION)/final.gds,\
  $(call gds_run,pba_partition,,)))
$(eval $(call stage,pba_partition,views,flow/views.tcl flow/pba_partition_backend.tcl flow/pba_partition.tcl \
  $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc $(PARTITION)/final.stamp,$(PARTITION)/pba_partition_ff.lib,\
  $(call corner_run,pba_partition,views)))

$(eval $(call stage,pba_partition,cts_views,flow/views.tcl flow/pba_partition_backend.tcl flow/pba_partition.tcl \
  $(PLATFORM_INPUTS) constraints/pba_partition_func.sdc $(PARTITION)/cts.stamp,\
  $(PARTITION)/cts_views/pba_partition_ff.lib,$(call corner_run,pba_partition,views,VIEWS_SOURCE=cts)))

# Top stages, on the views of the routed partition, or with
# PARTITION_VIEWS=placed on the abstract of the placed one, or with
# PARTITION_VIEWS=cts on the views of the partition after its clock tree
PARTITION_VIEWS ?= final
# The top's functional SDC and the base that it reads
TOP_FUNC_SDC := constraints/tabor_pba_func.sdc constraints/tabor_pba_func_base.sdc
PARTITION_VIEW_STAMP := $(PARTITION)/$(if $(filter placed,$(PARTITION_VIEWS)),abstract,$(if $(filter cts,$(PARTITION_VIEWS)),cts_views,views)).stamp
PARTITION_LEF := $(PARTITION)/$(if $(filter placed,$(PARTITION_VIEWS)),pba_partition.lef,$(if $(filter cts,$(PARTITION_VIEWS)),cts_views/final.lef,final.lef))
$(eval $(call stage,tabor_pba,synth,flow/synth.tcl flow/asap7.tcl $(BUILD)/rtl_files.txt $(RTL_FILES) \
  $(RTL_INCLUDES),$(TOP)/synth.v,$(call yosys_run,tabor_pba,$(RTL_FILES),pba_partition)))
$(eval $(call stage,tabor_pba,floorplan,flow/floorplan.tcl flow/tabor_pba_floorplan.tcl flow/tabor_pba.tcl \
  $(PLATFORM_INPUTS) $(TOP_FUNC_SDC) $(TOP)/synth.stamp $(PARTITION_VIEW_STAMP),\
  $(TOP)/floorplan.odb,$(call openroad_run,tabor_pba,floorplan)))
$(eval $(call stage,tabor_pba,power_grid,flow/power_grid.tcl flow/bumps.tcl flow/tabor_pba.tcl $(PLATFORM_INPUTS) \
  $(TOP)/floorplan.stamp,$(TOP)/power_grid.odb,$(call openroad_run,tabor_pba,power_grid)))
$(eval $(call stage,tabor_pba,place,flow/place.tcl flow/scan_swap.tcl flow/tabor_pba.tcl $(PLATFORM_INPUTS) \
  $(TOP_FUNC_SDC) $(TOP)/power_grid.stamp,$(TOP)/place.odb,$(call openroad_run,tabor_pba,place)))
$(eval $(call stage,tabor_pba,image,flow/image.py $(TOP)/place.stamp,$(TOP)/place.png,\
  $(call image_run,tabor_pba,$(PARTITION_LEF))))
$(eval $(call stage,tabor_pba,cts,flow/cts.tcl flow/cts_ports.tcl flow/corners.tcl flow/scan_stitch.tcl flow/tabor_pba_backend.tcl \
  flow/tabor_pba.tcl $(PLATFORM_INPUTS) $(TOP_FUNC_SDC) $(TOP)/place.stamp,$(TOP)/cts.odb,\
  $(call openroad_run,tabor_pba,cts)))
$(eval $(call stage,tabor_pba,global_route,flow/global_route.tcl flow/corners.tcl flow/tabor_pba_backend.tcl \
  flow/tabor_pba.tcl $(PLATFORM_INPUTS) $(TOP_FUNC_SDC) $(TOP)/cts.stamp,$(TOP)/global_route.odb,\
  $(call openroad_run,tabor_pba,global_route)))
$(eval $(call stage,tabor_pba,detail_route,flow/detail_route.tcl flow/fill.tcl flow/tabor_pba_backend.tcl flow/tabor_pba.tcl \
  $(PLATFORM_INPUTS) $(TOP)/global_route.stamp,$(TOP)/route.odb,$(call openroad_run,tabor_pba,detail_route)))
$(eval $(call stage,tabor_pba,eco,flow/eco.tcl flow/tabor_pba_eco.tcl flow/fill.tcl flow/corners.tcl \
  flow/tabor_pba_backend.tcl flow/tabor_pba.tcl $(PLATFORM_INPUTS) $(TOP_FUNC_SDC) $(TOP)/detail_route.stamp,$(TOP)/eco.odb,\
  $(call openroad_run,tabor_pba,eco)))
$(eval $(call stage,tabor_pba,swap,flow/swap.tcl $(wildcard flow/tabor_pba_swap.tcl) flow/corners.tcl \
  flow/tabor_pba_backend.tcl flow/tabor_pba.tcl $(PLATFORM_INPUTS) $(TOP_FUNC_SDC) $(TOP)/eco.stamp,$(TOP)/swap.odb,\
  $(call openroad_run,tabor_pba,swap)))
$(eval $(call stage,tabor_pba,final,flow/final.tcl flow/corners.tcl flow/tabor_pba_backend.tcl flow/tabor_pba.tcl \
  $(PLATFORM_INPUTS) $(TOP_FUNC_SDC) $(TOP)/swap.stamp,$(TOP)/final.spef,\
  $(call openroad_run,tabor_pba,final)))
$(eval $(call stage,tabor_pba,gds,flow/gds.py $(TOP)/final.stamp $(PARTITION)/gds.stamp,$(TOP)/final.gds,\
  $(call gds_run,tabor_pba,$(PARTITION)/final.lef,$(PARTITION)/final.gds)))

# Named targets: LEVEL-STAGE, with STAGE-LEVEL as the same thing
partition-synth: $(PARTITION)/synth.stamp
partition-floorplan: $(PARTITION)/floorplan.stamp
partition-power_grid: $(PARTITION)/power_grid.stamp
partition-place: $(PARTITION)/place.stamp $(PARTITION)/image.stamp
partition-abstract: $(PARTITION)/abstract.stamp
partition-cts: $(PARTITION)/cts.stamp
partition-cts_views: $(PARTITION)/cts_views.stamp
partition-global_route: $(PARTITION)/global_route.stamp
partition-detail_route: $(PARTITION)/detail_route.stamp
partition-eco: $(PARTITION)/eco.stamp
partition-swap: $(PARTITION)/swap.stamp
partition-final: $(PARTITION)/final.stamp $(PARTITION)/gds.stamp $(PARTITION)/views.stamp
top-cts: $(TOP)/cts.stamp
top-global_route: $(TOP)/global_route.stamp
top-detail_route: $(TOP)/detail_route.stamp
top-eco: $(TOP)/eco.stamp
top-swap: $(TOP)/swap.stamp
top-final: $(TOP)/final.stamp $(TOP)/gds.stamp
top-synth: $(TOP)/synth.stamp
top-floorplan: $(TOP)/floorplan.stamp
top-power_grid: $(TOP)/power_grid.stamp
top-place: $(TOP)/place.stamp $(TOP)/image.stamp
$(foreach level,partition top,$(foreach step,$(STAGES) abstract,$(eval $(step)-$(level): $(level)-$(step))))
partition: partition-place partition-abstract
top: top-place
.PHONY: $(foreach level,partition top,$(foreach step,$(STAGES) abstract,$(level)-$(step) $(step)-$(level))) partition-cts \
  partition-cts_views partition-global_route partition-detail_route partition-eco partition-final \
  top-cts top-global_route top-detail_route top-eco top-final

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

# Netlist simulations of the final netlists: no control output unknown after
# reset, and a pattern through every scan chain with the staggered clocks
NETLISTS := $(TOP)/final.v $(PARTITION)/final.v
netsim: $(TOP)/final.stamp $(PARTITION)/final.stamp
	python3 checks/reset_x_sim.py $(NETLISTS) --out $(BUILD)/netsim/reset_x
	python3 checks/shift_sim.py $(NETLISTS) --out $(BUILD)/netsim/shift
	python3 checks/scan_chains.py $(NETLISTS) --chains 16

# The same checks on their bad inputs, each of which must fail
netsim-bad:
	@for run in "checks/reset_x_sim.py tests/cases/reset_x_bad/tabor_pba.v tests/cases/reset_x_bad/pba_partition.v" \
	    "checks/shift_sim.py tests/cases/shift_bad/tabor_pba_broken.v tests/cases/shift_bad/pba_partition.v"; do \
	  python3 $$run --out $(BUILD)/netsim/bad; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "netsim-bad: $$run gave $$status, not a miss"; exit 1; fi; \
	done
	python3 checks/shift_sim.py tests/cases/shift_bad/tabor_pba.v tests/cases/shift_bad/pba_partition.v \
	  --out $(BUILD)/netsim/good
	@if python3 checks/scan_chains.py tests/cases/scan_bad/scan_top.v tests/cases/scan_bad/scan_partition.v; then \
	  echo "netsim-bad: the bad scan netlist passed the chain check"; exit 1; fi
	@if python3 checks/scan_chains.py tests/cases/scan_enable_bad/scan_top.v tests/cases/scan_enable_bad/scan_partition.v; then \
	  echo "netsim-bad: a partition off the scan enable passed the chain check"; exit 1; fi
	python3 checks/scan_chains.py tests/cases/scan_good/scan_top.v tests/cases/scan_good/scan_partition.v
	@echo "netsim-bad: every bad input was rejected and the good ones passed"

# The project's timing and IR checks on their bad cases, each of which must
# fail (tests/signoff_all.sh runs the checks themselves)
TIMING_CASES := $(BUILD)/checks/cases
signoff-checks-bad: $(TOP)/final.stamp $(PARTITION)/final.stamp
	@for case in flat stagger slew; do python3 tests/cases/make_timing_cases.py $$case $(TIMING_CASES)/$$case || exit 1; done
	@for run in "flat_timing flat" "stagger stagger" "clock_slew slew --extra-sdc tests/cases/clock_slew_bad/clock_limit.sdc"; do \
	  set -- $$run; check=$$1; case=$$2; shift 2; \
	  python3 checks/$$check.py --top-netlist $(TIMING_CASES)/$$case/tabor_pba.v \
	    --partition-netlist $(TIMING_CASES)/$$case/pba_partition.v --top-spef $(TIMING_CASES)/$$case/tabor_pba.spef \
	    --partition-spef $(TIMING_CASES)/$$case/pba_partition.spef --flat-spef $(BUILD)/checks/$${check}_bad/flat.spef \
	    --out $(BUILD)/checks/$${check}_bad "$$@"; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "signoff-checks-bad: $$check gave $$status on its bad case"; exit 1; fi; \
	done
	@python3 checks/ir_drop.py --bumps tests/cases/ir_drop_bad/bumps.txt --out $(BUILD)/checks/ir_drop_bad; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "signoff-checks-bad: ir_drop gave $$status"; exit 1; fi
	@echo "signoff-checks-bad: every bad case was rejected"

# CI: partition from synthesis through placement on 8 threads, then its
# floorplan check and the check's own bad case
ci:
	$(MAKE) THREADS=8 partition-place floorplan-check-partition floorplan-check-bad

clean:
	rm -rf $(PARTITION) $(TOP) $(BUILD)/rtl_files.txt $(BUILD)/partition_rtl_files.txt

# Full sign-off: both levels to GDS, the sign-off command at each level and
# the project's own checks
signoff:
	bash tests/signoff_all.sh

# The bumps of the top's grid as sign-off's feed points, written into the
# top's configuration, which is committed with them
bump-sources: $(TOP)/place.stamp
	python3 flow/bump_sources.py --bumps $(TOP)/bumps.txt --def $(TOP)/place.def --toml signoff/tabor_pba.toml

# Project tests: model, numeric units, function sign-off at both levels,
# the partition flow through placement, floorplan checks and early sign-off
test:
	bash tests/run_all.sh
