# Metal-only ECO on a routed database: the edit list's commands on spare cells, and the check that
# every cell stays as it was. Sourced after functional_eco.tcl, whose name, net and wire procs it uses.

namespace eval metal_eco {
    variable used {}
    variable created {}
    variable lifted {}
    variable rewired {}
    variable gained {}
    variable lost {}
    variable taps {}
    variable made 0
    variable merged {}
    variable anchors {}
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
        dict lappend ::metal_eco::lost [$old getName] $iterm
    }
    metal_eco_lift $net
    $iterm connect $net
    eco_touch $net
    dict lappend ::metal_eco::gained [$net getName] $iterm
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
        dict lappend ::metal_eco::lost [$old getName] $term
    }
    $term connect $net
    eco_touch $net
    dict lappend ::metal_eco::gained [$net getName] $term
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

# Timing ends of the change: the data and stitched scan pins of the spare flops it took, and the pins
# it moved
proc metal_eco_ends {} {
    set ends $::metal_eco::rewired
    foreach inst $::metal_eco::used {
        if {[[$inst getMaster] isSequential]} {
            lappend ends "[$inst getName]/D"
            set scan [$inst findITerm SCD]
            if {$scan ne "NULL" && [$scan getNet] ne "NULL" && ![string match spare_* [[$scan getNet] getName]]} {
                lappend ends "[$inst getName]/SCD"
            }
        }
    }
    return $ends
}

# Routed level from its DEF
# Other nets' wires are held as special wires while the changed nets are routed, and the router
# stops on a session read from the database; the DEF holds the same layout.
proc metal_eco_load_def {path} {
    define_corners slow fast
    read_physical_libraries
    foreach corner {slow fast} {
        foreach liberty [flow_env LIB_[string toupper $corner]] {
            read_liberty -corner $corner $liberty
        }
    }
    read_def $path
    read_sdc [flow_env SDC]
    read_parasitics_model
    apply_dont_use
}

# The DEF keeps no dont_touch: spare cells and the nets that they drive get it back, as the spare
# stage set it.
proc metal_eco_mark_spares {pattern} {
    set cells 0
    set nets 0
    foreach inst [[eco_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr nets
            }
        }
    }
    if {$cells == 0} {
        error "metal_eco: no spare cell matches $pattern"
    }
    puts "metal_eco: dont_touch on $cells spare cells and $nets nets that they drive"
}

# A via shape's cut sits between these two routing layers; a wire shape's are its own layer twice.
proc metal_eco_shape_layers {shape} {
    if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        return [list $layer $layer]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
}

# Held wires
# Each net that has a wire gets a special copy of its shapes, so that the router takes them as fixed
# and neither moves nor rips them. The regular wire stays and the copies go once the nets without a
# wire are routed: on the first route the changed nets, whose wires the plan removed, and the taps,
# on a later one only the taps made again. A net's Metal1 and Via1 shapes on the cell pin where a
# tap starts are held as the tap's own: held with the net, they would be another net's to the
# router for the moment, and the tap would land beside them in a way that breaks spacing once the
# two merge. Returns the tap net that owns the shape, or an empty string.
proc metal_eco_on_anchor {shape anchors} {
    if {[llength $anchors] == 0} {
        return ""
    }
    if {[[lindex [metal_eco_shape_layers $shape] 0] getRoutingLevel] != 1} {
        return ""
    }
    foreach anchor $anchors {
        lassign $anchor x0 y0 x1 y1 tap
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            return $tap
        }
    }
    return ""
}

proc metal_eco_copy_shape {swire shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
    } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
    }
}

