# Views of the signed-off chip for integration

VIEWS ?= build/views/$(LEVEL)
VIEWS_WORK := $(VIEWS)/work
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_REPORTS := $(VIEWS)/reports
VIEWS_DEF ?= $(BUILD)/final.def
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_NETLIST := $(VIEWS)/malvern_rake.v
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift bist

# Timing sessions at the level's core period
# The Makefile exports the flow's 7.69 ns for the layout stages, so each session that reads a mode's SDC
# is given the level's period instead. The views of each level go to a folder of their own.
STA_RUN = CORE_PERIOD_NS=$(LEVEL_PERIOD_NS) openroad -no_init -no_splash -threads $(THREADS) -exit

# Liberty of each corner as sign-off reads it, with the pads' views from the kit
IO_LIBS := $(KIT)/sg13g2_io/lib
VIEW_LIBS_slow_1p08V_125C := $(LIB_SLOW) $(IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(MACRO_LIBS_SLOW)
VIEW_LIBS_typ_1p20V_25C := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(MACROS),$(call view,lib,$(m)_typ_1p20V_25C.lib))
VIEW_LIBS_fast_1p32V_m40C := $(LIB_FAST) $(IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(MACRO_LIBS_FAST)

# RC corner and core and pad supplies of each corner
VIEW_RC_slow_1p08V_125C := max
VIEW_RC_typ_1p20V_25C := nom
VIEW_RC_fast_1p32V_m40C := min
VIEW_SUPPLY_slow_1p08V_125C := 1.08 3.0
VIEW_SUPPLY_typ_1p20V_25C := 1.2 3.3
VIEW_SUPPLY_fast_1p32V_m40C := 1.32 3.6

# Late and early timing model of each corner in the functional and the shift mode, for OpenSTA's
# read_liberty -max and -min
view_models = $(VIEWS)/malvern_rake_$(1)_late.lib $(VIEWS)/malvern_rake_$(1)_early.lib
VIEW_MODELS := $(foreach c,$(VIEW_CORNERS),$(call view_models,$(c)) $(call view_models,$(c)_shift))

VIEW_FILES := $(VIEWS)/malvern_rake.gds $(VIEWS)/malvern_rake.lef $(VIEWS_NETLIST) $(VIEWS)/malvern_rake_lvs.v \
  $(foreach rc,max nom min,$(VIEWS)/malvern_rake_rc_$(rc).spef) $(VIEW_MODELS) \
  $(foreach m,$(VIEW_MODES),$(VIEWS)/malvern_rake_$(m).sdc)

.PHONY: views views_files views_check views_check_lef views_check_spef views_check_models views_check_timing views_check_netlist views_compare

# Build every view, then read each one back with a tool that uses it
views:
	@echo "views: level $(LEVEL), core clock $(LEVEL_PERIOD_NS) ns, into $(VIEWS)"
	@start=$$(date +%s); status=0; \
	$(MAKE) views_files || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) -k views_check || status=1; \
	fi; \
	echo "views: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "views: PASS, views in $(VIEWS)"; else echo "views: FAIL"; fi; \
	exit $$status

views_files: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

views_check: views_check_lef views_check_spef views_check_models views_check_timing views_check_netlist views_compare

