include = ["signoff/cinnabar.limits.toml", "signoff/cinnabar.common.toml"]
design = "designs/cinnabar_r15.json"

# release 1.5: the release 1.4 layout with the block timers and the header
# ping number of the patched RTL grafted in, and new base layers
[vars]
build = "build/cinnabar_eco2"
start = "build/cinnabar_eco"
r15 = "build/cinnabar_r15"

[files]
synth = "$r15/synth/cinnabar.v"
def = "$build/final/cinnabar.def"
gds = "$build/final/cinnabar.gds"

# release 1.3's four modes at 118 MHz, and the line port's output phase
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

[[timing.clock]]
name = "line_phase"
modes = ["func", "mbist", "bscan"]
period_ns = 33.896
uncertainty_ns = [0.05, 0.25]

[frozen]
start = "$start/final/cinnabar.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["eco15_clkbuf_*", "scan_lockup_eco15_*", "u_core/u_regs/g_side*.u_cg_timer_1*", "u_core/u_regs/g_side*.u_cg_timer_2*", "u_core/u_regs/g_side*.timer_1*", "u_core/u_regs/g_side*.timer_2*", "u_core/u_regs/older_valid*", "u_core/u_sample_in/blk_unstaged*"]
reason = "a functional change on new base layers: cells are only added, into row space that decap and fill give up, and the new and changed nets route on Metal1 to Metal5 under the power grid. The clock tree gains the change's gated clocks: their gates, buffers and flops, and the lockup latches at the ends of the new chain runs"

# release 1.5's copy of the bench, which expects ID and IDCODE revision 2:
# memory BIST through the TAP with one SRAM cell fault at a time, for the
# collars' compare and fail logic, which fault-free memories never exercise;
# the sign-off command counts it for coverage and mutants but not at a release
[[extra_bench]]
top = "bist_netlist_tb"
files = ["$r15/tb/sram_fault_model.sv", "$r15/tb/jtag_master.sv", "$r15/tb/spi_master.sv", "$r15/tb/bist_netlist_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+expect_fail=00000000000",
    "+fault_inst=u_macro +fault_kind=sa0 +fault_addr=100 +fault_bit=9 +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=sa1 +fault_addr=255 +fault_bit=15 +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=tf_up +fault_addr=0 +fault_bit=0 +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=tf_down +fault_addr=170 +fault_bit=6 +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=cf_in +fault_addr=20 +fault_bit=3 +fault_aggressor_addr=200 +fault_aggressor_bit=3 +fault_direction=up +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=cf_in +fault_addr=200 +fault_bit=12 +fault_aggressor_addr=20 +fault_aggressor_bit=5 +fault_direction=down +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=cf_id +fault_addr=61 +fault_bit=1 +fault_aggressor_addr=60 +fault_aggressor_bit=1 +fault_direction=up +fault_value=0 +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=cf_id +fault_addr=90 +fault_bit=14 +fault_aggressor_addr=91 +fault_aggressor_bit=2 +fault_direction=down +fault_value=1 +expect_fail=11111111111",
    "+fault_inst=u_macro +fault_kind=cf_st +fault_addr=128 +fault_bit=8 +fault_aggressor_addr=127 +fault_aggressor_bit=7 +fault_state=0 +fault_value=1 +expect_fail=11111111111",
    "+fault_inst=.u_line_stbd. +fault_kind=sa1 +fault_addr=511 +fault_bit=63 +expect_fail=10000000000",
    "+fault_inst=.u_stage_port. +fault_kind=sa0 +fault_addr=300 +fault_bit=31 +expect_fail=00000000001",
]


# the ECO report's counts (build/cinnabar_eco2/functional.rpt): the graft
# plan's registers, clock gates and logic, the lockup latches and their
# ties, the gated clocks' buffers and the buffers beside their gates, and
# the repair's cells
[[goal]]
figure = "cells_added"
max = 768

# the change sizes no cell of release 1.4
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the ECO report's nets routed or rewired: new and changed nets, and nets
# whose lower-layer wires crossed a new cell or a changed pin (the frozen
# check counts those whose wires changed)
[[goal]]
figure = "nets_rerouted"
max = 1932

[[goal]]
figure = "power_mw"
max = 42.7