proc metal_eco_hold_wires {} {
    set held {}
    set shapes 0
    set moved 0
    set tap_wires {}
    foreach net [[eco_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set name [$net getName]
        set anchors [expr {[dict exists $::metal_eco::anchors $name] ? [dict get $::metal_eco::anchors $name] : {}}]
        set swire [odb::dbSWire_create $net FIXED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set owner [metal_eco_on_anchor $shape $anchors]
            if {$owner ne ""} {
                if {![dict exists $tap_wires $owner]} {
                    dict set tap_wires $owner [odb::dbSWire_create $owner FIXED]
                }
                metal_eco_copy_shape [dict get $tap_wires $owner] $shape
                incr moved
                continue
            }
            metal_eco_copy_shape $swire $shape
            incr shapes
        }
        $net setSpecial
        lappend held $net
    }
    puts "metal_eco: [llength $held] nets held with $shapes shapes, $moved shapes on tap pins held with their taps"
    return $held
}

proc metal_eco_release_wires {held} {
    foreach net $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
    puts "metal_eco: [llength $held] held nets back to their own wires"
}

# Layers of every shape of a net's wire, for the record of what the change rerouted
proc metal_eco_wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set name [[lindex [metal_eco_shape_layers $shape] 0] getName]
        dict set layers [expr {[$shape isVia] ? "via above $name" : $name}] 1
    }
    return [dict keys $layers]
}

# Wires of the changed nets
# A net whose old wire keeps below the route's top layer is routed again whole. A net whose wire
# reaches above it keeps that wire, and each pin that it gains is joined to the nearest of its
# own cell pins by a tap: a short net of the two pins, routed on the lower layers and then merged
# into the net's wire. Such a net must not lose a pin, since its wire still reaches that pin.
proc metal_eco_reaches_above {net top_layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top [[[eco_block] getTech] findLayer $top_layer]
    set limit [$top getRoutingLevel]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[[lindex [metal_eco_shape_layers $shape] 1] getRoutingLevel] > $limit} {
            return 1
        }
    }
    return 0
}

proc metal_eco_iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The router reaches a pin on the track grid where it can, so a tap lands on the old wire's Via1
# when that Via1 sits on the grid, and the tap's own copy of it is then left out. Pins whose old
# Via1 is off the grid are tried only after every pin that has one on it.
proc metal_eco_on_track_access {iterm vias} {
    set points [metal_eco_points_on $iterm $vias]
    if {[llength $points] == 0} {
        return 0
    }
    lassign [lindex $points 0] x y
    return [expr {$x % $::metal_eco_track_x == 0 && $y % $::metal_eco_track_y == 0}]
}

# The points that lie on a pin's bounding box
proc metal_eco_points_on {iterm points} {
    set box [$iterm getBBox]
    set inside {}
    foreach point $points {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend inside $point
        }
    }
    return $inside
}

proc metal_eco_plan_wires {top_layer} {
    set cleared 0
    set kept 0
    dict for {name net} $::eco::touched_nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        if {![metal_eco_reaches_above $net $top_layer]} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            continue
        }
        if {[dict exists $::metal_eco::lost $name]} {
            set pins [lmap term [dict get $::metal_eco::lost $name] {metal_eco_term_name $term}]
            error "metal_eco: $name loses $pins, and its wire reaches above $top_layer"
        }
        set gained [dict get $::metal_eco::gained $name]
        set vias [metal_eco_via_points [$net getWire]]
        set on_track {}
        set others {}
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $gained $iterm] >= 0 || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            if {[metal_eco_on_track_access $iterm $vias]} {
                lappend on_track $iterm
            } else {
                lappend others $iterm
            }
        }
        if {[llength $on_track] + [llength $others] == 0} {
            error "metal_eco: $name has no cell pin to tap"
        }

        # Anchors in the order they are tried, the nearest first and the on-grid ones ahead
        foreach iterm $gained {
            if {[$iterm getNet] ne $net} {
                continue
            }
            set candidates [concat [metal_eco_by_distance $on_track $iterm] \
                [metal_eco_by_distance $others $iterm]]
            metal_eco_make_tap $net [lindex $candidates 0] $iterm $candidates
        }
        dict unset ::eco::touched_nets $name
        incr kept
    }
    puts "metal_eco: $cleared changed nets routed again whole, $kept keep their wires with\
        [llength $::metal_eco::taps] taps"
}

