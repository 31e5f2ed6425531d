# Update window cases on the simulator

UPDATE_BUILD ?= build/update_cases
UPDATE_JOBS ?= 4
UPDATE_CASES := update_level update_shifts update_ratio update_rate_nominal update_carr_nominal \
  update_writes update_fingers32 update_nominal_clock

# Bench with the landing monitor bound into it, the kit's SRAM and cell models
# The kit's cell models set 1ns/10ps, which the bench would inherit, and 10 ps
# steps move its 8.51 ns clock off the bit clock's grid, so 1ns/1ps is forced.
UPDATE_SOURCES := $(foreach m,$(MACROS),$(call view,verilog,$(m).v)) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(RTL) tb/malvern_rake_tb.sv tests/update/update_monitor.sv
UPDATE_SIM = poppy sim --threads 1 +define+FUNCTIONAL --timescale-override 1ns/1ps --top malvern_rake_tb

.PHONY: update_cases update_force

# Run every case, then count the verdicts
update_cases:
	@mkdir -p $(UPDATE_BUILD)
	@rm -f $(UPDATE_BUILD)/*.verdict
	@echo "update_cases: $(words $(UPDATE_CASES)) cases, $(UPDATE_JOBS) at a time, logs in $(UPDATE_BUILD)"
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(UPDATE_JOBS) $(UPDATE_CASES:%=$(UPDATE_BUILD)/%.verdict) || true
	@passed=0; failed=0; \
	for name in $(UPDATE_CASES); do \
	  if grep -qx PASS $(UPDATE_BUILD)/$$name.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "update_cases: $$passed passed, $$failed failed of $(words $(UPDATE_CASES))"; \
	test $$failed -eq 0

# One case passes when the simulator exits 0 and both the bench and the monitor pass
$(UPDATE_BUILD)/%.verdict: update_force
	@start=$$(date +%s); \
	$(UPDATE_SIM) --cache $(UPDATE_BUILD)/$*.cache $(UPDATE_SOURCES) +test=$* +period_ns=8.51 \
	  > $(UPDATE_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(UPDATE_BUILD)/$*.log && ! grep -q 'BENCH FAIL' $(UPDATE_BUILD)/$*.log \
	  && grep -q '^LANDING PASS' $(UPDATE_BUILD)/$*.log && ! grep -q 'LANDING FAIL' $(UPDATE_BUILD)/$*.log; then \
	  echo PASS > $@; \
	  echo "$*: PASS in $$seconds s ($$(grep '^LANDING PASS' $(UPDATE_BUILD)/$*.log | cut -c 14-))"; \
	else \
	  echo FAIL > $@; \
	  echo "$*: FAIL in $$seconds s (exit $$status, see $(UPDATE_BUILD)/$*.log)"; \
	  grep -m 5 'FAIL' $(UPDATE_BUILD)/$*.log | sed 's/^/  /'; \
	fi
