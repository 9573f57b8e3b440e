source constraints/g130/period.sdc
set clk_period $grade_period
source constraints/clocks.sdc

# boundary scan: functional clocks running, test_mode and scan_en held low
# so that the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the same values on the input pads' core pins, since a check that takes a pad
# as a box does not carry a port's value through it
set_case_analysis 0 [get_pins u_pad_test_mode/u_io/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/u_io/p2c]

source constraints/board.sdc
source constraints/jtag.sdc
source constraints/g130/resets.sdc
source constraints/scan_idle.sdc
source constraints/crossings.sdc

# extest, pad to pad through the boundary cells
# the tester and the neighbouring devices launch on the falling tck edge and
# capture on the rising one, so pins and boundary cells share the half period
# as the tap pins do: 25 ns on the board, 25 ns in the chip. The line_clk pin
# is the forwarded clock's source and keeps the bound of the tck crossing.
set extest_inputs [get_ports {smp_clk smp_valid smp_data* smp_word* smp_ping clk spi_sclk
    spi_cs_n spi_mosi}]
set extest_outputs [get_ports {line_data* line_valid line_start irq spi_miso}]
set_input_delay -clock tck -clock_fall -max 25.0 $extest_inputs
set_input_delay -clock tck -clock_fall -min 0.0 $extest_inputs
set_output_delay -clock tck -max 25.0 $extest_outputs
set_output_delay -clock tck -min 0.0 $extest_outputs

# core values at the output pins
# In extest the pads show the update stage. The core's own values reach them
# only outside the test, so they are held to one tck period.
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks {clk line_phase spi_sclk}] -to $extest_outputs
# and they carry no hold requirement against the tester's strobe
set_false_path -hold -from [get_clocks {clk line_phase spi_sclk}] -to $extest_outputs
