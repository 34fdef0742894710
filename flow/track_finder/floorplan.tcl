# Top floorplan: die, partitions, stores, rows, channel blockage and pins, then the scan flop swap

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings floorplan.tcl]
source [file join [file dirname [info script]] .. scan scan.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]

read_physical_libraries
read_libraries slow
read_verilog [flow_env NETLIST]
link_design $design
read_sdc [flow_env SDC]
read_parasitics_model

# Die
# Two partition widths, the vertical channel, the borders and the top's region across; two partition
# heights, the horizontal channel and the borders up.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set die_width [expr {2 * $partition_width + $vertical_channel + 2 * $border + $top_region_width}]
set die_height [expr {2 * $partition_height + $horizontal_channel + 2 * $border}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

# Tracks
# Metal1 to Metal5 follow the cells' pin grid rather than the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Partitions
proc numbered_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> number]} {
            dict set found $number $inst
        }
    }
    return $found
}

set column_x [dict create west $border east [expr {$border + $partition_width + $vertical_channel}]]
set row_y [dict create south $border north [expr {$border + $partition_height + $horizontal_channel}]]
set partitions [numbered_instances $partition_master $partition_pattern]
if {[dict size $partitions] != 4} {
    error "floorplan: expected four partitions, found [dict size $partitions]"
}
dict for {quadrant inst} $partitions {
    lassign [dict get $partition_sites $quadrant] column row orientation
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [dict get $column_x $column] [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
}

# Stores
# R270 turns the pin edge west, towards the linker. The stores are flush with the east edge, because a strip
# of rows behind them would have no strap to feed it.
set store [[ord::get_db] findMaster $store_master]
set store_length [ord::dbu_to_microns [$store getWidth]]
set store_depth [ord::dbu_to_microns [$store getHeight]]
set store_x [expr {$die_width - $store_depth}]
set middle [expr {$die_height / 2.0}]
set store_y [dict create \
    0 [expr {$middle - $store_gap / 2 - $store_length}] \
    1 [expr {$middle + $store_gap / 2}]]
set stores [numbered_instances $store_master $store_pattern]
if {[dict size $stores] != 2} {
    error "floorplan: expected two segment stores, found [dict size $stores]"
}
dict for {number inst} $stores {
    place_macro -macro_name [$inst getName] -orientation R270 -exact \
        -location [list $store_x [dict get $store_y $number]]
    $inst setPlacementStatus FIRM
}

# Rows
# Pieces narrower than the minimum lie in the west border and the vertical channel, which no strap pair
# reaches and which hold nothing of the top's logic.
cut_rows -halo_width_x $store_halo -halo_width_y $store_halo -row_min_width $row_min_width

# Channel blockage
# The horizontal channel holds the clock trunk's buffers, which the clock script places by hand, and the
# antenna diodes at the partition pins. The blockage is soft, so that global placement keeps the top's logic
# out while a repeater that repair puts on a channel net stays in the channel. Under a hard blockage the
# legaliser moved such repeaters into the borders, and their nets then crossed the partitions on TopMetal1.
set south_row_top [expr {[dict get $row_y south] + $partition_height}]
set array_right [expr {[dict get $column_x east] + $partition_width}]
create_blockage -region [list $border $south_row_top $array_right [dict get $row_y north]] -soft

# Border blockages
# The north and south borders beside the partitions are kept for the clock root, the reset's repeaters and
# the grid. Soft blockages keep the top's logic out of them during global placement, while repair may
# still put repeaters there.
set north_border_bottom [expr {[dict get $row_y north] + $partition_height}]
create_blockage -region [list 0 0 $array_right $border] -soft
create_blockage -region [list 0 $north_border_bottom $array_right $die_height] -soft

# Pins
# Segments enter below the stores and tracks leave above them, the ring sits on the north edge over
# ring_node, and the test pins on the south edge under the top's region.
set store_bottom [dict get $store_y 0]
set store_top [expr {[dict get $store_y 1] + $store_length}]
set top_left [expr {$die_width - $top_region_width + $border}]
set top_right [expr {$die_width - 2 * $border}]
set_io_pin_constraint -pin_names $segment_pins -region right:[expr {2 * $border}]-[expr {$store_bottom - $border}]
set_io_pin_constraint -pin_names $track_pins -region right:[expr {$store_top + $border}]-[expr {$die_height - 2 * $border}]
set_io_pin_constraint -pin_names $ring_pins -region top:$top_left-$top_right
set_io_pin_constraint -pin_names $test_pins -region bottom:$top_left-$top_right
foreach {pin height} $corner_pins {
    place_pin -pin_name $pin -layer $horizontal_pin_layer -location [list 0 $height] -force_to_die_boundary
}

# A pin on the south or north edge under a TopMetal1 strap would short to the via stack where the strap meets
# the edge row's rail, so the straps' columns, with the partition's pitch and offset, are left free.
set vdd_straps [strap_edges $partition VDD TopMetal1]
set vss_straps [strap_edges $partition VSS TopMetal1]
set strap_pitch [expr {[lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]}]
set excluded {}
foreach edges [list [lindex $vdd_straps 0] [lindex $vss_straps 0]] {
    lassign $edges left right
    for {set x [expr {$left + $border}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
        set from [expr {$x - $pin_strap_clearance}]
        set to [expr {$x + ($right - $left) + $pin_strap_clearance}]
        lappend excluded -exclude bottom:$from-$to -exclude top:$from-$to
    }
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 {*}$excluded

# Scan flops
swap_scan_flops $scan_enable_port

check_macros
save_stage floorplan
