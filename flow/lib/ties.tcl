# Tie cells shared by nearby loads
#
# Repair gives each constant pin a tie cell of its own, which at the banks' BIST and mask pins comes to
# about a thousand ties a partition. Loads of one tie kind are gathered here into groups of at most
# max_fanout pins that lie within max_distance (um, Manhattan) of the group's first pin, and each group
# keeps one of its ties. The kept nets are marked dont_touch so that later repairs leave them whole.

proc tie_pin_location {iterm} {
    if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$iterm getInst] getLocation]
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ties: [$inst getName] has no output"
}

proc share_tie_cells {tie_masters max_fanout max_distance} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $max_distance]
    set before 0
    set after 0
    foreach master_name $tie_masters {
        set loads {}
        set driver_of [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
                continue
            }
            incr before
            set output [tie_output $inst]
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {$load eq $output} {
                    continue
                }
                lassign [tie_pin_location $load] x y
                lappend loads [list $load $x $y]
                dict set driver_of $load $inst
            }
        }
        set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]

        set taken [dict create]
        set used [dict create]
        set kept {}
        foreach seed $loads {
            lassign $seed seed_pin seed_x seed_y
            if {[dict exists $taken $seed_pin]} {
                continue
            }
            set near {}
            foreach candidate $loads {
                lassign $candidate pin x y
                if {[dict exists $taken $pin]} {
                    continue
                }
                set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                if {$distance <= $reach} {
                    lappend near [list $pin $distance]
                }
            }
            set group [lrange [lsort -integer -index 1 $near] 0 [expr {$max_fanout - 1}]]

            # The group keeps a tie that drove one of its pins and serves no other group yet.
            set tie ""
            foreach member $group {
                set candidate [dict get $driver_of [lindex $member 0]]
                if {![dict exists $used $candidate]} {
                    set tie $candidate
                    break
                }
            }
            if {$tie eq ""} {
                foreach candidate [dict values $driver_of] {
                    if {![dict exists $used $candidate]} {
                        set tie $candidate
                        break
                    }
                }
            }
            if {$tie eq ""} {
                error "ties: no free $master_name left for the group at [$seed_pin getName]"
            }
            dict set used $tie 1
            set net [[tie_output $tie] getNet]
            foreach member $group {
                set pin [lindex $member 0]
                dict set taken $pin 1
                if {[$pin getNet] ne $net} {
                    $pin disconnect
                    $pin connect $net
                }
            }
            lappend kept $net
        }
        foreach net $kept {
            $net setDoNotTouch 1
        }

        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
                continue
            }
            set output [tie_output $inst]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                incr after
                continue
            }
            if {$net ne "NULL"} {
                $output disconnect
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }
    }
    puts "ties: $before tie cells, $after after sharing up to $max_fanout loads within $max_distance um"
    return $after
}
