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
