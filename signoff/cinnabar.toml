include = ["signoff/cinnabar.limits.toml", "signoff/cinnabar.common.toml"]
design = "design.json"

# release 1.6, the 118 MHz grade: release 2.2's RTL on a layout of its own,
# with release 1.5's bench built from its patches
[vars]
build = "build/cinnabar_g118"
r15 = "build/cinnabar_r15"

[files]
synth = "$build/synth/cinnabar.v"
def = "$build/final/cinnabar.def"
gds = "$build/final/cinnabar.gds"

# the grade's four modes at 118 MHz, each from its own entry file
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

# the line port's output phase, at clk / 4
[[timing.clock]]
name = "line_phase"
modes = ["func", "mbist", "bscan"]
period_ns = 33.896
uncertainty_ns = [0.05, 0.25]

# release 1.5's bench, which expects ID and IDCODE revision 2:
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
