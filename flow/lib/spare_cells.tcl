# Spare-cell clusters on a routed database: grid, cells, ties and clock leaves. Sourced after
# functional_eco.tcl, whose block, centre and load procs it uses.

proc spare_um {dbu} {
    return [expr {double($dbu) / [[eco_block] getDefUnits]}]
}

proc spare_dbu {um} {
    return [expr {round($um * [[eco_block] getDefUnits])}]
}

# Grid points
# Each point is the centre of a grid cell over the region. A point on a macro, in its halo or in a
# placement blockage moves straight out to the nearest side that is free and lies in the region.
proc spare_keepout_boxes {halo} {
    set boxes {}
    foreach inst [[eco_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [[eco_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_in_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc spare_free {x y boxes} {
    foreach box $boxes {
        if {[spare_in_box $x $y $box]} {
            return 0
        }
    }
    return 1
}

proc spare_grid_points {columns rows region halo_um} {
    if {$region eq "core"} {
        set core [[eco_block] getCoreArea]
        set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    } else {
        set region [lmap value $region {spare_dbu $value}]
    }
    lassign $region rx0 ry0 rx1 ry1
    set boxes [spare_keepout_boxes [spare_dbu $halo_um]]
    set step_x [expr {double($rx1 - $rx0) / $columns}]
    set step_y [expr {double($ry1 - $ry0) / $rows}]
    set margin [spare_dbu 5]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($rx0 + ($column + 0.5) * $step_x)}]
            set y [expr {round($ry0 + ($row + 0.5) * $step_y)}]
            for {set round 0} {![spare_free $x $y $boxes]} {incr round} {
                if {$round == 4} {
                    error "spares: grid point [spare_um $x] [spare_um $y] finds no free place"
                }
                set best {}
                foreach box $boxes {
                    if {![spare_in_box $x $y $box]} {
                        continue
                    }
                    lassign $box x0 y0 x1 y1
                    foreach {distance nx ny} [list [expr {$x - $x0}] [expr {$x0 - 1}] $y [expr {$x1 - $x}] [expr {$x1 + 1}] $y \
                            [expr {$y - $y0}] $x [expr {$y0 - 1}] [expr {$y1 - $y}] $x [expr {$y1 + 1}]] {
                        if {$nx < $rx0 + $margin || $nx > $rx1 - $margin || $ny < $ry0 + $margin || $ny > $ry1 - $margin} {
                            continue
                        }
                        if {![spare_free $nx $ny $boxes]} {
                            continue
                        }
                        if {$best eq {} || $distance < [lindex $best 0]} {
                            set best [list $distance $nx $ny]
                        }
                    }
                }
                if {$best eq {}} {
                    # No free side next to this keep-out: step out of the first one and look again
                    foreach box $boxes {
                        if {[spare_in_box $x $y $box]} {
                            lassign $box x0 y0 x1 y1
                            set y [expr {$y - $y0 < $y1 - $y && $y0 - 1 > $ry0 + $margin ? $y0 - 1 : $y1 + 1}]
                            break
                        }
                    }
                    continue
                }
                lassign $best distance x y
            }
            lappend points [list $x $y]
        }
    }
    return $points
}

# Clusters
# Cells of a cluster start on their grid point and are legalized into free sites around it. Every
# input is tied: low through a tie cell of its own for each spare, and the flops' reset high
# through one tie for the cluster. A fix that takes a spare then rewires its own tie net alone.
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc spare_cluster {index point} {
    global spare_mix spare_tie_low spare_tie_high spare_high_pins spare_tie_fanout spare_clock_pin
    set block [eco_block]
    set prefix [format "spare_c%02d" $index]
    lassign $point x y
    set cells {}
    set flops {}
    set ties {}
    set high {}
    foreach {function master_name count} $spare_mix {
        set master [spare_master $master_name]
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${prefix}_$function$number]
            set low {}
            foreach iterm [spare_inputs $inst] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq $spare_clock_pin && $function eq "flop"} {
                    continue
                }
                if {$pin in $spare_high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
            if {[llength $low] > $spare_tie_fanout} {
                error "spares: [$inst getName] has more low inputs than one tie may drive"
            }
            set tie [odb::dbInst_create $block [spare_master $spare_tie_low] ${prefix}_tielo[llength $cells]]
            set net [odb::dbNet_create $block ${prefix}_low[llength $cells]]
            [spare_driver_pin $tie] connect $net
            foreach iterm $low {
                $iterm connect $net
            }
            lappend ties $tie
            lappend cells $inst
            if {$function eq "flop"} {
                lappend flops $inst
            }
        }
    }

    if {[llength $high] > $spare_tie_fanout} {
        error "spares: $prefix has more high inputs than one tie may drive"
    }
    if {[llength $high] > 0} {
        set tie [odb::dbInst_create $block [spare_master $spare_tie_high] ${prefix}_tiehi0]
        set net [odb::dbNet_create $block ${prefix}_high]
        [spare_driver_pin $tie] connect $net
        foreach iterm $high {
            $iterm connect $net
        }
        lappend ties $tie
    }

    foreach inst [concat $cells $ties] {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    return [list $prefix [concat $cells $ties] $flops]
}

proc spare_driver_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares: [$inst getName] has no output"
}

# Clock leaves
# A leaf is a net of the tree that clocks registers and is driven by a buffer whose path up to the
# clock port holds buffers only, so a spare flop on it is clocked whenever the block is. Leaves that
# also clock a macro are left alone: a later clock there takes slack from the banks' read paths.
proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc spare_ungated {net clock} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] eq $clock} {
                return 1
            }
        }
        set driver [spare_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set inputs [spare_inputs $inst]
        if {[llength $inputs] != 1 || ![string match *buf* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc spare_clock_leaves {clock clock_pin} {
    set leaves {}
    foreach net [[eco_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set registers 0
        set macros 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                incr macros
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $clock_pin
                    && [string match $::register_pattern [$master getName]]} {
                incr registers
            }
        }
        if {$registers == 0 || $macros > 0} {
            continue
        }
        set driver [spare_driver $net]
        if {$driver eq "" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[spare_ungated $net $clock]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc spare_join_clock {flop leaves clock_pin fanout_limit} {
    lassign [eco_centre $flop] x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        if {[eco_loads $net] >= $fanout_limit} {
            continue
        }
        set distance -1
        foreach iterm [$net getITerms] {
            lassign [eco_centre [$iterm getInst]] px py
            set length [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < 0 || $length < $distance} {
                set distance $length
            }
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no ungated leaf of the clock has room for [$flop getName]"
    }
    [$flop findITerm $clock_pin] connect $best
    return [list $best $best_distance]
}

# Distance from every register to its nearest spare flop
proc spare_register_distances {flops} {
    set points [lmap flop $flops {eco_centre $flop}]
    set worst 0
    set worst_name ""
    foreach inst [[eco_block] getInsts] {
        if {![string match $::register_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [eco_centre $inst] x y
        set nearest -1
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    return [list [spare_um $worst] $worst_name]
}
