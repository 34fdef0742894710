# Top floorplan rules on a saved stage: channels, partition and store sites, pin sides, channel nets

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings floorplan.tcl]
source [flow_settings clock.tcl]

set stage place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
read_physical_libraries
read_db [flow_stage_path $stage odb]

set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}
proc microns {value} {
    ord::dbu_to_microns $value
}
proc near {first second} {
    expr {abs($first - $second) < 0.01}
}

# Partitions
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [regexp $partition_pattern [$inst getName] -> quadrant]} {
        dict set boxes $quadrant [$inst getBBox]
        lassign [dict get $partition_sites $quadrant] column row orientation
        if {[$inst getOrient] ne $orientation} {
            lappend faults "[$inst getName] is [$inst getOrient], not $orientation"
        }
    }
}
if {[dict size $boxes] != 4} {
    lappend faults "found [dict size $boxes] partitions, not four"
} else {
    set north_east [dict get $boxes 0]
    set north_west [dict get $boxes 1]
    set south_west [dict get $boxes 2]
    set south_east [dict get $boxes 3]
    foreach {name box} [list u_quad1 $north_west u_quad2 $south_west] {
        if {![near [microns [$box xMin]] $border]} { lappend faults "$name is not $border um from the west edge" }
    }
    foreach {name box} [list u_quad2 $south_west u_quad3 $south_east] {
        if {![near [microns [$box yMin]] $border]} { lappend faults "$name is not $border um from the south edge" }
    }
    foreach {name box} [list u_quad0 $north_east u_quad1 $north_west] {
        if {![near [microns [expr {[$die yMax] - [$box yMax]}]] $border]} {
            lappend faults "$name is not $border um from the north edge"
        }
    }
    foreach {north south} [list $north_west $south_west $north_east $south_east] {
        set width [microns [expr {[$north yMin] - [$south yMax]}]]
        if {![near $width $horizontal_channel] || [$north xMin] != [$south xMin]} {
            lappend faults "horizontal channel is $width um wide or its sides are out of line, not $horizontal_channel um"
        }
    }
    foreach {west east} [list $north_west $north_east $south_west $south_east] {
        set width [microns [expr {[$east xMin] - [$west xMax]}]]
        if {![near $width $vertical_channel] || [$east yMin] != [$west yMin]} {
            lappend faults "vertical channel is $width um wide or its sides are out of line, not $vertical_channel um"
        }
    }
    set top_width [microns [expr {[$die xMax] - [$north_east xMax]}]]
    if {![near $top_width [expr {$top_region_width + $border}]]} {
        lappend faults "the top's region and border are $top_width um wide, not [expr {$top_region_width + $border}] um"
    }
}

# Stores
set store_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_master && [regexp $store_pattern [$inst getName]]} {
        incr store_count
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R270"} { lappend faults "[$inst getName] is [$inst getOrient], not R270" }
        if {[$box xMax] != [$die xMax]} { lappend faults "[$inst getName] is not on the east edge" }
    }
}
if {$store_count != 2} { lappend faults "found $store_count segment stores, not two" }

# Pin sides
proc pin_side {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides [list east $segment_pins east $track_pins north $ring_pins south $test_pins west [dict keys $corner_pins]]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set wanted $side }
        }
    }
    set found [pin_side $bterm $die]
    if {$wanted eq ""} {
        lappend faults "pin $name has no side in the floorplan"
    } elseif {$found ne $wanted} {
        lappend faults "pin $name is on the $found edge, not $wanted"
    }
}
foreach {pin height} $corner_pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    if {[microns [$box yMax]] > $border} { lappend faults "pin $pin is not at the southwest corner" }
}

# Channel nets
# A net joined to a partition pin runs in the channel from its westernmost pin to its easternmost one, or
# to the channel's mouth. The count is taken at every partition pin and must stay within the channel's
# usable horizontal tracks: those of the horizontal signal layers inside the channel, less the most that
# the supply via stacks under one TopMetal1 strap cover, less the clock trunk's share of its layer.
proc channel_tracks {block bottom top trunk_layer trunk_tracks} {
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $::min_signal_layer] getRoutingLevel]
    set high [[$tech findLayer $::max_signal_layer] getRoutingLevel]
    set usable 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
        if {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        set tracks {}
        foreach y [$grid getGridY] {
            if {$y - [$layer getWidth] / 2 >= $bottom && $y + [$layer getWidth] / 2 <= $top} { lappend tracks $y }
        }
        set blocked_at {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
                    if {[$wire yMax] <= $bottom || [$wire yMin] >= $top} continue
                    set column [expr {([$wire xMin] + [$wire xMax]) / 2 / 1000}]
                    foreach y $tracks {
                        if {$y + $half > [$wire yMin] && $y - $half < [$wire yMax]} {
                            dict set blocked_at $column $y 1
                        }
                    }
                }
            }
        }
        set worst 0
        dict for {column hits} $blocked_at {
            set worst [expr {max($worst, [dict size $hits])}]
        }
        set count [expr {[llength $tracks] - $worst - ([$layer getName] eq $trunk_layer ? $trunk_tracks : 0)}]
        puts "check_floorplan: [$layer getName] has [llength $tracks] tracks in the channel, $worst under a via stack"
        incr usable $count
    }
    return $usable
}

if {[dict size $boxes] == 4} {
    set trunk_tracks [expr {int(ceil(2 * ($trunk_wire_width + $trunk_wire_spacing) / 0.42))}]
    set channel_net_limit [channel_tracks $block [$south_west yMax] [$north_west yMin] $trunk_layer $trunk_tracks]
    puts "check_floorplan: the channel has $channel_net_limit usable horizontal tracks"
    set mouth [microns [$north_east xMax]]
    set spans {}
    set cuts {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set xs {}
        set on_partition 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
                set on_partition 1
                lassign [$iterm getAvgXY] ok x y
                if {$ok} {
                    lappend xs [microns $x]
                    lappend cuts [microns $x]
                }
            } elseif {[[$iterm getInst] isPlaced]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs [microns $x]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend xs [microns [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
        }
        if {$on_partition && [llength $xs] > 1} {
            lappend spans [list [tcl::mathfunc::min {*}$xs] [expr {min([tcl::mathfunc::max {*}$xs], $mouth)}]]
        }
    }
    set worst 0
    set worst_cut 0
    foreach cut [lsort -unique -real $cuts] {
        set count 0
        foreach span $spans {
            if {[lindex $span 0] <= $cut && $cut < [lindex $span 1]} { incr count }
        }
        if {$count > $worst} {
            set worst $count
            set worst_cut $cut
        }
    }
    puts "check_floorplan: at most $worst nets cross the horizontal channel (at x = [format %.1f $worst_cut] um)"
    if {$worst > $channel_net_limit} {
        lappend faults "$worst nets cross the horizontal channel at x = [format %.1f $worst_cut] um, over $channel_net_limit"
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults { puts "check_floorplan: $fault" }
    error "check_floorplan: [llength $faults] faults on $stage"
}
puts "check_floorplan: $stage keeps the top's floorplan"
