# A load on a port that the block does not have
set_load -pin_load 0.0150 [get_ports {trk_valid_out}]
