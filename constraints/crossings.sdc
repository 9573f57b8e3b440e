# clock crossings
# Every crossing below ends in a two-stage synchronizer or in a word held
# stable while a synchronized toggle announces it. One core period bounds the
# skew between its bits and leaves the second stage a full cycle to settle.
set crossing_bound $clk_period

# sample FIFO words and write toggle into the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# read pointer of the sample FIFO back to the sample clock
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# spi request toggle and held command, address and data into the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# read data held for the spi shift register
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# mbist start from the tap into the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# mbist result and core outputs captured by the tap and the boundary register
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks {clk line_phase}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks {clk line_phase}] -to [get_clocks tck]

# Pins and the spi output captured by the boundary register carry their port
# budgets, so they are held to half a tck period, the time from the tester's
# falling-edge launch to the capture edge.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks {smp_clk spi_sclk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks {smp_clk spi_sclk}] -to [get_clocks tck]

# The extest select of the output pads switches them between core and
# boundary register once, on entering or leaving a test, so it is held to one
# tck period.
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks tck] -to [get_clocks {line_clk spi_sclk}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {line_clk spi_sclk}]
