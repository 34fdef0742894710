# Partition global placement, then the scan chains by location

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings place.tcl]
source [file join [file dirname [info script]] .. scan scan.tcl]

load_stage pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -timing_driven -density $place_density

# Scan chains
# A band of two rows keeps neighbouring flops of a chain close in y.
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port [expr {2 * $row_height}] $scan_no_end_patterns \
    [flow_report_path scan_chains.tsv]

estimate_parasitics -placement
report_stage global_place
check_stage_constraints global_place
check_macros
check_supplies 0
save_stage global_place
