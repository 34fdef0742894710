# Top detailed routing: fill cells, detailed route, antenna check

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib top_corners.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings route.tcl]

set ::clock_tree_built 1
load_stage_corners global_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

# Fill
# Plain fill cells only, because the kit's decap cells break M1.b next to some neighbours.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [flow_report_path route.drc.rpt]

check_antennas -report_file [flow_report_path route.antenna.rpt]
check_placement -verbose
check_macros
check_supplies
save_stage route
