# An input delay against a clock that the block does not have
set_input_delay 1.0000 -clock [get_clocks {ring_clock}] -max -add_delay [get_ports {ring_in_valid}]
