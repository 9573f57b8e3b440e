# tap pins at 10 MHz
# tms and tdi change on the falling tck edge and are sampled on the rising one,
# which leaves half a period. The board and the device ahead in the chain get
# 25 ns of it.
set tap_inputs [get_ports {tms tdi}]
set_input_delay -clock tck -clock_fall -max 25.0 $tap_inputs
set_input_delay -clock tck -clock_fall -min 0.0 $tap_inputs

# tdo is launched on the falling edge and taken by the next device on the
# rising edge, with the same 25 ns left to the board and that device
set_output_delay -clock tck -max 25.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
