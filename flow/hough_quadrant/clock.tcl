# Partition clock tree from core_clk at the middle of the port edge

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [file join [file dirname [info script]] .. lib bank_clock.tcl]

load_stage place {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Tree
# The bank clock pins are ordinary sinks here, balanced with the registers
# beside them, because an early tap would spend the block's skew budget.
# The router's own options for the tree builder (its skew and slew bounds) come from the build.
set tree_options {}
if {[info exists ::env(TREE_BUILDER_OPTIONS)]} {
    set tree_options $::env(TREE_BUILDER_OPTIONS)
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
    {*}$tree_options

# Port budgets follow the tree, so the SDC is read again once it stands.
set ::clock_tree_built 1
read_sdc [flow_env SDC]

if {[info exists bank_clock_advance]} {
    estimate_parasitics -placement
    set floor ""
    if {[info exists bank_clock_skew_max]} {
        set floor [expr {[latest_register_clock core_clk $clock_gate_pattern] - $bank_clock_skew_max}]
        puts [format "bank clock: no tap earlier than %.3f ns" $floor]
    }
    tap_banks_early [macro_instances $bank_clock_pattern] $bank_clock_pins core_clk $bank_clock_advance $tree_cluster_size \
        $floor
}

if {[file exists [flow_settings spares.tcl]]} {
    source [flow_settings spares.tcl]
    source [file join [file dirname [info script]] .. lib base_spares.tcl]
    hold_spare_flops
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_sinks clock core_clk slow $insertion_target $skew_target $clock_gate_pattern
report_clock_skew > [flow_report_path clock.skew.rpt]
report_clock_latency > [flow_report_path clock.latency.rpt]
report_stage clock
report_corner_slacks clock
check_stage_constraints clock
check_macros
check_supplies
save_stage clock
