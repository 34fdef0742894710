# Partition placement settings

set place_density 0.62

# Ties shared by up to eight nearby pins
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_max_fanout 8
set tie_max_distance 60
