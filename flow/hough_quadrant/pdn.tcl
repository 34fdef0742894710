# Partition power grid: rails, Metal5 straps, TopMetal1 straps and pins, bank grids

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings floorplan.tcl]
source [flow_settings power.tcl]

load_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 carries the partition's supply pins, which the top's straps
# join at the same pitch and offset. The rails reach TopMetal1 by via
# stacks. Strap offsets count from the core's corner, inside the die edge.
set top_offset [expr {$grid_top_offset - $core_margin_x}]
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer $grid_top_layer -width $grid_top_width \
    -pitch $grid_top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $grid_top_layer]

# Metal5 mesh
# The mesh is a grid of its own: inside the core grid the builder wants the
# rails joined to Metal5, which runs parallel to them, and stops on the
# channels it cannot repair.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer $grid_mesh_layer -width $grid_mesh_width \
    -pitch $grid_mesh_pitch -offset $grid_mesh_offset -spacing $grid_mesh_spacing
add_pdn_stripe -grid mesh -layer $grid_top_layer -width $grid_top_width \
    -pitch $grid_top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid mesh -layers [list $grid_mesh_layer $grid_top_layer]

# Bank grids
# The banks' supply pins run upright on Metal4, so Metal5 straps across each
# bank pick them up and hand them to the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -grid_over_pg_pins
add_pdn_stripe -grid banks -layer $grid_bank_layer -width $grid_bank_width \
    -pitch $grid_bank_pitch -offset $grid_bank_offset
add_pdn_connect -grid banks -layers [list Metal4 $grid_bank_layer]
add_pdn_connect -grid banks -layers [list $grid_bank_layer $grid_top_layer]

pdngen

save_stage pdn