# Signed-off layout by content
# The layout files are not prerequisites, so that the views never start a flow stage. The list
# of their checksums is rewritten only when one of them changes.
VIEWS_LAYOUT_STAMP := $(VIEWS_WORK)/layout.sha256
$(VIEWS_LAYOUT_STAMP): FORCE
	@for file in $(VIEWS_DEF) $(VIEWS_GDS); do \
	  test -s $$file || { echo "views: FAIL no signed-off layout file $$file"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_DEF) $(VIEWS_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "views: layout changed"; mv $@.new $@; fi

# Core period of the level by value, which the constraints and models are timed at
VIEWS_PERIOD_STAMP := $(VIEWS_WORK)/period.txt
$(VIEWS_PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD_NS=$(LEVEL_PERIOD_NS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "views: core period $(LEVEL_PERIOD_NS) ns"; mv $@.new $@; fi

# Signed-off GDS with seal ring and fill
$(VIEWS)/malvern_rake.gds: $(VIEWS_LAYOUT_STAMP)
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@
	cmp $(VIEWS_GDS) $@

# Netlists, parasitics and abstract from the routed layout
# The layout's names are flat and hold '/', so the SPEF divider is set to '|', as sign-off reads it.
# Timing then reads the SPEF with the netlist, whose escaped names hold the same '/'.
VIEW_LAYOUT := $(VIEWS)/malvern_rake.lef $(VIEWS_NETLIST) $(VIEWS)/malvern_rake_lvs.v $(foreach rc,max nom min,$(VIEWS)/malvern_rake_rc_$(rc).spef)
$(VIEW_LAYOUT) &: $(VIEWS_LAYOUT_STAMP) flow/views_layout.tcl flow/views_lef.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS_LOGS)
	VIEWS_DIR=$(VIEWS) VIEWS_DEF=$(VIEWS_DEF) $(STA_RUN) flow/views_layout.tcl 2>&1 \
	  | grep -v 'wires extracted' | tee $(VIEWS_LOGS)/layout.log
	for rc in max nom min; do \
	  sed -i '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $(VIEWS)/malvern_rake_rc_$$rc.spef && \
	  grep -q '^\*DIVIDER |$$' $(VIEWS)/malvern_rake_rc_$$rc.spef || exit 1; \
	done
	test -s $(VIEWS)/malvern_rake.lef && test -s $(VIEWS_NETLIST) && test -s $(VIEWS)/malvern_rake_lvs.v

# Constraints of each mode as sign-off reads them
$(VIEWS)/malvern_rake_%.sdc: constraints/%.sdc $(SDC_FUNC) flow/views_sdc.tcl $(VIEWS_LAYOUT_STAMP) $(VIEWS_PERIOD_STAMP)
	mkdir -p $(VIEWS_LOGS)
	VIEWS_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_MODE_SDC=$< VIEWS_SDC=$@ \
	  $(STA_RUN) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log
	test -s $@

# A mode's SDC without the board drivers, whose delay the model would otherwise count into every arc
$(VIEWS_WORK)/%_model.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -q '^ *set_driving_cell' $<
	grep -v '^ *set_driving_cell' $< > $@

# Board drivers of a mode's SDC, for the models' late paths only
$(VIEWS_WORK)/%_late_drivers.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep '^ *set_driving_cell' $< | sed 's/set_driving_cell /set_driving_cell -max /' > $@
	test -s $@

# Board load of the outputs in the functional SDC, pF
VIEW_BOARD_LOAD := $(shell awk '$$1 == "set_load" {print $$2; exit}' $(SDC_FUNC))

# Liberty writer of one model: work folder, corner, model name, late and early model
view_liberty = $(PYTHON) flow/views_liberty.py --model $(1)/model_$(3).lib --arcs $(1)/arcs_$(3).tsv \
  --checks $(1)/checks_$(3).tsv --clock-trees $(1)/clock_trees_$(3).tsv \
  --supply VDD:primary_power:$(word 1,$(VIEW_SUPPLY_$(2))) --supply VSS:primary_ground:0 \
  --supply IOVDD:primary_power:$(word 2,$(VIEW_SUPPLY_$(2))) --supply IOVSS:primary_ground:0 \
  --late $(4) --early $(5)

# Timing models of each corner and mode, one session a model: corner, mode, model name
define view_model
$$(call view_models,$(3)) &: $$(VIEWS_WORK)/$(2)_model.sdc $$(VIEWS_WORK)/$(2)_late_drivers.sdc \
  $$(VIEWS)/malvern_rake_rc_$$(VIEW_RC_$(1)).spef $$(VIEWS_NETLIST) $$(VIEWS_PERIOD_STAMP) flow/views_model.tcl flow/views_ports.tcl \
  flow/views_liberty.py
	mkdir -p $$(VIEWS_LOGS)
	VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBS="$$(VIEW_LIBS_$(1))" VIEWS_NETLIST=$$(VIEWS_NETLIST) VIEWS_WORK=$$(VIEWS_WORK) \
	  VIEWS_MODEL_SDC=$$(VIEWS_WORK)/$(2)_model.sdc VIEWS_LATE_DRIVERS=$$(VIEWS_WORK)/$(2)_late_drivers.sdc \
	  VIEWS_BOARD_LOAD=$$(VIEW_BOARD_LOAD) VIEWS_SPEF=$$(VIEWS)/malvern_rake_rc_$$(VIEW_RC_$(1)).spef \
	  $$(STA_RUN) flow/views_model.tcl 2>&1 | tee $$(VIEWS_LOGS)/model_$(3).log
	$$(call view_liberty,$$(VIEWS_WORK),$(1),$(3),$$(VIEWS)/malvern_rake_$(3)_late.lib,$$(VIEWS)/malvern_rake_$(3)_early.lib)
endef
$(foreach c,$(VIEW_CORNERS),$(eval $(call view_model,$(c),func,$(c)))$(eval $(call view_model,$(c),shift,$(c)_shift)))

# Read the abstract back in the router and hold it to the layout's outline and pins
views_check_lef: $(VIEWS)/malvern_rake.lef $(VIEWS_LAYOUT_STAMP)
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@awk '/^PINS/ {inside = 1; next} /^END PINS/ {inside = 0} \
	  inside && /^ *- / {name = $$2; direction = ""; use = "SIGNAL"} \
	  inside {for (i = 1; i <= NF; i++) {if ($$i == "DIRECTION") direction = $$(i + 1); if ($$i == "USE") use = $$(i + 1)}} \
	  inside && /;$$/ && name != "" {print name, direction, use; name = ""}' $(VIEWS_DEF) > $(VIEWS_WORK)/pins.txt
	@VIEWS_LEF=$< VIEWS_PINS=$(VIEWS_WORK)/pins.txt \
	  VIEWS_DIE="$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(VIEWS_DEF))" \
	  $(ROUTER) flow/views_check_lef.tcl 2>&1 | tee $(VIEWS_LOGS)/check_lef.log; \
	$(call verdict,$(VIEWS_LOGS)/check_lef.log,^views: LEF PASS,LEF read back)

# Hold the max and min SPEF to 1.12 and 0.88 times the nominal capacitance, net by net in sum
VIEW_RC_SCALE := max:1.12 min:0.88
views_check_spef: $(foreach rc,max nom min,$(VIEWS)/malvern_rake_rc_$(rc).spef)
	@nominal=$$(awk '/^\*D_NET/ {sum += $$3; nets++} END {if (nets) printf "%.6f", sum}' $(VIEWS)/malvern_rake_rc_nom.spef); \
	test -n "$$nominal" || { echo "$@: FAIL no nets in $(VIEWS)/malvern_rake_rc_nom.spef"; exit 1; }; \
	for pair in $(VIEW_RC_SCALE); do \
	  rc=$${pair%%:*}; scale=$${pair##*:}; \
	  awk -v nominal=$$nominal -v scale=$$scale -v rc=$$rc '/^\*D_NET/ {sum += $$3} \
	    END {ratio = sum / nominal; printf "$@: %s corner %.2f pF, %.4f of nominal (%s expected)\n", rc, sum, ratio, scale; \
	    exit (ratio < scale - 0.001 || ratio > scale + 0.001)}' $(VIEWS)/malvern_rake_rc_$$rc.spef \
	    || { echo "$@: FAIL $$rc corner is not $$scale times nominal"; fail=1; }; \
	done; exit $${fail:-0}

# Read each corner's models back at the board, with the port constraints of every mode
# The BIST mode's SDC differs from the functional one only inside the chip, so it reads the functional
# models. The bounds of the asynchronous ports and the shift mode's tester budgets are printed for each
# mode and corner, one line a port group.
VIEW_MODEL_MODES := func bist shift
views_check_models: $(VIEW_MODELS) $(foreach m,$(VIEW_MODEL_MODES),$(VIEWS)/malvern_rake_$(m).sdc)
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODEL_MODES); do \
	  name=malvern_rake_$$corner; if [ $$mode = shift ]; then name=$${name}_shift; fi; \
	  log=$(VIEWS_LOGS)/check_$${mode}_malvern_rake_$$corner.log; \
	  CORE_PERIOD_NS=$(LEVEL_PERIOD_NS) VIEWS_LATE_MODEL=$(VIEWS)/$${name}_late.lib VIEWS_EARLY_MODEL=$(VIEWS)/$${name}_early.lib VIEWS_MODE=$$mode \
	    VIEWS_SDC=$(VIEWS)/malvern_rake_$$mode.sdc VIEWS_WORK=$(VIEWS_WORK) \
	    sta -no_init -no_splash -exit flow/views_check_model.tcl > $$log 2>&1; \
	  status=$$?; \
	  unexpected=$$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $$log | grep -v -f flow/views_expected.txt); \
	  grep -E '^views: (bound|rule|budget) ' $$log | sed "s/^views: /$@: $$mode $$corner /"; \
	  if [ $$status -eq 0 ] && [ -z "$$unexpected" ] && grep -q '^views: model PASS' $$log; then \
	    echo "$@: $$mode $$corner $$(grep '^views: model at the board' $$log | cut -d' ' -f6-)"; \
	    grep '^views: early and late' $$log | sed "s/^views: /$@: $$mode $$corner /"; \
	  else \
	    echo "$@: FAIL $$mode $$corner (exit $$status, see $$log)"; grep '^views: FAIL' $$log; echo "$$unexpected"; fail=1; \
	  fi; \
	done; done; exit $${fail:-0}

# Time the simulation netlist from each corner's Liberty and SPEF in each mode, one session each
views_check_timing: $(VIEWS_NETLIST) $(foreach rc,max nom min,$(VIEWS)/malvern_rake_rc_$(rc).spef) \
  $(foreach m,$(VIEW_MODES),$(VIEWS)/malvern_rake_$(m).sdc)
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS) $(VIEWS_REPORTS)
	@$(foreach c,$(VIEW_CORNERS),$(foreach m,$(VIEW_MODES), \
	  VIEWS_LIBS="$(VIEW_LIBS_$(c))" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$(VIEWS)/malvern_rake_$(m).sdc \
	    VIEWS_SPEF=$(VIEWS)/malvern_rake_rc_$(VIEW_RC_$(c)).spef VIEWS_WORK=$(VIEWS_WORK)/$(m)_$(c) \
	    VIEWS_FIGURES=$(if $(filter func,$(m)),$(VIEWS_REPORTS)/flat_ports_$(c).tsv) \
	    $(STA_RUN) flow/views_timing.tcl > $(VIEWS_LOGS)/timing_$(m)_$(c).log 2>&1; \
	  status=$$?; \
	  unexpected=$$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $(VIEWS_LOGS)/timing_$(m)_$(c).log | grep -v -f flow/views_expected.txt); \
	  if [ $$status -eq 0 ] && [ -z "$$unexpected" ] && grep -q '^views: worst setup slack' $(VIEWS_LOGS)/timing_$(m)_$(c).log; then \
	    echo "$@: $(m) $(c) $$(grep '^views: worst setup slack' $(VIEWS_LOGS)/timing_$(m)_$(c).log | cut -d' ' -f2-)"; \
	  else \
	    echo "$@: FAIL $(m) $(c) (exit $$status, see $(VIEWS_LOGS)/timing_$(m)_$(c).log)"; echo "$$unexpected"; fail=1; \
	  fi;)) exit $${fail:-0}

