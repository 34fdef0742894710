# Flat timing across the hierarchy, one mode and one corner a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "flat timing: FAIL, missing or empty $path"
        exit 1
    }
    return $path
}

set top [setting FLAT_TOP]
set partition_instances [setting FLAT_INSTANCES]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set checks [setting FLAT_CHECKS]
set result_path [setting FLAT_RESULT]
set label "$mode $corner"
file delete $result_path

# Libraries of the corner: standard cells and SRAMs, never the partition's view
foreach liberty [setting FLAT_LIBERTY] {
    read_liberty [require_file $liberty]
}

# Netlists, partition first, linked flat
read_verilog [require_file [setting FLAT_PARTITION_NETLIST]]
read_verilog [require_file [setting FLAT_TOP_NETLIST]]
link_design $top

set partition_module [setting FLAT_PARTITION]
set found_instances [lsort [lmap cell [get_cells -filter "ref_name == $partition_module" *] {get_full_name $cell}]]
if {$found_instances ne [lsort $partition_instances]} {
    puts "flat timing: FAIL $label, $partition_module instances are {$found_instances}, expected {$partition_instances}"
    exit 1
}

# Parasitics
# They are read before the constraints, so that the port budgets find the clock arrivals of this
# layout, and again after them, because a load that the constraints set is timed wrongly until the
# parasitics are read once more.
proc read_parasitics {top_spef partition_spef instances} {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
}
set top_spef [require_file [setting FLAT_TOP_SPEF]]
set partition_spef [require_file [setting FLAT_PARTITION_SPEF]]
read_parasitics $top_spef $partition_spef $partition_instances

# Constraints of the mode, behind a built clock tree
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc [setting FLAT_SDC] {
    read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]
read_parasitics $top_spef $partition_spef $partition_instances

# The mode's constraints set these derates too. They are applied again so that the flat result
# never rests on a constraint file that lost them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set report_path [file rootname $result_path].rpt
set failures 0
set lines {}

# Annotation
# Tie cells, unloaded SRAM outputs and nets of zero length have no parasitics in any extraction,
# so the count is recorded rather than held to zero.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated 0
}
lappend lines "flat timing $label: note, $unannotated drivers without parasitics"

# Setup and hold
if {"slack" in $checks} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_path
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_path
    report_tns -digits 3 >> $report_path
    if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
        lappend lines "flat timing $label: FAIL, no constrained path"
        incr failures
    } else {
        set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend lines [format "flat timing %s: %s, setup %.3f ns, hold %.3f ns" $label $verdict $setup $hold]
    }
}

# Walks the clock net back through buffers to a port, a partition pin or a clock gate
proc behind_clock_gate {pin gate_pattern} {
    set net [get_nets -of_objects $pin]
    set walked {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set key [get_full_name $net]
        if {[info exists ::gated_net($key)]} {
            set result $::gated_net($key)
            foreach visited $walked {
                set ::gated_net($visited) $result
            }
            return $result
        }
        lappend walked $key
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set result -1
        if {[llength $driver] != 1} {
            set result 0
        } else {
            set cell [get_cells -of_objects $driver]
            if {[string match $gate_pattern [get_property $cell ref_name]]} {
                set result 1
            } else {
                set input [get_pins -quiet [get_full_name $cell]/A]
                if {[llength $input] != 1} {
                    set result 0
                }
            }
        }
        if {$result >= 0} {
            foreach visited $walked {
                set ::gated_net($visited) $result
            }
            return $result
        }
        set net [get_nets -of_objects $input]
    }
    error "flat timing: the clock of [get_full_name $pin] is more than 100 buffers deep"
}

# Clock insertion and skew
# Every rising-edge flop and SRAM clock pin that the ring clock does not reach is a sink of the
# core clock, so a pin that the core clock misses fails rather than drops out of the count.
# Insertion is the late arrival of the rising edge at the pin, and skew the spread of those arrivals.
if {"clock" in $checks} {
    set clock [setting FLAT_CLOCK]
    set other_clocks [setting FLAT_OTHER_CLOCKS]
    set latency_max [setting FLAT_LATENCY_MAX]
    set skew_max [setting FLAT_SKEW_MAX]
    set arrivals {}
    set macro_pins 0
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set names [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
        if {$clock ni $names} {
            set other 0
            foreach name $names {
                if {$name in $other_clocks} {
                    set other 1
                }
            }
            if {!$other} {
                lappend unclocked [get_full_name $pin]
            }
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr macro_pins
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $unclocked] > 0} {
        lappend lines "clock $clock $label: FAIL, [llength $unclocked] clock pins without $clock, such as [lrange [lsort $unclocked] 0 3]"
        incr failures
    }
    if {[llength $arrivals] == 0} {
        lappend lines "clock $clock $label: FAIL, no sink found"
        incr failures
    } else {
        set ordered [lsort -real -index 0 $arrivals]
        lassign [lindex $ordered 0] earliest earliest_pin
        lassign [lindex $ordered end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set within [expr {$latest <= $latency_max && $skew <= $skew_max}]
        if {$corner ne "slow"} {
            set verdict "REPORTED"
        } elseif {$within} {
            set verdict "PASS"
        } else {
            set verdict "FAIL"
            incr failures
        }
        lappend lines [format "clock %s %s: %s, insertion %.3f ns (at most %s), skew %.3f ns (at most %s), %d sinks, %d of them SRAM pins" \
            $clock $label $verdict $latest $latency_max $skew $skew_max [llength $arrivals] $macro_pins]
        set handle [open [file rootname $result_path].sinks.tsv w]
        puts $handle "arrival_ns\tpin"
        foreach entry $ordered {
            puts $handle [format "%.3f\t%s" {*}$entry]
        }
        close $handle
        lappend lines "clock $clock $label: earliest $earliest_pin, latest $latest_pin"

        # Arrival by sink group: each partition, the top's stores, and the top's registers behind a
        # clock gate or not. The group is reported, not judged.
        set gate_pattern [setting FLAT_GATE_PATTERN]
        set groups [dict create]
        foreach entry $ordered {
            lassign $entry arrival pin_name
            set pin [get_pins $pin_name]
            set owner [lindex [split $pin_name /] 0]
            if {$owner in $partition_instances} {
                set group $owner
            } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
                set group "top stores"
            } elseif {[behind_clock_gate $pin $gate_pattern]} {
                set group "top gated"
            } else {
                set group "top ungated"
            }
            dict lappend groups $group $arrival
        }
        foreach group [lsort [dict keys $groups]] {
            set values [dict get $groups $group]
            lappend lines [format "clock %s %s: group %s, %d sinks, %.3f to %.3f ns" $clock $label $group \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

set handle [open $result_path w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
exit [expr {$failures > 0}]
