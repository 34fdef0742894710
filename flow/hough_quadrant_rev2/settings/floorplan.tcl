# Partition floorplan settings

set die_width 1600.0
set die_height 1000.0
# A small margin keeps the rails off the die edge, where the grid builder
# would make them pins.
set core_margin_x 2.4
set core_rows 262

# Banks in a 2x2 group: the outer pair at the north edge in R0 with pins
# facing south, the inner pair in MX with pins facing north across the
# middle band, and the port strip between the inner pair and the south edge.
set bank_pattern {u_bank*u_macro}
set outer_banks {u_bank0.u_macro u_bank1.u_macro}
set inner_banks {u_bank2.u_macro u_bank3.u_macro}
set port_strip_height 200.0

# The inner banks stand in from the core's side edges. The gaps beside them
# then hold no rows and serve as routing channels from the east end of the
# port strip into the middle band. Flush with the core, those gaps were
# under 3 um wide and overflowed. One halo (8.16 um) served release 2.0, but
# 2.1's placement sends two tracks more up the east gap than it holds, so the
# gap is 26 sites wide.
set inner_bank_inset 12.48
# That leaves row pieces 4.5 um wide beside the banks' keep-outs. Their
# rails reach no TopMetal1 strap, so the grid builder gave them short straps
# of their own, whose vias broke the TopVia1 width and space rules. Pieces
# that narrow hold no useful logic and are cut.
set row_min_width 10.0

# Keep-outs around the banks; the pin side gets less so that the forwarding
# and hold buffers can sit beside the pins.
set halo_pin_side 4.0
set halo_other_sides 8.0

# The corridor between the inner banks carries every wire between the port
# strip and the middle band, so its cell density is capped.
set corridor_max_density 35
# The cap reaches this far into the middle band, where the corridor's wires turn beside the east inner
# bank's first pins and global routing overflowed by a track or two.
set corridor_extension 40.0

# Pins: the south edge, grouped towards the east in interface order, with
# core_clk at the middle of the edge. The edge is horizontal, so the pins
# take the vertical Metal4.
set pin_layer Metal4
set pin_pitch 1.92
set pin_group_east_end 1560.0
set pin_width 0.24
set pin_depth 1.0
set pin_order {
    core_rst_n quad_id bc_valid bc_kind bc_data
    pk_valid pk_ready pk_data
    test_mode scan_en scan_in scan_out
}
