# scan pins in shift
# the tester drives scan_in and scan_en 5 to 10 ns after the clock edge at the
# pin and strobes scan_out a quarter of the 40 ns shift period from that edge
set_input_delay -clock clk -max 10.0 [get_ports {scan_in* scan_en}]
set_input_delay -clock clk -min 5.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]
