# Clock trunk and supply EM checks

LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BOND_LEF) $(MACRO_LEFS)
TRUNK_DEF ?= $(BUILD)/final.def
TRUNK_REPORT ?= $(LEVEL_CHECKS)/trunk.txt
EM_RUN ?= $(SIGNOFF_RUN)
EM_REPORT ?= $(LEVEL_CHECKS)/em.txt

.PHONY: check_trunk check_em

# Trunk width, spacing and layers on the routed layout
check_trunk:
	@mkdir -p $(dir $(TRUNK_REPORT)) $(LEVEL_CHECKS)/logs
	$(PYTHON_EXE) flow/check_trunk.py --def $(TRUNK_DEF) --lef $(LAYOUT_LEFS) --report $(TRUNK_REPORT) \
	  --threads $(THREADS) 2>&1 | tee $(LEVEL_CHECKS)/logs/check_trunk.log

# Supply EM from the current files of the level's sign-off IR run
check_em:
	@mkdir -p $(dir $(EM_REPORT)) $(LEVEL_CHECKS)/logs
	@$(call level_run,$(EM_RUN))
	$(PYTHON_EXE) flow/check_em.py --run $(EM_RUN) --lef $(LAYOUT_LEFS) --report $(EM_REPORT) \
	  2>&1 | tee $(LEVEL_CHECKS)/logs/check_em.log

# IR and EM reports at the peak workload, from the level's full sign-off run's IR and power outputs
REPORT_RUN ?= $(SIGNOFF_RUN)
IR_REPORT ?= $(LEVEL_CHECKS)/ir_peak.txt
EM_PEAK_REPORT ?= $(LEVEL_CHECKS)/em_peak.txt

.PHONY: ir_report em_report

# Drop at 1.25 times the workload's power against 2%, and power by group
ir_report:
	@mkdir -p $(dir $(IR_REPORT)) $(LEVEL_CHECKS)/logs
	@$(call level_run,$(REPORT_RUN))
	$(PYTHON_EXE) flow/ir_report.py --run $(REPORT_RUN) --scale 1.25 --limit 2.0 --report $(IR_REPORT) \
	  2>&1 | tee $(LEVEL_CHECKS)/logs/ir_report.log

# Every supply segment and via at 1.25 times the workload's current against 50% of the LEF limit
em_report:
	@mkdir -p $(dir $(EM_PEAK_REPORT)) $(LEVEL_CHECKS)/logs
	@$(call level_run,$(REPORT_RUN))
	$(PYTHON_EXE) flow/check_em.py --run $(REPORT_RUN) --lef $(LAYOUT_LEFS) --scale 1.25 --share 0.5 \
	  --report $(EM_PEAK_REPORT) 2>&1 | tee $(LEVEL_CHECKS)/logs/em_report.log

# Pad ring table of the integration guide, from the routed layout
PAD_TABLE_ODB ?= $(BUILD)/final.odb

.PHONY: pad_table

pad_table:
	@mkdir -p $(BUILD)/logs
	PAD_TABLE_ODB=$(PAD_TABLE_ODB) PAD_TABLE_FILE=doc/pad_ring.rst $(ROUTER) flow/pad_table.tcl 2>&1 | tee $(BUILD)/logs/pad_table.log
	@grep -q "^pad_table: wrote" $(BUILD)/logs/pad_table.log || { echo "pad_table: FAIL see $(BUILD)/logs/pad_table.log"; exit 1; }

# Standard-cell area by kind, unit, register and cause, on the database of one stage
AREA_STAGE ?= final
AREA_ODB ?= $(BUILD)/$(AREA_STAGE).odb
AREA_REPORT ?= $(BUILD)/reports/area_$(AREA_STAGE).rpt
WRAPPERS_ODB ?= $(BUILD)/final.odb

.PHONY: report_area check_wrappers outline

report_area:
	@mkdir -p $(BUILD)/logs
	AREA_ODB=$(AREA_ODB) AREA_REPORT=$(AREA_REPORT) $(ROUTER) flow/report_area.tcl 2>&1 \
	  | tee $(BUILD)/logs/report_area_$(AREA_STAGE).log
	@grep -q "^report_area: wrote" $(BUILD)/logs/report_area_$(AREA_STAGE).log

# Every SRAM input pin driven by a flop of its own wrapper
check_wrappers:
	@mkdir -p $(LEVEL_CHECKS)/logs
	WRAPPERS_ODB=$(WRAPPERS_ODB) $(ROUTER) flow/check_wrappers.tcl 2>&1 | tee $(LEVEL_CHECKS)/logs/check_wrappers.log
	@grep -q "^WRAPPERS PASS" $(LEVEL_CHECKS)/logs/check_wrappers.log

# Core outline at the target utilization from a final layout and its placement
OUTLINE_FINAL_DEF ?= $(BUILD)/final.def
OUTLINE_PLACE_DEF ?= $(BUILD)/place.def

outline:
	@mkdir -p $(BUILD)/logs
	OUTLINE_FINAL_DEF=$(OUTLINE_FINAL_DEF) OUTLINE_PLACE_DEF=$(OUTLINE_PLACE_DEF) $(ROUTER) flow/derive_outline.tcl 2>&1 \
	  | tee $(BUILD)/logs/outline.log
	@grep -q "^outline: set core_rows" $(BUILD)/logs/outline.log