# Run the four-state bench on the simulation netlist
views_check_netlist: $(VIEWS_NETLIST) $(CELL_MODELS) tb/four_state_tb.sv
	@mkdir -p $(VIEWS_LOGS)
	@echo "$@: four-state bench on $(VIEWS_NETLIST)"
	@$(SIMULATE) --top four_state_tb $(CELL_MODELS) $(SRAM_MODELS) $(VIEWS_NETLIST) tb/four_state_tb.sv \
	  2>&1 | tee $(VIEWS_LOGS)/check_netlist.log; \
	$(call verdict,$(VIEWS_LOGS)/check_netlist.log,^FOUR STATE PASS,PASS)

# Compare the models' port timing with the flat netlist's at each corner, and fail where a model is optimistic
views_compare: views_check_timing $(VIEW_MODELS)
	@$(PYTHON) flow/views_compare.py --load $(VIEW_BOARD_LOAD) --output $(VIEWS_REPORTS)/port_timing.txt \
	  $(foreach c,$(VIEW_CORNERS),--corner $(c) $(call view_models,$(c)) $(VIEWS_REPORTS)/flat_ports_$(c).tsv)

# Output bus through the models on the clock-tree layout, before routing
# Each corner takes three sessions: the flat timing of the stage, which also writes its SDC view, the
# models from the same layout, and their read-back at the board. The placement parasitics stand in
# for the routed ones, and only the corner's own Liberty is loaded in each session, because a model
# written with several corners loaded takes the generated clocks' latency from one of them. The
# stage is read from its DEF, since OpenROAD, whose model writer the views use, can't read the
# router's database.
VIEWS_CTS ?= $(VIEWS)/cts
VIEWS_CTS_DEF ?= $(BUILD)/cts.def
VIEW_CTS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

