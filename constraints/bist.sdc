# Memory BIST mode

source constraints/func.sdc

# Hold every SRAM wrapper on its BIST port
# During the March test the wrappers select the BIST requests, so the functional request paths
# into the SRAMs are left to the functional mode and the BIST paths are timed here.
set_case_analysis 1 [get_pins -hierarchical */bist_select*/Q]
