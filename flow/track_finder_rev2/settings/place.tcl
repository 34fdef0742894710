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
