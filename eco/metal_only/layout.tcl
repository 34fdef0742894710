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
metal_eco_route $eco_bottom_layer $eco_top_layer metal_eco

# The check runs once the held copies are gone and the taps are merged, since a held net's copy
# sits on its own wire and no router run saw a tap together with its net.
set checked [flow_report_path metal_eco.checked.drc.rpt]
detailed_route -check_only -output_drc $checked
set violations [detailed_route_num_drvs]

# Taps made again
# Where the router cannot reach an anchor through its old Via1, the tap lands beside it on the pin,
# and there it can break spacing to the cell's own shapes (the VDD finger beside a scan flop's Q,
# say). Such a tap is made again from the next anchor of its net and routed alone with every
# other wire held. Each failed check keeps its report under the number of its route.
set route 1
while {$violations > 0} {
    if {$route == $tap_routes || ![metal_eco_retap [metal_eco_markers $checked]]} {
        error "metal_eco: $violations router violations on the changed layout after $route routes"
    }
    file rename -force $checked [flow_report_path metal_eco.checked.route$route.drc.rpt]
    incr route
    metal_eco_route $eco_bottom_layer $eco_top_layer metal_eco.route$route
    detailed_route -check_only -output_drc $checked
    set violations [detailed_route_num_drvs]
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
