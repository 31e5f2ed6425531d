# Equivalence check of the placed netlist

EQUIV_RUN ?= $(BUILD)/equiv
EQUIV_ODB ?= $(BUILD)/place.odb
EQUIV_STAGES ?= $(BUILD)/reports/stages
EQUIV_CLOCKS ?= clk adc_bclk spi_sck scan_clk
EQUIV_BUDGET_S ?= 300

.PHONY: equiv

# Prove the placed netlist equal to the RTL in functional mode
equiv: $(EQUIV_ODB) $(RTL) tools/equiv.sh tools/equiv_netlist.tcl tools/equiv_strip.py
	EQUIV_RUN=$(EQUIV_RUN) EQUIV_ODB=$(EQUIV_ODB) EQUIV_STAGES=$(EQUIV_STAGES) EQUIV_TOP=malvern_rake \
	  EQUIV_RTL="$(RTL)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) \
	  tools/equiv.sh
