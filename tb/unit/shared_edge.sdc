create_clock -name clock -period 1000 [get_ports clock]
set_input_delay 200 -clock clock [get_ports {enable test_enable data[*]}]
set_output_delay 200 -clock clock [get_ports {source[*] target[*]}]
