# Partition global routing, timing on the routes, antenna repair

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings repair.tcl]
source [flow_settings route.tcl]

set ::clock_tree_built 1
load_stage repair {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Global route
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes a congestion report only where gcell edges overflow,
# including edges that it accepts because free tracks remain, so any
# report at all fails the stage.
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global_route: overflow left, see $report"
    }
    puts "global_route: no overflow"
}
set congestion [flow_report_path global_route.congestion.rpt]
set incremental [flow_report_path global_route.incremental.rpt]
file delete $congestion $incremental
global_route -congestion_report_file $congestion -verbose
check_overflow $congestion

estimate_parasitics -global_routing
report_corner_slacks global_route_before_repair

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $incremental
check_overflow $incremental
check_placement -verbose

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file [flow_report_path global_route.antenna.rpt]

estimate_parasitics -global_routing
report_clock_sinks global_route core_clk slow $insertion_target $skew_target $clock_gate_pattern
report_stage global_route
report_corner_slacks global_route
check_stage_constraints global_route
check_macros
check_supplies
save_stage global_route
