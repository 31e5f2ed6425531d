# Tool commands of the flow

THREADS ?= 8

# Kit views, from the flow platform as sign-off reads them, and from the kit where the platform has none
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/sg13g2_sram/$(1)/$(2))
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export IO_LEF := $(PLATFORM)/lef/sg13g2_io.lef
export BOND_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
export MACRO_LEFS := $(foreach m,$(MACROS),$(call view,lef,$(m).lef))
export LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(call view,lib,$(m)_slow_1p08V_125C.lib))
export MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(call view,lib,$(m)_fast_1p32V_m55C.lib))
export IO_LIB_SLOW := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export IO_LIB_FAST := $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export RC_SETUP := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# Synthesis
SYNTHESIS = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route, one OpenROAD-command script a call
ROUTER = PNR_THREADS=$(THREADS) laypnr -threads $(THREADS) -exit

# Stage hooks of the router
export ROUTER_HOOKS := $(CURDIR)/tools/hooks.tcl
