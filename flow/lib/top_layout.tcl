# Top layout procs used by the clock and routing stages

proc microns {value} {
    ord::dbu_to_microns $value
}

proc micron_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# Cells placed by hand
# A cell goes on the site at or left of (x, y) in the row that holds y, takes that row's orientation, and is
# fixed when asked, so that the placer and the tree builder leave it where it is.
proc row_cell {name master x y status} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus $status
        return $inst
    }
    error "layout: no row holds $name at ([microns $x], [microns $y])"
}

# The channel's placement blockage is opened exactly under a cell fixed in the channel.
proc open_blockage_under {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]
            || [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
        set left [expr {max([$box xMin], [$area xMin])}]
        set right [expr {min([$box xMax], [$area xMax])}]
        set pieces [list \
            [list [$area xMin] [$area yMin] $left [$area yMax]] \
            [list $right [$area yMin] [$area xMax] [$area yMax]] \
            [list $left [$area yMin] $right [$box yMin]] \
            [list $left [$box yMax] $right [$area yMax]]]
        set soft [$blockage isSoft]
        odb::dbBlockage_destroy $blockage
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$x2 > $x1 && $y2 > $y1} {
                set opened [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
                if {$soft} {
                    $opened setSoft
                }
            }
        }
    }
}

# Boxes of the fixed cells, gathered once a session and kept up to date by fixed_diode
proc overlaps_fixed {block box} {
    if {![info exists ::fixed_boxes]} {
        set ::fixed_boxes {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
                lappend ::fixed_boxes [$inst getBBox]
            }
        }
    }
    foreach other $::fixed_boxes {
        if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]
            && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Antenna diode on a net, fixed in the row that holds (x, y) at the first free site from x outwards, and
# with the blockage opened under it
proc fixed_diode {name master net x y} {
    set block [ord::get_db_block]
    set step [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]}]
    for {set offset 0} {$offset < 40} {incr offset} {
        foreach sign {1 -1} {
            set inst [row_cell $name $master [expr {$x + $sign * $offset * $step}] $y PLACED]
            if {![overlaps_fixed $block [$inst getBBox]]} {
                $inst setPlacementStatus FIRM
                lappend ::fixed_boxes [$inst getBBox]
                open_blockage_under $inst
                [$inst findITerm A] connect $net
                return $inst
            }
            odb::dbInst_destroy $inst
        }
    }
    error "layout: no free site for $name near ($x, $y)"
}

# Edges in microns of the partition view's full-height strap pins of one net on one layer
proc strap_edges {master net layer} {
    set edges {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer && [$box yMin] == 0 && [$box yMax] == [$master getHeight]} {
                lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            }
        }
    }
    return [lsort -unique -real -index 0 $edges]
}
