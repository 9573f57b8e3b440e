# core clock from its pad
create_clock -name clk -period $clk_period [get_ports clk]

# line port, forwarded at clk/4 from the divider in the line output unit
create_generated_clock -name line_clk -source [get_ports clk] -divide_by 4 [get_ports line_clk]

# the line port's output registers run on a second clk/4 phase, so data leave
# one clk period after the forwarded edge
create_generated_clock -name line_phase -source [get_ports clk] -edges {3 7 11} \
    [get_pins u_core/u_line_out/u_output_clock_mux/u_cell/X]

# asynchronous pad clocks
create_clock -name smp_clk -period 50.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock-path transition, at every corner (see the specification's clocking)
set_max_transition -clock_path 0.35 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
