# Partition timing ECO on the routed database, made only where extracted timing misses

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings repair.tcl]
source [flow_settings route.tcl]
source [flow_settings final.tcl]
source [flow_settings eco.tcl]

set ::clock_tree_built 1
load_stage route {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set folder [file join [flow_env FLOW_BUILD] eco]
file mkdir $folder

read_extracted_parasitics $extraction_rules $folder route $capacitance_scale
report_corner_slacks eco_before

set misses {}
foreach corner [lmap scene [sta::scenes] { $scene name }] {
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
    puts "eco: extracted timing meets the margins at every corner, the routed database passes unchanged"
    foreach suffix {v def odb} {
        file copy -force [flow_stage_path route $suffix] [flow_stage_path eco $suffix]
        file mtime [flow_stage_path eco $suffix] [clock seconds]
    }
} else {
    puts "eco: repairing [join $misses {, }]"

    repair_routed_timing $eco_setup_margin $hold_margin $min_signal_layer $max_signal_layer $fill_cells

    # The result is written ahead of the second extraction and copied to the
    # stage's files once its timing is reported.
    set odb [file join $folder $design.odb]
    write_db $odb
    write_def [file join $folder $design.def]
    write_verilog [file join $folder $design.v]
    read_extracted_parasitics $extraction_rules $folder eco $capacitance_scale
    report_stage eco
    report_corner_slacks eco
    check_stage_constraints eco
    foreach suffix {v def odb} {
        file copy -force [file join $folder $design.$suffix] [flow_stage_path eco $suffix]
    }
}
