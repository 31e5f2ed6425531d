# Surviving mutants of sign-off, each with a case that kills it or a proof that it changes nothing

# Each level runs the cases at its own core period, in a folder of its own
MUTANT_BUILD ?= build/mutants/$(LEVEL)
MUTANT_LIST ?= tests/mutants/survivors.csv
MUTANT_CASES ?= 112:search_end
# A proof names its scripts in tests/mutants, joined by +, and needs every one to pass.
MUTANT_PROOFS ?= 100:peak_search_spacing.sby+peak_search_miter.tcl+out_fmt_take.sby
MUTANT_UNCOVERED ?=
MUTANT_PROOF_SECONDS ?= 120

# Survivors that neither a case kills nor a proof settles yet
# The test command prints them as OPEN and runs the rest, and sign-off counts them as misses.
MUTANT_OPEN ?=
MUTANT_SKIP ?=

# Bench with the kit's SRAM and cell models, as the update window runs take it
MUTANT_MODELS := $(foreach m,$(MACROS),$(call view,verilog,$(m).v)) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v
MUTANT_SIM = poppy sim --threads 1 +define+FUNCTIONAL --timescale-override 1ns/1ps --top malvern_rake_tb

.PHONY: mutant_cases mutant_cases_ci

# Run only the cases that kill and the proofs that prove, and list the open survivors
mutant_cases_ci:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mutant_cases MUTANT_SKIP="$(MUTANT_OPEN)"

