# Malvern-RAKE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

BUILD ?= build/flow
RTL ?= rtl/rake_pkg.sv $(filter-out rtl/rake_pkg.sv,$(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_SDC := $(SDC_FUNC)
export FLOW_SHIFT_SDC := $(SDC_SHIFT)

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOORPLAN_STEPS := flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl flow/report_units.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_STEPS := flow/place.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place check_floorplan clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	mkdir -p $(BUILD)/logs
	SYNTH_TOP=malvern_rake SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports \
	  $(SYNTHESIS) 2>&1 | tee $(BUILD)/logs/synth.log
	test -s $@

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOW_COMMON) $(FLOORPLAN_STEPS)
	mkdir -p $(BUILD)/logs
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log
	test -s $@

$(BUILD)/place.odb: $(BUILD)/floorplan.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) $(PLACE_STEPS)
	mkdir -p $(BUILD)/logs
	$(ROUTER) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	test -s $@

# Hold the placed design to the floorplan and scan rules
check_floorplan: $(BUILD)/place.odb
	openroad -exit -no_init flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

clean:
	rm -rf $(BUILD)
