# Lockstep runs against release 1.2

LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_REF ?= 1a1effe
LOCKSTEP_THREADS ?= 4
LOCKSTEP_EXTRA ?=
LOCKSTEP_NEW_RTL ?= $(RTL)
LOCKSTEP_DIFFS ?= 10
PYTHON ?= python3

LOCKSTEP_FORMS ?= four_state two_state

LOCKSTEP_REF_DIR := $(LOCKSTEP_BUILD)/release_1p2
LOCKSTEP_CELLS := $(LOCKSTEP_BUILD)/cells.v
LOCKSTEP_BENCH := tb/malvern_rake_tb.sv tests/lockstep/port_trace.sv
LOCKSTEP_COMPARE := $(PYTHON) tests/lockstep/compare_traces.py --limit $(LOCKSTEP_DIFFS)

# Simulator in four states, compiling each run, one simulation thread a run
# Each run also keeps a second thread busy, so half as many runs go side by side
# as there are threads.
LOCKSTEP_FOUR_STATE = poppy sim --threads 1 --build-threads 1 +define+FUNCTIONAL --timescale 1ns/1ps --top port_trace_top
LOCKSTEP_FOUR_STATE_JOBS = $(shell echo $$(( $(LOCKSTEP_THREADS) / 2 > 0 ? $(LOCKSTEP_THREADS) / 2 : 1 )))

# Simulator in two states, as sign-off runs the bench, built once for each RTL
# Its random start (+verilator+rand+reset+2) draws other values for another
# set of registers, which the comparison allows for until reset first falls.
LOCKSTEP_TWO_STATE = poppy verilate --binary --timing -j 1 +define+FUNCTIONAL --timescale 1ns/1ps --top-module port_trace_top
LOCKSTEP_TWO_STATE_JOBS = $(LOCKSTEP_THREADS)

.PHONY: lockstep lockstep_runs

