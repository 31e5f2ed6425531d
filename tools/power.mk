# Load enable duty on the simulator

DUTY_BUILD ?= build/power_duty/$(LEVEL)
DUTY_TEST ?= workload
DUTY_REPORT ?= $(POWER_SIGNOFF)/../report.json
DUTY_PERIOD_NS ?= $(LEVEL_PERIOD_NS)
DUTY_SOURCES := $(filter-out tests/update/update_monitor.sv,$(UPDATE_SOURCES)) tests/power/enable_duty.sv
DUTY_FORM ?= two_state
DUTY_SEED ?= 1

# Four states, compiled at each run, or two states, built once, as sign-off runs the bench for its activity
DUTY_FOUR_STATE = poppy sim --threads 1 +define+FUNCTIONAL --timescale-override 1ns/1ps --top malvern_rake_tb \
  --cache $(DUTY_BUILD)/cache $(DUTY_SOURCES)
DUTY_TWO_STATE_BUILD = poppy verilate --binary --timing -j $(THREADS) +define+FUNCTIONAL --timescale-override 1ns/1ps \
  --x-initial unique --x-assign unique --top-module malvern_rake_tb -Mdir $(DUTY_BUILD)/two_state -o sim $(DUTY_SOURCES)
DUTY_TWO_STATE = $(DUTY_BUILD)/two_state/sim +verilator+seed+$(DUTY_SEED)

.PHONY: enable_duty

# Run the workload with the duty probes bound in, over the window that sign-off measured
# The bench's own window lines must agree with the one given, or the duties belong to another window.
enable_duty:
	@mkdir -p $(DUTY_BUILD)
	@if [ -z "$(DUTY_FROM_NS)" ]; then \
	  test -s $(DUTY_REPORT) || { echo "enable_duty: FAIL no window: give DUTY_FROM_NS and DUTY_TO_NS, or DUTY_REPORT"; exit 1; }; \
	  $(call level_run,$(patsubst %/report.json,%,$(DUTY_REPORT))); \
	  $(PYTHON) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; print("%.0f %.0f" % (f["bench_peak_from_ns"], f["bench_peak_to_ns"]))' \
	    $(DUTY_REPORT) > $(DUTY_BUILD)/window.txt; \
	else \
	  echo "$(DUTY_FROM_NS) $(DUTY_TO_NS)" > $(DUTY_BUILD)/window.txt; \
	fi
	@case "$(DUTY_FORM)" in four_state|two_state) ;; *) echo "enable_duty: FAIL unknown form $(DUTY_FORM)"; exit 1;; esac
	@if [ "$(DUTY_FORM)" = two_state ]; then \
	  echo "enable_duty: building the two-state bench, log $(DUTY_BUILD)/build.log"; \
	  $(DUTY_TWO_STATE_BUILD) > $(DUTY_BUILD)/build.log 2>&1 || { echo "enable_duty: FAIL build, see $(DUTY_BUILD)/build.log"; exit 1; }; \
	fi
	@read from to < $(DUTY_BUILD)/window.txt; \
	echo "enable_duty: test=$(DUTY_TEST) in $(DUTY_FORM), window $$from to $$to ns, log $(DUTY_BUILD)/$(DUTY_TEST).log"; \
	start=$$(date +%s); \
	$(if $(filter two_state,$(DUTY_FORM)),$(DUTY_TWO_STATE),$(DUTY_FOUR_STATE)) +test=$(DUTY_TEST) +period_ns=$(DUTY_PERIOD_NS) \
	  +duty_from_ns=$$from +duty_to_ns=$$to > $(DUTY_BUILD)/$(DUTY_TEST).log 2>&1; \
	status=$$?; \
	echo "enable_duty: simulator exit $$status after $$(($$(date +%s) - start)) s"; \
	bench_from=$$(sed -n 's/^FIGURE peak_from_ns //p' $(DUTY_BUILD)/$(DUTY_TEST).log); \
	bench_to=$$(sed -n 's/^FIGURE peak_to_ns //p' $(DUTY_BUILD)/$(DUTY_TEST).log); \
	rm -f $(DUTY_BUILD)/duty.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(DUTY_BUILD)/$(DUTY_TEST).log || grep -q 'DUTY FAIL' $(DUTY_BUILD)/$(DUTY_TEST).log; then \
	  echo "enable_duty: FAIL run, see $(DUTY_BUILD)/$(DUTY_TEST).log"; exit 1; fi; \
	if [ "$$bench_from" != "$$from" ] || [ "$$bench_to" != "$$to" ]; then \
	  echo "enable_duty: FAIL the bench measured $$bench_from to $$bench_to ns, not the window given"; exit 1; fi; \
	grep -E '^(DUTY|TOGGLE) ' $(DUTY_BUILD)/$(DUTY_TEST).log > $(DUTY_BUILD)/duty.txt; \
	echo "enable_duty: $$(grep -c '^DUTY ' $(DUTY_BUILD)/duty.txt) enables and $$(grep -c '^TOGGLE ' $(DUTY_BUILD)/duty.txt) toggle counts in $(DUTY_BUILD)/duty.txt"
