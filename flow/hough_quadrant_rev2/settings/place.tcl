# Partition placement settings

# At global routing 0.66 gave the shortest wire without overflow (1.91 m, against 1.96 m at 0.62 and
# 2.12 m at 0.56); 0.70 overflowed at the east end of the port strip.
set place_density 0.66

# Ties shared by up to eight nearby pins
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_max_fanout 8
set tie_max_distance 60