# Compare every bench run of both RTLs, port by port and time step by time step
lockstep: tests/lockstep/port_trace.sv tests/lockstep/compare_traces.py
	@rm -rf $(LOCKSTEP_REF_DIR) $(LOCKSTEP_BUILD)/runs $(addprefix $(LOCKSTEP_BUILD)/,$(LOCKSTEP_FORMS))
	@mkdir -p $(LOCKSTEP_REF_DIR) $(LOCKSTEP_BUILD)/runs $(addprefix $(LOCKSTEP_BUILD)/,$(LOCKSTEP_FORMS))
	@echo "lockstep: taking release 1.2's RTL from commit $(LOCKSTEP_REF)"
	@git cat-file -e '$(LOCKSTEP_REF)^{commit}' 2>/dev/null \
	  || { echo "lockstep: FAIL commit $(LOCKSTEP_REF) is not in this repository"; exit 1; }
	@git archive $(LOCKSTEP_REF) design.json rtl | tar -x -C $(LOCKSTEP_REF_DIR)
	@$(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOCKSTEP_REF_DIR)/design.json \
	  | tr " " "\n" | sed 's|^|$(LOCKSTEP_REF_DIR)/|' > $(LOCKSTEP_BUILD)/reference.f
	@for file in $$(cat $(LOCKSTEP_BUILD)/reference.f); do \
	  test -s $$file || { echo "lockstep: FAIL $$file missing from commit $(LOCKSTEP_REF)"; exit 1; }; done
	@printf '%s\n' $(LOCKSTEP_NEW_RTL) > $(LOCKSTEP_BUILD)/candidate.f
	@for file in $$(cat $(LOCKSTEP_BUILD)/candidate.f); do \
	  test -s $$file || { echo "lockstep: FAIL $$file missing"; exit 1; }; done
	@echo "lockstep: reference $$(wc -l < $(LOCKSTEP_BUILD)/reference.f) files, candidate $$(wc -l < $(LOCKSTEP_BUILD)/candidate.f) files"
	@$(PYTHON) tb/models/liberty_models.py --output $(LOCKSTEP_CELLS) $(LIB_SLOW) $(IO_LIB_SLOW) > $(LOCKSTEP_BUILD)/cells.log 2>&1 \
	  || { echo "lockstep: FAIL cell models, see $(LOCKSTEP_BUILD)/cells.log"; exit 1; }
	@$(PYTHON) -c 'import json; design = json.load(open("design.json")); \
	  print("\n".join(design["bench"]["plusargs"] + ["+test=" + name for name in "$(LOCKSTEP_EXTRA)".split()])); \
	  print("+period_ns=%s" % design["clocks"][0]["period_ns"])' > $(LOCKSTEP_BUILD)/plusargs.txt
	@period=$$(tail -n 1 $(LOCKSTEP_BUILD)/plusargs.txt); \
	head -n -1 $(LOCKSTEP_BUILD)/plusargs.txt | while read -r args; do \
	  name=$$(printf '%s\n' $$args | sed -n 's/^+test=//p' | head -n 1); \
	  test -f tests/cases/$$name.cmd || { echo "lockstep: FAIL no case file tests/cases/$$name.cmd"; exit 1; }; \
	  test ! -f $(LOCKSTEP_BUILD)/runs/$$name.args || { echo "lockstep: FAIL two runs of $$name"; exit 1; }; \
	  echo "$$args $$period" > $(LOCKSTEP_BUILD)/runs/$$name.args; \
	done
	@count=$$(ls $(LOCKSTEP_BUILD)/runs | grep -c '\.args$$'); \
	  test $$count -gt 0 || { echo "lockstep: FAIL no bench runs in design.json"; exit 1; }; \
	  echo "lockstep: $$count runs on each RTL in $(words $(LOCKSTEP_FORMS)) forms ($(LOCKSTEP_FORMS))"
	@for form in $(LOCKSTEP_FORMS); do \
	  case $$form in four_state|two_state) ;; *) echo "lockstep: FAIL unknown form $$form"; exit 1;; esac; done
	@if [ -n "$(filter four_state,$(LOCKSTEP_FORMS))" ]; then \
	  echo "lockstep: four-state runs, $(LOCKSTEP_FOUR_STATE_JOBS) side by side"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_FOUR_STATE_JOBS) lockstep_runs LOCKSTEP_FORM=four_state; \
	fi
	@if [ -n "$(filter two_state,$(LOCKSTEP_FORMS))" ]; then \
	  for side in reference candidate; do \
	    echo "lockstep: building the two-state bench of the $$side"; \
	    $(LOCKSTEP_TWO_STATE) -Mdir $(LOCKSTEP_BUILD)/two_state/$$side -o sim $(LOCKSTEP_CELLS) $(SRAM_MODELS) \
	      $$(cat $(LOCKSTEP_BUILD)/$$side.f) $(LOCKSTEP_BENCH) > $(LOCKSTEP_BUILD)/two_state/$$side.build.log 2>&1 \
	      || { echo "lockstep: FAIL building the $$side, see $(LOCKSTEP_BUILD)/two_state/$$side.build.log"; exit 1; }; \
	  done; \
	  echo "lockstep: two-state runs, $(LOCKSTEP_TWO_STATE_JOBS) side by side"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_TWO_STATE_JOBS) lockstep_runs LOCKSTEP_FORM=two_state; \
	fi
	@expected=$$(( $$(ls $(LOCKSTEP_BUILD)/runs | grep -c '\.args$$') * $(words $(LOCKSTEP_FORMS)) )); \
	  passed=$$(cat $(addsuffix /*.verdict,$(addprefix $(LOCKSTEP_BUILD)/,$(LOCKSTEP_FORMS))) 2>/dev/null | grep -c '^PASS '); \
	  if [ $$passed -eq $$expected ]; then echo "LOCKSTEP PASS $$passed runs"; \
	  else echo "LOCKSTEP FAIL $$((expected - passed)) of $$expected runs differ or did not finish"; exit 1; fi

# One run of one RTL
# A run that crashes leaves an empty trace, and one that exits with an error
# says so in its log, which the comparison reads.
$(LOCKSTEP_BUILD)/four_state/%.trace:
	@side=$(subst .,,$(suffix $*)); \
	  $(LOCKSTEP_FOUR_STATE) $(LOCKSTEP_CELLS) $(SRAM_MODELS) $$(cat $(LOCKSTEP_BUILD)/$$side.f) $(LOCKSTEP_BENCH) \
	  $$(cat $(LOCKSTEP_BUILD)/runs/$(basename $(notdir $*)).args) +port_trace=$@.part > $(@:.trace=.log) 2>&1 \
	  || { status=$$?; echo "lockstep: FAIL $(notdir $*) ended with exit $$status" | tee -a $(@:.trace=.log); }
	@mv -f $@.part $@ 2>/dev/null || touch $@

$(LOCKSTEP_BUILD)/two_state/%.trace:
	@side=$(subst .,,$(suffix $*)); \
	  $(LOCKSTEP_BUILD)/two_state/$$side/sim $$(cat $(LOCKSTEP_BUILD)/runs/$(basename $(notdir $*)).args) \
	  +port_trace=$@.part > $(@:.trace=.log) 2>&1 \
	  || { status=$$?; echo "lockstep: FAIL $(notdir $*) ended with exit $$status" | tee -a $(@:.trace=.log); }
	@mv -f $@.part $@ 2>/dev/null || touch $@

# Compare both traces of one run
$(LOCKSTEP_BUILD)/%.verdict: $(LOCKSTEP_BUILD)/%.reference.trace $(LOCKSTEP_BUILD)/%.candidate.trace
	@$(LOCKSTEP_COMPARE) --name $* --top-rtl $(LOCKSTEP_REF_DIR)/rtl/malvern_rake.sv \
	  --top-rtl $(filter %/malvern_rake.sv,$(LOCKSTEP_NEW_RTL)) \
	  --logs $(LOCKSTEP_BUILD)/$*.reference.log $(LOCKSTEP_BUILD)/$*.candidate.log $^ > $@.part 2>&1; \
	  cat $@.part; mv $@.part $@

.PRECIOUS: $(LOCKSTEP_BUILD)/four_state/%.trace $(LOCKSTEP_BUILD)/two_state/%.trace

lockstep_runs: $(patsubst $(LOCKSTEP_BUILD)/runs/%.args,$(LOCKSTEP_BUILD)/$(LOCKSTEP_FORM)/%.verdict,$(wildcard $(LOCKSTEP_BUILD)/runs/*.args))