# Pins by their distance from one pin, nearest first; pins at the same distance keep their order.
proc metal_eco_by_distance {iterms to} {
    lassign [metal_eco_iterm_centre $to] x y
    set ranked {}
    foreach iterm $iterms {
        lassign [metal_eco_iterm_centre $iterm] ax ay
        lappend ranked [list [expr {abs($ax - $x) + abs($ay - $y)}] $iterm]
    }
    return [lmap pair [lsort -integer -index 0 $ranked] {lindex $pair 1}]
}

proc metal_eco_make_tap {net anchor iterm candidates} {
    set name [$net getName]
    set tap [odb::dbNet_create [eco_block] "[eco_name ${name}]_tap$::metal_eco::made"]
    incr ::metal_eco::made
    metal_eco_move_pin $anchor $tap
    metal_eco_move_pin $iterm $tap
    lappend ::metal_eco::taps [list $net $tap $anchor $iterm $candidates]
    set box [$anchor getBBox]
    dict lappend ::metal_eco::anchors $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $tap]
    lassign [metal_eco_iterm_centre $anchor] ax ay
    lassign [metal_eco_iterm_centre $iterm] x y
    puts "metal_eco: $name keeps its wire, tap from [metal_eco_term_name $anchor] to\
        [metal_eco_term_name $iterm], [format %.1f [expr {(abs($ax - $x) + abs($ay - $y)) / 1000.0}]] um"
}

# A spare that an earlier change took keeps dont_touch, which is lifted while its pin moves, since a
# tap only borrows an anchor and gives it back to the same net.
proc metal_eco_move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} {
        $inst setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$kept} {
        $inst setDoNotTouch 1
    }
}

proc metal_eco_term_name {term} {
    if {[catch {$term getInst} inst]} {
        return [$term getName]
    }
    return "[$inst getName]/[[$term getMTerm] getName]"
}

# Taps go into the wires of their nets, and their pins back to those nets. Each merged tap keeps the
# range of its paths in the net's wire and the boxes of its shapes, so that it can be taken out again.
proc metal_eco_merge_taps {} {
    foreach entry $::metal_eco::taps {
        lassign $entry net tap anchor iterm candidates
        set wire [$tap getWire]
        if {$wire eq "NULL"} {
            error "metal_eco: tap [$tap getName] was not routed"
        }
        set skip [metal_eco_points_on $anchor [metal_eco_via_points [$net getWire]]]
        set trimmed [odb::dbWire_create [odb::dbNet_create [eco_block] "[$tap getName]_trimmed"]]
        set dropped [metal_eco_copy_wire $wire $trimmed $skip]
        puts "metal_eco: tap [$tap getName] reaches its anchor's old Via1 [expr {$dropped ? "and leaves out its own copy" : "beside it"}]"
        foreach term [list $anchor $iterm] {
            metal_eco_move_pin $term $net
        }
        set first [metal_eco_wire_paths [$net getWire]]
        set boxes [metal_eco_wire_boxes $trimmed]
        [$net getWire] append $trimmed
        lappend ::metal_eco::merged [list $net $anchor $iterm $candidates $first \
            [metal_eco_wire_paths [$net getWire]] $boxes]
        odb::dbNet_destroy [$trimmed getNet]
        foreach swire [$tap getSWires] {
            odb::dbSWire_destroy $swire
        }
        odb::dbNet_destroy $tap
        eco_touch $net
    }
    puts "metal_eco: [llength $::metal_eco::taps] taps merged into their nets"
    set ::metal_eco::taps {}
}

