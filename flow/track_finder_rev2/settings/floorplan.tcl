# Top floorplan settings

# The partitions form a 2x2 array in the west inside the border, and the top's logic and stores take the
# east 640 um.
set border 20.0
set horizontal_channel 25.0
set vertical_channel 20.0
set top_region_width 640.0

# Partition sites by quadrant: north row R0, south row MX, so that every port edge faces the horizontal
# channel
set partition_sites {
    0 {east north R0}
    1 {west north R0}
    2 {west south MX}
    3 {east south MX}
}

# The two stores stand on the east edge, centred on the channel, with this gap between them
set store_gap 30.0
# The halo keeps the rows 4 um from a store, as in the partition; at 2 um the cells' n-wells came
# within 1.8 um of the store's (rule NW.b1)
set store_halo 4.0

# Row pieces narrower than this are dropped (the west border and the vertical channel).
set row_min_width 25.0

# Pins by edge; the clock and the core reset enter at the southwest corner.
set segment_pins {seg_valid seg_ready seg_data[*]}
set track_pins {trk_valid trk_ready trk_data[*]}
set ring_pins {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
set test_pins {test_mode scan_en scan_in[*] scan_out[*]}
set corner_pins {core_clk 6.0 core_rst_n 12.0}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4

# Pins keep this far from the sides of a TopMetal1 strap.
set pin_strap_clearance 2.0
