# Update window and aimed access cases on the simulator

# Cases of the level
# The mission's level runs the locked cases. Another level runs the cases that the generators
# wrote for its period, named with the level's suffix (update_level_130 at malvern_rake_130).
CASE_SUFFIX := $(patsubst malvern_rake%,%,$(LEVEL))
UPDATE_BUILD ?= build/update_cases/$(LEVEL)
UPDATE_JOBS ?= 4
# update_nominal_clock runs its bit clock at the interface's period and aims no write at a cycle,
# so it serves every level as it is.
UPDATE_CASES := $(addsuffix $(CASE_SUFFIX),update_level update_shifts update_ratio update_rate_nominal \
  update_carr_nominal update_writes update_fingers32) update_nominal_clock

# Aimed cases judged at each level
# At the mission's level the locked reset_core and reset_adc each miss one aimed cycle, so versions
# of them with that access moved a cycle earlier are judged in their place.
AIMED_BUILD ?= build/aimed_cases/$(LEVEL)
AIMED_CASES_malvern_rake := bist_track reset_core_117 reset_adc_117 realign
AIMED_CASES_malvern_rake_130 := bist_track_130 reset_core_130 reset_adc_130 realign_130
AIMED_CASES := $(AIMED_CASES_$(LEVEL))

# Listed misses of the level
# Each open case still runs with the monitor. It is reported OPEN while its run passes the bench and
# the monitor shows this fault and no other, and it fails the target when that changes.
AIMED_OPEN_malvern_rake := reset_core reset_adc
AIMED_OPEN := $(AIMED_OPEN_$(LEVEL))
AIMED_MISS_malvern_rake_reset_core := reset number 14 landed in cycle 5 after the spi_read, aimed at cycle 4
AIMED_REASON_malvern_rake_reset_core := the read's 8th SCK edge falls 0.115 ns before a core edge and the bench \
  times the reset 1 ns after its aimed cycle, so the reset passes that edge and cycle 4 of the read crossing is \
  not reset by the locked case (reset_core_117 resets it)
AIMED_MISS_malvern_rake_reset_adc := adc_reset number 7 landed in cycle 9 after the frame, aimed at cycle 8
AIMED_REASON_malvern_rake_reset_adc := the frame's bit 47 edge falls 0.635 ns before a core edge and the bench \
  times the write 1 ns after its aimed cycle, so CTRL.adc_reset changes one cycle late and cycle 8 after the \
  frame is not hit by the locked case (reset_adc_117 hits it)

# Bench with a monitor bound into it, the kit's SRAM and cell models
# The kit's cell models set 1ns/10ps, which the bench would inherit, and 10 ps
# steps move its core clock off the bit clock's grid, so 1ns/1ps is forced.
CASE_MODELS := $(foreach m,$(MACROS),$(call view,verilog,$(m).v)) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(RTL) tb/malvern_rake_tb.sv
UPDATE_SOURCES := $(CASE_MODELS) tests/update/update_monitor.sv
AIMED_SOURCES := $(CASE_MODELS) tests/aimed/aim_monitor.sv
CASE_SIM = poppy sim --threads 1 +define+FUNCTIONAL --timescale-override 1ns/1ps --top malvern_rake_tb
UPDATE_PLUSARGS ?=
AIMED_PLUSARGS ?=

.PHONY: update_cases aimed_cases case_force

