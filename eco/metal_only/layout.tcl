# Metal-only ECO on a routed level of release 1.2: spare cells rewired, the touched nets routed again

set flow_lib [file join [file dirname [info script]] .. .. flow lib]
source [file join $flow_lib flow.tcl]
set level_flow [flow_env ECO_LEVEL_FLOW]
source [file join $flow_lib functional_eco.tcl]
source [file join $flow_lib metal_eco.tcl]
source [file join $level_flow settings design.tcl]
source [file join $level_flow settings clock.tcl]
source [file join $level_flow settings route.tcl]
source [flow_env ECO_SETTINGS]

# Routed database of release 1.2
set ::clock_tree_built 1
eco_load_routed [flow_env ECO_START]
if {[info exists trunk_layers]} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
} else {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}
set cells_before [metal_eco_cells]

global_route -start_incremental

# Edits: spares taken and wired, changed register pins moved to the new logic
source [flow_env ECO_EDITS]
set restored [metal_eco_restore_dont_touch]
puts "metal_eco: [llength $::metal_eco::used] spares used, [dict size $::eco::touched_nets] nets touched,\
    dont_touch back on $restored spare nets"

# Routing of the touched nets alone; fill and cells stay
eco_clear_touched_wires
global_route -end_incremental
set antennas [eco_route_checked metal_eco $min_signal_layer $max_signal_layer]
if {$antennas > 0} {
    error "metal_eco: $antennas antenna violations, which a metal-only change cannot mend with diodes"
}
check_placement -verbose
metal_eco_compare_cells $cells_before

set folder [file join [flow_env FLOW_BUILD] metal_eco]
file mkdir $folder
eco_write_list [file join $folder used.txt] [lmap inst $::metal_eco::used {$inst getName}]
eco_write_list [file join $folder nets.txt] [lsort [dict keys $::eco::touched_nets]]
eco_write_list [file join $folder ends.txt] [metal_eco_ends]
save_stage eco
