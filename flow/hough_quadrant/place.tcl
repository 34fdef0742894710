# Partition placement: design repair, scan enable tree, detailed placement

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings place.tcl]
source [file join [file dirname [info script]] .. lib ties.tcl]

load_stage global_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Input buffers
# Sign-off wants a buffer between every switching input and its logic.
# The scan inputs would otherwise reach the scan mux of their chain's first
# flop directly.
buffer_ports -inputs
if {[info exists buffer_outputs] && $buffer_outputs} {
    buffer_ports -outputs
}

# Design repair
# Case analysis holds test_mode and scan_en, and repair leaves such nets
# alone, so it is lifted while repair builds their buffer trees.
unset_case_analysis [get_ports [list test_mode $scan_enable_port]]
repair_design
read_sdc [flow_env SDC]

if {[info exists tie_max_fanout]} {
    share_tie_cells $tie_cells $tie_max_fanout $tie_max_distance
}

detailed_placement
check_placement -verbose

# Spare cells
# A revision with a spare plan places its clusters before the clock tree, so that the tree clocks the
# spare flops like any other register.
if {[file exists [flow_settings spares.tcl]]} {
    source [flow_settings spares.tcl]
    source [file join [file dirname [info script]] .. lib base_spares.tcl]
    place_spare_clusters $design
}

estimate_parasitics -placement
report_stage place
check_stage_constraints place
check_macros
check_supplies
save_stage place
