# settings that the release layout and its later changes share; each
# configuration names its own design file and final-netlist BIST bench
patience = 4

# the layout is made with the flow platform's views of the kit, which carry
# the via generate rules and the bond pad that the pad ring uses
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# the kit's extra rules run on one core and are left out of a release at
# this size, as the sign-off command does
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# release 1.1 bound on full-load power, below release 1.0's 53.74 mW
[[goal]]
figure = "power_mw"
max = 48.0

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["smp_clk", "smp_valid", "smp_data*", "smp_word*", "smp_ping", "clk", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["bscan"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["line_data*", "line_valid", "line_start", "irq", "spi_miso"]
modes = ["bscan"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["line_clk", "line_data*", "line_valid", "line_start", "irq", "spi_miso", "tdo", "scan_out*"]
load_ff = 8000

[[timing.macro_pin]]
name = ["u_pad_*/u_io/pad"]
reason = "a board load of 8 pF lies above the output pads' Liberty max_capacitance (2.1 to 2.2 pF) but within the range of their delay tables"

[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the scan enable reaches the flops through its pad"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches of the scan chains"

# clock-domain crossings

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["spi_mosi", "spi_cs_n", "smp_word", "smp_valid", "smp_ping", "smp_data"]
reason = "in scan test the tester holds the functional inputs while it shifts and captures, and the shift constraints bound these inputs to 20 ns"

[[crossing]]
scheme = "other"
modes = ["bscan"]
from = ["spi_mosi", "spi_cs_n", "smp_word", "smp_valid", "smp_ping", "smp_data", "u_core.u_line_out.line_valid", "u_core.u_line_out.line_start", "u_core.u_line_out.line_data", "u_core.u_regs.irq", "u_core.u_spi.shift", "u_core.u_spi.spi_miso_enable"]
reason = "in board test the pins are timed against tck, so the functional captures behind them and the functional outputs ahead of the EXTEST muxes cross into or out of tck; their values are not used while the boundary register owns the pads"

[[crossing]]
scheme = "other"
from = ["clk", "rst_n", "scan_in", "smp_clk", "smp_data", "smp_ping", "smp_valid", "smp_word", "spi_cs_n", "spi_mosi", "spi_sclk", "u_core.u_line_out.line_clk", "u_core.u_line_out.line_data", "u_core.u_line_out.line_start", "u_core.u_line_out.line_valid", "u_core.u_regs.irq", "u_core.u_spi.shift", "u_core.u_spi.spi_miso_enable"]
to = ["u_bsr.cells"]
reason = "the boundary register captures pins and core outputs at tck only in SAMPLE/PRELOAD and EXTEST, where the board test holds them stable around the capture edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_mbist.done", "u_core.u_mbist.fail_result"]
to = ["u_tap.mbist_register"]
reason = "the fail bits are final a clk cycle before done rises and then hold until the instruction changes; the tester captures the BIST register only after done reads 1, and reads it again to confirm"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.reply_data"]
to = ["u_core.u_spi.shift"]
reason = "read data are written on the clk side within 38 clk cycles of the request toggle at SCLK edge 24, its synchronizer and a window read that times out included, and are then held. The SPI shift register loads them at edge 32, 800 ns after edge 24, and 38 cycles at the 50 MHz minimum clk take 760 ns"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset: asserted asynchronously and released with TMS held high, so the TAP stays in Test-Logic-Reset whatever edge comes first"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_sample_in/write_gray", "u_core/u_sample_in/read_gray"]
reason = "Gray pointers of the sample FIFO, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_sample_in/fifo_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_spi/request_toggle"]
reason = "SPI request toggle into the core"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi/request_*"]
reason = "command, address and data held while the synchronized toggle announces them"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/mbist_start"]
reason = "BIST start from the TAP into the core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist", "bscan"]
reason = "the SPI slave has no free-running clock to synchronize a release with, so rst_n clears it directly; SCLK runs only inside a frame, and a frame that has had a rising SCLK edge while rst_n was low is ignored to its end by the armed flag"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "bscan"]
reason = "asserted asynchronously, released through a synchronizer in each clocked domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan"

[[crossing]]
scheme = "static"
from = ["u_tap/extest", "u_bsr/update_*"]
reason = "the EXTEST select and the update stage change only on entering or leaving a board test"

# full load: the engine processes the next ping's blocks while the resampler
# sends the lines, the window the workload run prints
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
