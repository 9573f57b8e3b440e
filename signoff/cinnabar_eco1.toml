include = ["signoff/cinnabar.limits.toml", "signoff/cinnabar.common.toml"]
design = "design.json"

# release 1.4: the release 1.3 layout with the scan outputs gated by
# test_mode through spare cells, changed in metal only
[vars]
build = "build/cinnabar_eco"
release = "build/cinnabar"

[files]
synth = "$release/synth/cinnabar.v"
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
start = "$release/final/cinnabar.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a second metal spin: the base layers of release 1.3 are made, and the change routes on Metal2 and Metal3, with vias down to the pins and joints to existing wires on Metal4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the ECO report's fourteen nets: per chain the chain end, the gated net,
# the test_mode net at the spare and the spare group's tie-low net
[[goal]]
figure = "nets_rerouted"
max = 14

# at least 0.5 mW below release 1.3's 43.21 mW (run R019)
[[goal]]
figure = "power_mw"
max = 42.7

# memory BIST through the TAP with one SRAM cell fault at a time, for the
# collars' compare and fail logic, which fault-free memories never exercise;
# the sign-off command counts it for coverage and mutants but not at a release
[[extra_bench]]
top = "bist_netlist_tb"
files = ["tb/sram_fault_model.sv", "tb/jtag_master.sv", "tb/spi_master.sv", "tb/bist_netlist_tb.sv"]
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
