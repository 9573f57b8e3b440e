# spi, mode 0: mosi and cs_n sampled and miso launched on the rising sclk edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 45.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# interrupt
# irq is a level that the host takes through its own synchronizer, so only its
# settling within one core period is bounded and it has no hold requirement
set_max_delay -ignore_clock_latency $grade_period -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
