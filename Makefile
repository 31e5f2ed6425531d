# Malvern-RAKE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

BUILD ?= build/flow
RTL ?= rtl/rake_pkg.sv $(filter-out rtl/rake_pkg.sv,$(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SDC_BIST ?= constraints/bist.sdc

# Level and core period
# Both levels sign off one layout, which is built at the speed grade's 7.69 ns. LEVEL names the sign-off
# configuration, and its design file gives the core period to the checks that run at a level's clock.
# A level whose configuration, limits or design file can't be read, or whose modes set another core
# period than its design file, stops every target.
LEVEL ?= malvern_rake
LEVEL_CONFIG := signoff/$(LEVEL).toml
ifeq ($(wildcard $(LEVEL_CONFIG)),)
$(error no sign-off configuration $(LEVEL_CONFIG) for LEVEL=$(LEVEL))
endif
LEVEL_LIMITS := $(shell awk -F'"' '$$1 ~ /^include = / {print $$2}' $(LEVEL_CONFIG))
LEVEL_DESIGN := $(shell awk -F'"' '$$1 ~ /^design = / {print $$2}' $(LEVEL_CONFIG))
ifeq ($(wildcard $(LEVEL_LIMITS)),)
$(error no limits file '$(LEVEL_LIMITS)' included by $(LEVEL_CONFIG))
endif
LEVEL_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(LEVEL_DESIGN) 2>/dev/null)
ifeq ($(LEVEL_PERIOD_NS),)
$(error no core period in the design file '$(LEVEL_DESIGN)' of $(LEVEL_CONFIG))
endif
LEVEL_MODE_PERIODS := $(sort $(shell sed -n 's/^vars = { *CORE_PERIOD_NS = "\([0-9.]*\)" *}$$/\1/p' $(LEVEL_CONFIG)))
ifneq ($(LEVEL_MODE_PERIODS),$(LEVEL_PERIOD_NS))
$(error the modes of $(LEVEL_CONFIG) set CORE_PERIOD_NS to '$(LEVEL_MODE_PERIODS)', its design file $(LEVEL_DESIGN) to $(LEVEL_PERIOD_NS))
endif
FLOW_PERIOD_NS := 7.69
export CORE_PERIOD_NS := $(FLOW_PERIOD_NS)

# Outputs of each level
# Two levels can run their sign-off and checks side by side on the one layout, so every level writes
# into folders of its own.
SIGNOFF_RUN := build/signoff/$(LEVEL)
LEVEL_CHECKS := build/checks/$(LEVEL)

# Stop a recipe unless a sign-off run folder holds the report of this level at its core period
level_run = python3 -c 'import json, sys; report = json.load(open(sys.argv[1] + "/report.json")); \
  name, period = report["name"], report["figures"]["period_clk_ns"]; \
  wrong = name != sys.argv[2] or abs(period - float(sys.argv[3])) > 1e-6; \
  wrong and print("%s is a sign-off run of %s at %s ns" % (sys.argv[1], name, period)); sys.exit(wrong)' \
  $(1) $(LEVEL) $(LEVEL_PERIOD_NS) 2>/dev/null \
  || { echo "$@: FAIL no full sign-off run of $(LEVEL) at $(LEVEL_PERIOD_NS) ns in $(1)"; exit 1; }

export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_SDC := $(SDC_FUNC)
export FLOW_SHIFT_SDC := $(SDC_SHIFT)

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOORPLAN_STEPS := flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl flow/report_units.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_STEPS := flow/place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl

.PHONY: synth floorplan place cts grt route eco report_modes check_floorplan clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/final.def

# Stage inputs by content
# Each stage waits on a list of its inputs' checksums and its settings, which is
# rewritten only when one of them changes. A file that is only touched, or a stage
# that writes the same output again, then redoes nothing below it. Each make writes
# its list into a file of its own first, because two levels' sign-off may check the
# same stages at once.
STAMPS := $(BUILD)/stamps
define stage_inputs
$$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo "THREADS=$$(THREADS) CORE_PERIOD_NS=$$(FLOW_PERIOD_NS)"; } > $$$$new \
	  && if cmp -s $$$$new $$@; then rm $$$$new; else echo "stage $(1): inputs changed"; mv $$$$new $$@; fi
endef

