# Scan insertion on the database: flop swap and stitching by location

set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan: no master $name in the libraries"
    }
    return $master
}

proc scan_flops {} {
    set scan_masters [dict values $::scan_twins]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    return [$term getNet]
}

# Replaces every plain flop by its twin under the same name, SCE on the
# enable port and SCD on the flop's own output until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable_net [port_net $block $enable_port]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $::scan_twins $master_name]} {
            lappend plain $inst
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                  && $master_name ni [dict values $::scan_twins] && ![string match *lgcp* $master_name]} {
            error "scan: flop [$inst getName] of $master_name has no scan twin"
        }
    }
    foreach inst $plain {
        set name [$inst getName]
        set twin [scan_master [dict get $::scan_twins [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        [$scan_inst findITerm SCD] connect [dict get $connections Q]
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"

    # Clock gates that synthesis inferred come with their test enable tied low, so that shift would
    # skip the registers behind them. They take the enable port as the RTL's gates do.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match *slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SCE]
        set net [$test_enable getNet]
        if {$net eq $enable_net} {
            continue
        }
        $test_enable disconnect
        $test_enable connect $enable_net
        if {$net ne "NULL"} {
            remove_if_unloaded $net
        }
        incr gates
    }
    if {$gates > 0} {
        puts "scan: $gates clock gates take $enable_port on their test enable"
    }
    return $swapped
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc remove_if_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# The RTL ties scan_out low. A buffer on the port is kept and fed from the
# chain, and a tie cell left without loads is removed.
proc connect_scan_out {out_term chain_net} {
    if {$out_term eq "NULL"} {
        error "scan: scan output port missing"
    }
    set old_net [$out_term getNet]
    set driver [net_driver $old_net]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match *buf* $driver_master]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $chain_net
        remove_if_unloaded $tie_net
    } else {
        $out_term disconnect
        $out_term connect $chain_net
        remove_if_unloaded $old_net
    }
}

# The net that starts a segment: a port (scan_in[0]) or an instance's
# output pin (u_quad3/scan_out[0])
proc scan_source_net {block spec} {
    set split [string last / $spec]
    if {$split < 0} {
        return [port_net $block $spec]
    }
    set inst [$block findInst [string range $spec 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "scan: no instance for $spec"
    }
    set iterm [$inst findITerm [string range $spec [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "scan: $spec has no net to start a segment"
    }
    return [$iterm getNet]
}

# The end of a segment: an output port, or an instance's input pin
# (u_quad0/scan_in[0]), which leaves its old net for the chain
proc connect_scan_sink {block spec chain_net} {
    set split [string last / $spec]
    if {$split < 0} {
        connect_scan_out [$block findBTerm $spec] $chain_net
        return
    }
    set inst [$block findInst [string range $spec 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $spec [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL"} {
        error "scan: no pin for $spec"
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $chain_net
    if {$old_net ne "NULL"} {
        remove_if_unloaded $old_net
    }
}

proc flop_output_net {block flop} {
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $output connect $net
    }
    return [$output getNet]
}

proc is_first_stage {flop patterns} {
    set name [string map {\\ ""} [$flop getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Orders the flops along a serpentine over bands of rows, cuts the order into
# equal parts and wires each segment {source sink} through its part. A
# segment never ends on the first stage of a synchroniser, because that
# stage would then drive the next block's chain across the crossing check.
# The order of every segment is written to the record file.
proc stitch_scan_segments {segments flops band_height no_end_patterns record} {
    set block [ord::get_db_block]
    set count [llength $flops]
    set segment_count [llength $segments]
    if {$count < $segment_count} {
        error "scan: $count scan flops for $segment_count segments"
    }

    set band [ord::microns_to_dbu $band_height]
    set keyed {}
    foreach flop $flops {
        if {[$flop getPlacementStatus] in {NONE UNPLACED}} {
            error "scan: [$flop getName] is not placed"
        }
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$flop getName] $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lindex $entry 3
    }]

    set handle [open $record w]
    puts $handle "segment\tsource\tsink\tposition\tflop"
    set lengths {}
    set start 0
    set index 0
    foreach segment $segments {
        lassign $segment source sink
        set length [expr {$count / $segment_count + ($index < $count % $segment_count ? 1 : 0)}]
        set part [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # Move a synchroniser's first stage away from the end
        set last [expr {[llength $part] - 1}]
        set keep $last
        while {$keep >= 0 && [is_first_stage [lindex $part $keep] $no_end_patterns]} {
            incr keep -1
        }
        if {$keep < 0} {
            close $handle
            error "scan: segment $index holds only synchroniser first stages"
        }
        if {$keep != $last} {
            set moved [lindex $part $keep]
            set part [lreplace $part $keep $keep]
            lappend part $moved
        }

        set previous_net [scan_source_net $block $source]
        set position 0
        foreach flop $part {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous_net
            set previous_net [flop_output_net $block $flop]
            puts $handle "$index\t$source\t$sink\t$position\t[$flop getName]"
            incr position
        }
        connect_scan_sink $block $sink $previous_net
        lappend lengths [llength $part]
        puts "scan: segment $index from $source to $sink, [llength $part] flops"
        incr index
    }
    close $handle
    puts "scan: $segment_count segments of [join $lengths {, }] flops"
    return $lengths
}

# Every scan flop of the block on chains scan_in[i] to scan_out[i]
proc stitch_scan_chains {chain_count in_port out_port band_height no_end_patterns record} {
    set segments {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend segments [list "${in_port}\[$chain\]" "${out_port}\[$chain\]"]
    }
    stitch_scan_segments $segments [scan_flops] $band_height $no_end_patterns $record
}
