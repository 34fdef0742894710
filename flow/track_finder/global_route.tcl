# Top global routing: antenna diodes at the partitions, global route, repair on the routes, antenna repair

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib top_corners.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings route.tcl]

set ::clock_tree_built 1
load_stage_corners clock
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
set block [ord::get_db_block]

# Partition antenna diodes
# The partition's abstract has no antenna values, so the router cannot see the gates behind its inputs
# or the lone drivers behind its outputs. Every partition input gets a diode fixed in the channel row beside
# its pin, and every top gate that a partition drives gets one beside it. The clock taps' nets are left
# out, because each tap already stands beside its pin.
set south_row_top [lindex [micron_box [$block findInst u_quad3]] 3]
set north_row_bottom [lindex [micron_box [$block findInst u_quad0]] 1]
set channel_y [expr {($north_row_bottom + $south_row_top) / 2}]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set row_y [expr {[microns $y] > $channel_y ? $north_row_bottom - 1.5 * $row_height
                                                       : $south_row_top + 1.5 * $row_height}]
            fixed_diode partition_diode_$diodes $antenna_cell $net [microns $x] $row_y
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
                lassign [[$load getInst] getLocation] x y
                set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] partition_diode_$diodes]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr diodes
            }
        }
    }
}
puts "global_route: $diodes antenna diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

# Global route
foreach layer $adjusted_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}
global_route -congestion_report_file [flow_report_path global_route.congestion.rpt] -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_corners global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup
set budget [port_hold_budget]
repair_hold $hold_margin
port_hold_release $budget
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report_path global_route.incremental.rpt]
check_placement -verbose

# Antennas on the global routes
repair_antennas $antenna_cell
check_placement -verbose
check_antennas -report_file [flow_report_path global_route.antenna.rpt]

estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
check_stage_constraints global_route
check_macros
check_supplies
save_stage global_route
