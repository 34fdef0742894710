# Top placement settings

set place_density 0.6

# Scan: four core chains enter u_quad0 (NE) and leave u_quad3 (SE); chain 4 holds the ring_clk flops.
set core_scan_chains 4
set first_scan_partition u_quad0
set last_scan_partition u_quad3
set scan_no_end_patterns {*.stage1* *.chain\[0\]* *.chain$_*}

# Ties shared by up to eight nearby pins
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_max_fanout 8
set tie_max_distance 60
# The stores' pins keep a tie each. The stores stand turned, with their pin edge upright along the
# Metal2 tracks, and a shared tie joined neighbouring pins by Metal2 jogs at the pin edge, whose patches
# left notches that the kit's rule M2.b flags and the router did not (five in the first 2.0 top).
set tie_share_macro_pins 0

# Port buffers kept after setup repair: in the first 2.0 top, repair took ring_in_data[0]'s buffer
# into a buffer tree and left the port driving two registers directly.
set port_buffer_cell sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*
set port_buffer_skip {core_clk ring_clk}
