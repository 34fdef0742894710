# Top global placement, then the scan chains by location

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings place.tcl]
source [file join [file dirname [info script]] .. scan scan.tcl]
source [file join [file dirname [info script]] .. lib top_scan.tcl]

load_stage pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -timing_driven -density $place_density

# Scan chains
stitch_top_scan_chains $core_scan_chains $first_scan_partition $last_scan_partition \
    [expr {2 * $row_height}] $scan_no_end_patterns
trace_top_scan_chains $core_scan_chains $first_scan_partition $last_scan_partition

global_connect
estimate_parasitics -placement
report_stage global_place
check_stage_constraints global_place
check_macros
check_supplies 0
save_stage global_place
