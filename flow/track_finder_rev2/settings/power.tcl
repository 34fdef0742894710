# Top power grid settings

# The TopMetal1 straps take the partition's width, pitch and offset from its view.
set grid_top_layer TopMetal1
set grid_rail_width 0.44

# Metal5 pairs in the top's region, one strap in the middle of a row every 10 rows, alternating nets.
# The offset keeps every strap off the horizontal channel and the borders.
set grid_metal5_width 2.2
set grid_metal5_pitch 75.6
set grid_metal5_offset 28.35

# TopMetal1 pairs over each store, a VDD strap over both its periphery and its array
set grid_store_width 4.0
set grid_store_pitch 60.0
set grid_store_offset 15.0
