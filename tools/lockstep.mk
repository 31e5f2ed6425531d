# Lockstep runs against earlier releases

LOCKSTEP_BUILD ?= build/lockstep/$(LEVEL)
LOCKSTEP_REFS ?= release_1p2:1a1effe release_1p3:d8a12ff release_1p4:23d3abb
LOCKSTEP_THREADS ?= 4
LOCKSTEP_EXTRA ?= $(UPDATE_CASES) $(AIMED_CASES)
LOCKSTEP_NEW_RTL ?= $(RTL)
LOCKSTEP_DIFFS ?= 10
PYTHON ?= python3

LOCKSTEP_FORMS ?= four_state two_state

LOCKSTEP_REF_NAMES := $(foreach ref,$(LOCKSTEP_REFS),$(firstword $(subst :, ,$(ref))))
LOCKSTEP_SIDES := $(LOCKSTEP_REF_NAMES) candidate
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

# Compare every bench run of each release with the candidate, port by port and time step by time step
# The runs and their core period come from the level's design file. A release's own design.json gives
# only its file list, because the period in it is the mission's, whatever the level.
lockstep: tests/lockstep/port_trace.sv tests/lockstep/compare_traces.py
	@rm -rf $(addprefix $(LOCKSTEP_BUILD)/,$(LOCKSTEP_REF_NAMES) runs $(LOCKSTEP_FORMS))
	@mkdir -p $(addprefix $(LOCKSTEP_BUILD)/,$(LOCKSTEP_REF_NAMES) runs $(LOCKSTEP_FORMS))
	@test -n "$(LOCKSTEP_REF_NAMES)" || { echo "lockstep: FAIL no reference release given"; exit 1; }
	@for ref in $(LOCKSTEP_REFS); do \
	  name=$${ref%%:*}; commit=$${ref#*:}; \
	  test -n "$$name" -a -n "$$commit" -a "$$name" != "$$ref" || { echo "lockstep: FAIL reference $$ref is not NAME:COMMIT"; exit 1; }; \
	  echo "lockstep: taking the RTL of $$name from commit $$commit"; \
	  git cat-file -e "$$commit^{commit}" 2>/dev/null \
	    || { echo "lockstep: FAIL commit $$commit of $$name is not in this repository"; exit 1; }; \
	  git archive "$$commit" design.json rtl | tar -x -C $(LOCKSTEP_BUILD)/$$name \
	    || { echo "lockstep: FAIL cannot take design.json and rtl from commit $$commit"; exit 1; }; \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(LOCKSTEP_BUILD)/$$name/design.json \
	    | sed "s|^|$(LOCKSTEP_BUILD)/$$name/|" > $(LOCKSTEP_BUILD)/$$name.f \
	    || { echo "lockstep: FAIL no file list in design.json of commit $$commit"; exit 1; }; \
	  for file in $$(cat $(LOCKSTEP_BUILD)/$$name.f); do \
	    test -s $$file || { echo "lockstep: FAIL $$file missing from commit $$commit"; exit 1; }; done; \
	  test -s $(LOCKSTEP_BUILD)/$$name/rtl/malvern_rake.sv \
	    || { echo "lockstep: FAIL no top module file in commit $$commit"; exit 1; }; \
	  echo "lockstep: $$name has $$(wc -l < $(LOCKSTEP_BUILD)/$$name.f) files"; \
	done
	@printf '%s\n' $(LOCKSTEP_NEW_RTL) > $(LOCKSTEP_BUILD)/candidate.f
	@for file in $$(cat $(LOCKSTEP_BUILD)/candidate.f); do \
	  test -s $$file || { echo "lockstep: FAIL $$file missing"; exit 1; }; done
	@echo "lockstep: candidate has $$(wc -l < $(LOCKSTEP_BUILD)/candidate.f) files"
	@$(PYTHON) tb/models/liberty_models.py --output $(LOCKSTEP_CELLS) $(LIB_SLOW) $(IO_LIB_SLOW) > $(LOCKSTEP_BUILD)/cells.log 2>&1 \
	  || { echo "lockstep: FAIL cell models, see $(LOCKSTEP_BUILD)/cells.log"; exit 1; }
	@echo "lockstep: level $(LEVEL), runs of $(LEVEL_DESIGN) at a core clock of $(LEVEL_PERIOD_NS) ns"
	@$(PYTHON) -c 'import json; design = json.load(open("$(LEVEL_DESIGN)")); \
	  runs = " ".join(design["bench"]["plusargs"]).split(); \
	  print("\n".join(design["bench"]["plusargs"] + ["+test=" + name for name in "$(LOCKSTEP_EXTRA)".split() if "+test=" + name not in runs])); \
	  print("+period_ns=%s" % design["clocks"][0]["period_ns"])' > $(LOCKSTEP_BUILD)/plusargs.txt
	@period=$$(tail -n 1 $(LOCKSTEP_BUILD)/plusargs.txt); \
	head -n -1 $(LOCKSTEP_BUILD)/plusargs.txt | while read -r args; do \
	  name=$$(printf '%s\n' $$args | sed -n 's/^+test=//p' | head -n 1); \
	  test -f tests/cases/$$name.cmd || { echo "lockstep: FAIL no case file tests/cases/$$name.cmd"; exit 1; }; \
	  test ! -f $(LOCKSTEP_BUILD)/runs/$$name.args || { echo "lockstep: FAIL two runs of $$name"; exit 1; }; \
	  echo "$$args $$period" > $(LOCKSTEP_BUILD)/runs/$$name.args; \
	done
	@count=$$(ls $(LOCKSTEP_BUILD)/runs | grep -c '\.args$$'); \
	  test $$count -gt 0 || { echo "lockstep: FAIL no bench runs in $(LEVEL_DESIGN)"; exit 1; }; \
	  echo "lockstep: $$count runs on each of $(words $(LOCKSTEP_SIDES)) RTLs ($(LOCKSTEP_SIDES)) in $(words $(LOCKSTEP_FORMS)) forms ($(LOCKSTEP_FORMS))"
	@for form in $(LOCKSTEP_FORMS); do \
	  case $$form in four_state|two_state) ;; *) echo "lockstep: FAIL unknown form $$form"; exit 1;; esac; done
	@if [ -n "$(filter four_state,$(LOCKSTEP_FORMS))" ]; then \
	  echo "lockstep: four-state runs, $(LOCKSTEP_FOUR_STATE_JOBS) side by side"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_FOUR_STATE_JOBS) lockstep_runs LOCKSTEP_FORM=four_state; \
	fi
	@if [ -n "$(filter two_state,$(LOCKSTEP_FORMS))" ]; then \
	  echo "lockstep: building the two-state bench of $(LOCKSTEP_SIDES), $(LOCKSTEP_THREADS) side by side"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_THREADS) \
	    $(foreach side,$(LOCKSTEP_SIDES),$(LOCKSTEP_BUILD)/two_state/$(side)/sim) || exit 1; \
	  echo "lockstep: two-state runs, $(LOCKSTEP_TWO_STATE_JOBS) side by side"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_TWO_STATE_JOBS) lockstep_runs LOCKSTEP_FORM=two_state; \
	fi
	@expected=$$(( $$(ls $(LOCKSTEP_BUILD)/runs | grep -c '\.args$$') * $(words $(LOCKSTEP_FORMS)) * $(words $(LOCKSTEP_REF_NAMES)) )); \
	  passed=$$(cat $(addsuffix /*.verdict,$(addprefix $(LOCKSTEP_BUILD)/,$(LOCKSTEP_FORMS))) 2>/dev/null | grep -c '^PASS '); \
	  for name in $(LOCKSTEP_REF_NAMES); do \
	    echo "lockstep: $$name: $$(cat $(LOCKSTEP_BUILD)/*/*.$$name.verdict 2>/dev/null | grep -c '^PASS ') comparisons pass"; done; \
	  if [ $$passed -eq $$expected ]; then echo "LOCKSTEP PASS $$passed comparisons"; \
	  else echo "LOCKSTEP FAIL $$((expected - passed)) of $$expected comparisons differ or did not finish"; exit 1; fi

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

# Two-state bench of one RTL
$(LOCKSTEP_BUILD)/two_state/%/sim:
	@$(LOCKSTEP_TWO_STATE) -Mdir $(@D) -o sim $(LOCKSTEP_CELLS) $(SRAM_MODELS) \
	  $$(cat $(LOCKSTEP_BUILD)/$*.f) $(LOCKSTEP_BENCH) > $(@D).build.log 2>&1 \
	  || { echo "lockstep: FAIL building $*, see $(@D).build.log"; exit 1; }
	@test -x $@ || { echo "lockstep: FAIL no two-state bench of $*"; exit 1; }

# Compare one run of a reference with the same run of the candidate
define lockstep_compare
$(LOCKSTEP_BUILD)/%.$(1).verdict: $(LOCKSTEP_BUILD)/%.$(1).trace $(LOCKSTEP_BUILD)/%.candidate.trace
	@$$(LOCKSTEP_COMPARE) --name $$*.$(1) --top-rtl $(LOCKSTEP_BUILD)/$(1)/rtl/malvern_rake.sv \
	  --top-rtl $$(filter %/malvern_rake.sv,$$(LOCKSTEP_NEW_RTL)) \
	  --logs $(LOCKSTEP_BUILD)/$$*.$(1).log $(LOCKSTEP_BUILD)/$$*.candidate.log $$^ > $$@.part 2>&1; \
	  cat $$@.part; mv $$@.part $$@
endef
$(foreach name,$(LOCKSTEP_REF_NAMES),$(eval $(call lockstep_compare,$(name))))

.PRECIOUS: $(LOCKSTEP_BUILD)/four_state/%.trace $(LOCKSTEP_BUILD)/two_state/%.trace

lockstep_runs: $(foreach name,$(LOCKSTEP_REF_NAMES),$(patsubst $(LOCKSTEP_BUILD)/runs/%.args,$(LOCKSTEP_BUILD)/$(LOCKSTEP_FORM)/%.$(name).verdict,$(wildcard $(LOCKSTEP_BUILD)/runs/*.args)))
