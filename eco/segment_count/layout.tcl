# Segment-count ECO on the released top's routed database

set flow_lib [file join [file dirname [info script]] .. .. flow lib]
set top_flow [file join [file dirname [info script]] .. .. flow track_finder]
source [file join $flow_lib flow.tcl]
source [file join $flow_lib top_corners.tcl]
source [file join $flow_lib functional_eco.tcl]
source [file join $top_flow settings design.tcl]
source [file join $top_flow settings clock.tcl]
source [file join $top_flow settings route.tcl]
source [file join $top_flow settings final.tcl]
source [flow_env ECO_SETTINGS]

# Released routed top
set ::clock_tree_built 1
define_corners slow fast
read_physical_libraries
foreach corner {slow fast} {
    foreach liberty [flow_env LIB_[string toupper $corner]] {
        read_liberty -corner $corner $liberty
    }
}
read_db [flow_env ECO_START]
read_sdc [flow_env SDC]
read_parasitics_model
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

remove_fillers
global_route -start_incremental

# Edits: new registers and the copied cones, then the dead logic of the replaced cones
source [flow_env ECO_EDITS]
set swept [eco_sweep $::eco::rewired_nets]
eco_join_boundary $tree_fanout_limit $fanout_buffer $eco_prefix
global_connect
puts "eco: [llength $::eco::new_cells] cells added, [llength $swept] removed"

# Placement of the new cells only
eco_seed_placement $seed_rounds $seed_max_pins
eco_legalize $::eco::new_cells
eco_join_trees $tree_fanout_limit
eco_stitch_scan $tree_fanout_limit

# Routing of the changed nets
filler_placement $fill_cells
global_connect
eco_clear_touched_wires
global_route -end_incremental
check_placement -verbose
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [flow_report_path patch.drc.rpt]

set folder [file join [flow_env FLOW_BUILD] patch]
file mkdir $folder
eco_write_list [file join $folder added.txt] [lmap inst $::eco::new_cells {$inst getName}]
eco_write_list [file join $folder removed.txt] $::eco::removed_cells
eco_write_list [file join $folder nets.txt] [lsort [dict keys $::eco::touched_nets]]
save_stage patch
