# Metal-only ECO on a routed database: the edit list's commands on spare cells, and the check that
# every cell stays as it was. Sourced after functional_eco.tcl, whose name, net and wire procs it uses.

namespace eval metal_eco {
    variable used {}
    variable created {}
    variable lifted {}
    variable rewired {}
}

# A net of the layout by its netlist name. Port nets keep their plain bus names, other flattened
# names have their brackets escaped in the database.
proc metal_eco_net {name {create 0}} {
    set block [eco_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [eco_name $name]]
    }
    if {$create} {
        if {$net ne "NULL" && ![dict exists $::metal_eco::created $name]} {
            error "metal_eco: new net $name exists in the layout already"
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            dict set ::metal_eco::created $name 1
        }
    } elseif {$net eq "NULL"} {
        error "metal_eco: no net $name in the layout"
    }
    return $net
}

# Spare nets keep dont_touch; it is lifted only while their pins change, and put back after.
proc metal_eco_lift {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::metal_eco::lifted [$net getName] $net
    }
}

proc metal_eco_restore_dont_touch {} {
    dict for {name net} $::metal_eco::lifted {
        $net setDoNotTouch 1
    }
    set count [dict size $::metal_eco::lifted]
    set ::metal_eco::lifted {}
    return $count
}

proc metal_eco_use {name master_name} {
    set inst [eco_instance $name]
    set master [[$inst getMaster] getName]
    if {$master ne $master_name} {
        error "metal_eco: $name is a $master, not a $master_name"
    }
    if {![string match spare_* $name] || ![$inst isDoNotTouch]} {
        error "metal_eco: $name is not a free spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "metal_eco: spare $name drives [[$iterm getNet] getName] already"
        }
    }
    $inst setDoNotTouch 0
    lappend ::metal_eco::used $inst
}

# Only released cells and spares taken by metal_eco_use may change their pins.
proc metal_eco_pin {inst_name pin} {
    set inst [eco_instance $inst_name]
    if {[$inst isDoNotTouch]} {
        error "metal_eco: $inst_name is dont_touch and was not taken as a spare"
    }
    return [eco_iterm $inst $pin]
}

proc metal_eco_connect {inst_name pin net_name {kind existing}} {
    set iterm [metal_eco_pin $inst_name $pin]
    if {[lsearch -exact $::metal_eco::used [$iterm getInst]] < 0} {
        lappend ::metal_eco::rewired "[[$iterm getInst] getName]/$pin"
    }
    set net [metal_eco_net $net_name [expr {$kind eq "new"}]]
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        metal_eco_lift $old
        $iterm disconnect
        eco_touch $old
    }
    metal_eco_lift $net
    $iterm connect $net
    eco_touch $net
}

# A pin that stays as the spare stage left it: the clock on its leaf, the others on a tie net
proc metal_eco_keep {inst_name pin} {
    set net [[metal_eco_pin $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $inst_name/$pin is on no net"
    }
    if {$pin ne "CLK" && ![string match spare_* [$net getName]]} {
        error "metal_eco: $inst_name/$pin should stay tied, but is on [$net getName]"
    }
}

proc metal_eco_port {port net_name {kind existing}} {
    set term [[eco_block] findBTerm $port]
    if {$term eq "NULL"} {
        error "metal_eco: no port $port"
    }
    set net [metal_eco_net $net_name [expr {$kind eq "new"}]]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        eco_touch $old
    }
    $term connect $net
    eco_touch $net
}

# Every instance with its master, place, orientation and status, to show that none changed
proc metal_eco_cells {} {
    set cells [dict create]
    foreach inst [[eco_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc metal_eco_compare_cells {before} {
    set after [metal_eco_cells]
    set faults {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $after $name] ne $cell} {
            lappend faults "$name was $cell, is [dict get $after $name]"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend faults "$name added"
        }
    }
    if {[llength $faults] > 0} {
        error "metal_eco: [llength $faults] cells changed, such as [lrange $faults 0 4]"
    }
    puts "metal_eco: [dict size $after] cells as in the start database, fill included"
}

# Timing ends of the change: the data pins of the spare flops it took and the pins it moved
proc metal_eco_ends {} {
    set ends $::metal_eco::rewired
    foreach inst $::metal_eco::used {
        if {[[$inst getMaster] isSequential]} {
            lappend ends "[$inst getName]/D"
        }
    }
    return $ends
}
