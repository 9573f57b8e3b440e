# design rules
set_max_fanout 8 [current_design]

# Transition limits are Liberty's (2.5 ns for the cells, 0.6 ns at the SRAM
# inputs). A design-wide limit would also bind the pad and bond-pad pins on
# the board side, where 8 pF gives about 3 ns at the slow corner.

# board: 3.3 V drivers with 1 ns edges, 8 pF of trace and receiver per output,
# which keeps the tri-state pads inside their characterized load range
set signal_inputs [get_ports {smp_clk smp_valid smp_data* smp_word* smp_ping clk rst_n
    scan_in* scan_en test_mode spi_sclk spi_cs_n spi_mosi tck tms tdi trst_n}]
set signal_outputs [get_ports {line_clk line_data* line_valid line_start irq scan_out*
    spi_miso tdo}]
set_input_transition 1.0 $signal_inputs
set_load 8.0 $signal_outputs
