# An exception that no path can take, since seg_valid is an input
set_false_path -from [get_clocks {core_clk}] -to [get_ports {seg_valid}]
