# Partition power grid settings

# TopMetal1 pitch divides the 1,620 um step between partition columns, so
# the top's straps (offset by its 20 um border) land on these. The offset
# is the first strap centre from the die's west edge.
set grid_top_layer TopMetal1
set grid_top_width 4.0
set grid_top_pitch 90.0
set grid_top_offset 25.0
set grid_rail_width 0.44

# Metal5 straps over the rows lie exactly over rails of their own net, so
# that they never block the rails' via stacks up to TopMetal1. Rails of one
# net repeat every two rows, and the mesh starts on the VSS rail two rows
# above the core edge.
set grid_mesh_layer Metal5
set grid_mesh_width 1.6
set grid_mesh_pitch [expr {16 * $row_height}]
set grid_mesh_offset [expr {2 * $row_height}]
set grid_mesh_spacing [expr {3 * $row_height - $grid_mesh_width}]

# Metal5 straps across the banks, within reach of both the periphery VDD!
# pins (the lower 47 um of a bank in R0) and the VDDARRAY! pins above them
set grid_bank_layer Metal5
set grid_bank_width 2.0
set grid_bank_pitch 16.0
set grid_bank_offset 5.0
