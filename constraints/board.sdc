# design rules
set_max_fanout 8 [current_design]

# the SRAM inputs hold their own 0.6 ns limit from Liberty
set_max_transition 1.0 [current_design]

# board: 3.3 V drivers with 1 ns edges, 8 pF of trace and receiver per output,
# which keeps the tri-state pads inside their characterized load range
set signal_inputs [get_ports {smp_clk smp_valid smp_data* smp_word* smp_ping clk rst_n
    scan_in* scan_en test_mode spi_sclk spi_cs_n spi_mosi tck tms tdi trst_n}]
set signal_outputs [get_ports {line_clk line_data* line_valid line_start irq scan_out*
    spi_miso tdo}]
set_input_transition 1.0 $signal_inputs
set_load 8.0 $signal_outputs
