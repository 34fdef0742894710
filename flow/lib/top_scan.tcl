# Top scan chains: core chains threaded through the partitions, ring chain on its own

# Clock domain of every scan flop, found by walking forward from each clock port through buffers,
# inverters and clock gates
proc scan_domains {clock_ports} {
    set block [ord::get_db_block]
    set scan_masters [dict values $::scan_twins]
    set domains [dict create]
    foreach port $clock_ports {
        set pending [list [port_net $block $port]]
        set seen {}
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[$net getName] in $seen} continue
            lappend seen [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getName] in $scan_masters} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                    if {[dict exists $domains [$inst getName]] && [dict get $domains [$inst getName]] ne $port} {
                        error "scan: [$inst getName] is clocked by both [dict get $domains [$inst getName]] and $port"
                    }
                    dict set domains [$inst getName] $port
                } elseif {[$master isBlock]} {
                    continue
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $domains
}

# Serpentine order over bands of the given height, the same as the shared stitching
proc scan_order {flops band_height} {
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
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lindex $entry 3
    }
}

proc scan_may_end {flop no_end_patterns} {
    set name [string map {\\ ""} [$flop getName]]
    foreach pattern $no_end_patterns {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Cuts an ordered list into equal pieces, none of which ends on a synchroniser's first stage
proc scan_pieces {ordered count no_end_patterns} {
    set total [llength $ordered]
    set pieces {}
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
        set segment [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        set last [expr {[llength $segment] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {[scan_may_end [lindex $segment $index] $no_end_patterns]} break
        }
        if {$index < 0} {
            error "scan: a segment of $length flops holds only synchroniser first stages"
        }
        if {$index != $last} {
            set moved [lindex $segment $index]
            set segment [lreplace $segment $index $index]
            lappend segment $moved
        }
        lappend pieces $segment
    }
    return $pieces
}

# Threads SCD through the segment from the start net and returns the net of the last Q
proc thread_segment {segment start_net} {
    set previous_net $start_net
    foreach flop $segment {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [[$flop findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            error "scan: [$flop getName] has no Q net"
        }
    }
    return $previous_net
}

# Core chain i runs scan_in[i], a front segment, the partitions from first to last, a back segment and
# scan_out[i]. The ring domain's flops form the last chain.
proc stitch_top_scan_chains {core_chains first_partition last_partition band_height no_end_patterns} {
    set block [ord::get_db_block]
    set domains [scan_domains {core_clk ring_clk}]
    set core {}
    set ring {}
    foreach flop [scan_flops] {
        set name [$flop getName]
        if {![dict exists $domains $name]} {
            error "scan: $name is on neither core_clk nor ring_clk"
        }
        if {[dict get $domains $name] eq "core_clk"} {
            lappend core $flop
        } else {
            lappend ring $flop
        }
    }
    puts "scan: [llength $core] core_clk flops, [llength $ring] ring_clk flops"

    set first [$block findInst $first_partition]
    set last [$block findInst $last_partition]
    if {$first eq "NULL" || $last eq "NULL"} {
        error "scan: partition $first_partition or $last_partition missing"
    }

    set pieces [scan_pieces [scan_order $core $band_height] [expr {2 * $core_chains}] $no_end_patterns]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set front [lindex $pieces $chain]
        set back [lindex $pieces [expr {$core_chains + $chain}]]

        set partition_in [$first findITerm "scan_in\[$chain\]"]
        $partition_in disconnect
        set front_end [thread_segment $front [port_net $block "scan_in\[$chain\]"]]
        $partition_in connect $front_end

        set partition_out [[$last findITerm "scan_out\[$chain\]"] getNet]
        if {$partition_out eq "NULL"} {
            error "scan: $last_partition/scan_out\[$chain\] is not connected"
        }
        set back_end [thread_segment $back $partition_out]
        connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $back_end
        puts "scan: chain $chain has [llength $front] flops ahead of $first_partition and [llength $back] behind $last_partition"
    }

    # The RTL leaves the ring chain's input unused, so its port may have no net yet.
    set ring_chain $core_chains
    set ring_in [$block findBTerm "scan_in\[$ring_chain\]"]
    if {[$ring_in getNet] eq "NULL"} {
        $ring_in connect [odb::dbNet_create $block "scan_in\[$ring_chain\]"]
    }
    set ring_segment [lindex [scan_pieces [scan_order $ring $band_height] 1 $no_end_patterns] 0]
    set ring_end [thread_segment $ring_segment [$ring_in getNet]]
    connect_scan_out [$block findBTerm "scan_out\[$ring_chain\]"] $ring_end
    puts "scan: chain $ring_chain has [llength $ring_segment] ring_clk flops"
}

# Every chain is traced back from its scan output to its scan input, through the partitions' pins, and its
# clock is checked flop by flop.
proc trace_top_scan_chains {core_chains first_partition last_partition} {
    set block [ord::get_db_block]
    set domains [scan_domains {core_clk ring_clk}]
    set scan_masters [dict values $::scan_twins]
    set found 0
    for {set chain 0} {$chain <= $core_chains} {incr chain} {
        set wanted [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set crossed {}
        set steps 0
        while {1} {
            if {[incr steps] > 100000} {
                error "scan: chain $chain does not end"
            }
            set bterm_names [lmap bterm [$net getBTerms] { $bterm getName }]
            if {"scan_in\[$chain\]" in $bterm_names} break
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                error "scan: chain $chain stops at net [$net getName]"
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master getName] in $scan_masters} {
                if {[dict get $domains [$inst getName]] ne $wanted} {
                    error "scan: chain $chain holds [$inst getName] of [dict get $domains [$inst getName]]"
                }
                set net [[$inst findITerm SCD] getNet]
                incr found
            } elseif {[$master isBlock]} {
                lappend crossed [$inst getName]
                set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
            } elseif {[string match *buf* [$master getName]]} {
                set net [[$inst findITerm A] getNet]
            } else {
                error "scan: chain $chain passes [$inst getName] of [$master getName]"
            }
            if {$net eq "NULL"} {
                error "scan: chain $chain is open at [$inst getName]"
            }
        }
        set order [lreverse $crossed]
        if {$chain < $core_chains && ([llength $order] != 4 || [lindex $order 0] ne $first_partition
                                      || [lindex $order end] ne $last_partition)} {
            error "scan: chain $chain passes the partitions as {$order}"
        }
        if {$chain == $core_chains && [llength $order] != 0} {
            error "scan: the ring chain passes {$order}"
        }
        puts "scan: chain $chain traced through {$order}"
    }
    set total [llength [scan_flops]]
    if {$found != $total} {
        error "scan: the chains hold $found of $total scan flops"
    }
    puts "scan: all $total scan flops on the chains"
}
