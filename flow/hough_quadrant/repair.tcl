# Partition repair with the tree in place, slow and fast corners together

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings repair.tcl]

set ::clock_tree_built 1
load_stage clock {slow fast}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
report_corner_slacks repair_before

# Setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists recover_power_percent]} {
    repair_timing -recover_power $recover_power_percent
}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_hold $hold_margin

# Scan shift paths
# Sign-off times hold in the shift mode too, where scan_en selects every
# SCD pin and the clock runs at 25 MHz, so hold is repaired once more
# under that mode's constraints.
set SIGNOFF_MODE shift
read_sdc [flow_env SDC]
estimate_parasitics -placement
report_corner_slacks repair_shift
repair_hold $hold_margin
unset SIGNOFF_MODE
read_sdc [flow_env SDC]

detailed_placement
check_placement -verbose

# Hold buffer share
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set line [format "repair: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_count $hold_area $share $cell_area]
puts $line
set handle [open [flow_report_path repair.hold_buffers.rpt] w]
puts $handle $line
close $handle
if {$share > $hold_buffer_share_max} {
    error "repair: hold buffers take $share% of the cell area"
}

estimate_parasitics -placement
report_clock_sinks repair core_clk slow $insertion_target $skew_target $clock_gate_pattern
report_stage repair
report_corner_slacks repair
check_stage_constraints repair
check_macros
check_supplies
save_stage repair
