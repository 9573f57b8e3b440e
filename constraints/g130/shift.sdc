source constraints/g130/period.sdc
set clk_period 40.0

# scan shift at 25 MHz: every scanned flop on clk, the sample and spi domains
# through their clock muxes, the line port's output registers through theirs
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_transition -clock_path 0.35 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# In test, test_mode selects clk in the clock muxes, opens the clock gates and
# bypasses the reset synchronizers. scan_en is left free, so that both the
# shift paths and the capture paths between the domains that share clk in
# test are timed at 40 ns, for setup and for hold.
set_case_analysis 1 [get_ports test_mode]
# the same value on the input pad's core pin, since a check that takes a pad
# as a box does not carry a port's value through it
set_case_analysis 1 [get_pins u_pad_test_mode/u_io/p2c]

source constraints/board.sdc
source constraints/scan.sdc
source constraints/jtag.sdc
source constraints/g130/resets.sdc

# functional pins while shifting
# the tester holds the functional inputs and ignores the functional outputs
# during shift, so both keep a loose bound over the shift clock and no hold
# requirement
set held_inputs [get_ports {smp_clk smp_valid smp_data* smp_word* smp_ping spi_sclk spi_cs_n spi_mosi}]
set ignored_outputs [get_ports {line_clk line_data* line_valid line_start irq spi_miso}]
set_input_delay -clock clk 0.0 $held_inputs
set_max_delay -ignore_clock_latency 20.0 -from $held_inputs
set_false_path -hold -from $held_inputs
set_max_delay -ignore_clock_latency 20.0 -to $ignored_outputs
set_false_path -hold -to $ignored_outputs

# tap against the shifting core
# The tap stays in reset while the chains shift, so its mbist start into the
# core is held to one tck period and has no hold requirement.
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The boundary register's captures of core outputs are held to one tck
# period and have no hold requirement.
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
