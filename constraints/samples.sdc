# sample port, captured at smp_clk as the front end forwards it
set sample_inputs [get_ports {smp_data* smp_word* smp_valid smp_ping}]
set_input_delay -clock smp_clk -max 22.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs
