# Reads the hand-off views back in the router's timer, one step a session

source [file join [file dirname [info script]] .. lib flow.tcl]

set step [flow_env CHECK_STEP]
set work [flow_env CHECK_WORK]
set top [flow_env CHECK_TOP]
set partition [flow_env CHECK_PARTITION]

proc write_lines {name lines} {
    set handle [open [file join $::work $name] w]
    puts $handle [join [lsort $lines] \n]
    close $handle
}

switch -- $step {
    lef {
        # Pins of both LEF abstracts, with the layers of the supply pins
        read_lef [flow_env TECH_LEF]
        foreach {cell lef} [list $top [flow_env CHECK_BLOCK_LEF] $partition [flow_env CHECK_PARTITION_LEF]] {
            read_lef $lef
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} {
                error "check_views: $lef holds no macro $cell"
            }
            set signals {}
            set supplies {}
            foreach term [$master getMTerms] {
                set direction [string tolower [$term getIoType]]
                set use [string tolower [$term getSigType]]
                if {$use in {power ground}} {
                    set layers {}
                    foreach pin [$term getMPins] {
                        foreach box [$pin getGeometry] {
                            dict incr layers [[$box getTechLayer] getName]
                        }
                    }
                    lappend supplies "[$term getName] $direction $use $layers"
                } else {
                    lappend signals "[$term getName] $direction"
                }
            }
            set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
            write_lines lef_$cell.pins $signals
            write_lines lef_$cell.supplies $supplies
            write_lines lef_$cell.size [list [format "%.3f %.3f" \
                [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]]
        }
    }

    liberty {
        # Pins of one Liberty model. Each model has a session of its own, because the timer takes a
        # cell's pins from the first library that holds it.
        set liberty [flow_env CHECK_LIBERTY]
        read_liberty $liberty
        set library [file rootname [file tail $liberty]]
        write_lines liberty_$library.pins [lmap pin [get_lib_pins $library/[flow_env CHECK_CELL]/*] {
            string cat [get_full_name $pin] " " [get_property $pin direction]
        }]
    }

    model {
        # The mode's constraints on the block's Liberty model, inside a wrapper named after the block
        # whose ports are the model's pins. The model's cell is renamed in a copy so that the wrapper
        # can take the block's name, which the constraints' current_design asks for.
        foreach liberty [flow_env CHECK_CELL_LIBS] {
            read_liberty $liberty
        }
        set model [flow_env CHECK_MODEL]
        set library [file rootname [file tail $model]]
        set handle [open $model r]
        set text [read $handle]
        close $handle
        if {[regsub "cell \\(\"$top\"\\)" $text "cell (\"${top}_model\")" text] != 1} {
            error "check_views: $model holds no cell $top"
        }
        set renamed [file join $work ${library}_model.lib]
        set handle [open $renamed w]
        puts -nonewline $handle $text
        close $handle
        read_liberty $renamed

        set widths [dict create]
        set directions [dict create]
        foreach pin [get_lib_pins $library/${top}_model/*] {
            set name [get_full_name $pin]
            set base $name
            set index ""
            regexp {^(.*)\[([0-9]+)\]$} $name -> base index
            dict lappend widths $base $index
            dict set directions $base [get_property $pin direction]
        }
        set declarations {}
        set connections {}
        dict for {base indices} $widths {
            set range [expr {[lindex $indices 0] eq "" ? "" : "\[[lindex $indices 0]:[lindex $indices end]\] "}]
            lappend declarations "  [dict get $directions $base] $range$base;"
            lappend connections ".$base\($base\)"
        }
        set wrapper [file join $work ${library}_wrapper.v]
        set handle [open $wrapper w]
        puts $handle "module $top ([join [dict keys $widths] {, }]);"
        puts $handle [join $declarations \n]
        puts $handle "  ${top}_model u_model ([join $connections {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $wrapper
        link_design $top

        puts "check_views: reading [flow_env CHECK_SDC] on $library"
        read_sdc [flow_env CHECK_SDC]
        set setup_report [file join $work ${library}_check_setup.rpt]
        check_setup -verbose > $setup_report
        if {[file size $setup_report] > 0} {
            error "check_views: [flow_env CHECK_SDC] leaves gaps on $library, see $setup_report"
        }
        puts [format "check_views: %s on %s, worst setup %.3f ns" \
            [file tail [flow_env CHECK_SDC]] $library [sta::worst_slack -max]]
    }

    netlist {
        # The routed netlist with the partitions as their models, its ports, parasitics and constraints
        foreach liberty [concat [flow_env CHECK_CELL_LIBS] [flow_env CHECK_PARTITION_MODEL]] {
            read_liberty $liberty
        }
        read_verilog [flow_env CHECK_NETLIST]
        link_design $top
        write_lines netlist_$top.pins [lmap port [get_ports *] {
            string cat [get_full_name $port] " " [get_property $port direction]
        }]
        set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
        if {$instances ne [lsort [flow_env CHECK_PARTITION_INSTANCES]]} {
            error "check_views: the netlist holds $partition as {$instances}, not {[flow_env CHECK_PARTITION_INSTANCES]}"
        }

        # Every driver with a load must be annotated. Drivers of unloaded nets, such as unused SRAM
        # outputs, have no wire and are left out of the extraction.
        foreach spef [flow_env CHECK_SPEFS] {
            read_spef $spef
            with_output_to_variable report {report_parasitic_annotation -report_unannotated}
            set loaded {}
            foreach line [lrange [split $report \n] 1 end] {
                set name [string trim $line]
                if {$name eq "" || [string match "Found *" $name]} {
                    continue
                }
                set net [get_nets -of_objects [get_pins $name]]
                if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
                    lappend loaded $name
                }
            }
            if {[llength $loaded] > 0} {
                error "check_views: $spef leaves [llength $loaded] loaded drivers unannotated, such as [lrange $loaded 0 4]"
            }
            puts "check_views: [file tail $spef] annotates every loaded driver"
        }

        # Timed at the corner of the libraries read. Its parasitics are read again after the
        # constraints, which may set loads.
        set timed_spef [flow_env CHECK_TIMED_SPEF]
        read_spef $timed_spef
        report_worst_slack -max > /dev/null

        puts "check_views: reading [flow_env CHECK_SDC] on the netlist"
        read_sdc [flow_env CHECK_SDC]
        read_spef $timed_spef
        set setup_report [file join $work netlist_[file rootname [file tail [flow_env CHECK_SDC]]]_check_setup.rpt]
        check_setup -verbose > $setup_report
        if {[file size $setup_report] > 0} {
            error "check_views: [flow_env CHECK_SDC] leaves gaps on the netlist, see $setup_report"
        }
        puts [format "check_views: %s on the netlist, worst setup %.3f ns" \
            [file tail [flow_env CHECK_SDC]] [sta::worst_slack -max]]
    }

    default {
        error "check_views: unknown step $step"
    }
}
