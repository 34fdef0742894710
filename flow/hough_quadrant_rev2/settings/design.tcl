# Partition: names, rows and layers shared by every stage

set design hough_quadrant
set site CoreSite
set site_width 0.48
set row_height 3.78

# Signals route on Metal1 to Metal5; TopMetal1 belongs to the grid and
# TopMetal2 to the chip.
set min_signal_layer Metal2
set max_signal_layer Metal5

# Scan: four chain segments, one per core chain of the block
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# First stages of the two-flop synchronisers and of the reset synchronisers
# (a one-stage reset_sync names its only flop chain)
set scan_no_end_patterns {*.stage1* *.chain\[0\]* *.chain$_*}
