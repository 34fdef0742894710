# Top spare-cell plan

# Cluster mix: function, cell, count
set spare_mix {
    flop sg13g2_sdfrbpq_1 2
    mux  sg13g2_mux2_1    1
    nand sg13g2_nand2_1   2
    nor  sg13g2_nor2_1    1
    xor  sg13g2_xor2_1    1
    inv  sg13g2_inv_1     2
    buf  sg13g2_buf_2     1
    aoi  sg13g2_a21oi_1   1
    oai  sg13g2_o21ai_1   1
}

# Ties: every low input through a tie of its own for each spare, the flops' reset high through one
# tie for the cluster, and at most this many inputs on one tie
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
set spare_tie_fanout 8

# The flops are placed on the core_clk port's net, which the clock stage hands to the local tree. A
# flop that ends up on a gated leaf, a store's leaf or a leaf over Liberty's fanout limit moves to
# the nearest ungated register leaf with room.
set spare_clock core_clk
set spare_clock_pin CLK
set spare_clock_fanout 8

# Every register lies within this straight-line distance (um, centre to centre) of a spare flop.
set spare_distance 150

# Grid: columns, rows, and the region. East of the partitions is the die from the partitions' east
# edge to its own, over its whole height, taken from the layout. A grid point on a store, in its halo
# or in a placement blockage moves to the nearest free side.
set spare_grid(track_finder) {columns 4 rows 13 region {east_of hough_quadrant}}
set spare_macro_halo 10

# Registers are the flip-flops; clock gates are not.
set register_pattern *dfrbp*
