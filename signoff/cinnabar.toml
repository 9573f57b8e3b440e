include = "signoff/cinnabar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cinnabar/synth/cinnabar.v"
def = "build/cinnabar/final/cinnabar.def"
gds = "build/cinnabar/final/cinnabar.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/bscan.sdc"]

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
name = "line_phase"
modes = ["func", "mbist", "bscan"]
period_ns = 33.896
uncertainty_ns = [0.05, 0.25]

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
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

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
load_ff = 10000

[[timing.macro_pin]]
name = ["u_pad_*/u_io/pad"]
reason = "a board load of 10 pF lies above the output pads' Liberty max_capacitance (2.1 to 2.2 pF) but within their delay tables (1 to 15 pF)"

[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the scan enable reaches the flops through its pad"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock branches of the scan chains"

# crossings as the constraints see them; names to be confirmed against the
# drafts that a full run writes to crossings/unlisted.toml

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
reason = "spi request toggle into the core"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi/request_*"]
reason = "command, address and data held while the synchronized toggle announces them"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/mbist_start"]
reason = "mbist start from the tap into the core"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "bscan"]
reason = "asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift"

[[crossing]]
scheme = "static"
from = ["u_tap/extest", "u_bsr/update_*"]
reason = "extest select and update stage change only on entering or leaving a board test"

[[crossing]]
scheme = "other"
from = ["u_bsr/cells*"]
reason = "the boundary register samples pins and core outputs at tck only in SAMPLE and EXTEST, where the board holds them"