# Run every case, then count the verdicts and list the open cases
# $(1) target, $(2) build folder, $(3) judged cases, $(4) jobs, $(5) open cases, $(6) prefix of their reasons
define case_set
	@mkdir -p $(2)
	@rm -f $(2)/*.verdict
	@test -n "$(strip $(3))" || { echo "$(1): FAIL no cases named for level $(LEVEL)"; exit 1; }
	@echo "$(1): level $(LEVEL), core clock $(LEVEL_PERIOD_NS) ns, $(words $(3)) cases$(if $(5), and $(words $(5)) listed misses), $(4) at a time, logs in $(2)"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(4) LEVEL=$(LEVEL) $(3:%=$(2)/%.verdict) $(5:%=$(2)/%.verdict) || true
	@passed=0; failed=0; \
	for name in $(3); do \
	  if grep -qx PASS $(2)/$$name.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	open=0; changed=0; \
	$(foreach name,$(5),if grep -qx OPEN $(2)/$(name).verdict 2>/dev/null; then \
	  echo "OPEN $(name): $($(6)$(name))"; open=$$((open + 1)); \
	else echo "$(name): FAIL, its run does not show exactly its listed miss"; changed=$$((changed + 1)); fi;) \
	misses=; test -z "$(5)" || misses=" ($$open listed misses open, $$changed changed)"; \
	echo "$(1): $$passed passed, $$failed failed of $(words $(3)) at $(LEVEL_PERIOD_NS) ns$$misses"; \
	test $$failed -eq 0 -a $$changed -eq 0
endef

update_cases:
	$(call case_set,update_cases,$(UPDATE_BUILD),$(UPDATE_CASES),$(UPDATE_JOBS))

aimed_cases:
	$(call case_set,aimed_cases,$(AIMED_BUILD),$(AIMED_CASES),$(UPDATE_JOBS),$(AIMED_OPEN),AIMED_REASON_$(LEVEL)_)

# One case passes when the simulator exits 0 and both the bench and its monitor pass
# An open case instead needs the bench to pass and the monitor to fail on its listed fault alone.
# $(1) monitor's word, $(2) sources, $(3) extra plusargs, $(4) listed fault of an open case, or empty
define case_run
	@test -s tests/cases/$*.cmd || { echo "$*: FAIL no case file tests/cases/$*.cmd"; echo FAIL > $@; exit 0; }; \
	start=$$(date +%s); \
	$(CASE_SIM) --cache $(@D)/$*.cache $(2) +test=$* +period_ns=$(LEVEL_PERIOD_NS) $(3) > $(@D)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	bench=FAIL; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(@D)/$*.log && ! grep -q 'BENCH FAIL' $(@D)/$*.log; then bench=PASS; fi; \
	if [ -z '$(4)' ] && [ $$bench = PASS ] && grep -q '^$(1) PASS' $(@D)/$*.log && ! grep -q '$(1) FAIL' $(@D)/$*.log; then \
	  echo PASS > $@; \
	  echo "$*: PASS in $$seconds s ($$(grep '^$(1) PASS' $(@D)/$*.log | sed 's/^$(1) PASS //'))"; \
	elif [ -n '$(4)' ] && [ $$bench = PASS ] && grep -qF '$(1) FAIL $(4) at ' $(@D)/$*.log \
	  && grep -qx '$(1) FAIL 1 faults' $(@D)/$*.log && [ $$(grep -c '$(1) FAIL' $(@D)/$*.log) -eq 2 ]; then \
	  echo OPEN > $@; \
	  echo "$*: listed miss in $$seconds s, bench passed ($(1) FAIL $(4))"; \
	else \
	  echo FAIL > $@; \
	  echo "$*: FAIL in $$seconds s (exit $$status, bench $$bench, see $(@D)/$*.log)"; \
	  test -z '$(4)' || echo "  expected only the listed fault: $(1) FAIL $(4)"; \
	  grep -m 5 'FAIL' $(@D)/$*.log | sed 's/^/  /'; \
	fi
endef

$(UPDATE_BUILD)/%.verdict: case_force
	$(call case_run,LANDING,$(UPDATE_SOURCES),$(UPDATE_PLUSARGS))

$(AIMED_BUILD)/%.verdict: case_force
	$(call case_run,AIM,$(AIMED_SOURCES),$(AIMED_PLUSARGS),$(if $(filter $*,$(AIMED_OPEN)),$(AIMED_MISS_$(LEVEL)_$*)))

# Cases of repaired faults
# Each case must pass on the RTL and fail on the RTL of the release whose fault it shows, so every
# run of the target also shows that the case can fail. The bench runs them without a monitor.
# REPAIR_BASES names each release (name:commit), and REPAIR_CASES_<name> its cases at the level.
# A case aimed at core cycles has a version for each level, named with the level's suffix (_117 at
# malvern_rake).
REPAIR_BUILD ?= build/repair_cases/$(LEVEL)
REPAIR_BASES ?= release_1p5:8ae5781 release_1p6:f24f16b release_1p7:9127516
REPAIR_SUFFIX := $(if $(CASE_SUFFIX),$(CASE_SUFFIX),_117)
REPAIR_CASES_release_1p5 ?= stop_bin_done busy_start_flag track_start_load
REPAIR_CASES_release_1p6 ?= start_after_stop$(REPAIR_SUFFIX)
REPAIR_CASES_release_1p7 ?= stop_in_flight$(REPAIR_SUFFIX)
REPAIR_NAMES := $(foreach base,$(REPAIR_BASES),$(firstword $(subst :, ,$(base))))
REPAIR_PAIRS := $(foreach name,$(REPAIR_NAMES),$(addsuffix :$(name),$(REPAIR_CASES_$(name))))
REPAIR_CASES := $(foreach pair,$(REPAIR_PAIRS),$(firstword $(subst :, ,$(pair))))
REPAIR_JOBS ?= 4
REPAIR_MODELS := $(filter-out $(RTL) tb/malvern_rake_tb.sv,$(CASE_MODELS))

.PHONY: repair_cases

repair_cases:
	@rm -rf $(REPAIR_BUILD)
	@test -n "$(strip $(REPAIR_CASES))" || { echo "repair_cases: FAIL no cases named for level $(LEVEL)"; exit 1; }
	@for base in $(REPAIR_BASES); do \
	  name=$${base%%:*}; commit=$${base##*:}; \
	  mkdir -p $(REPAIR_BUILD)/$$name; \
	  git cat-file -e "$$commit^{commit}" 2>/dev/null \
	    || { echo "repair_cases: FAIL commit $$commit of $$name is not in this repository"; exit 1; }; \
	  git archive "$$commit" design.json rtl | tar -x -C $(REPAIR_BUILD)/$$name \
	    || { echo "repair_cases: FAIL cannot take design.json and rtl from commit $$commit"; exit 1; }; \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(REPAIR_BUILD)/$$name/design.json \
	    | sed "s|^|$(REPAIR_BUILD)/$$name/|" > $(REPAIR_BUILD)/$$name.f \
	    || { echo "repair_cases: FAIL no file list in design.json of commit $$commit"; exit 1; }; \
	  for file in $$(cat $(REPAIR_BUILD)/$$name.f); do \
	    test -s $$file || { echo "repair_cases: FAIL $$file missing from commit $$commit"; exit 1; }; done; \
	done; \
	echo "repair_cases: level $(LEVEL), core clock $(LEVEL_PERIOD_NS) ns, $(words $(REPAIR_CASES)) cases on the RTL and on $(REPAIR_BASES), logs in $(REPAIR_BUILD)"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(REPAIR_JOBS) LEVEL=$(LEVEL) \
	  $(foreach case,$(REPAIR_CASES),$(REPAIR_BUILD)/$(case).design.verdict $(REPAIR_BUILD)/$(case).base.verdict) || true
	@passed=0; failed=0; \
	for pair in $(REPAIR_PAIRS); do \
	  name=$${pair%%:*}; base=$${pair##*:}; \
	  on_design=$$(cat $(REPAIR_BUILD)/$$name.design.verdict 2>/dev/null); on_base=$$(cat $(REPAIR_BUILD)/$$name.base.verdict 2>/dev/null); \
	  if [ "$$on_design" = PASS ] && [ "$$on_base" = FAIL ]; then passed=$$((passed + 1)); echo "$$name: passes on the RTL and fails on $$base"; \
	  else failed=$$((failed + 1)); echo "$$name: FAIL, the RTL gives $${on_design:-no verdict} (PASS wanted) and $$base $${on_base:-no verdict} (FAIL wanted)"; fi; \
	done; \
	echo "repair_cases: $$passed passed, $$failed failed of $(words $(REPAIR_CASES)) at $(LEVEL_PERIOD_NS) ns"; \
	test $$failed -eq 0

# The release of each case's base run
$(foreach pair,$(REPAIR_PAIRS),$(eval $(REPAIR_BUILD)/$(firstword $(subst :, ,$(pair))).base.verdict: \
  REPAIR_NAME := $(lastword $(subst :, ,$(pair)))))

# One run of a repair case: PASS, FAIL when the bench ran and failed, or NORUN
# $(1) side, $(2) sources
define repair_run
	@log=$(REPAIR_BUILD)/$*.$(1).log; start=$$(date +%s); \
	test -s tests/cases/$*.cmd || { echo "$*: FAIL no case file tests/cases/$*.cmd" | tee $$log; echo NORUN > $@; exit 0; }; \
	$(CASE_SIM) --cache $(REPAIR_BUILD)/$*.$(1).cache $(2) +test=$* +period_ns=$(LEVEL_PERIOD_NS) > $$log 2>&1; \
	status=$$?; seconds=$$(($$(date +%s) - start)); \
	if ! grep -q "^BENCH run $*" $$log; then verdict=NORUN; \
	elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	elif grep -q 'BENCH FAIL' $$log; then verdict=FAIL; \
	else verdict=NORUN; fi; \
	echo $$verdict > $@; \
	echo "$*: $(1) $$verdict in $$seconds s (exit $$status, $$log)"; \
	grep -m 4 'BENCH FAIL' $$log | sed 's/^/  /'; true
endef

$(REPAIR_BUILD)/%.design.verdict: case_force
	$(call repair_run,design,$(REPAIR_MODELS) $(RTL) tb/malvern_rake_tb.sv)

$(REPAIR_BUILD)/%.base.verdict: case_force
	$(call repair_run,base,$(REPAIR_MODELS) $$(cat $(REPAIR_BUILD)/$(REPAIR_NAME).f) tb/malvern_rake_tb.sv)
