# Segment-count ECO: timing of the patched top on extracted wires, repair of the ends that the
# change made miss, antenna check and fill

set flow_lib [file join [file dirname [info script]] .. .. flow lib]
set top_flow [file join [file dirname [info script]] .. .. flow track_finder]
source [file join $flow_lib flow.tcl]
source [file join $flow_lib top_corners.tcl]
source [file join $flow_lib functional_eco.tcl]
source [file join $top_flow settings design.tcl]
source [file join $top_flow settings clock.tcl]
source [file join $top_flow settings route.tcl]
source [file join $top_flow settings final.tcl]
source [flow_env ECO_SETTINGS]
source [flow_env ECO_REPAIR_HOOK]

set ::clock_tree_built 1
load_stage_corners patch
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers

set folder [file join [flow_env FLOW_BUILD] repair]
file mkdir $folder
read_extracted_parasitics $extraction_rules $folder patch $capacitance_scale
report_corners repair_before

# Ends under the margins, and whether their worst path runs through the change
# Hold ends are listed down to a wider margin, to show which of the change's ends come near.
set objects [eco_changed_objects [file join [flow_env FLOW_BUILD] patch]]
set handle [open [file join $folder ends.txt] w]
set misses 0
set unrelated 0
foreach {kind margin listed} [list setup $eco_setup_margin $eco_setup_margin hold $eco_hold_margin $hold_listed_margin] {
    foreach corner {slow fast} {
        foreach end [eco_ends_under $kind $corner $listed $objects] {
            lassign $end pin slack start changed
            set miss [expr {$slack < $margin}]
            puts $handle [format "%-5s %-4s %7s %-8s %-19s %s from %s" $kind $corner $slack \
                [expr {$miss ? "repair" : "meets"}] [expr {$changed ? "through the change" : "outside it"}] $pin $start]
            if {$miss} {
                incr misses
                if {!$changed} {
                    incr unrelated
                }
            }
        }
    }
}
close $handle
puts "repair: $misses ends miss the margins, $unrelated of them outside the change (repair/ends.txt)"
if {$unrelated > 0} {
    error "repair: ends outside the change miss the margins, which this ECO must not repair"
}

# Repair of those ends alone: no padding of ends that meet the margin, no moves of other cells
set changed_layout 0
if {$misses > 0} {
    set before [eco_net_pins]
    set names_before [eco_instance_names]
    remove_fillers
    global_route -start_incremental
    repair_changed_ends $eco_setup_margin $eco_hold_margin
    set added [eco_instances_since $names_before]
    eco_write_list [file join $folder added.txt] [lmap inst $added {$inst getName}]
    puts "repair: [llength $added] cells added"
    eco_legalize $added
    filler_placement $fill_cells
    global_connect
    puts "repair: [eco_touch_changed_since $before] nets changed"
    eco_clear_touched_wires
    global_route -end_incremental
    check_placement -verbose
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc [flow_report_path eco.drc.rpt]
    set changed_layout 1
}

# Antennas of the rerouted nets
set antennas [check_antennas -report_file [flow_report_path eco.antenna.rpt]]
if {$antennas > 0} {
    puts "repair: $antennas antenna violations, repairing"
    remove_fillers
    global_route -start_incremental
    repair_antennas
    eco_legalize [lmap inst [[eco_block] getInsts] {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc [flow_report_path eco.drc.rpt]
    set antennas [check_antennas -report_file [flow_report_path eco.antenna.rpt]]
    if {$antennas > 0} {
        error "repair: $antennas antenna violations left"
    }
    set changed_layout 1
}

# A database that needs no change is passed on as the router wrote it, because extraction dropped
# the router's patches from this session. The copies get the current time, which make compares
# with the stage's input stamp.
if {!$changed_layout} {
    puts "repair: nothing to repair, the patched database passes unchanged"
    foreach suffix {v def odb} {
        file copy -force [flow_stage_path patch $suffix] [flow_stage_path eco $suffix]
        file mtime [flow_stage_path eco $suffix] [clock seconds]
    }
} else {
    set violations [detailed_route -check_only -output_drc [flow_report_path eco.drc.rpt]]
    if {$violations > 0} {
        error "repair: $violations router violations left"
    }
    check_placement -verbose
    check_macros
    check_supplies
    save_stage eco
}
