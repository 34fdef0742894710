# Removes the load on the output trk_valid from the block's func SDC
/^set_load .*\[get_ports {trk_valid}\]$/d
