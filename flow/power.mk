# Power report at the peak workload

POWER_ODB ?= $(BUILD)/final.odb
POWER_SIGNOFF ?= $(SIGNOFF_RUN)/power
POWER_SPEF ?= $(POWER_SIGNOFF)/../parasitics/typ_1p20V_25C.spef
POWER_SDC ?= $(SDC_FUNC)
POWER_REPORTS ?= $(LEVEL_CHECKS)/power
POWER_DUTY ?= $(wildcard $(DUTY_BUILD)/duty.txt)

LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB_TYP := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
MACRO_LIBS_TYP := $(foreach m,$(MACROS),$(call view,lib,$(m)_typ_1p20V_25C.lib))

.PHONY: report_power

# Read the layout's structure, then share sign-off's power by instance among groups, units and clock levels
# The level's power run and its core period are read, not the flow's.
report_power:
	@mkdir -p $(POWER_REPORTS) $(LEVEL_CHECKS)/logs
	@$(call level_run,$(POWER_SIGNOFF)/..)
	@for file in $(POWER_ODB) $(POWER_SIGNOFF)/instances.tsv $(POWER_SPEF); do \
	  test -s $$file || { echo "report_power: FAIL no $$file"; exit 1; }; done
	CORE_PERIOD_NS=$(LEVEL_PERIOD_NS) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_REPORTS=$(POWER_REPORTS) \
	  LIB_TYP="$(LIB_TYP)" IO_LIB_TYP="$(IO_LIB_TYP)" MACRO_LIBS_TYP="$(MACRO_LIBS_TYP)" \
	  $(ROUTER) flow/report_power.tcl 2>&1 | tee $(LEVEL_CHECKS)/logs/report_power.log
	@grep -q '^report_power: wrote' $(LEVEL_CHECKS)/logs/report_power.log || { echo "report_power: FAIL structure, see $(LEVEL_CHECKS)/logs/report_power.log"; exit 1; }
	$(PYTHON_EXE) flow/report_power.py --power $(POWER_SIGNOFF)/instances.tsv --structure $(POWER_REPORTS) \
	  $(if $(wildcard $(POWER_SIGNOFF)/../report.json),--signoff-report $(POWER_SIGNOFF)/../report.json) \
	  $(if $(POWER_DUTY),--duty $(POWER_DUTY)) --report $(POWER_REPORTS)/power.txt 2>&1 | tee $(LEVEL_CHECKS)/logs/report_power_tables.log
