# Top: names, rows and layers shared by every stage

set design track_finder
set site CoreSite
set site_width 0.48
set row_height 3.78

# Signals route up to TopMetal1; TopMetal2 belongs to the chip.
set min_signal_layer Metal2
set max_signal_layer TopMetal1

set partition_master hough_quadrant
set partition_pattern {u_quad([0-3])$}
set store_master RM_IHPSG13_2P_256x32_c2_bm_bist
set store_pattern {u_store([01])[./]u_macro$}

set scan_enable_port scan_en
