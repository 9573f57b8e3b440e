# asynchronous resets
# rst_n is asserted asynchronously and released through a synchronizer in each
# clocked domain, so only its spread to the first stages is bounded
set_max_delay -ignore_clock_latency $grade_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n is asserted and released with tck stopped
set_max_delay -ignore_clock_latency 20.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
