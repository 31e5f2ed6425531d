# Gate-level and four-state checks

GATE ?= build/gate/$(LEVEL)
GATE_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/place.odb)
GATE_NETLIST ?= $(GATE)/malvern_rake.v
PYTHON ?= python3

# Simulator, four-state, with the SRAMs' functional models
SIMULATE = poppy sim --threads $(THREADS) +define+FUNCTIONAL
SRAM_MODELS := $(foreach m,$(MACROS),$(call view,verilog,$(m).v)) $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_512X64_MODEL := $(call view,verilog,RM_IHPSG13_1P_512x64_c2_bm_bist.v)
CELL_MODELS := $(GATE)/cells.v tb/models/physical_cells.v

# Memory fault of the failing BIST run: bit 37 of the odd sum bank stuck at 1, BIST_FAIL_MAP bit 9
STUCK_MEMORY ?= +stuck_instance=u_ncs_odd +stuck_bit=37 +stuck_level=1 +expect_fail_map=0200

.PHONY: gate_netlist check_scan_shift check_bist_gate check_four_state checks

# Judge one step from its exit status and its log
# A step passes only when it exits 0 and its log holds the expected line, so a
# crash or a run cut short fails.
define verdict
status=$${PIPESTATUS[0]}; \
if [ $$status -eq 0 ] && grep -q '$(2)' $(1); then \
  echo "$@: $(3)"; \
else \
  echo "$@: FAIL (exit $$status, see $(1))"; exit 1; \
fi
endef

# Netlist from the latest layout database, without supply pins
# The database is not a prerequisite, so that these checks never start a flow
# stage. The recipe runs every time and rewrites the netlist only when the
# database is newer than it.
gate_netlist: $(GATE)/malvern_rake.v

$(GATE)/malvern_rake.v: gate_netlist_source
	@test -f $(GATE_ODB) || { echo "gate: FAIL no layout database $(GATE_ODB)"; exit 1; }
	@if [ -f $@ ] && [ $@ -nt $(GATE_ODB) ] && [ "$$(cat $(GATE)/source.txt 2>/dev/null)" = "$(GATE_ODB)" ]; then \
	  echo "gate: netlist $@ is newer than $(GATE_ODB)"; \
	else \
	  mkdir -p $(GATE) && \
	  echo "gate: writing the netlist of $(GATE_ODB)" && \
	  cp $(GATE_ODB) $(GATE)/source.odb && \
	  printf 'read_db %s\nwrite_verilog %s\n' $(GATE)/source.odb $@.part | $(ROUTER) /dev/stdin > $(GATE)/netlist.log 2>&1 && \
	  mv $@.part $@ && \
	  echo "$(GATE_ODB)" > $(GATE)/source.txt || { echo "gate: FAIL writing the netlist, see $(GATE)/netlist.log"; exit 1; }; \
	fi

.PHONY: gate_netlist_source

# Cell models from the slow-corner Liberty
$(GATE)/cells.v: tb/models/liberty_models.py $(LIB_SLOW) $(IO_LIB_SLOW)
	mkdir -p $(GATE)
	$(PYTHON) tb/models/liberty_models.py --output $@ $(LIB_SLOW) $(IO_LIB_SLOW)

# Scan shift through every chain at 25 MHz
check_scan_shift: $(GATE_NETLIST) $(CELL_MODELS) tb/scan_chains.py tb/scan_shift_tb.sv
	@echo "check_scan_shift: tracing the chains of $(GATE_NETLIST)"
	@$(PYTHON) tb/scan_chains.py --netlist $(GATE_NETLIST) --report $(GATE)/scan_chains.txt --plusargs $(GATE)/scan_chains.f \
	  $(LIB_SLOW) $(IO_LIB_SLOW) 2>&1 | tee $(GATE)/scan_shift.log; \
	$(call verdict,$(GATE)/scan_shift.log,scan flops on,chains traced)
	@$(SIMULATE) --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) tb/scan_shift_tb.sv -f $(GATE)/scan_chains.f \
	  2>&1 | tee -a $(GATE)/scan_shift.log; \
	$(call verdict,$(GATE)/scan_shift.log,^SCAN SHIFT PASS,PASS)

# Memory BIST over SPI, with the kit's SRAM models and with one stuck bit
check_bist_gate: $(GATE_NETLIST) $(CELL_MODELS) tb/bist_gate_tb.sv tb/models/sram_512x64_stuck_bit.v
	@echo "check_bist_gate: BIST of $(GATE_NETLIST) with the kit's SRAM models"
	@$(SIMULATE) --top bist_gate_tb $(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) tb/bist_gate_tb.sv \
	  2>&1 | tee $(GATE)/bist_gate.log; \
	$(call verdict,$(GATE)/bist_gate.log,^BIST PASS,fault-free run passed)
	@echo "check_bist_gate: BIST of $(GATE_NETLIST) with a stuck bit ($(STUCK_MEMORY))"
	@$(SIMULATE) --top bist_gate_tb $(CELL_MODELS) $(filter-out $(SRAM_512X64_MODEL),$(SRAM_MODELS)) tb/models/sram_512x64_stuck_bit.v \
	  $(GATE_NETLIST) tb/bist_gate_tb.sv $(STUCK_MEMORY) 2>&1 | tee $(GATE)/bist_gate_stuck.log; \
	$(call verdict,$(GATE)/bist_gate_stuck.log,^BIST PASS bist_fail 1,PASS)

# No unknown control output after reset, RTL and netlist
check_four_state: $(GATE_NETLIST) $(CELL_MODELS) $(RTL) tb/four_state_tb.sv
	@echo "check_four_state: RTL"
	@$(SIMULATE) --top four_state_tb $(GATE)/cells.v $(SRAM_MODELS) $(RTL) tb/four_state_tb.sv \
	  2>&1 | tee $(GATE)/four_state_rtl.log; \
	$(call verdict,$(GATE)/four_state_rtl.log,^FOUR STATE PASS,RTL run passed)
	@echo "check_four_state: netlist $(GATE_NETLIST)"
	@$(SIMULATE) --top four_state_tb $(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) tb/four_state_tb.sv \
	  2>&1 | tee $(GATE)/four_state_netlist.log; \
	$(call verdict,$(GATE)/four_state_netlist.log,^FOUR STATE PASS,PASS)

checks: check_scan_shift check_bist_gate check_four_state
