set clk_period 8.474
source constraints/clocks.sdc

# memory test at speed: functional clocks, the bist gate open by its enable,
# test_mode and scan_en low as in the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/samples.sdc
source constraints/line_port.sdc
source constraints/host.sdc
source constraints/jtag.sdc
source constraints/resets.sdc
source constraints/scan_idle.sdc
source constraints/crossings.sdc
