# scan pins outside shift
# scan_in and scan_out carry data only in shift, where they have tester
# budgets. In the other modes the chains hold still, so the pins keep a loose
# bound over the core clock's and no hold requirement.
set_input_delay -clock clk 0.0 [get_ports scan_in*]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 20.0 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
