# Partition floorplan: die, banks, keep-outs, pins, then the scan flop swap

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings floorplan.tcl]
source [file join [file dirname [info script]] .. scan scan.tcl]

read_physical_libraries
read_libraries slow
read_verilog [flow_env NETLIST]
link_design $design
read_sdc [flow_env SDC]
read_parasitics_model

# Die and rows
set core_bottom $row_height
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set core_sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width)}]
set core_left $core_margin_x
set core_right [expr {$core_left + $core_sites * $site_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks
# Metal1 to Metal5 follow the cells' pin grid rather than the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Banks
set banks [macro_instances $bank_pattern]
if {[llength $banks] != 4} {
    error "floorplan: expected four banks matching $bank_pattern, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set east_x [expr {floor($east_x / $site_width) * $site_width}]
set outer_y [expr {$core_top - $bank_height}]
set inner_y [expr {$core_bottom + $port_strip_height}]

lassign $outer_banks outer_west outer_east
lassign $inner_banks inner_west inner_east
place_macro -macro_name $outer_west -location [list $west_x $outer_y] -orientation R0 -exact
place_macro -macro_name $outer_east -location [list $east_x $outer_y] -orientation R0 -exact
place_macro -macro_name $inner_west -location [list [expr {$west_x + $inner_bank_inset}] $inner_y] -orientation MX -exact
place_macro -macro_name $inner_east -location [list [expr {$east_x - $inner_bank_inset}] $inner_y] -orientation MX -exact
foreach bank $banks {
    $bank setPlacementStatus FIRM
}

# Keep-outs
# A bank in R0 has its pins on its south edge, one in MX on its north edge.
set block [ord::get_db_block]
set side [ord::microns_to_dbu $halo_other_sides]
set pin_side [ord::microns_to_dbu $halo_pin_side]
foreach bank $banks {
    set box [$bank getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    if {[$bank getOrient] eq "R0"} {
        set bottom $pin_side
        set top $side
    } else {
        set bottom $side
        set top $pin_side
    }
    odb::dbBlockage_create $block [expr {$x_min - $side}] [expr {$y_min - $bottom}] \
        [expr {$x_max + $side}] [expr {$y_max + $top}]
}

set west_box [[$block findInst $inner_west] getBBox]
set east_box [[$block findInst $inner_east] getBBox]
set corridor_top [$west_box yMax]
if {[info exists corridor_extension]} {
    set corridor_top [expr {$corridor_top + [ord::microns_to_dbu $corridor_extension]}]
}
set corridor [odb::dbBlockage_create $block \
    [expr {[$west_box xMax] + $side}] [$west_box yMin] \
    [expr {[$east_box xMin] - $side}] $corridor_top]
$corridor setMaxDensity $corridor_max_density

set row_options {}
if {[info exists row_min_width]} {
    lappend row_options -row_min_width $row_min_width
}
cut_rows -halo_width_x $halo_other_sides -halo_width_y $halo_pin_side {*}$row_options

# Pins
# The group holds the ports in interface order from west to east and ends
# at pin_group_east_end. The clock sits alone at the middle of the edge.
set pin_y [expr {$pin_depth / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer -location [list [expr {$die_width / 2.0}] $pin_y] \
    -pin_size [list $pin_width $pin_depth]

set ordered_ports {}
foreach name $pin_order {
    set ports {}
    foreach term [$block getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name || [string match "$name\\\[*\\\]" $term_name]} {
            lappend ports $term_name
        }
    }
    if {[llength $ports] == 0} {
        error "floorplan: no port matches $name"
    }
    lappend ordered_ports {*}[lsort -dictionary $ports]
}
set all_ports [llength [$block getBTerms]]
if {[llength $ordered_ports] + 1 != $all_ports} {
    error "floorplan: pin order names [expr {[llength $ordered_ports] + 1}] of $all_ports ports"
}

set pin_x [expr {$pin_group_east_end - ([llength $ordered_ports] - 1) * $pin_pitch}]
foreach port $ordered_ports {
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $pin_y] \
        -pin_size [list $pin_width $pin_depth]
    set pin_x [expr {$pin_x + $pin_pitch}]
}

# Scan flops
swap_scan_flops $scan_enable_port

save_stage floorplan
