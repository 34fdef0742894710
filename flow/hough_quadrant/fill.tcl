# Partition fill cells, ahead of detailed routing

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings route.tcl]

set ::clock_tree_built 1
load_stage global_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer

filler_placement $fill_cells
global_connect
check_placement -verbose

check_supplies
save_stage fill
