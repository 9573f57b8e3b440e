# line port against its forwarded clock at the pin
set line_outputs [get_ports {line_data* line_valid line_start}]
set_output_delay -clock line_clk -max 15.0 $line_outputs
set_output_delay -clock line_clk -min 0.0 $line_outputs

