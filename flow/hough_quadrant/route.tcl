# Partition detailed routing

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings route.tcl]

set ::clock_tree_built 1
load_stage fill {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set drc_report [flow_report_path route.drc.rpt]
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $drc_report

# Violations
# A route that leaves markers is kept aside for inspection, and the stage
# fails without saving its database.
set violations [detailed_route -check_only -output_drc $drc_report]
if {$violations > 0} {
    write_def [flow_stage_path route_failed def]
    error "route: $violations router violations left, see $drc_report"
}
puts "route: no router violations"

set antennas [check_antennas -report_file [flow_report_path route.antenna.rpt]]
if {$antennas > 0} {
    write_def [flow_stage_path route_failed def]
    error "route: $antennas antenna violations left"
}
puts "route: no antenna violations"

check_placement -verbose
check_macros
check_supplies
save_stage route