define view_cts_corner
echo "views_cts: $(1) on $(VIEWS_CTS_DEF)"; \
rm -f $(VIEWS_CTS)/logs/*_$(1).log $(VIEWS_CTS)/work/flat_slacks_$(1).tsv $(VIEWS_CTS)/malvern_rake_$(1)_*.lib; \
VIEWS_STAGE_DEF=$(VIEWS_CTS_DEF) VIEWS_LIBS="$(VIEW_LIBS_$(1))" VIEWS_WORK=$(VIEWS_CTS)/work \
  VIEWS_SDC=$(VIEWS_CTS)/func_$(1).sdc VIEWS_SLACKS=$(VIEWS_CTS)/work/flat_slacks_$(1).tsv \
  $(STA_RUN) flow/views_stage_timing.tcl > $(VIEWS_CTS)/logs/flat_$(1).log 2>&1 \
  && test -s $(VIEWS_CTS)/work/flat_slacks_$(1).tsv \
  && VIEWS_STAGE_DEF=$(VIEWS_CTS_DEF) VIEWS_CORNER=$(1) VIEWS_MODE=func VIEWS_LIBS="$(VIEW_LIBS_$(1))" \
  VIEWS_WORK=$(VIEWS_CTS)/work VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_LATE_DRIVERS=$(VIEWS_WORK)/func_late_drivers.sdc \
  VIEWS_BOARD_LOAD=$(VIEW_BOARD_LOAD) $(STA_RUN) flow/views_model.tcl > $(VIEWS_CTS)/logs/model_$(1).log 2>&1 \
  && $(call view_liberty,$(VIEWS_CTS)/work,$(1),$(1),$(VIEWS_CTS)/malvern_rake_$(1)_late.lib,$(VIEWS_CTS)/malvern_rake_$(1)_early.lib) \
  > $(VIEWS_CTS)/logs/liberty_$(1).log 2>&1 \
  && { VIEWS_MODE=func VIEWS_LATE_MODEL=$(VIEWS_CTS)/malvern_rake_$(1)_late.lib \
  VIEWS_EARLY_MODEL=$(VIEWS_CTS)/malvern_rake_$(1)_early.lib VIEWS_SDC=$(VIEWS_CTS)/func_$(1).sdc \
  VIEWS_WORK=$(VIEWS_CTS)/work VIEWS_FLAT_SLACKS=$(VIEWS_CTS)/work/flat_slacks_$(1).tsv CORE_PERIOD_NS=$(LEVEL_PERIOD_NS) \
  sta -no_init -no_splash -exit flow/views_check_model.tcl > $(VIEWS_CTS)/logs/board_$(1).log 2>&1; true; } \
  && grep '^views: compare ' $(VIEWS_CTS)/logs/board_$(1).log | sed 's/^views: compare /$@: $(1) /' \
  && test $$(grep -c '^views: compare ' $(VIEWS_CTS)/logs/board_$(1).log) -eq 2 \
  || { echo "$@: FAIL $(1), see the logs in $(VIEWS_CTS)/logs"; fail=1; }; \
! grep -q '^views: compare .*, FAIL$$' $(VIEWS_CTS)/logs/board_$(1).log || fail=1;
endef

.PHONY: views_cts
views_cts: $(VIEWS_WORK)/func_model.sdc $(VIEWS_WORK)/func_late_drivers.sdc
	@echo "views_cts: level $(LEVEL), core clock $(LEVEL_PERIOD_NS) ns, into $(VIEWS_CTS)"
	@test -s $(VIEWS_CTS_DEF) || { echo "$@: FAIL no clock-tree layout $(VIEWS_CTS_DEF)"; exit 1; }
	@mkdir -p $(VIEWS_CTS)/work $(VIEWS_CTS)/logs
	@start=$$(date +%s); $(foreach c,$(VIEW_CTS_CORNERS),$(call view_cts_corner,$(c))) \
	echo "views_cts: $$(( $$(date +%s) - start )) s"; exit $${fail:-0}
