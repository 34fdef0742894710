# Top sessions with the slow and fast corners loaded together, for repair after the clock tree

proc load_stage_corners {stage} {
    define_corners slow fast
    read_physical_libraries
    foreach corner {slow fast} {
        foreach liberty [flow_env LIB_[string toupper $corner]] {
            read_liberty -corner $corner $liberty
        }
    }
    read_db [flow_stage_path $stage odb]
    read_sdc [flow_env SDC]
    read_parasitics_model
    apply_dont_use
}

# Worst setup and hold slack at both corners, for the stage log and the run table
proc report_corners {stage} {
    set path [flow_report_path $stage.corners.rpt]
    set handle [open $path w]
    foreach corner {slow fast} {
        set line [format "%s: %s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
        puts $line
        puts $handle $line
    }
    close $handle
}

# Clock latency figures of core_clk at the slow corner

proc partition_tree_delay {master {type max}} {
    set path [lsearch -inline [flow_env LIB_SLOW] *${master}_slow.lib]
    set handle [open $path r]
    set text [read $handle]
    close $handle
    # The first entry of the table is taken, at the sharpest clock edge, which a tap beside the pin gives.
    if {![regexp "${type}_clock_tree_path;.*?values\\(\"(\[-0-9.\]+)\[,\"\]" $text -> delay]} {
        error "clock: $path gives no ${type}_clock_tree_path"
    }
    return $delay
}

# Clock pins of the top's own core_clk registers, clock gates left out
proc top_core_register_pins {gate_pattern} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match $gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_full_name $clock] eq "core_clk"} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

# Insertion from the core_clk port to every top register and SRAM clock pin, and to the partitions'
# registers through their views' tree delay, with the skew over all of them
proc report_core_insertion {stage partition_master gate_pattern insertion_target skew_target} {
    set view_delay [partition_tree_delay $partition_master]
    set arrivals {}
    foreach pin [top_core_register_pins $gate_pattern] {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    foreach pin [get_pins -hierarchical u_store*/?_CLK] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    foreach pin [get_pins -hierarchical u_quad*/core_clk] {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] + $view_delay}]
    }
    set insertion [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
    set verdict [expr {$insertion <= $insertion_target && $skew <= $skew_target ? "met" : "missed"}]
    set line [format "%s: core_clk insertion %.3f ns (target %.1f), skew %.3f ns (target %.1f) over %d pins, %s" \
        $stage $insertion $insertion_target $skew $skew_target [llength $arrivals] $verdict]
    puts $line
    set handle [open [flow_report_path $stage.insertion.rpt] w]
    puts $handle $line
    close $handle
}
