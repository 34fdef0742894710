# Metal-only ECO on a routed level: spare cells rewired, the changed nets routed on the lower metals
# with every other net's wires held

set flow_lib [file join [file dirname [info script]] .. .. flow lib]
source [file join $flow_lib flow.tcl]
set level_flow [flow_env ECO_LEVEL_FLOW]
source [file join $flow_lib functional_eco.tcl]
source [file join $flow_lib metal_eco.tcl]
source [file join $level_flow settings design.tcl]
source [file join $level_flow settings clock.tcl]
source [file join $level_flow settings route.tcl]
source [flow_env ECO_SETTINGS]

# Routed level, from the DEF that its final stage wrote
set ::clock_tree_built 1
metal_eco_load_def [flow_env ECO_START_DEF]
metal_eco_mark_spares $spare_pattern
set cells_before [metal_eco_cells]

# Edits: spares taken and wired, changed register pins moved to the new logic
source [flow_env ECO_EDITS]
set restored [metal_eco_restore_dont_touch]
puts "metal_eco: [llength $::metal_eco::used] spares used, [dict size $::eco::touched_nets] nets touched,\
    dont_touch back on $restored spare nets"

# Old wires of the changed nets, by layer, for the record
set folder [file join [flow_env FLOW_BUILD] metal_eco]
file mkdir $folder
set handle [open [file join $folder old_layers.txt] w]
foreach name [lsort [dict keys $::eco::touched_nets]] {
    puts $handle "$name [metal_eco_wire_layers [dict get $::eco::touched_nets $name]]"
}
close $handle

# Routing of the changed nets alone
# Every wire that stays is held, and the router may use only the layers below the first via mask
# that must stay.
set eco_bottom_layer [lindex $eco_layers 0]
set eco_top_layer [lindex $eco_layers end]
metal_eco_plan_wires $eco_top_layer
set held [metal_eco_hold_wires]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -congestion_report_file [flow_report_path metal_eco.congestion.rpt] -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc [flow_report_path metal_eco.drc.rpt]
puts "metal_eco: [detailed_route_num_drvs] router violations with the wires held"
metal_eco_release_wires $held
metal_eco_merge_taps

# The check runs once the held copies are gone and the taps are merged, since a held net's copy
# sits on its own wire and no router run saw a tap together with its net.
detailed_route -check_only -output_drc [flow_report_path metal_eco.checked.drc.rpt]
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "metal_eco: $violations router violations on the changed layout"
}
set antennas [check_antennas -report_file [flow_report_path metal_eco.antenna.rpt]]
if {$antennas > 0} {
    error "metal_eco: $antennas antenna violations, which a metal-only change cannot mend with diodes"
}
check_placement -verbose
metal_eco_compare_cells $cells_before

set handle [open [file join $folder new_layers.txt] w]
foreach name [lsort [dict keys $::eco::touched_nets]] {
    puts $handle "$name [metal_eco_wire_layers [dict get $::eco::touched_nets $name]]"
}
close $handle
eco_write_list [file join $folder used.txt] [lmap inst $::metal_eco::used {$inst getName}]
eco_write_list [file join $folder nets.txt] [lsort [dict keys $::eco::touched_nets]]
eco_write_list [file join $folder ends.txt] [metal_eco_ends]
save_stage eco
