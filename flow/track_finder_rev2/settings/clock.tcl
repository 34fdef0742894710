# Top clock tree settings

# Trunk: a root at the southwest corner, a turn into the channel at the west border, one tap beside each
# partition's core_clk pin, and a mouth buffer at the channel's east end that feeds two local roots.
set trunk_buffer sg13g2_buf_8
set root_x 5.0
set tap_row_clearance 3.78
set mouth_offset 10.0

# The trunk runs on Metal5 at twice the layer's width and spacing, and the riser on Metal4.
set trunk_layers Metal4-Metal5
set trunk_layer Metal5
set trunk_wire_width 0.2
set trunk_wire_spacing 0.21

# Local trees
# Liberty's fanout limit of 8 binds the tree too.
set local_buffer sg13g2_buf_8
# Without buf_8 in the local trees: release 1.3's top had 1,283 of them, 30,000 um2 of its
# 38,000 um2 of clock cells.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4}
# The trees of the gated nets and of the local root start from buf_4 too; the local root cell itself
# stays local_buffer.
set tree_root_buffer sg13g2_buf_4
set tree_fanout_limit 8
set tree_cluster_size 8
set tree_cluster_diameter 100
set tree_buffer_distance 160
set clock_gate_pattern *slgcp*

# Balance between the local trees and the partitions
set balance_buffer sg13g2_buf_4
set balance_tolerance 0.1
set balance_rounds 24
# The top's registers are balanced to the partition registers' mean arrival, which lies this far after
# the view's longest tree path at its sharpest edge (1.573 against 1.547 ns at slow in the 2.0
# partition). The view's shortest path is a bank's early tap, so the middle of the view's range came
# 0.2 ns early, and the top's track outputs missed hold in flat timing, where port budgets count from
# the mean arrival of every register of the block, by up to 0.085 ns.
set partition_register_mean 0.026

# Repair
set hold_margin 0.05

# Targets, at the slow corner, from the core_clk port to every register, SRAM clock pin and partition
# register (through the view's tree delay)
set insertion_target 5.1
set skew_target 0.7