# One route of the nets that have no wire, every other wire held, and the taps merged after it
proc metal_eco_route {bottom_layer top_layer name} {
    set held [metal_eco_hold_wires]
    set_routing_layers -signal $bottom_layer-$top_layer
    global_route -congestion_report_file [flow_report_path $name.congestion.rpt] -verbose
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc [flow_report_path $name.drc.rpt]
    puts "metal_eco: [detailed_route_num_drvs] router violations with the wires held"
    metal_eco_release_wires $held
    metal_eco_merge_taps
}

# Paths of a wire, counted as the copy below counts them
proc metal_eco_wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            incr paths
        }
    }
    return $paths
}

proc metal_eco_wire_boxes {wire} {
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

# Boxes of the router's markers in a report, in database units
proc metal_eco_markers {path} {
    set scale [[eco_block] getDbUnitsPerMicron]
    set handle [open $path r]
    set markers {}
    set number {\s*(-?[0-9.]+)\s*}
    foreach line [split [read $handle] \n] {
        if {[regexp "bbox = \\(${number},${number}\\) - \\(${number},${number}\\)" $line -> x0 y0 x1 y1]} {
            lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
        }
    }
    close $handle
    return $markers
}

# Taps made again
# Where every marker of the changed layout touches the shapes of a merged tap, each such tap is taken
# out of its net's wire and made again from the next anchor in its list, for one more route. Returns
# the number of taps made again, or 0 where the markers cannot all be put down to taps or a tap has
# no anchor left.
proc metal_eco_retap {markers} {
    if {[llength $markers] == 0} {
        puts "metal_eco: no marker could be read from the check's report"
        return 0
    }
    set failing {}
    set loose 0
    foreach marker $markers {
        lassign $marker mx0 my0 mx1 my1
        set found 0
        set index 0
        foreach record $::metal_eco::merged {
            foreach box [lindex $record 6] {
                lassign $box x0 y0 x1 y1
                if {$mx0 <= $x1 && $mx1 >= $x0 && $my0 <= $y1 && $my1 >= $y0} {
                    dict set failing $index 1
                    set found 1
                }
            }
            incr index
        }
        if {!$found} {
            incr loose
        }
    }
    if {$loose > 0 || [dict size $failing] == 0} {
        puts "metal_eco: $loose of [llength $markers] markers touch no tap, so no tap is made again"
        return 0
    }

    set next {}
    foreach index [dict keys $failing] {
        lassign [lindex $::metal_eco::merged $index] net anchor iterm candidates
        set anchor_next [lindex $candidates [expr {[lsearch -exact $candidates $anchor] + 1}]]
        if {$anchor_next eq ""} {
            puts "metal_eco: the tap of [$net getName] to [metal_eco_term_name $iterm] has markers at\
                [metal_eco_term_name $anchor], its last anchor"
            return 0
        }
        dict set next $index $anchor_next
    }

    # Wires of the nets as they were before those taps merged. A tap merged later on the same net
    # moves down by the paths left out ahead of it.
    set ranges {}
    dict for {index anchor_next} $next {
        lassign [lindex $::metal_eco::merged $index] net anchor iterm candidates first last
        dict lappend ranges $net [list $first $last]
        puts "metal_eco: the tap of [$net getName] to [metal_eco_term_name $iterm] has markers at\
            [metal_eco_term_name $anchor], so it is made again from [metal_eco_term_name $anchor_next]"
    }
    dict for {net drop} $ranges {
        set scratch [odb::dbNet_create [eco_block] "[$net getName]_restored"]
        metal_eco_copy_wire [$net getWire] [odb::dbWire_create $scratch] {} $drop
        odb::dbWire_destroy [$net getWire]
        metal_eco_copy_wire [$scratch getWire] [odb::dbWire_create $net] {}
        odb::dbNet_destroy $scratch
    }

    set ::metal_eco::anchors {}
    set kept {}
    set index 0
    foreach record $::metal_eco::merged {
        lassign $record net anchor iterm candidates first last boxes
        if {[dict exists $next $index]} {
            metal_eco_make_tap $net [dict get $next $index] $iterm $candidates
        } else {
            if {[dict exists $ranges $net]} {
                foreach range [dict get $ranges $net] {
                    if {[lindex $range 1] <= $first} {
                        set shift [expr {[lindex $range 1] - [lindex $range 0]}]
                        incr first -$shift
                        incr last -$shift
                    }
                }
            }
            lappend kept [list $net $anchor $iterm $candidates $first $last $boxes]
        }
        incr index
    }
    set ::metal_eco::merged $kept
    return [dict size $next]
}

# Copy of a wire into an empty one, without the paths that are a lone Via1 at one of the listed
# points and without the paths whose numbers fall in one of the ranges to drop (first included, last
# not). Only what the router writes is handled: plain and junction paths, points, tech vias and
# patches.
proc metal_eco_copy_wire {source target skip {drop {}}} {
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $source
    $encoder begin $target
    set ids {}
    set pending ""
    set held ""
    set dropped 0
    set path -1
    set dropping 0
    while {1} {
        set op [$decoder next]

        # A path held back as a possible lone via at a listed point
        if {$held ne ""} {
            lassign $held layer type point point_id via via_id
            set ends [expr {$op == $odb::dbWireDecoder_END_DECODE || $op == $odb::dbWireDecoder_PATH
                            || $op == $odb::dbWireDecoder_JUNCTION}]
            if {$via eq "" && $op == $odb::dbWireDecoder_TECH_VIA} {
                set held [list $layer $type $point $point_id [$decoder getTechVia] [$decoder getJunctionId]]
                continue
            }
            set held ""
            if {$via ne "" && $ends} {
                incr dropped
            } else {
                $encoder newPath $layer $type
                dict set ids $point_id [$encoder addPoint {*}$point]
                if {$via ne ""} {
                    dict set ids $via_id [$encoder addTechVia $via]
                }
            }
        }

        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }

        # Paths in a range to drop, with every element up to the next path
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            incr path
            set dropping 0
            foreach range $drop {
                if {$path >= [lindex $range 0] && $path < [lindex $range 1]} {
                    set dropping 1
                }
            }
        }
        if {$dropping} {
            continue
        }

        if {$op == $odb::dbWireDecoder_PATH} {
            set pending [list path [$decoder getLayer] [$decoder getWireType]]
            continue
        }
        if {$op == $odb::dbWireDecoder_JUNCTION} {
            set value [$decoder getJunctionValue]
            if {![dict exists $ids $value]} {
                error "metal_eco: a path of [[$source getNet] getName] starts on a left-out via"
            }
            set pending [list junction [dict get $ids $value] [$decoder getWireType]]
            continue
        }
        if {$op == $odb::dbWireDecoder_POINT && $pending ne ""} {
            set point [$decoder getPoint]
            lassign $pending kind first type
            set pending ""
            if {$kind eq "path" && [$first getRoutingLevel] == 1 && [lsearch -exact $skip $point] >= 0} {
                set held [list $first $type $point [$decoder getJunctionId] "" ""]
                continue
            }
            $encoder newPath $first $type
            dict set ids [$decoder getJunctionId] [$encoder addPoint {*}$point]
            continue
        }
        if {$pending ne ""} {
            error "metal_eco: a path of [[$source getNet] getName] starts with an element ($op) that the copy does not take"
        }
        if {$op == $odb::dbWireDecoder_POINT} {
            dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict set ids [$decoder getJunctionId] [$encoder addTechVia [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            $encoder addRect {*}[$decoder getRect]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            $encoder addITerm [$decoder getITerm]
        } else {
            error "metal_eco: wire of [[$source getNet] getName] holds an element ($op) that the copy does not take"
        }
    }
    $encoder end
    return $dropped
}

# Via1 places of a net's wire
proc metal_eco_via_points {wire} {
    set points {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getRoutingLevel] == 1} {
                lappend points [$shape getViaXY]
            }
        }
    }
    return $points
}
