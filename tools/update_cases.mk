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

AIMED_BUILD ?= build/aimed_cases/$(LEVEL)
AIMED_CASES := $(addsuffix $(CASE_SUFFIX),bist_track reset_core reset_adc realign)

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

# Run every case, then count the verdicts
# $(1) target, $(2) build folder, $(3) cases, $(4) jobs
define case_set
	@mkdir -p $(2)
	@rm -f $(2)/*.verdict
	@echo "$(1): level $(LEVEL), core clock $(LEVEL_PERIOD_NS) ns, $(words $(3)) cases, $(4) at a time, logs in $(2)"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(4) LEVEL=$(LEVEL) $(3:%=$(2)/%.verdict) || true
	@passed=0; failed=0; \
	for name in $(3); do \
	  if grep -qx PASS $(2)/$$name.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed of $(words $(3)) at $(LEVEL_PERIOD_NS) ns"; \
	test $$failed -eq 0
endef

update_cases:
	$(call case_set,update_cases,$(UPDATE_BUILD),$(UPDATE_CASES),$(UPDATE_JOBS))

aimed_cases:
	$(call case_set,aimed_cases,$(AIMED_BUILD),$(AIMED_CASES),$(UPDATE_JOBS))

# One case passes when the simulator exits 0 and both the bench and its monitor pass
# $(1) monitor's word, $(2) sources, $(3) extra plusargs
define case_run
	@test -s tests/cases/$*.cmd || { echo "$*: FAIL no case file tests/cases/$*.cmd"; echo FAIL > $@; exit 0; }; \
	start=$$(date +%s); \
	$(CASE_SIM) --cache $(@D)/$*.cache $(2) +test=$* +period_ns=$(LEVEL_PERIOD_NS) $(3) > $(@D)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(@D)/$*.log && ! grep -q 'BENCH FAIL' $(@D)/$*.log \
	  && grep -q '^$(1) PASS' $(@D)/$*.log && ! grep -q '$(1) FAIL' $(@D)/$*.log; then \
	  echo PASS > $@; \
	  echo "$*: PASS in $$seconds s ($$(grep '^$(1) PASS' $(@D)/$*.log | sed 's/^$(1) PASS //'))"; \
	else \
	  echo FAIL > $@; \
	  echo "$*: FAIL in $$seconds s (exit $$status, see $(@D)/$*.log)"; \
	  grep -m 5 'FAIL' $(@D)/$*.log | sed 's/^/  /'; \
	fi
endef

$(UPDATE_BUILD)/%.verdict: case_force
	$(call case_run,LANDING,$(UPDATE_SOURCES),$(UPDATE_PLUSARGS))

$(AIMED_BUILD)/%.verdict: case_force
	$(call case_run,AIM,$(AIMED_SOURCES),$(AIMED_PLUSARGS))
