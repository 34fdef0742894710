# Top timing ECO on the routed database, made only where extracted timing misses

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib top_corners.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings route.tcl]
source [flow_settings eco.tcl]
source [flow_settings final.tcl]

set ::clock_tree_built 1
load_stage_corners route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

set folder [file join [flow_env FLOW_BUILD] eco]
file mkdir $folder
read_extracted_parasitics $extraction_rules $folder route $capacitance_scale
report_corners eco_before

# The output ports' hold budget of the flow counts in the margins below, as in the repair.
set budget [port_hold_budget]
set misses {}
foreach corner {slow fast} {
    if {[sta::worst_slack -corner $corner -max] < $eco_setup_margin} {
        lappend misses "setup at $corner"
    }
    if {[sta::worst_slack -corner $corner -min] < $eco_hold_margin} {
        lappend misses "hold at $corner"
    }
}

# Extraction dropped the router's patches from this session, so a database
# that needs no ECO is passed on as the router wrote it. The copies get the
# current time, which make compares with the stage's input stamp.
if {[llength $misses] == 0} {
    puts "eco: extracted timing meets the margins at both corners, the routed database passes unchanged"
    foreach suffix {v def odb} {
        file copy -force [flow_stage_path route $suffix] [flow_stage_path eco $suffix]
        file mtime [flow_stage_path eco $suffix] [clock seconds]
    }
} else {
    puts "eco: repairing [join $misses {, }]"

    repair_routed_timing $eco_setup_margin $hold_margin $min_signal_layer $max_signal_layer $fill_cells
    port_hold_release $budget
    save_stage eco
}