$(eval $(call stage_inputs,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk))
$(eval $(call stage_inputs,floorplan,$(BUILD)/synth.v $(FLOW_COMMON) $(FLOORPLAN_STEPS) tools/hooks.tcl))
$(eval $(call stage_inputs,place,$(BUILD)/floorplan.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) $(PLACE_STEPS) tools/hooks.tcl))
$(eval $(call stage_inputs,cts,$(BUILD)/place.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/cts.tcl tools/hooks.tcl))
$(eval $(call stage_inputs,grt,$(BUILD)/cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/grt.tcl tools/hooks.tcl))
$(eval $(call stage_inputs,route,$(BUILD)/grt.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/route.tcl tools/hooks.tcl))
$(eval $(call stage_inputs,eco,$(BUILD)/route.odb $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST) $(FLOW_COMMON) flow/eco.tcl flow/eco_parasitics.tcl flow/eco_report.tcl flow/check_trunk.py tools/hooks.tcl))

$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	mkdir -p $(BUILD)/logs
	SYNTH_TOP=malvern_rake SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports \
	  $(SYNTHESIS) 2>&1 | tee $(BUILD)/logs/synth.log
	test -s $@

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	mkdir -p $(BUILD)/logs
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log
	test -s $@

$(BUILD)/place.odb: $(STAMPS)/place.sha256
	mkdir -p $(BUILD)/logs
	$(ROUTER) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	test -s $@

$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(ROUTER) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	test -s $@

$(BUILD)/grt.odb: $(STAMPS)/grt.sha256
	$(ROUTER) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/grt.log
	test -s $@

$(BUILD)/route.odb: $(STAMPS)/route.sha256
	$(ROUTER) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log
	test -s $@