# Run each case on the design and on its mutant, and each proof, then count
# A case kills its mutant when the design passes it and the mutant's run starts and fails.
mutant_cases:
	@rm -rf $(MUTANT_BUILD)
	@mkdir -p $(MUTANT_BUILD)
	@test -s $(MUTANT_LIST) || { echo "mutant_cases: FAIL no mutant list $(MUTANT_LIST)"; exit 1; }
	@echo "mutant_cases: level $(LEVEL) at $(LEVEL_PERIOD_NS) ns, mutants from $(MUTANT_LIST), logs in $(MUTANT_BUILD)"
	@misses=0; \
	for item in $(MUTANT_CASES); do \
	  number=$${item%%:*}; case=$${item#*:}; \
	  case " $(MUTANT_SKIP) " in *" $$number "*) continue;; esac; \
	  test -f tests/cases/$$case.cmd || { echo "mutant $$number: FAIL no case file tests/cases/$$case.cmd"; misses=$$((misses + 1)); continue; }; \
	  if ! $(PYTHON) tests/mutants/apply_mutant.py --list $(MUTANT_LIST) --number $$number --rtl rtl \
	    --out $(MUTANT_BUILD)/m$$number/rtl; then \
	    echo "mutant $$number: FAIL the change was not applied"; misses=$$((misses + 1)); continue; fi; \
	  for side in design mutant; do \
	    if [ $$side = design ]; then files="$(RTL)"; \
	    else files="$(MUTANT_BUILD)/m$$number/rtl/rake_pkg.sv $$(ls $(MUTANT_BUILD)/m$$number/rtl/*.sv | grep -v '/rake_pkg.sv$$')"; fi; \
	    log=$(MUTANT_BUILD)/m$$number/$$case.$$side.log; \
	    $(MUTANT_SIM) --cache $(MUTANT_BUILD)/m$$number/$$side.cache $(MUTANT_MODELS) $$files tb/malvern_rake_tb.sv \
	      +test=$$case +period_ns=$(LEVEL_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if ! grep -q "^BENCH run $$case" $$log; then verdict=NORUN; \
	    elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	    else verdict=FAIL; fi; \
	    echo "mutant $$number: case $$case on the $$side: $$verdict (exit $$status, $$log)"; \
	    grep -m 3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	    eval "$${side}_verdict=$$verdict"; \
	  done; \
	  if [ $$design_verdict = PASS ] && [ $$mutant_verdict = FAIL ]; then echo "mutant $$number: KILLED by case $$case"; \
	  else echo "mutant $$number: FAIL, not killed by case $$case"; misses=$$((misses + 1)); fi; \
	done; \
	for item in $(MUTANT_PROOFS); do \
	  number=$${item%%:*}; scripts=$$(echo $${item#*:} | tr '+' ' '); \
	  case " $(MUTANT_SKIP) " in *" $$number "*) continue;; esac; \
	  if ! $(PYTHON) tests/mutants/apply_mutant.py --list $(MUTANT_LIST) --number $$number --rtl rtl \
	    --out $(MUTANT_BUILD)/m$$number/rtl; then \
	    echo "mutant $$number: FAIL the change was not applied"; misses=$$((misses + 1)); continue; fi; \
	  proved=0; needed=0; \
	  for script in $$scripts; do \
	    needed=$$((needed + 1)); name=$${script%.*}; \
	    log=$(MUTANT_BUILD)/m$$number/$$name.log; \
	    if ! test -f tests/mutants/$$script; then echo "mutant $$number: FAIL no proof script tests/mutants/$$script"; continue; fi; \
	    case $$script in \
	    *.sby) \
	      (cd tests/mutants && GOLD_RTL=$(CURDIR)/rtl GATE_RTL=$(abspath $(MUTANT_BUILD))/m$$number/rtl \
	        timeout $(MUTANT_PROOF_SECONDS) sby -j 1 -f $$script --prefix $(abspath $(MUTANT_BUILD))/m$$number/$$name) > $$log 2>&1; \
	      status=$$?; \
	      if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $$log && ! grep -q 'DONE (\(FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)' $$log; then \
	        echo "mutant $$number: proof tests/mutants/$$script PASS"; proved=$$((proved + 1)); \
	      else echo "mutant $$number: proof tests/mutants/$$script not proved (exit $$status, $$log)"; \
	        grep -E 'DONE|failed assertion|Assert failed' $$log | tail -2 | cut -c 1-160 | sed 's/^/  /'; fi;; \
	    *.tcl) \
	      mkdir -p $(MUTANT_BUILD)/m$$number/$$name; \
	      (cd $(MUTANT_BUILD)/m$$number/$$name && GOLD_RTL=$(CURDIR)/rtl GATE_RTL=$(abspath $(MUTANT_BUILD))/m$$number/rtl \
	        timeout $(MUTANT_PROOF_SECONDS) yosys -q -l $(CURDIR)/$$log -c $(CURDIR)/tests/mutants/$$script) > /dev/null 2>&1; \
	      status=$$?; \
	      if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $$log && grep -q "$$name: PASS" $$log; then \
	        echo "mutant $$number: proof tests/mutants/$$script PASS"; proved=$$((proved + 1)); \
	      else echo "mutant $$number: proof tests/mutants/$$script not proved (exit $$status, $$log)"; \
	        grep -E 'ERROR|Unproven' $$log | head -2 | cut -c 1-160 | sed 's/^/  /'; fi;; \
	    *) echo "mutant $$number: FAIL proof script $$script is neither .sby nor .tcl";; \
	    esac; \
	  done; \
	  if [ $$needed -gt 0 ] && [ $$proved -eq $$needed ]; then echo "mutant $$number: EQUIVALENT, proved"; \
	  else echo "mutant $$number: FAIL, equivalence not proved"; misses=$$((misses + 1)); fi; \
	done; \
	for number in $(MUTANT_UNCOVERED); do \
	  case " $(MUTANT_SKIP) " in *" $$number "*) continue;; esac; \
	  echo "mutant $$number: FAIL, neither a case nor a proof"; misses=$$((misses + 1)); \
	done; \
	$(foreach n,$(MUTANT_SKIP),echo "OPEN $(n): $(MUTANT_OPEN_REASON_$(n))";) \
	skipped=$(words $(MUTANT_SKIP)); \
	total=$(words $(MUTANT_CASES) $(MUTANT_PROOFS) $(MUTANT_UNCOVERED)); \
	echo "mutant_cases: $$((total - misses - skipped)) of $$total survivors covered, $$misses missed, $$skipped open and not run"; \
	test $$misses -eq 0
