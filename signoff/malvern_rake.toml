# Malvern-RAKE sign-off configuration

include = "signoff/malvern_rake.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Board loads beyond the output pads' Liberty limits
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_*/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the pad's Liberty capacitance limit but inside its delay tables"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# Scan shift ports at 25 MHz, budgets of the tester
[[timing.port]]
name = ["scan_en", "scan_in*", "rst_n", "adc_fsync*", "adc_sdata*", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [10.0, 10.0]
against = "pin"

[[timing.port]]
name = ["scan_out*", "out_clk", "out_valid", "out_last", "out_data*", "spi_miso", "irq", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 5.0]
against = "pin"

[power]
workload = "test=workload"
mode = "func"
