# Malvern-RAKE sign-off configuration, the speed grade at 130 MHz: the same layout as the mission's level,
# timed, simulated and measured with the core clock at 7.69 ns

include = "signoff/malvern_rake_130.limits.toml"
design = "design_130.json"

# Layout stage that the layout checks read; final unless set with -D
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$stage.def"
gds = "build/flow/$stage.gds"

# Flow platform views, which add the bond pad to the kit's cells and pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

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

# The constraints read the core period from each mode (7.69 ns at this level)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.69" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.69" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "7.69" }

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

# Request toggles into the other domain, each held until its transfer is taken
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_rx.error_toggle", "u_core.u_adc_rx.frame_toggle", "u_core.u_spi_regs.read_toggle", "u_core.u_spi_regs.write_toggle"]
reason = "a toggle per ADC frame, sync error or SPI request, through a two-flop synchronizer in the receiving domain"

# Data held stable while its toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_rx.held_even", "u_core.u_adc_rx.held_odd", "u_core.u_spi_regs.held_write_data", "u_core.u_spi_regs.held_write_address", "u_core.u_spi_regs.held_read_address"]
reason = "held from the toggle until the next transfer, at least 24 SCK or 64 bit-clock periods, and taken on the synchronized toggle edge"

# Read data into the SPI shifter
[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.read_data"]
to = ["u_core.u_spi_regs.shift_out"]
reason = "the core holds the read data from 4 core cycles after the address, and the SPI side loads it 8 SCK periods later at the end of the turnaround; the SPI domain runs only while spi_cs_n is low and has no synchronizer"

# Chip reset and the ADC receiver reset bit
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_spi_regs.adc_reset"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the reset synchronizers of core_clk and adc_bclk"

# Core reset into the SPI domain
[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_core_reset.stage2"]
modes = ["func", "bist"]
reason = "clears the SPI flops asynchronously; it is released while SCK is idle, because the host keeps spi_cs_n high for 100 ns after rst_n rises"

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

[[timing.port]]
name = ["scan_out*", "out_clk", "out_valid", "out_last", "out_data*", "spi_miso", "irq", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Activity over the passes that the workload run measures, where replay and all 32 fingers run together
[power]
workload = "test=workload"
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
