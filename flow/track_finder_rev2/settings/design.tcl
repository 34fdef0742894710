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

# Hold at the track outputs, in the flow only
# In flat timing the port budgets count from every register's mean arrival, which at the fast corner
# lay 0.07 ns after the top's own, so trk_data[8] met hold by 0.071 ns at the top and missed it by
# 0.001 ns flat in the first 2.0 top. The flow repairs hold at these outputs to 0.1 ns more than
# the constraints ask (see port_hold_budget in the flow library).
set port_hold_ports {seg_ready trk_valid trk_data[*]}
set port_hold_clock core_clk
set port_hold_margin 0.1
set port_hold_min 0.0
