source constraints/g130/period.sdc
set clk_period $grade_period
source constraints/clocks.sdc

# memory test at speed: functional clocks, the bist gate open by its enable,
# test_mode and scan_en low as in the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the same values on the input pads' core pins, since a check that takes a pad
# as a box does not carry a port's value through it
set_case_analysis 0 [get_pins u_pad_test_mode/u_io/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/u_io/p2c]

source constraints/board.sdc
source constraints/samples.sdc
source constraints/line_port.sdc
source constraints/g130/host.sdc
source constraints/jtag.sdc
source constraints/g130/resets.sdc
source constraints/scan_idle.sdc
source constraints/crossings.sdc
