# Top power grid: rails, TopMetal1 straps on the partitions' pins, Metal5 in the top's region, store vias

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings power.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]

load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition straps
# The top's TopMetal1 straps must lie on the partition's own TopMetal1 pins, so their pitch, width and
# offset are read from the partition's view and moved by the partition's position in the block.
set partition [[ord::get_db] findMaster $partition_master]
set vdd_straps [strap_edges $partition VDD $grid_top_layer]
set vss_straps [strap_edges $partition VSS $grid_top_layer]
if {[llength $vdd_straps] < 2 || [llength $vss_straps] < 1} {
    error "pdn: the partition view has no TopMetal1 strap pins to land on"
}
lassign [lindex $vdd_straps 0] vdd_left vdd_right
set strap_width [expr {$vdd_right - $vdd_left}]
set strap_pitch [expr {[lindex $vdd_straps 1 0] - $vdd_left}]
set vss_left [lindex [lsearch -real -inline -index 0 -bisect $vss_straps [expr {$vdd_left + $strap_pitch}]] 0]
set strap_spacing [expr {$vss_left - $vdd_right}]
if {$strap_spacing < 0} { set strap_spacing [expr {$strap_spacing + $strap_pitch}] }

set partition_x {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $partition} { lappend partition_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]] }
}
set block_x [tcl::mathfunc::min {*}$partition_x]
foreach x $partition_x {
    if {abs(fmod($x - $block_x, $strap_pitch)) > 0.001} {
        error "pdn: partition columns at $partition_x are not a whole number of strap pitches ($strap_pitch um) apart"
    }
}
set strap_centre [expr {($vdd_left + $vdd_right) / 2}]
set strap_offset [expr {$block_x + $strap_centre}]
puts "pdn: TopMetal1 straps $strap_width um wide, pitch $strap_pitch um, offset $strap_offset um"

# Block grid
# Metal5 is held off the partitions' rows while the grid is built, so that it appears only in the top's
# region. The Metal5 straps sit in the middle of a row, clear of the Metal1 rails and their via stacks, and
# at the set offset none falls in the horizontal channel or the borders, whose Metal5 tracks stay free for
# signals.
set block [ord::get_db_block]
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $partition} {
        set box [$inst getBBox]
        dict lappend row_boxes [$box yMin] [$box yMax] [$box xMax]
    }
}
set keep_clear {}
dict for {bottom pairs} $row_boxes {
    set top $bottom
    set right 0
    foreach {row_top row_right} $pairs {
        set top [expr {max($top, $row_top)}]
        set right [expr {max($right, $row_right)}]
    }
    lappend keep_clear [odb::dbObstruction_create $block $metal5 [$die xMin] $bottom $right $top]
}

# The block's supply pins are its TopMetal1 straps, where the chip's TopMetal2 grid lands
define_pdn_grid -name block -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid block -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid block -layer Metal5 -width $grid_metal5_width -pitch $grid_metal5_pitch \
    -offset $grid_metal5_offset -spacing [expr {$grid_metal5_pitch / 2 - $grid_metal5_width}] -starts_with POWER
add_pdn_stripe -grid block -layer $grid_top_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing -starts_with POWER
add_pdn_connect -grid block -layers [list Metal1 $grid_top_layer]
add_pdn_connect -grid block -layers [list Metal5 $grid_top_layer]

# Store grids
# An R270 store has its Metal4 supply stripes running east to west: VSS! across the whole store, VDD! over
# the west 47 um (periphery) and VDDARRAY! over the east 84 um (array). Its own TopMetal1 straps, one pair
# every 60 um, cross all of them with a VDD strap over each part. pdngen stops the block grid at a macro's
# edge, so each store also gets Metal5 straps in line with the block's, which are joined below.
set store_grids {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_master} continue
    set name [$inst getName]
    set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set offset [expr {$grid_metal5_offset - $bottom - $grid_metal5_pitch * floor(($grid_metal5_offset - $bottom) / $grid_metal5_pitch)}]
    define_pdn_grid -name $name -macro -instances [list [string map {. \\.} $name]] -voltage_domains CORE \
        -halo 0 -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width $grid_metal5_width -pitch $grid_metal5_pitch -offset $offset \
        -spacing [expr {$grid_metal5_pitch / 2 - $grid_metal5_width}] -starts_with POWER
    add_pdn_stripe -grid $name -layer $grid_top_layer -width $grid_store_width -pitch $grid_store_pitch \
        -offset $grid_store_offset -spacing [expr {$grid_store_pitch / 2 - $grid_store_width}] -starts_with POWER
    add_pdn_connect -grid $name -layers [list Metal4 $grid_top_layer]
    add_pdn_connect -grid $name -layers [list Metal5 $grid_top_layer]
    lappend store_grids $inst
}

# Partitions moved aside while the grid is built
# pdngen stops every strap at a macro's edge and refuses unplaced macros. With the partitions moved off the
# die for the build, the block's TopMetal1 straps run unbroken across their sites and lie on their
# TopMetal1 pins once they are back.
set partition_sites {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $partition} {
        lappend partition_sites $inst [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {-4 * [$die xMax]}] [expr {-4 * [$die yMax]}]
        $inst setPlacementStatus FIRM
    }
}

pdngen
foreach obstruction $keep_clear { odb::dbObstruction_destroy $obstruction }
foreach {inst location} $partition_sites {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}

# Store joints
# The block's Metal5 straps end at their last via west of each store, and the store's own start at their
# first via. Each block strap is carried on over the gap until it overlaps the store's strap on its row.
proc metal5_boxes {block net} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
                lappend boxes [list $swire $wire]
            }
        }
    }
    return $boxes
}

set joints 0
foreach inst $store_grids {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set boxes [metal5_boxes $block $net]
        foreach pair $boxes {
            lassign $pair swire wire
            if {[$wire xMax] > [$box xMin] || [$box xMin] - [$wire xMax] > [ord::microns_to_dbu 100.0]} continue
            if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
            foreach other $boxes {
                set store_wire [lindex $other 1]
                if {[$store_wire yMin] == [$wire yMin] && [$store_wire xMin] >= [$box xMin]
                    && [$store_wire xMin] < [$box xMax]} {
                    odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMax] [$wire yMin] \
                        [expr {[$store_wire xMin] + [ord::microns_to_dbu 1.0]}] [$wire yMax] STRIPE
                    incr joints
                }
            }
        }
    }
}
puts "pdn: $joints Metal5 joints into the stores"
if {$joints == 0} {
    error "pdn: no Metal5 strap reaches a store"
}

check_macros
check_supplies 0
save_stage pdn
