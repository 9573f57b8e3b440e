set clk_period 8.474
source constraints/clocks.sdc

# functional mode: the clock muxes pass the functional clocks, the clock
# gates follow their enables and every scan flop takes its data input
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