# Time the routed layout in every mode and repair what misses, or copy it unchanged
# The trunk check on the routed layout lists the trunk nets that the ECO routes again.
# It ends in 1 when it finds faults, so only its list shows that it ran to the end.
# Both layouts are timed on the max and min RC corners, extracted by the tool that sign-off extracts with.
# The final layout is timed again on its own extraction and repaired in a further round while it misses
# the ECO's margins or the trunk rule, because a round repairs on estimates of the nets that it routes
# again, and a hold buffer's routed net can come out faster than its estimate.
# Up to the last round, the trunk check of make signoff judges what is left.
ECO_ROUNDS ?= 1 2 3
ECO_RC := $(BUILD)/eco_rc
PARASITICS = openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_parasitics.tcl
$(BUILD)/final.def: $(STAMPS)/eco.sha256
	rm -rf $(BUILD)/reports/*trunk*.txt $(ECO_RC)
	source=route; \
	for round in $(ECO_ROUNDS); do \
	  trunk=$(BUILD)/reports/$${source}_trunk; \
	  $(PYTHON_EXE) flow/check_trunk.py --def $(BUILD)/$$source.def --lef $(LAYOUT_LEFS) --report $$trunk.txt \
	    --threads $(THREADS) --fault-nets $${trunk}_nets.txt 2>&1 | tee $(BUILD)/logs/$${source}_trunk_$$round.log; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 0 || test -f $${trunk}_nets.txt || exit 1; \
	  if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then \
	    if [ $$status -eq 0 ]; then echo "eco: trunk rule met, the margins not timed again after round $$((round - 1))"; \
	    else echo "eco: trunk faults left after round $$((round - 1))"; fi; \
	    break; \
	  fi; \
	  ECO_DEF=$(BUILD)/$$source.def ECO_SPEF_DIR=$(ECO_RC)/$$source $(PARASITICS) 2>&1 | grep -v 'wires extracted' \
	    | tee $(BUILD)/logs/eco_parasitics_$${source}_$$round.log; \
	  test -s $(ECO_RC)/$$source/max.spef && test -s $(ECO_RC)/$$source/min.spef || exit 1; \
	  ECO_SOURCE=$$source ECO_TRUNK_FAULTS=$${trunk}_nets.txt ECO_TRUNK_REPORT=$$trunk.txt \
	    ECO_SPEF_DIR=$(ECO_RC)/$$source $(ROUTER) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_$$round.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  if [ $$source = final ] && grep -q '^eco: nothing to repair' $(BUILD)/logs/eco_$$round.log; then \
	    echo "eco: trunk rule and margins met after round $$((round - 1))"; break; fi; \
	  cp $$trunk.txt $$trunk.round$$round.txt; \
	  source=final; \
	done
	ECO_DEF=$(BUILD)/final.def ECO_SPEF_DIR=$(ECO_RC)/final $(PARASITICS) 2>&1 | grep -v 'wires extracted' \
	  | tee $(BUILD)/logs/eco_parasitics_final.log
	test -s $(ECO_RC)/final/max.spef && test -s $(ECO_RC)/final/min.spef
	ECO_SPEF_DIR=$(ECO_RC)/final $(ROUTER) flow/eco_report.tcl 2>&1 | tee $(BUILD)/logs/eco_report.log
	test -s $(BUILD)/reports/eco_corners.tsv
	test -s $@

# Report every mode at one stage, the final one unless STAGE is given
STAGE ?= final
report_modes:
	FLOW_STAGE=$(STAGE) $(ROUTER) flow/report_modes.tcl 2>&1 | tee $(BUILD)/logs/report_modes_$(STAGE).log

# Hold the placed design to the floorplan and scan rules, and its layers to the level's limits
check_floorplan: $(BUILD)/place.odb
	@mkdir -p $(LEVEL_CHECKS)/logs
	CHECK_LIMITS=$(LEVEL_LIMITS) $(ROUTER) flow/check_floorplan.tcl 2>&1 | tee $(LEVEL_CHECKS)/logs/check_floorplan.log

# GDS finishing, from the routed DEF by default
GDS_DEF ?= $(BUILD)/final.def
GDS_OUT ?= $(BUILD)/final.gds
GDS_WORK ?= $(BUILD)/gds
PICTURE ?= $(BUILD)/layout.png
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
GDS_VIEWS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach m,$(MACROS),$(call view,gds,$(m).gds))
GDS_STEPS := flow/gds_stream.py flow/gds_fill_metal.py flow/gds_fill_activ.py


.PHONY: gds picture gds_density
gds: $(GDS_OUT)
picture: $(PICTURE)

# Stream with the kit's views, add the seal ring at the die edge, then fill metal and Activ
# The kit's sealring.py draws its width argument along y and its height along x.
$(eval $(call stage_inputs,gds,$(GDS_DEF) $(GDS_STEPS) $(GDS_VIEWS)))

$(GDS_OUT): $(STAMPS)/gds.sha256
	mkdir -p $(GDS_WORK) $(dir $@)
	klayout -zz -r flow/gds_stream.py -rd def_file=$(GDS_DEF) -rd out_file=$(GDS_WORK)/stream.gds -rd top=malvern_rake \
	  -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BOND_LEF) $(MACRO_LEFS)" -rd gds_files="$(GDS_VIEWS)" \
	  2>&1 | sed "/No mapping for purpose 'BLOCKAGE'/d" | tee $(GDS_WORK)/stream.log
	read x0 y0 width height < <(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} \
	  /^DIEAREA/ {printf "%.3f %.3f %.3f %.3f\n", $$3 / unit, $$4 / unit, ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(GDS_DEF)) && \
	  $(KIT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(GDS_WORK)/stream.gds -rd output=$(GDS_WORK)/sealed.gds \
	  -rd width=$$height -rd height=$$width -rd offset_x=$$x0 -rd offset_y=$$y0 \
	  2>&1 | sed "/not a git repository/d" | tee $(GDS_WORK)/seal.log
	klayout -zz -r flow/gds_fill_metal.py -rd step=rails -rd in_file=$(GDS_WORK)/sealed.gds -rd out_file=$(GDS_WORK)/rails_fill.gds \
	  2>&1 | tee $(GDS_WORK)/rails_fill.log
	$(KIT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(GDS_WORK)/metal_fill.gds $(GDS_WORK)/rails_fill.gds \
	  2>&1 | tee $(GDS_WORK)/metal_fill.log
	klayout -zz -r flow/gds_fill_metal.py -rd step=routing -rd in_file=$(GDS_WORK)/metal_fill.gds -rd out_file=$(GDS_WORK)/routing_fill.gds \
	  2>&1 | tee $(GDS_WORK)/routing_fill.log
	klayout -zz -r flow/gds_fill_activ.py -rd in_file=$(GDS_WORK)/routing_fill.gds -rd out_file=$@ 2>&1 | tee $(GDS_WORK)/activ_fill.log
	test -s $@

# The kit's density rules on the finished GDS
gds_density: $(GDS_OUT)
	rm -rf $(GDS_WORK)/density
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(GDS_OUT) --topcell=malvern_rake --density_only \
	  --density_thr=$(THREADS) --run_dir=$(GDS_WORK)/density 2>&1 | tee $(GDS_WORK)/density.log

# Layout picture with rows, macros, pads and the supply grid
$(eval $(call stage_inputs,picture,$(GDS_DEF) flow/picture.tcl))

$(PICTURE): $(STAMPS)/picture.sha256
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GDS_DEF) PICTURE_FILE=$@ openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(BUILD)/logs/picture.log
	test -s $@

clean:
	rm -rf $(BUILD)

# Folders of the update window runs and the mutant cases, one for each level
UPDATE_BUILD ?= build/update_cases/$(LEVEL)
MUTANT_BUILD ?= build/mutants/$(LEVEL)

include tools/equiv.mk
include tools/checks.mk
include tools/lockstep.mk
include tools/update_cases.mk
include tools/power.mk
include tools/mutant_cases.mk

# Checks of every landing
# The function checks need only the sources, and the comparison with the RTL of releases 1.2, 1.3
# and 1.4 and the cases of faults repaired since release 1.5 need their commits in the repository.
# Both levels run the bench, coverage and mutants under sign-off side by side, then the update window
# runs, the aimed cases, the repair cases and the lockstep comparison at their own core clock. The flow runs through placement, whose netlist is proved equal to the RTL and whose
# constraints, taps, floorplan, chains and SRAM wrappers are held to the rules of each level.
SIGNOFF_CORES ?= 8
CI_CORES ?= 7
SIGNOFF_FLAGS ?=

.PHONY: ci

ci:
	$(MAKE) -j 2 ci_function_malvern_rake ci_function_malvern_rake_130
	$(MAKE) update_cases LEVEL=malvern_rake
	$(MAKE) aimed_cases LEVEL=malvern_rake
	$(MAKE) repair_cases LEVEL=malvern_rake
	$(MAKE) lockstep LEVEL=malvern_rake
	$(MAKE) update_cases LEVEL=malvern_rake_130
	$(MAKE) aimed_cases LEVEL=malvern_rake_130
	$(MAKE) repair_cases LEVEL=malvern_rake_130
	$(MAKE) lockstep LEVEL=malvern_rake_130
	$(MAKE) mutant_cases_ci LEVEL=malvern_rake
	$(MAKE) mutant_cases_ci LEVEL=malvern_rake_130
	$(MAKE) place
	$(MAKE) check_floorplan LEVEL=malvern_rake
	$(MAKE) check_floorplan LEVEL=malvern_rake_130
	$(MAKE) check_wrappers WRAPPERS_ODB=$(BUILD)/place.odb
	$(MAKE) equiv
	signoff run signoff/malvern_rake.toml --early $(BUILD)/place.def -j $(SIGNOFF_CORES) --out build/signoff/ci/malvern_rake/early
	signoff run signoff/malvern_rake_130.toml --early $(BUILD)/place.def -j $(SIGNOFF_CORES) --out build/signoff/ci/malvern_rake_130/early

# Bench, coverage and mutants of one level under sign-off, each line marked with the level
ci_function_%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci/$*/function \
	  2>&1 | sed -u 's/^/$*: /'

include flow/checks.mk
include flow/views.mk
include flow/power.mk

# Everything from a clean checkout to GDS and the views, then the sign-off command and the project's own checks
# The layout stages are shared by both levels. The views, the sign-off run and the own checks are the
# level's, and the own checks run after sign-off, because the EM check reads its IR run's current files.
# Each of them runs even when an earlier one fails.
.PHONY: signoff

signoff:
	$(MAKE) eco
	$(MAKE) gds picture
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(LEVEL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN) || status=1; \
	CHECK_ROUTED=1 CHECK_DEF=$(BUILD)/final.def $(MAKE) check_floorplan || status=1; \
	$(MAKE) -k checks check_trunk check_wrappers || status=1; \
	$(MAKE) check_em || status=1; \
	$(MAKE) update_cases || status=1; \
	$(MAKE) aimed_cases || status=1; \
	$(MAKE) repair_cases || status=1; \
	$(MAKE) lockstep || status=1; \
	$(MAKE) mutant_cases || status=1; \
	echo "signoff: level $(LEVEL), run in $(SIGNOFF_RUN), own checks in $(LEVEL_CHECKS)"; \
	exit $$status
